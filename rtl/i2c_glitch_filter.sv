// ------------------------------------------------------------------------------------------------
// i2c_glitch_filter.sv : spike filter for the synchronized I2C lines
// ------------------------------------------------------------------------------------------------

// Specification, section Sensor I2C master, Line inputs. An output bit takes a new level only
// once its input has shown that level in SAMPLES consecutive cycles, so a pulse that covers
// fewer clock edges never passes.
module i2c_glitch_filter #(
  parameter int unsigned      WIDTH       = 2,
  parameter int unsigned      SAMPLES     = 7,
  parameter logic [WIDTH-1:0] RESET_VALUE = '1
) (
  input  logic             clk_core_i,
  input  logic             rst_core_n_i,
  input  logic [WIDTH-1:0] line_i,
  output logic [WIDTH-1:0] line_o
);

  localparam int unsigned COUNT_BITS = $clog2(SAMPLES);

  for (genvar i = 0; i < WIDTH; i++) begin : g_line
    logic                  level_q;
    logic [COUNT_BITS-1:0] count_q;

    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) begin
        level_q <= RESET_VALUE[i];
        count_q <= '0;
      end else if (line_i[i] == level_q) begin
        count_q <= '0;
      end else if (count_q == COUNT_BITS'(SAMPLES - 1)) begin
        level_q <= line_i[i];
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign line_o[i] = level_q;
  end

endmodule
