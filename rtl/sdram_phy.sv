// ------------------------------------------------------------------------------------------------
// sdram_phy.sv : SDRAM pins, I/O registers and clock forwarding
// ------------------------------------------------------------------------------------------------
// Specification, section Cameras, frame ring storage and SDRAM, subsections Read capture and
// Resets.

module sdram_phy
  import mem_pkg::*;
#(
  // The forwarded clock is inverted, so commands and write data sit half a cycle either side
  // of the SDRAM's sampling edge
  parameter bit CLOCK_INVERT = 1'b1
) (
  input  logic           clk_sdr_i,
  input  logic           clk_sdr_rd_i,
  input  logic           rst_sdr_n_i,     // command, CKE and DQ enables only

  // controller side
  input  sdram_command_e command_i,
  input  logic [11:0]    address_i,
  input  logic [1:0]     bank_i,
  input  logic           cke_i,
  input  logic           write_i,
  input  logic           mask_i,
  input  logic [31:0]    data_i,
  output logic [31:0]    read_data_o,

  // pins
  inout  wire  [31:0]    sdram_dq_io,
  output logic [3:0]     sdram_dqm_o,
  output logic [11:0]    sdram_a_o,
  output logic [1:0]     sdram_ba_o,
  output logic           sdram_cs_n_o,
  output logic           sdram_ras_n_o,
  output logic           sdram_cas_n_o,
  output logic           sdram_we_n_o,
  output logic           sdram_cke_o,
  output logic           sdram_clk_o
);

  // ----------------------------------------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------------------------------------

  // The pin-side stage below is bound beside the pads (section Floorplan), so the logic in front
  // of it (the controller's write-data and mask select) would reach it across the memory
  // region. This stage takes every controller output first, so the route to the pin-side stage
  // is a register-to-register net that the placer can stretch. It delays commands, address,
  // CKE, mask, write data and enables alike by one more cycle (SDRAM_READ_LATENCY counts it).
  // Command, CKE and the DQ release levels are reset as their pin-side copies are (NOP, CKE
  // low, bus released); address, bank, mask and write data have no reset.
  localparam logic [3:0]  COMMAND_IDLE  = 4'(COMMAND_NOP);
  localparam int unsigned RESET_INPUT   = 5;

  logic [5:0]  rst_pin_n;
  logic [3:0]  command_in_q;
  logic        cke_in_q;
  logic [3:0]  release_in_q;
  logic [13:0] address_in_q;
  logic [3:0]  mask_in_q;
  logic [31:0] data_in_q;

  always_ff @(posedge clk_sdr_i or negedge rst_pin_n[RESET_INPUT]) begin
    if (!rst_pin_n[RESET_INPUT]) begin
      command_in_q <= COMMAND_IDLE;
      cke_in_q     <= 1'b0;
    end else begin
      command_in_q <= command_i;
      cke_in_q     <= cke_i;
    end
  end

  // One release and one mask register a byte lane, holding the level their pin-side copies
  // take, so each copy takes a flip-flop with no LUT between (eight or one loads a register)
  for (genvar n = 0; n < 4; n++) begin : g_lane_in
    (* keep *)
    always_ff @(posedge clk_sdr_i or negedge rst_pin_n[RESET_INPUT]) begin
      if (!rst_pin_n[RESET_INPUT]) release_in_q[n] <= 1'b1;
      else                         release_in_q[n] <= !write_i;
    end

    (* keep *)
    always_ff @(posedge clk_sdr_i) begin
      mask_in_q[n] <= mask_i;
    end
  end

  always_ff @(posedge clk_sdr_i) begin
    address_in_q <= {bank_i, address_i};
    data_in_q    <= data_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Pin-side stage
  // ----------------------------------------------------------------------------------------------

  // Every output I/O register is fed by exactly one clk_sdr flip-flop of its own, with nothing
  // between them, so the placer can put it beside the pad and the route to the I/O cell stays
  // short. keep stops synthesis from merging the copies of the shared mask and write enable.
  // The stage delays commands, address, mask and write data alike by one cycle.
  //
  // Only the command, CKE and DQ enable copies are reset, since only they decide what the SDRAM
  // and the DQ bus see while the controller is in reset. They take the domain reset through
  // local copies (mem_reset_copy), one beside the command pins and one for each byte lane of
  // DQ, which release on the same clk_sdr edge as the reset copies of the other clk_sdr units.
  // Address, bank, mask and write data copies have no reset: they only count with a command
  // and the controller issues none until 13,400 cycles after the release.
  localparam int unsigned RESET_COMMAND = 0;
  localparam int unsigned RESET_LANE    = 1;      // byte lane n takes copy RESET_LANE + n

  logic [3:0]  command_pin_q;
  logic        cke_pin_q;
  logic [13:0] address_pin_q;
  logic [3:0]  mask_pin_q;
  logic [31:0] data_pin_q;
  logic [31:0] release_pin_q;

  mem_reset_copy #(.COPIES(6)) u_reset_copy (
    .clk_i   (clk_sdr_i),
    .rst_n_i (rst_sdr_n_i),
    .rst_n_o (rst_pin_n)
  );

  for (genvar i = 0; i < 4; i++) begin : g_command_pin
    (* keep *)
    always_ff @(posedge clk_sdr_i or negedge rst_pin_n[RESET_COMMAND]) begin
      if (!rst_pin_n[RESET_COMMAND]) command_pin_q[i] <= COMMAND_IDLE[i];
      else                           command_pin_q[i] <= command_in_q[i];
    end
  end

  (* keep *)
  always_ff @(posedge clk_sdr_i or negedge rst_pin_n[RESET_COMMAND]) begin
    if (!rst_pin_n[RESET_COMMAND]) cke_pin_q <= 1'b0;
    else                           cke_pin_q <= cke_in_q;
  end

  for (genvar i = 0; i < 14; i++) begin : g_address_pin
    (* keep *)
    always_ff @(posedge clk_sdr_i) begin
      address_pin_q[i] <= address_in_q[i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask_pin
    (* keep *)
    always_ff @(posedge clk_sdr_i) begin
      mask_pin_q[i] <= mask_in_q[i];
    end
  end

  // The enable copies hold the release level, so the I/O cell's tristate register takes them
  // without an inverter in between
  for (genvar i = 0; i < 32; i++) begin : g_data_pin
    (* keep *)
    always_ff @(posedge clk_sdr_i) begin
      data_pin_q[i] <= data_in_q[i];
    end

    (* keep *)
    always_ff @(posedge clk_sdr_i or negedge rst_pin_n[RESET_LANE + i / 8]) begin
      if (!rst_pin_n[RESET_LANE + i / 8]) release_pin_q[i] <= 1'b1;
      else                                release_pin_q[i] <= release_in_q[i / 8];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Command, address and mask registers in the I/O cells
  // ----------------------------------------------------------------------------------------------
  io_output_reg #(
    .WIDTH       (4),
    .RESET_VALUE (4'(COMMAND_NOP))
  ) u_command (
    .clk_i   (clk_sdr_i),
    .data_i  (command_pin_q),
    .pad_o   ({sdram_cs_n_o, sdram_ras_n_o, sdram_cas_n_o, sdram_we_n_o})
  );

  io_output_reg #(
    .WIDTH       (19),
    .RESET_VALUE (19'h0_0000)
  ) u_address (
    .clk_i   (clk_sdr_i),
    .data_i  ({cke_pin_q, mask_pin_q, address_pin_q}),
    .pad_o   ({sdram_cke_o, sdram_dqm_o, sdram_ba_o, sdram_a_o})
  );

  // ----------------------------------------------------------------------------------------------
  // Data pins
  // ----------------------------------------------------------------------------------------------

  // The I/O cell of a DQ pin has one clock, so its output, enable and capture registers all run
  // on clk_sdr_rd. The I/O budget sets clk_sdr_rd in phase with clk_sdr, so the transfers from
  // the pin-side stage and to mem_read_capture are single-cycle paths bounded in the routed
  // design.
  logic [31:0] dq_captured;

  io_bidir_reg #(
    .WIDTH (32)
  ) u_data (
    .clk_i   (clk_sdr_rd_i),
    .data_i  (data_pin_q),
    .drive_i (~release_pin_q),
    .data_o  (dq_captured),
    .pad_io  (sdram_dq_io)
  );

  // ----------------------------------------------------------------------------------------------
  // Clock forwarding
  // ----------------------------------------------------------------------------------------------
  ODDRX1F u_clock_out (
    .SCLK (clk_sdr_i),
    .RST  (1'b0),
    .D0   (!CLOCK_INVERT),
    .D1   (CLOCK_INVERT),
    .Q    (sdram_clk_o)
  );

  // ----------------------------------------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------------------------------------
  mem_read_capture u_capture (
    .clk_sdr_i    (clk_sdr_i),
    .clk_sdr_rd_i (clk_sdr_rd_i),
    .dq_i         (dq_captured),
    .data_o       (read_data_o)
  );

endmodule
