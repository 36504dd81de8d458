// ------------------------------------------------------------------------------------------------
// o_stripe.sv : 29-bank integral stripe of the O stage
// ------------------------------------------------------------------------------------------------

// Specification, section O stripe and orientation engine. Column c of a row is kept in bank
// c mod 29, so a group of four values goes to four consecutive banks (mod 29) in one cycle on
// port A; port B serves the engine's 29 addresses. Only the low 16 bits of each value are kept,
// which is all the orientation engine reads; the top two bits are written as 0.
module o_stripe
  import surf_pkg::*;
  import orient_pkg::*;
(
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,
  input  logic                              write_valid_i,   // group accepted this cycle
  input  stripe_write_t                     write_i,
  output logic                              row_done_valid_o,
  output row_t                              row_done_row_o,
  input  stripe_addr_t [STRIPE_BANKS-1:0]   read_address_i,
  output integral_t    [STRIPE_BANKS-1:0]   read_data_o
);

  typedef logic [3:0][INTEGRAL_BITS-1:0] group_t;

  // ----------------------------------------------------------------------------------------------
  // Write pipeline control, stages 1 to 9
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned STAGES = 9;

  typedef logic [3:0][HAAR_BITS-1:0] kept_t;   // the low 16 bits of the four values

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] last_q;
  row_t              row_q [STAGES];
  kept_t             value1_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) valid_q <= '0;
    else               valid_q <= {valid_q[STAGES-2:0], write_valid_i};
  end

  always_ff @(posedge clk_core_i) begin
    last_q     <= {last_q[STAGES-2:0], write_i.last};
    row_q[0]   <= write_i.row;
    for (int k = 0; k < 4; k++) value1_q[k] <= write_i.value[k][HAAR_BITS-1:0];
    for (int s = 1; s < int'(STAGES); s++) row_q[s] <= row_q[s-1];
  end

  // Values from stage 1 to stage 7 in a 16-entry distributed RAM: written every cycle at the
  // pointer + 6 and read at the pointer, so stage 7 sees the stage-1 value of six cycles before
  // in every cycle, as a delay line of flip-flops would. Any pointer value gives that delay, so
  // the pointer has no reset and counts through reset; its initial value only keeps four-state
  // simulation free of X (the configuration clears it as well).
  localparam int unsigned VALUE_DELAY = 6;

  /* verilator lint_off PROCASSINIT */
  logic [3:0] value_pointer_q = 4'd0;   // initial value, no reset: see above
  /* verilator lint_on PROCASSINIT */
  logic [3:0] value_write;
  kept_t      value_memory_q [16];
  group_t     value7;

  assign value_write = value_pointer_q + 4'(VALUE_DELAY);

  always_ff @(posedge clk_core_i) begin
    value_pointer_q             <= value_pointer_q + 4'd1;
    value_memory_q[value_write] <= value1_q;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) value7[k] = {2'b00, value_memory_q[value_pointer_q][k]};
  end

  // ----------------------------------------------------------------------------------------------
  // Write address arithmetic: divmod 29 of the first column, row mod 44
  // ----------------------------------------------------------------------------------------------
  logic [9:0]   column_q [4];             // stages 1 to 4
  logic [19:0]  column_product2_q;
  logic [17:0]  row_product44_2_q;
  logic [4:0]   quotient_q [3:6];
  logic [3:0]   row_quotient44_3_q;
  logic [9:0]   multiple4_q;
  logic [8:0]   row_multiple44_4_q;
  logic [4:0]   residue_q [5:6];
  logic [5:0]   row_residue44_5_q;
  stripe_addr_t row_base6_q;
  logic [4:0]   first_bank7_q;
  logic [3:0]   carry7_q;
  stripe_addr_t address7_q;
  stripe_addr_t address_next7_q;

  always_ff @(posedge clk_core_i) begin
    // stage 1: first column of the group
    column_q[0] <= {write_i.word, 2'b00};
    for (int s = 1; s < 4; s++) column_q[s] <= column_q[s-1];

    // stage 2: products
    column_product2_q <= times565(column_q[0]);
    row_product44_2_q <= times373(row_q[0]);

    // stage 3: quotients
    quotient_q[3]      <= quotient29(column_product2_q);
    row_quotient44_3_q <= quotient44(row_product44_2_q);

    // stage 4: multiples
    quotient_q[4]      <= quotient_q[3];
    multiple4_q        <= times29(quotient_q[3]);
    row_multiple44_4_q <= times44(row_quotient44_3_q);

    // stage 5: residues
    quotient_q[5]     <= quotient_q[4];
    residue_q[5]      <= 5'(column_q[3] - multiple4_q);
    row_residue44_5_q <= 6'(row_q[3] - row_multiple44_4_q);

    // stage 6: row word base
    quotient_q[6]  <= quotient_q[5];
    residue_q[6]   <= residue_q[5];
    row_base6_q    <= row_base(row_residue44_5_q);

    // stage 7: first bank, word address, and which of the four columns reach the next word
    first_bank7_q   <= residue_q[6];
    address7_q      <= row_base6_q + stripe_addr_t'(quotient_q[6]);
    address_next7_q <= row_base6_q + stripe_addr_t'(quotient_q[6]) + 10'd1;
    for (int k = 0; k < 4; k++) carry7_q[k] <= ({1'b0, residue_q[6]} + 6'(k) >= 6'd29);
  end

  // ----------------------------------------------------------------------------------------------
  // Stages 8 and 9: bank selects, then the bank write ports
  // ----------------------------------------------------------------------------------------------
  // Value k goes to bank (first + k) mod 29. Because 29 = 1 mod 4, bank b takes value
  // (b - first) mod 4, or (b - first + 1) mod 4 when the four banks wrap past bank 28.
  group_t                          rotated8_q;
  stripe_addr_t                    address8_q;
  stripe_addr_t                    address_next8_q;
  logic         [STRIPE_BANKS-1:0] write8_q;
  logic         [2:0]              next8_q;          // banks 0 to 2 only
  logic         [2:0]              wrap8_q;
  logic         [STRIPE_BANKS-1:0] bank_write_q;
  stripe_addr_t [STRIPE_BANKS-1:0] bank_address_q;
  integral_t    [STRIPE_BANKS-1:0] bank_data_q;

  group_t half_rotated;

  // rotation by first mod 4 in two steps, by bit 0 and then by bit 1 (two LUT4 a bit); the
  // indices are taken mod 4 as non-negative ints (a size cast of j - 1 stays signed and would
  // index -1, which synthesis reads as unknown while Verilator wraps it)
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      half_rotated[j] = first_bank7_q[0] ? value7[(j + 3) % 4] : value7[j];
    end
  end

  always_ff @(posedge clk_core_i) begin
    for (int j = 0; j < 4; j++) begin
      rotated8_q[j] <= first_bank7_q[1] ? half_rotated[(j + 2) % 4] : half_rotated[j];
    end
    address8_q      <= address7_q;
    address_next8_q <= address_next7_q;
  end

  for (genvar b = 0; b < STRIPE_BANKS; b++) begin : g_port
    // bank b is the k-th of the group when first = (b - k) mod 29, wrapping for k > b
    localparam logic [3:0] WRAPS = (b == 0) ? 4'b1110 : (b == 1) ? 4'b1100
                                 : (b == 2) ? 4'b1000 : 4'b0000;

    logic [3:0] match;

    always_comb begin
      for (int k = 0; k < 4; k++) match[k] = (first_bank7_q == 5'((b - k + 29) % 29));
    end

    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) begin
        write8_q[b]     <= 1'b0;
        bank_write_q[b] <= 1'b0;
      end else begin
        write8_q[b]     <= valid_q[6] && (|match);
        bank_write_q[b] <= write8_q[b];
      end
    end

    // Only banks 0 to 2 can be reached past bank 28: for b >= 3 a match of value k means
    // first = b - k, so first + k = b < 29 and neither the carry nor the wrap is ever set there.
    if (b < 3) begin : g_wrap
      always_ff @(posedge clk_core_i) begin
        next8_q[b] <= |(match & carry7_q);
        wrap8_q[b] <= |(match & WRAPS);
        bank_data_q[b]    <= wrap8_q[b] ? rotated8_q[(b + 1) % 4] : rotated8_q[b % 4];
        bank_address_q[b] <= next8_q[b] ? address_next8_q : address8_q;
      end
    end else begin : g_plain
      always_ff @(posedge clk_core_i) begin
        bank_data_q[b]    <= rotated8_q[b % 4];
        bank_address_q[b] <= address8_q;
      end
    end

    o_stripe_bank u_bank (
      .clk_core_i      (clk_core_i),
      .write_enable_i  (bank_write_q[b]),
      .write_address_i (bank_address_q[b]),
      .write_data_i    (bank_data_q[b]),
      .read_address_i  (read_address_i[b]),
      .read_data_o     (read_data_o[b])
    );
  end

  // ----------------------------------------------------------------------------------------------
  // Row done, the cycle after the last group's write edge
  // ----------------------------------------------------------------------------------------------
  logic row_done_q;
  row_t row_done_row_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) row_done_q <= 1'b0;
    else               row_done_q <= valid_q[STAGES-1] && last_q[STAGES-1];
  end

  always_ff @(posedge clk_core_i) begin
    row_done_row_q <= row_q[STAGES-1];
  end

  assign row_done_valid_o = row_done_q;
  assign row_done_row_o   = row_done_row_q;

endmodule
