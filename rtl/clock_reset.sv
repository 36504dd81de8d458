// ------------------------------------------------------------------------------------------------
// clock_reset.sv : PLLs and per-domain reset synchronizers
// ------------------------------------------------------------------------------------------------

// Specification, section Clocks, resets and crossings.

module clock_reset #(
  // Read-capture phase of clk_sdr_rd in 1/8 VCO steps (VCO 533.33 MHz, 0.234 ns a step)
  parameter int unsigned SDR_RD_PHASE_STEPS = 0,
  parameter int unsigned SOFT_RESET_CYCLES  = 16
) (
  input  logic       clk_osc_i,
  input  logic       rst_ext_n_i,
  input  logic       clk_ft_i,
  input  logic [3:0] clk_pix_i,

  // soft reset requests, clk_core pulses
  input  logic [3:0] soft_reset_camera_i,
  input  logic [1:0] soft_reset_lane_i,
  input  logic       soft_reset_sdram_i,
  input  logic       soft_reset_host_i,

  output logic       clk_core_o,
  output logic       clk_sdr_o,
  output logic       clk_sdr_rd_o,
  output logic       rst_core_n_o,
  output logic       rst_sdr_n_o,
  output logic       rst_ft_n_o,
  output logic [3:0] rst_pix_n_o,
  output logic [1:0] rst_lane_n_o,
  output logic       sdram_in_reset_o,      // clk_core level, the sdr domain is held in reset
  output logic       pll_locked_o           // clk_core level, both PLLs locked
);

  logic lock_core;
  logic lock_sdr;
  logic feedback_core;
  logic feedback_sdr;
  logic rst_board_n;

  // ----------------------------------------------------------------------------------------------
  // PLLs
  // ----------------------------------------------------------------------------------------------

  // 25 MHz / 5 x 22 = 110 MHz, VCO 550 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "110" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (5),
    .CLKFB_DIV        (22),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP")
  ) u_pll_core (
    .CLKI         (clk_osc_i),
    .CLKFB        (feedback_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback_core),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (lock_core),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign clk_core_o = feedback_core;

  // 25 MHz / 3 x 16 = 133.33 MHz, VCO 533.33 MHz; CLKOS is the read-capture phase
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (3),
    .CLKFB_DIV        (16),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (3 + SDR_RD_PHASE_STEPS / 8),
    .CLKOS_FPHASE     (SDR_RD_PHASE_STEPS % 8),
    .FEEDBK_PATH      ("CLKOP")
  ) u_pll_sdr (
    .CLKI         (clk_osc_i),
    .CLKFB        (feedback_sdr),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback_sdr),
    .CLKOS        (clk_sdr_rd_o),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (lock_sdr),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign clk_sdr_o    = feedback_sdr;
  assign rst_board_n  = rst_ext_n_i;

  // ----------------------------------------------------------------------------------------------
  // Soft reset stretch
  // ----------------------------------------------------------------------------------------------

  // Requests are stretched on clk_core so that a slow or stopped destination clock still sees
  // an asserted reset; assertion is asynchronous at the destination, release synchronous.
  localparam int unsigned SOFT_BITS = 8;

  logic                rst_core_n;
  logic [SOFT_BITS-1:0] soft_request;
  logic [SOFT_BITS-1:0] soft_active_q;
  logic [SOFT_BITS-1:0][4:0] soft_count_q;

  assign soft_request = {soft_reset_host_i, soft_reset_sdram_i, soft_reset_lane_i,
                         soft_reset_camera_i};

  always_ff @(posedge clk_core_o or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_active_q <= '0;
      soft_count_q  <= '0;
    end else begin
      for (int i = 0; i < int'(SOFT_BITS); i++) begin
        if (soft_request[i]) begin
          soft_active_q[i] <= 1'b1;
          soft_count_q[i]  <= 5'(SOFT_RESET_CYCLES - 1);
        end else if (soft_count_q[i] != '0) begin
          soft_count_q[i]  <= soft_count_q[i] - 1'b1;
        end else begin
          soft_active_q[i] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------------------------------
  logic rst_sdr_n;
  logic sdr_in_reset_core;

  cdc_reset_sync u_reset_core (
    .clk_i         (clk_core_o),
    .rst_async_n_i (rst_board_n && lock_core),
    .rst_sync_n_o  (rst_core_n)
  );

  cdc_reset_sync u_reset_sdr (
    .clk_i         (clk_sdr_o),
    .rst_async_n_i (rst_board_n && lock_sdr && !soft_active_q[6]),
    .rst_sync_n_o  (rst_sdr_n)
  );

  cdc_reset_sync u_reset_ft (
    .clk_i         (clk_ft_i),
    .rst_async_n_i (rst_board_n && !soft_active_q[7]),
    .rst_sync_n_o  (rst_ft_n_o)
  );

  for (genvar c = 0; c < 4; c++) begin : g_pix
    cdc_reset_sync u_reset_pix (
      .clk_i         (clk_pix_i[c]),
      .rst_async_n_i (rst_board_n && !soft_active_q[c]),
      .rst_sync_n_o  (rst_pix_n_o[c])
    );
  end

  // The sdr reset seen on clk_core; lanes are reset with it because their fetches die with it
  cdc_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_sdr_reset (
    .clk_dst_i   (clk_core_o),
    .rst_dst_n_i (rst_core_n),
    .data_i      (!rst_sdr_n),
    .data_o      (sdr_in_reset_core)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    cdc_reset_sync u_reset_lane (
      .clk_i         (clk_core_o),
      .rst_async_n_i (rst_core_n && !soft_active_q[4+l] && !sdr_in_reset_core),
      .rst_sync_n_o  (rst_lane_n_o[l])
    );
  end

  // Both LOCK outputs are asynchronous to clk_core: synchronized before any register reads them
  logic [1:0] lock_at_core;

  cdc_sync_bits #(.WIDTH(2)) u_sync_pll_lock (
    .clk_dst_i   (clk_core_o),
    .rst_dst_n_i (rst_core_n),
    .data_i      ({lock_sdr, lock_core}),
    .data_o      (lock_at_core)
  );

  assign pll_locked_o     = &lock_at_core;
  assign rst_core_n_o     = rst_core_n;
  assign rst_sdr_n_o      = rst_sdr_n;
  assign sdram_in_reset_o = sdr_in_reset_core;

endmodule
