// ------------------------------------------------------------------------------------------------
// host_tx.sv : outbound packet arbiter on clk_ft
// ------------------------------------------------------------------------------------------------

// Whole packets only. Core packets (records, LIST_DONE, REG_DATA, EVENT) go first, pixel lines
// follow in round robin, and a waiting line is sent after at most eight core packets. The core
// side writes each packet into the crossing FIFO without gaps, so a granted core packet never
// holds the bus for long. Each source's ready leaves a flip-flop: it is decided a cycle ahead from
// the next grant and the room of a two-word output buffer. Specification, section Host link.
module host_tx
  import surf_pkg::*;
  import host_pkg::*;
(
  input  logic                            clk_ft_i,
  input  logic                            rst_ft_n_i,

  input  stream_word_t                    core_word_i,
  input  logic                            core_valid_i,
  output logic                            core_ready_o,

  input  stream_word_t [LINE_SOURCES-1:0] line_i,
  input  logic [LINE_SOURCES-1:0]         line_valid_i,
  output logic [LINE_SOURCES-1:0]         line_ready_o,

  output logic                            tx_valid_o,
  input  logic                            tx_ready_i,
  output logic [31:0]                     tx_data_o
);

  localparam int unsigned SOURCES = LINE_SOURCES + 1;   // 0 is the core, 1.. the lines

  logic                       busy_q;
  logic [SOURCES-1:0]         grant_q;
  logic [2:0]                 turn_q;        // line to look at first
  logic [3:0]                 core_run_q;    // core packets granted while a line waited
  logic [SOURCES-1:0]         ready_q;       // ready of each source, grant and room
  logic                       out_valid_q;   // word to the PHY
  logic [31:0]                out_data_q;
  logic                       spill_valid_q; // word behind it
  logic [31:0]                spill_data_q;

  logic                       line_pick_valid;
  logic [2:0]                 line_pick;
  logic                       take;
  logic                       pop;
  stream_word_t               word;
  logic                       word_valid;
  logic                       busy_d;
  logic [SOURCES-1:0]         grant_d;
  logic                       spill_valid_d;

  // round robin over the lines: those at or above turn_q first, then from the bottom
  always_comb begin
    line_pick_valid = 1'b0;
    line_pick       = '0;
    for (int k = int'(LINE_SOURCES) - 1; k >= 0; k--) begin
      if (line_valid_i[k]) begin
        line_pick_valid = 1'b1;
        line_pick       = 3'(k);
      end
    end
    for (int k = int'(LINE_SOURCES) - 1; k >= 0; k--) begin
      if (line_valid_i[k] && (3'(k) >= turn_q)) line_pick = 3'(k);
    end
  end

  // granted source, an AND-OR on the one-hot grant
  always_comb begin
    word       = core_word_i & {$bits(stream_word_t){grant_q[0]}};
    word_valid = grant_q[0] && core_valid_i;
    for (int s = 0; s < int'(LINE_SOURCES); s++) begin
      word       = word | (line_i[s] & {$bits(stream_word_t){grant_q[s+1]}});
      word_valid = word_valid | (line_valid_i[s] && grant_q[s+1]);
    end
  end

  // A word is taken only from the granted source while its ready is high, which needs the
  // spill place free; the PHY takes the front word on its own registered ready.
  assign take         = |(ready_q & {line_valid_i, core_valid_i});
  assign pop          = out_valid_q && tx_ready_i;
  assign core_ready_o = ready_q[0];
  assign line_ready_o = ready_q[SOURCES-1:1];

  // next grant; a long run of records, such as the rejected entries of a whole list, would
  // starve the pixel lines and overflow their FIFOs, so a waiting line gets the bus after eight
  always_comb begin
    busy_d  = busy_q;
    grant_d = grant_q;
    if (take && word.last) begin
      busy_d  = 1'b0;
      grant_d = '0;
    end
    if (!busy_q) begin
      if (core_valid_i && !(line_pick_valid && core_run_q == 4'd8)) begin
        busy_d  = 1'b1;
        grant_d = SOURCES'(1);
      end else if (line_pick_valid) begin
        busy_d  = 1'b1;
        grant_d = SOURCES'(2) << line_pick;
      end
    end
    spill_valid_d = spill_valid_q ? !pop : (take && out_valid_q && !pop);
  end

  always_ff @(posedge clk_ft_i or negedge rst_ft_n_i) begin
    if (!rst_ft_n_i) begin
      busy_q        <= 1'b0;
      grant_q       <= '0;
      turn_q        <= '0;
      core_run_q    <= '0;
      ready_q       <= '0;
      out_valid_q   <= 1'b0;
      spill_valid_q <= 1'b0;
    end else begin
      busy_q        <= busy_d;
      grant_q       <= grant_d;
      ready_q       <= grant_d & {SOURCES{busy_d && !spill_valid_d}};
      spill_valid_q <= spill_valid_d;
      out_valid_q   <= spill_valid_q || take || (out_valid_q && !pop);

      if (!busy_q) begin
        if (core_valid_i && !(line_pick_valid && core_run_q == 4'd8)) begin
          core_run_q <= line_pick_valid ? core_run_q + 4'd1 : 4'd0;
        end else if (line_pick_valid) begin
          turn_q     <= (line_pick == 3'(LINE_SOURCES - 1)) ? 3'd0 : line_pick + 3'd1;
          core_run_q <= '0;
        end
      end
    end
  end

  // output buffer, front word to the PHY
  always_ff @(posedge clk_ft_i) begin
    if (spill_valid_q) begin
      if (pop) out_data_q <= spill_data_q;
    end else if (take && (!out_valid_q || pop)) begin
      out_data_q <= word.data;
    end
    if (take && out_valid_q && !pop) spill_data_q <= word.data;
  end

  assign tx_valid_o = out_valid_q;
  assign tx_data_o  = out_data_q;

endmodule
