// ------------------------------------------------------------------------------------------------
// d_read_crossbar.sv : bank outputs to the eight corner values
// ------------------------------------------------------------------------------------------------

// Specification: D stripe and sample pipes, sections Sample pipes and Resources and timing.
// Each corner takes its bank by number. The banks fall in groups 0 to 2 (banks 8g to 8g+7) and
// group 3 (banks 24 to 28). In groups 0 to 2 an eight-way multiplexer per bit is four LUT4s,
// each a two-way choice by bank bit 0 gated by the group enable, joined by a PFUMX on bit 1 and
// an L6MUX21 on bit 2; the slice multiplexers take no logic cell. Group 3 takes banks 24 to 27
// the same way and ORs bank 28 in. The group results are registered and ORed. A corner not read
// in this phase, or clamped to 0, has every enable low and reads 0.
module d_read_crossbar
  import surf_pkg::*;
  import d_pkg::*;
(
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,

  input  logic                              fire_i,
  input  logic [CORNERS-1:0][4:0]           bank_i,          // bank of each corner
  input  logic [CORNERS-1:0]                read_i,          // corner read in this phase
  input  read_tag_t                         read_tag_i,
  input  corner_value_t [BANKS-1:0]         bank_data_i,     // two cycles after fire_i

  output logic                              valid_o,
  output corner_value_t [CORNERS-1:0]       corner_o,
  output read_tag_t                         read_tag_o
);

  localparam int unsigned GROUPS = 4;

  // Select of one corner: bank bits 2:0 per group, the enables of groups 0 to 3 (group 3 for
  // banks 24 to 27) and of bank 28. The synthesis merges the four groups' equal copies of the
  // bank bits into one flip-flop each (the keep attribute on the variable does not stop it);
  // copies kept apart per group and half raised the placed product's routing overuse (record
  // Place and route of the product, section Stripe rows and select copies), so they stay merged
  typedef struct packed {
    logic [GROUPS-1:0][2:0] low;
    logic [GROUPS-1:0]      enable;
    logic                   last;
  } corner_select_t;

  logic                                     t1_valid_q;
  logic [CORNERS-1:0][4:0]                  t1_bank_q;
  logic [CORNERS-1:0]                       t1_read_q;
  read_tag_t                                t1_tag_q;
  logic                                     t2_valid_q;
  (* keep *) corner_select_t [CORNERS-1:0]  t2_select_q;
  read_tag_t                                t2_tag_q;
  logic                                     c1_valid_q;
  corner_value_t [CORNERS-1:0][GROUPS-1:0]  c1_partial_q;
  read_tag_t                                c1_tag_q;
  logic                                     c2_valid_q;
  corner_value_t [CORNERS-1:0]              c2_corner_q;
  read_tag_t                                c2_tag_q;
  corner_select_t [CORNERS-1:0]             select;
  corner_value_t [CORNERS-1:0][GROUPS-1:0]  partial;
  corner_value_t [CORNERS-1:0]              corner;

  // ----------------------------------------------------------------------------------------------
  // Selects wait for the EBR and its output register, and are decoded on the way
  // ----------------------------------------------------------------------------------------------
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      t1_valid_q <= 1'b0;
      t2_valid_q <= 1'b0;
      c1_valid_q <= 1'b0;
      c2_valid_q <= 1'b0;
    end else begin
      t1_valid_q <= fire_i;
      t2_valid_q <= t1_valid_q;
      c1_valid_q <= t2_valid_q;
      c2_valid_q <= c1_valid_q;
    end
  end

  always_comb begin
    for (int i = 0; i < int'(CORNERS); i++) begin
      for (int g = 0; g < int'(GROUPS); g++) select[i].low[g] = t1_bank_q[i][2:0];
      for (int g = 0; g < int'(GROUPS) - 1; g++) begin
        select[i].enable[g] = t1_read_q[i] & (t1_bank_q[i][4:3] == 2'(g));
      end
      select[i].enable[GROUPS-1] = t1_read_q[i] & (t1_bank_q[i][4:2] == 3'd6);
      select[i].last             = t1_read_q[i] & (t1_bank_q[i] == 5'(BANKS - 1));
    end
  end

  always_ff @(posedge clk_core_i) begin
    t1_bank_q   <= bank_i;
    t1_read_q   <= read_i;
    t1_tag_q    <= read_tag_i;
    t2_select_q <= select;
    t2_tag_q    <= t1_tag_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Group multiplexers
  // ----------------------------------------------------------------------------------------------
  for (genvar i = 0; i < int'(CORNERS); i++) begin : g_corner
    for (genvar k = 0; k < int'(CORNER_BITS); k++) begin : g_bit
      for (genvar g = 0; g < int'(GROUPS); g++) begin : g_group
        localparam int unsigned PAIRS = (g < int'(GROUPS) - 1) ? 4 : 2;
        logic [PAIRS-1:0] pair;
        logic [PAIRS/2-1:0] quad;

        // Two banks by bit 0, gated by the group enable: one LUT4 each
        for (genvar j = 0; j < int'(PAIRS); j++) begin : g_pair
          assign pair[j] = t2_select_q[i].enable[g]
                         & (t2_select_q[i].low[g][0] ? bank_data_i[8*g + 2*j + 1][k]
                                                     : bank_data_i[8*g + 2*j][k]);
        end

        for (genvar j = 0; j < int'(PAIRS) / 2; j++) begin : g_quad
          PFUMX u_bit1 (
            .ALUT (pair[2*j + 1]),
            .BLUT (pair[2*j]),
            .C0   (t2_select_q[i].low[g][1]),
            .Z    (quad[j])
          );
        end

        if (PAIRS == 4) begin : g_eight
          L6MUX21 u_bit2 (
            .D0 (quad[0]),
            .D1 (quad[1]),
            .SD (t2_select_q[i].low[g][2]),
            .Z  (partial[i][g][k])
          );
        end else begin : g_five
          assign partial[i][g][k] = quad[0]
                                  | (t2_select_q[i].last & bank_data_i[BANKS-1][k]);
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Final OR
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < int'(CORNERS); i++) begin
      corner[i] = c1_partial_q[i][0] | c1_partial_q[i][1] | c1_partial_q[i][2]
                | c1_partial_q[i][3];
    end
  end

  always_ff @(posedge clk_core_i) begin
    c1_partial_q <= partial;
    c1_tag_q     <= t2_tag_q;
    c2_corner_q  <= corner;
    c2_tag_q     <= c1_tag_q;
  end

  assign valid_o    = c2_valid_q;
  assign corner_o   = c2_corner_q;
  assign read_tag_o = c2_tag_q;

endmodule
