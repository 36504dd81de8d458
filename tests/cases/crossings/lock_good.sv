// ------------------------------------------------------------------------------------------------
// lock_good.sv : PLL LOCK outputs taken through synchronizers, the passing LOCK case
// ------------------------------------------------------------------------------------------------

// Passing case of the routed crossing check for the asynchronous PLL LOCK outputs
// (specification, section Clocks, resets and crossings, Crossing limits). As the clock and reset
// unit does, each LOCK reaches the asynchronous reset input of its domain's cdc_reset_sync
// through logic, and both LOCKs reach clk_core through one cdc_sync_bits (u_sync_pll_lock),
// each bit straight from its PLL, and are combined after it. The check must pass it whole.
module lock_good (
  input  logic       clk_osc_i,
  input  logic       rst_ext_n_i,
  output logic       locked_o,
  output logic [3:0] count_o
);

  logic       clk_core;
  logic       clk_sdr;
  logic       lock_core;
  logic       lock_sdr;
  logic       rst_core_n;
  logic       rst_sdr_n;
  logic [1:0] lock_sync;
  logic       locked_q;
  logic [3:0] count_q;

  lock_plls u_plls (
    .clk_osc_i     (clk_osc_i),
    .clk_core_o    (clk_core),
    .clk_sdr_o     (clk_sdr),
    .lock_core_o   (lock_core),
    .lock_sdr_o    (lock_sdr),
    .intlock_sdr_o ()
  );

  cdc_reset_sync u_reset_core (
    .clk_i         (clk_core),
    .rst_async_n_i (rst_ext_n_i && lock_core),
    .rst_sync_n_o  (rst_core_n)
  );

  cdc_reset_sync u_reset_sdr (
    .clk_i         (clk_sdr),
    .rst_async_n_i (rst_ext_n_i && lock_sdr),
    .rst_sync_n_o  (rst_sdr_n)
  );

  cdc_sync_bits #(.WIDTH(2)) u_sync_pll_lock (
    .clk_dst_i   (clk_core),
    .rst_dst_n_i (rst_core_n),
    .data_i      ({lock_sdr, lock_core}),
    .data_o      (lock_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) locked_q <= 1'b0;
    else             locked_q <= lock_sync[0] && lock_sync[1];
  end

  always_ff @(posedge clk_sdr or negedge rst_sdr_n) begin
    if (!rst_sdr_n) count_q <= '0;
    else            count_q <= count_q + 4'd1;
  end

  assign locked_o = locked_q;
  assign count_o  = count_q;

endmodule
