// ------------------------------------------------------------------------------------------------
// lock_case.sv : PLL LOCK outputs sampled without a synchronizer, the failing LOCK case
// ------------------------------------------------------------------------------------------------

// Bad case of the routed crossing check for the asynchronous PLL LOCK outputs (specification,
// section Clocks, resets and crossings, Crossing limits). Beside the passing structure of
// lock_good.sv (the LOCKs at the reset synchronizers' asynchronous inputs and at
// u_sync_pll_lock), a LOCK or INTLOCK reaches these synchronous inputs, each of which must
// fail: a clk_core flip-flop straight from PLL A's LOCK (direct_q); a clk_core flip-flop
// through a LUT from both LOCKs (status_q, as pll_locked_o reached the status register); a
// clk_sdr flip-flop straight from PLL B's INTLOCK (intlock_q); the synchronous reset of a
// clk_sdr counter (count_q); the write enable of a LUT RAM on clk_core (lut_q); and the first
// stage of a cdc_sync_bits through an inverter (u_sync_inverted).
module lock_case (
  input  logic       clk_osc_i,
  input  logic       rst_ext_n_i,
  input  logic [3:0] data_i,
  output logic       locked_o,
  output logic       direct_o,
  output logic       status_o,
  output logic       intlock_o,
  output logic [3:0] count_o,
  output logic [3:0] lut_o,
  output logic       inverted_o
);

  logic       clk_core;
  logic       clk_sdr;
  logic       lock_core;
  logic       lock_sdr;
  logic       intlock_sdr;
  logic       rst_core_n;
  logic       rst_sdr_n;
  logic [1:0] lock_sync;
  logic       locked_q;
  logic       direct_q;
  logic       status_q;
  logic       intlock_q;
  logic [3:0] count_q;
  logic [3:0] lut_q [16];
  logic [3:0] lut_out_q;

  lock_plls u_plls (
    .clk_osc_i     (clk_osc_i),
    .clk_core_o    (clk_core),
    .clk_sdr_o     (clk_sdr),
    .lock_core_o   (lock_core),
    .lock_sdr_o    (lock_sdr),
    .intlock_sdr_o (intlock_sdr)
  );

  // The passing structure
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

  // The faults
  always_ff @(posedge clk_core) begin
    direct_q <= lock_core;
    status_q <= lock_core && lock_sdr;
  end

  always_ff @(posedge clk_sdr or negedge rst_sdr_n) begin
    if (!rst_sdr_n) intlock_q <= 1'b0;
    else            intlock_q <= intlock_sdr;
  end

  always_ff @(posedge clk_sdr) begin
    if (!lock_sdr) count_q <= '0;
    else           count_q <= count_q + 4'd1;
  end

  always_ff @(posedge clk_core) begin
    if (lock_sdr) lut_q[data_i] <= ~data_i;
    lut_out_q <= lut_q[~data_i];
  end

  cdc_sync_bits #(.WIDTH(1)) u_sync_inverted (
    .clk_dst_i   (clk_core),
    .rst_dst_n_i (rst_core_n),
    .data_i      (!lock_core),
    .data_o      (inverted_o)
  );

  assign locked_o  = locked_q;
  assign direct_o  = direct_q;
  assign status_o  = status_q;
  assign intlock_o = intlock_q;
  assign count_o   = count_q;
  assign lut_o     = lut_out_q;

endmodule
