// ------------------------------------------------------------------------------------------------
// frame_writer.sv : camera lines to SDRAM page bursts
// ------------------------------------------------------------------------------------------------

module frame_writer
  import surf_pkg::*;
  import mem_pkg::*;
#(
  parameter int unsigned CAMERA      = 0,
  parameter int unsigned FRAME_LINES = FRAME_HEIGHT,
  parameter int unsigned DEPTH_LOG2  = 9
) (
  input  logic                  clk_sdr_i,
  input  logic                  rst_sdr_n_i,
  input  logic                  sdram_ready_i,

  // line FIFO, read side
  input  logic                  line_valid_i,
  output logic                  line_ready_o,
  input  line_entry_t           line_i,
  input  logic [DEPTH_LOG2:0]   line_level_i,

  // arbiter
  output logic                  request_valid_o,
  output sdram_address_t        request_address_o,
  output logic [DEPTH_LOG2:0]   request_level_o,
  input  logic                  request_ready_i,
  input  logic                  data_pop_i,
  output logic [31:0]           data_o,
  output logic                  data_valid_o,

  // frame end report to clk_core
  output logic                  report_valid_o,
  input  logic                  report_ready_i,
  output writer_report_t        report_o
);

  localparam row_t LINES = row_t'(FRAME_LINES);

  logic           open_q;
  frame_t         frame_q;
  slot_t          slot_q;
  logic           store_q;
  logic           ok_q;
  row_t           line_q;
  logic           lines_done_q;
  logic           request_q;
  logic           burst_q;
  word_index_t    pops_left_q;
  logic           report_q;
  writer_report_t report_data_q;
  logic           stage_valid_q;
  logic [31:0]    stage_word_q;    // data of the head word; its kind is in the head flags
  logic           skid_valid_q;
  logic [31:0]    skid_word_q;     // data of the skid word; its kind is in the skid flags
  logic [DEPTH_LOG2:0] available_q;
  logic           took_q;
  logic           marker_take_q;
  logic           head_data_q;
  logic           head_start_q;
  logic           head_end_q;
  logic           skid_data_q;
  logic           skid_start_q;
  logic           skid_end_q;

  logic           head_data;
  logic           head_start;
  logic           head_end;
  logic           next_data;
  logic           next_start;
  logic           next_end;
  logic           idle;
  logic           decide;
  logic           marker_take;
  logic           writable;
  logic           discard;
  logic           burst_pop;
  logic           take;
  logic           accept;
  logic           head_free;
  logic           line_whole;
  /* verilator lint_off UNUSEDSIGNAL */
  start_marker_t  start_marker;    // spare bits unused
  end_marker_t    end_marker;
  /* verilator lint_on UNUSEDSIGNAL */

  // Two words after the FIFO: the head, which the writer decides on, and a skid word behind it.
  // The FIFO's read ready is the registered state of the skid word, so neither the decision to
  // take a word nor the report handshake reaches the FIFO read in the same cycle.
  assign line_ready_o = !skid_valid_q;
  assign accept       = line_valid_i && !skid_valid_q;
  assign head_free    = !stage_valid_q || take;

  // The kind of the head and of the skid word is held in flags beside its data, valid included,
  // so the burst's pop, the decision and the head-free enable read registers only (a decode of
  // the head's kind field put three long hops on one clk_sdr path when the writer's logic was
  // placed in two parts). The FIFO entry carries the kind as flags decoded on its write side, so
  // no decode follows the block RAM output either. Each flag equals, in every cycle, the valid
  // bit and kind decode of the word it was loaded with, so the writer's cycles are those of a
  // decode after the register; tests/cases/equiv proves it against that form.
  assign next_data  = line_i.kind_data;
  assign next_start = line_i.kind_start;
  assign next_end   = line_i.kind_end;

  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      stage_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
      head_data_q   <= 1'b0;
      head_start_q  <= 1'b0;
      head_end_q    <= 1'b0;
      skid_data_q   <= 1'b0;
      skid_start_q  <= 1'b0;
      skid_end_q    <= 1'b0;
    end else if (head_free) begin
      stage_valid_q <= skid_valid_q || accept;
      skid_valid_q  <= 1'b0;
      head_data_q   <= skid_valid_q ? skid_data_q  : accept && next_data;
      head_start_q  <= skid_valid_q ? skid_start_q : accept && next_start;
      head_end_q    <= skid_valid_q ? skid_end_q   : accept && next_end;
      skid_data_q   <= 1'b0;
      skid_start_q  <= 1'b0;
      skid_end_q    <= 1'b0;
    end else if (accept) begin
      skid_valid_q  <= 1'b1;
      skid_data_q   <= next_data;
      skid_start_q  <= next_start;
      skid_end_q    <= next_end;
    end
  end

  always_ff @(posedge clk_sdr_i) begin
    if (head_free) begin
      stage_word_q <= skid_valid_q ? skid_word_q : line_i.data;
    end else if (accept) begin
      skid_word_q <= line_i.data;
    end
  end

  // Words held for the writer, in the FIFO, the head and the skid word, registered. Moves
  // between them keep the sum, and new words only add to it, so one cycle later at least the sum
  // less the word taken in that cycle is there. This keeps the level's subtraction out of the
  // request decision.
  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      available_q <= '0;
      took_q      <= 1'b0;
    end else begin
      available_q <= line_level_i + (DEPTH_LOG2+1)'(stage_valid_q) + (DEPTH_LOG2+1)'(skid_valid_q);
      took_q      <= take;
    end
  end

  assign line_whole = took_q ? not_below(16'(available_q), WORDS_PER_LINE + 1)
                             : not_below(16'(available_q), WORDS_PER_LINE);

  assign head_data  = head_data_q;
  assign head_start = head_start_q;
  assign head_end   = head_end_q;

  assign start_marker = start_marker_t'(stage_word_q);
  assign end_marker   = end_marker_t'(stage_word_q);

  // lines_done_q is the compare of the line count with the frame height, kept with the count
  assign idle     = !request_q && !burst_q && !report_q;
  assign writable = open_q && store_q && ok_q && sdram_ready_i && !lines_done_q;
  assign discard  = head_data && !writable;

  // Words missing in mid-burst (a reset of the capture side) are written masked
  assign burst_pop = burst_q && data_pop_i && head_data;

  // A marker or a discarded word is decided on in one cycle and taken in the next, which makes
  // no decision, so only the burst's pop and a register reach the head and skid enables. The
  // writer's state changes with the decision and the word leaves a cycle later.
  assign decide      = idle && !marker_take_q;
  assign marker_take = decide && (head_end || (head_start && !open_q) || discard);
  assign take        = burst_pop || marker_take_q;

  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      open_q        <= 1'b0;
      marker_take_q <= 1'b0;
      frame_q       <= '0;
      slot_q        <= '0;
      store_q       <= 1'b0;
      ok_q          <= 1'b0;
      line_q        <= '0;
      lines_done_q  <= 1'b0;
      request_q     <= 1'b0;
      burst_q       <= 1'b0;
      pops_left_q   <= '0;
      report_q      <= 1'b0;
      report_data_q <= '0;
    end else begin
      // report handshake
      if (report_q && report_ready_i) report_q <= 1'b0;

      marker_take_q <= marker_take;

      // markers and line requests
      if (decide) begin
        if (head_start) begin
          report_data_q.frame     <= frame_q;
          report_data_q.slot      <= slot_q;
          report_data_q.store     <= store_q;
          report_data_q.committed <= 1'b0;
          report_data_q.clean     <= 1'b0;
          report_data_q.fault     <= FAULT_NONE;
          if (open_q) begin
            // a START without the END of the frame before: close that one first
            open_q   <= 1'b0;
            report_q <= 1'b1;
          end else begin
            open_q       <= 1'b1;
            frame_q      <= start_marker.frame;
            slot_q       <= start_marker.slot;
            store_q      <= start_marker.store;
            ok_q         <= start_marker.store;
            line_q       <= '0;
            lines_done_q <= (LINES == '0);
          end
        end else if (head_end) begin
          if (open_q) begin
            open_q                  <= 1'b0;
            report_q                <= 1'b1;
            report_data_q.frame     <= frame_q;
            report_data_q.slot      <= slot_q;
            report_data_q.store     <= store_q;
            report_data_q.committed <= store_q && ok_q && end_marker.clean && lines_done_q;
            report_data_q.clean     <= end_marker.clean;
            report_data_q.fault     <= end_marker.fault;
          end
        end else if (head_data) begin
          if (writable) begin
            if (line_whole) request_q <= 1'b1;
          end else if (open_q) begin
            ok_q <= 1'b0;
          end
        end
      end

      // burst
      if (request_q && request_ready_i) begin
        request_q   <= 1'b0;
        burst_q     <= 1'b1;
        pops_left_q <= word_index_t'(WORDS_PER_LINE);
      end
      if (burst_q && data_pop_i) begin
        if (!head_data) ok_q <= 1'b0;
        pops_left_q <= pops_left_q - 1'b1;
        if (pops_left_q == word_index_t'(1)) begin
          burst_q      <= 1'b0;
          line_q       <= line_q + 1'b1;
          lines_done_q <= (line_q + 1'b1 == LINES);
        end
      end
    end
  end

  assign request_valid_o   = request_q;
  assign request_address_o = sdram_address(camera_t'(CAMERA), slot_q, line_q, '0);
  assign request_level_o   = line_level_i;
  assign data_o            = stage_word_q;
  assign data_valid_o      = head_data;
  assign report_valid_o    = report_q;
  assign report_o          = report_data_q;

endmodule
