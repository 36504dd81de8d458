// ------------------------------------------------------------------------------------------------
// mem_packet_gate.sv : releases only whole line packets to the host
// ------------------------------------------------------------------------------------------------

// A packet is started only when all of it is in the FIFO, so it then leaves at the host link's
// rate. If the FIFO loses the rest of a started packet to a reset of its write side, the packet
// is finished with zero words, so the host link never waits in mid-packet. The packet leaves
// through mem_skid, so the host link's ready ends at flip-flops here and never reaches the FIFO
// read in the same cycle.
module mem_packet_gate
  import surf_pkg::*;
#(
  parameter int unsigned DEPTH_LOG2 = 9
) (
  input  logic                  clk_ft_i,
  input  logic                  rst_ft_n_i,

  // FIFO read side
  input  logic                  fifo_valid_i,
  output logic                  fifo_ready_o,
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_word_t          fifo_i,         // the length is fixed, the last flag is implied
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DEPTH_LOG2:0]   fifo_level_i,

  // host link
  output logic                  line_valid_o,
  input  logic                  line_ready_i,
  output stream_word_t          line_o
);

  localparam logic [7:0] LAST_WORD = 8'(LINE_PACKET_WORDS - 1);

  logic         busy_q;
  logic         fill_q;
  logic         whole_q;
  logic [7:0]   count_q;
  logic         fill;
  logic         start;
  logic         gate_valid;
  logic         gate_ready;
  stream_word_t gate_word;

  // The level is registered; the word taken in that cycle is allowed for, so a stale level
  // never starts a packet that is not all there
  assign start = !busy_q && fifo_valid_i && whole_q;
  assign fill  = fill_q || (busy_q && !fifo_valid_i);

  always_comb begin
    gate_valid     = 1'b0;
    fifo_ready_o   = 1'b0;
    gate_word.data = fifo_i.data;
    gate_word.last = 1'b0;
    if (busy_q && fill) begin
      gate_valid     = 1'b1;
      gate_word.data = '0;
      gate_word.last = (count_q == LAST_WORD);
    end else if (busy_q || start) begin
      gate_valid     = 1'b1;
      fifo_ready_o   = gate_ready;
      gate_word.last = (count_q == LAST_WORD);
    end
  end

  always_ff @(posedge clk_ft_i or negedge rst_ft_n_i) begin
    if (!rst_ft_n_i) begin
      whole_q <= 1'b0;
    end else begin
      whole_q <= (fifo_valid_i && fifo_ready_o)
                 ? not_below(16'(fifo_level_i), LINE_PACKET_WORDS + 1)
                 : not_below(16'(fifo_level_i), LINE_PACKET_WORDS);
    end
  end

  always_ff @(posedge clk_ft_i or negedge rst_ft_n_i) begin
    if (!rst_ft_n_i) begin
      busy_q  <= 1'b0;
      fill_q  <= 1'b0;
      count_q <= '0;
    end else if (gate_valid && gate_ready) begin
      if (count_q == LAST_WORD) begin
        busy_q  <= 1'b0;
        fill_q  <= 1'b0;
        count_q <= '0;
      end else begin
        busy_q  <= 1'b1;
        fill_q  <= fill;
        count_q <= count_q + 8'd1;
      end
    end else if (busy_q && fill) begin
      fill_q <= 1'b1;
    end
  end

  // output register
  mem_skid #(.WIDTH($bits(stream_word_t))) u_output (
    .clk_i       (clk_ft_i),
    .rst_n_i     (rst_ft_n_i),
    .in_valid_i  (gate_valid),
    .in_ready_o  (gate_ready),
    .in_data_i   (gate_word),
    .out_valid_o (line_valid_o),
    .out_ready_i (line_ready_i),
    .out_data_o  (line_o)
  );

endmodule
