// ------------------------------------------------------------------------------------------------
// host_packet_fifo.sv : store-and-forward packet FIFO with rollback
// ------------------------------------------------------------------------------------------------

// Words become visible to the reader only once the last word of their packet is in, so a
// packet cut by a reset on the writing side is dropped whole (flush) and never reaches the host.
// A packet whose last word is taken in the flush cycle itself is complete and kept.
// Only committed words are read and only free words written, so a read never meets a write of
// the same word (no_rw_check). With READY_REGISTERED the write ready leaves a flip-flop, loaded
// from the next cycle's discard level, which the writer then gives on discard_next_i.
module host_packet_fifo
  import surf_pkg::*;
#(
  parameter int unsigned DEPTH_LOG2       = 6,
  parameter bit          READY_REGISTERED = 1'b0
) (
  input  logic         clk_i,
  input  logic         rst_n_i,
  input  logic         flush_i,
  input  logic         discard_i,
  // used only with READY_REGISTERED
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         discard_next_i,
  /* verilator lint_on UNUSEDSIGNAL */

  input  stream_word_t word_i,
  input  logic         word_valid_i,
  output logic         word_ready_o,

  output stream_word_t word_o,
  output logic         word_valid_o,
  input  logic         word_ready_i,

  output logic         empty_o
);

  localparam int unsigned DEPTH = 1 << DEPTH_LOG2;

  (* no_rw_check *) stream_word_t memory_q [DEPTH];
  logic [DEPTH_LOG2:0]   write_q;
  logic [DEPTH_LOG2:0]   commit_q;
  logic [DEPTH_LOG2:0]   read_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  alive_q;         // used only without READY_REGISTERED, as is room_q
  /* verilator lint_on UNUSEDSIGNAL */
  stream_word_t          middle_q;
  logic                  middle_valid_q;
  stream_word_t          out_q;
  logic                  out_valid_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                  room_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  push;
  logic                  advance;
  logic                  fetch;

  // The write ready is alive_q && (discard_i || room_q), either as such or as one flip-flop that
  // holds the same value
  if (READY_REGISTERED) begin : g_ready_registered
    logic ready_q;

    always_ff @(posedge clk_i or negedge rst_n_i) begin
      if (!rst_n_i) ready_q <= 1'b0;
      else ready_q <= discard_next_i || ((write_q - read_q) < (DEPTH_LOG2+1)'(DEPTH - 2));
    end

    assign word_ready_o = ready_q;
  end else begin : g_ready_logic
    assign word_ready_o = alive_q && (discard_i || room_q);
  end

  // two read stages: the memory's own output register, then a fabric register
  assign push         = word_valid_i && word_ready_o && !discard_i;
  assign advance      = middle_valid_q && (!out_valid_q || word_ready_i);
  assign fetch        = (read_q != commit_q) && (!middle_valid_q || advance);

  always_ff @(posedge clk_i) begin
    if (push)    memory_q[write_q[DEPTH_LOG2-1:0]] <= word_i;
    if (fetch)   middle_q <= memory_q[read_q[DEPTH_LOG2-1:0]];
    if (advance) out_q <= middle_q;
  end

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      alive_q        <= 1'b0;
      room_q         <= 1'b0;
      write_q        <= '0;
      commit_q       <= '0;
      read_q         <= '0;
      middle_valid_q <= 1'b0;
      out_valid_q    <= 1'b0;
    end else begin
      alive_q <= 1'b1;

      // room for the two words that may arrive before this flag is seen again
      room_q  <= ((write_q - read_q) < (DEPTH_LOG2+1)'(DEPTH - 2));

      if (push && word_i.last) begin
        write_q  <= write_q + 1'b1;
        commit_q <= write_q + 1'b1;
      end else if (flush_i) begin
        write_q <= commit_q;
      end else if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (fetch) read_q <= read_q + 1'b1;

      if (fetch)        middle_valid_q <= 1'b1;
      else if (advance) middle_valid_q <= 1'b0;
      if (advance)           out_valid_q <= 1'b1;
      else if (word_ready_i) out_valid_q <= 1'b0;
    end
  end

  assign word_o       = out_q;
  assign word_valid_o = out_valid_q;
  assign empty_o      = (read_q == commit_q) && !middle_valid_q && !out_valid_q;

endmodule
