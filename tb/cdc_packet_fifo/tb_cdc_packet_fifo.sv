// ------------------------------------------------------------------------------------------------
// tb_cdc_packet_fifo.sv : unit testbench of cdc_packet_fifo against a queue of packets
// ------------------------------------------------------------------------------------------------

// Specification, section Clocks, resets and crossings (Crossings: cdc_packet_fifo), and section
// Cameras, frame ring storage and SDRAM (Camera capture, Packets to the host link, Resets: pix c
// and ft). Two unrelated clocks whose half periods are each drawn within +-5 % of nominal, so
// their phase wanders at random. The reference model is a queue of packets; each word carries
// its packet's serial number and its index, so every word read names the packet it belongs to.
//
// Checked at every edge of the side concerned:
// - words leave in order and exactly, and the read side never shows (rd_valid_o) a word of a
//   packet whose last word is not yet written;
// - rd_level_o counts the read side's words of whole packets, the word shown included (the gate
//   starts a packet at a level of PACKET_WORDS): with the words read it is a whole number of
//   packets, never more than are whole, and a whole packet is counted within 8 read cycles
//   and a write cycle of its last word; rd_valid_o is not low for 3 read cycles at a level;
// - wr_level_o counts every word written, whole packets or not: at least the words written
//   less those read and one in the read register, at most the words written less those read
//   6 write cycles and a read cycle before; never above DEPTH; a word is never accepted
//   without room; ready is not low for 9 write cycles with room outside a reset;
// - a write-side reset (rst_wr_n_i), taken through a cdc_reset_sync and two registers on the
//   write clock, drops the packet being written and nothing else: ready is low from the fourth
//   write edge after its assertion until three write edges after its release, the unfinished
//   packet never leaves, every whole packet leaves whole and unchanged. A packet whose last word
//   is accepted on the first three write edges after the assertion may leave or be dropped (the
//   model holds it as 'maybe' until the read side shows which); if it leaves, it leaves whole;
// - a read-side reset clears both sides: nothing is shown on the read side while it is low,
//   the write side accepts nothing from its assertion until three read edges after its release
//   (also with the read clock held over the release), and both levels restart from zero.
// The writer either stops at a write-side reset's assertion, as the camera capture does, or
// goes on offering the packet's words while they are accepted; the write clock is also held
// over a reset, asserted and released while held or after the restart. Resets are asserted and
// released at least 0.3 ns away from every rising clock edge, clear of the setup window of the
// specification's exception. The simulation has no metastability, so the Gray codes' one-bit
// steps are not put to the test here; the routed crossing check bounds their delays. Every failed check prints one line (the
// first 200), and the run closes with 'N passed, N failed'.
`timescale 1ns/1ps
module tb_cdc_packet_fifo #(
  parameter int unsigned WIDTH        = 33,
  parameter int unsigned DEPTH_LOG2   = 9,
  parameter int unsigned PACKET_WORDS = 162
);

  localparam int unsigned DEPTH       = 1 << DEPTH_LOG2;
  localparam int unsigned INDEX_BITS  = $clog2(PACKET_WORDS);
  localparam int unsigned SERIAL_BITS = WIDTH - INDEX_BITS;
  localparam longint      SERIAL_MOD  = longint'(1) << SERIAL_BITS;
  localparam longint      P           = longint'(PACKET_WORDS);
  localparam real         JITTER      = 0.05;

  typedef enum int {OPEN, WHOLE, MAYBE, READING} state_t;

  typedef struct {
    longint serial;
    state_t state;
    int     edge_no;            // maybe packets: write edge after the reset's assertion
  } packet_t;

  // ----------------------------------------------------------------------------------------------
  // Random numbers (xorshift32, seeded by +seed=N) and checks
  // ----------------------------------------------------------------------------------------------
  int unsigned rng = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic real urand();
    return real'(rnd()) / 4294967296.0;
  endfunction

  // integer in [low, high]
  function automatic int pick(input int low, input int high);
    return low + int'(rnd() % $unsigned(high - low + 1));
  endfunction

  longint unsigned passed = 0;
  longint unsigned failed = 0;
  string           phase  = "start";

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 200) $display("FAIL %s at %0.3f ns: %s", phase, $realtime, what);
      if (failed == 200) $display("FAIL %s: further failures are counted, not printed", phase);
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Clocks: each half period within +-5 % of nominal; a held clock stops low
  // ----------------------------------------------------------------------------------------------
  real     t_wr = 41.667;
  real     t_rd = 10.0;
  logic    clk_wr = 1'b0;
  logic    clk_rd = 1'b0;
  bit      clocks_run = 1'b0;
  bit      hold_wr = 1'b0;
  bit      hold_rd = 1'b0;
  bit      wr_stopped = 1'b0;
  bit      rd_stopped = 1'b0;
  realtime wr_last_rise = -100.0;
  realtime wr_next_rise = 0.0;
  realtime rd_last_rise = -100.0;
  realtime rd_next_rise = 0.0;

  initial begin : clock_wr_gen
    real half;
    wait (clocks_run);
    forever begin
      half = t_wr * 0.5 * (1.0 + JITTER * (2.0 * urand() - 1.0));
      wr_next_rise = $realtime + half;
      #(half);
      if (hold_wr) begin
        wr_next_rise = 1.0e15;
        wr_stopped   = 1'b1;
        wait (!hold_wr);
        wr_stopped   = 1'b0;
        wr_next_rise = $realtime + t_wr * 0.5;
        #(t_wr * 0.5);
      end
      clk_wr       = 1'b1;
      wr_last_rise = $realtime;
      half         = t_wr * 0.5 * (1.0 + JITTER * (2.0 * urand() - 1.0));
      wr_next_rise = $realtime + half;
      #(half);
      clk_wr = 1'b0;
    end
  end

  initial begin : clock_rd_gen
    real half;
    wait (clocks_run);
    #(t_rd * urand());
    forever begin
      half = t_rd * 0.5 * (1.0 + JITTER * (2.0 * urand() - 1.0));
      rd_next_rise = $realtime + half;
      #(half);
      if (hold_rd) begin
        rd_next_rise = 1.0e15;
        rd_stopped   = 1'b1;
        wait (!hold_rd);
        rd_stopped   = 1'b0;
        rd_next_rise = $realtime + t_rd * 0.5;
        #(t_rd * 0.5);
      end
      clk_rd       = 1'b1;
      rd_last_rise = $realtime;
      half         = t_rd * 0.5 * (1.0 + JITTER * (2.0 * urand() - 1.0));
      rd_next_rise = $realtime + half;
      #(half);
      clk_rd = 1'b0;
    end
  end

  // Wait until no rising edge of either clock is within 0.3 ns
  task automatic wait_clear();
    while (!(($realtime - wr_last_rise) > 0.3 && (wr_next_rise - $realtime) > 0.3
             && ($realtime - rd_last_rise) > 0.3 && (rd_next_rise - $realtime) > 0.3)) #0.1;
  endtask

  // ----------------------------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------------------------
  logic                  rst_wr_n = 1'b0;
  logic                  rst_rd_n = 1'b0;
  logic                  wr_valid = 1'b0;
  logic                  wr_ready;
  logic [WIDTH-1:0]      wr_data = '0;
  logic [DEPTH_LOG2:0]   wr_level;
  logic                  rd_valid;
  logic                  rd_ready = 1'b0;
  logic [WIDTH-1:0]      rd_data;
  logic [DEPTH_LOG2:0]   rd_level;

  cdc_packet_fifo #(
    .WIDTH        (WIDTH),
    .DEPTH_LOG2   (DEPTH_LOG2),
    .PACKET_WORDS (PACKET_WORDS)
  ) u_dut (
    .clk_wr_i   (clk_wr),
    .rst_wr_n_i (rst_wr_n),
    .wr_valid_i (wr_valid),
    .wr_ready_o (wr_ready),
    .wr_data_i  (wr_data),
    .wr_level_o (wr_level),
    .clk_rd_i   (clk_rd),
    .rst_rd_n_i (rst_rd_n),
    .rd_valid_o (rd_valid),
    .rd_ready_i (rd_ready),
    .rd_data_o  (rd_data),
    .rd_level_o (rd_level)
  );

  // ----------------------------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------------------------
  function automatic logic [WIDTH-1:0] encode(input longint serial, input int index);
    return (WIDTH'(serial) << INDEX_BITS) | WIDTH'(index);
  endfunction

  function automatic longint serial_of(input logic [WIDTH-1:0] word);
    return longint'(word >> INDEX_BITS);
  endfunction

  function automatic int index_of(input logic [WIDTH-1:0] word);
    return int'(word & WIDTH'((longint'(1) << INDEX_BITS) - 1));
  endfunction

  function automatic bit same(input longint a, input longint b);
    return (a % SERIAL_MOD) == (b % SERIAL_MOD);
  endfunction

  packet_t fifo_q[$];           // packets written and not yet read, oldest first
  int      maybe_count   = 0;   // packets of fifo_q whose fate a write-side reset left open
  longint  possible_done = 0;   // whole or maybe packets completed since the read-side reset
  realtime done_times[$];       // completion times of whole packets not yet due
  longint  counted_min   = 0;   // whole packets completed at least LAG_RD ago

  // writer
  longint  w_serial  = 0;       // serial of the packet being written
  int      w_index   = 0;       // its words accepted
  bit      w_open    = 1'b0;    // its first word is accepted (it is the tail of fifo_q)
  int      w_gap     = 0;       // write cycles left before the next packet starts
  int      gap_max   = 2;
  real     p_valid   = 1.0;
  bit      writer_on = 1'b0;
  longint  w_total   = 0;       // write pointer: words accepted and not dropped since the
                                // read-side reset
  longint  packets_done = 0;

  // write-side reset episode, from the assertion to three write edges after the release
  bit      ab_active   = 1'b1;  // the power-up reset is the first episode
  bit      ab_mode_b   = 1'b0;  // 0: the writer stops at once, 1: it goes on while accepted
  bit      ab_released = 1'b0;
  bit      ab_resolved = 1'b1;
  int      ab_edges    = 0;
  int      ab_release_edges = 0;
  bit      level_unknown = 1'b1;

  // read side
  int      rd_release_edges = 0;
  bit      r_reading = 1'b0;
  longint  r_serial  = 0;
  int      r_index   = 0;
  longint  r_count   = 0;       // words read since the read-side reset
  real     p_ready   = 1.0;
  realtime read_times[$];
  longint  read_counts[$];
  longint  c_lag     = 0;       // words read at least LAG_WR ago
  longint  packets_read = 0;

  real     lag_rd;
  real     lag_wr;

  // coverage of the scenarios
  int      cov_full = 0;
  int      cov_abort_inside = 0;
  int      cov_abort_boundary = 0;
  int      cov_abort_mid_read = 0;
  int      cov_abort_stopped = 0;
  int      cov_abort_full = 0;
  int      cov_dropped_words = 0;
  int      cov_maybe = 0;
  int      cov_maybe_kept = 0;
  int      cov_maybe_dropped = 0;
  int      cov_maybe_edge_kept [4] = '{default: 0};
  int      cov_maybe_edge_dropped [4] = '{default: 0};
  int      cov_read_resets = 0;
  int      cov_read_stopped = 0;
  int      cov_read_mid_packet = 0;

  function automatic bit rd_episode();
    return !rst_rd_n || rd_release_edges < 3;
  endfunction

  // the oldest packet, a maybe packet, was dropped
  function automatic void maybe_dropped();
    cov_maybe_edge_dropped[fifo_q[0].edge_no & 3]++;
    maybe_count--;
    w_total -= P;
    cov_maybe_dropped++;
  endfunction

  // A word accepted on the write side
  function automatic void accept_word(input logic [WIDTH-1:0] data);
    check(same(serial_of(data), w_serial) && index_of(data) == w_index,
          $sformatf("testbench: word %0d of packet %0d written, word %0d of packet %0d expected",
                    index_of(data), serial_of(data), w_index, w_serial));
    if (!w_open) begin
      fifo_q.push_back('{serial: w_serial, state: OPEN, edge_no: 0});
      w_open = 1'b1;
    end
    w_total++;
    // a maybe packet may be dropped already: the words written are at least w_total less those
    check(w_total - P * longint'(maybe_count) - r_count <= longint'(DEPTH) + 1,
          $sformatf("word accepted with %0d words written and %0d read, FIFO of %0d words",
                    w_total - P * longint'(maybe_count), r_count, DEPTH));
    w_index++;
    if (w_index == PACKET_WORDS) begin
      if (ab_active && !ab_resolved) begin
        fifo_q[$].state   = MAYBE;
        fifo_q[$].edge_no = ab_edges;
        maybe_count++;
        cov_maybe++;
      end else begin
        fifo_q[$].state = WHOLE;
        done_times.push_back($realtime);
      end
      possible_done++;
      packets_done++;
      w_serial++;
      w_index = 0;
      w_open  = 1'b0;
      w_gap   = pick(0, gap_max);
    end
  endfunction

  // The write-side reset has acted: the unfinished packet is dropped
  function automatic void resolve_abort();
    if (w_open) begin
      w_total -= longint'(w_index);
      cov_dropped_words += w_index;
      void'(fifo_q.pop_back());
    end
    w_open      = 1'b0;
    w_index     = 0;
    w_serial++;
    ab_resolved = 1'b1;
  endfunction

  // A read-side reset clears everything
  function automatic void read_reset_model();
    fifo_q.delete();
    maybe_count   = 0;
    possible_done = 0;
    done_times.delete();
    counted_min   = 0;
    w_total       = 0;
    w_open        = 1'b0;
    w_index       = 0;
    w_serial++;
    r_reading     = 1'b0;
    r_count       = 0;
    read_times.delete();
    read_counts.delete();
    c_lag         = 0;
    level_unknown = 1'b1;
  endfunction

  // After a word out of order, go on from the packet it names
  function automatic void resync(input longint serial, input int index);
    int k;
    k = -1;
    foreach (fifo_q[i]) if (k < 0 && same(fifo_q[i].serial, serial)) k = i;
    r_reading = 1'b0;
    if (k < 0) return;
    for (int i = 0; i < k; i++) begin
      if (fifo_q[0].state == MAYBE) maybe_dropped();
      void'(fifo_q.pop_front());
    end
    if (fifo_q[0].state == MAYBE) maybe_count--;
    fifo_q[0].state = READING;
    r_reading = 1'b1;
    r_serial  = serial;
    r_index   = index + 1;
    if (r_index >= PACKET_WORDS) begin
      void'(fifo_q.pop_front());
      r_reading = 1'b0;
    end
  endfunction

  // A word read
  function automatic void take_word(input logic [WIDTH-1:0] data);
    longint serial;
    int     index;
    bit     ok;
    serial = serial_of(data);
    index  = index_of(data);
    r_count++;
    read_times.push_back($realtime);
    read_counts.push_back(r_count);
    if (r_reading) begin
      ok = same(serial, r_serial) && index == r_index;
      check(ok, $sformatf("word %0d of packet %0d read, word %0d of packet %0d expected",
                          index, serial, r_index, r_serial % SERIAL_MOD));
      if (!ok) begin
        resync(serial, index);
        return;
      end
      r_index++;
      if (r_index == PACKET_WORDS) begin
        void'(fifo_q.pop_front());
        r_reading = 1'b0;
        packets_read++;
      end
      return;
    end
    // first word of a packet: maybe packets before it were dropped
    while (fifo_q.size() > 0 && fifo_q[0].state == MAYBE && !same(fifo_q[0].serial, serial))
    begin
      maybe_dropped();
      void'(fifo_q.pop_front());
    end
    if (fifo_q.size() == 0) begin
      check(1'b0, $sformatf("word %0d of packet %0d read, no packet written", index, serial));
      return;
    end
    ok = same(fifo_q[0].serial, serial) && index == 0 && fifo_q[0].state != OPEN;
    check(ok, $sformatf("word %0d of packet %0d read, first word of %s packet %0d expected",
                        index, serial, fifo_q[0].state == OPEN ? "unfinished" : "whole",
                        fifo_q[0].serial % SERIAL_MOD));
    if (!ok) begin
      resync(serial, index);
      return;
    end
    if (fifo_q[0].state == MAYBE) begin
      maybe_count--;
      cov_maybe_kept++;
      cov_maybe_edge_kept[fifo_q[0].edge_no & 3]++;
    end
    fifo_q[0].state = READING;
    r_reading = 1'b1;
    r_serial  = serial;
    r_index   = 1;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Write side: driver on the falling edge, monitor on the rising edge
  // ----------------------------------------------------------------------------------------------
  always @(negedge clk_wr) begin
    bit offer;
    offer = writer_on || w_index != 0;
    if (ab_active && !ab_mode_b) offer = 1'b0;
    if (ab_active && !ab_resolved && w_index == 0) offer = 1'b0;
    if (offer && w_index == 0 && w_gap > 0) begin
      w_gap--;
      offer = 1'b0;
    end
    wr_valid = offer && urand() < p_valid;
    wr_data  = encode(w_serial, w_index);
  end

  int ready_low_run = 0;

  always @(posedge clk_wr) begin
    bit                  ready;
    bit                  valid;
    logic [DEPTH_LOG2:0] level;
    logic [WIDTH-1:0]    data;
    ready = wr_ready;
    valid = wr_valid;
    level = wr_level;
    data  = wr_data;

    if (rd_episode()) check(!ready, "write side ready while the read side is in reset");
    if (ab_active) begin
      ab_edges++;
      if (ab_released) ab_release_edges++;
      if (ab_edges >= 4 && (!ab_released || ab_release_edges <= 3)) begin
        check(!ready, $sformatf("write side ready at write edge %0d after its reset, %0d after %s",
                                ab_edges, ab_release_edges, "the release"));
      end
    end

    // levels, from the state before this edge
    while (read_times.size() > 0 && read_times[0] <= $realtime - lag_wr) begin
      c_lag = read_counts[0];
      void'(read_times.pop_front());
      void'(read_counts.pop_front());
    end
    check(level <= (DEPTH_LOG2+1)'(DEPTH), $sformatf("wr_level_o %0d above %0d", level, DEPTH));
    if (level_unknown && !ab_active && !rd_episode() && ready && maybe_count == 0) begin
      level_unknown = 1'b0;
    end
    if (!level_unknown && maybe_count == 0) begin
      check(longint'(level) >= w_total - r_count - 1 && longint'(level) <= w_total - c_lag,
            $sformatf("wr_level_o %0d, %0d words written, %0d read (%0d read %0.1f ns before)",
                      level, w_total, r_count, c_lag, lag_wr));
    end
    if (level == (DEPTH_LOG2+1)'(DEPTH) && !ready) cov_full++;
    if (!ready && level < (DEPTH_LOG2+1)'(DEPTH - 1) && !ab_active && !rd_episode()) begin
      ready_low_run++;
    end else begin
      ready_low_run = 0;
    end
    check(ready_low_run < 9, $sformatf("write side not ready for 9 write cycles at level %0d",
                                       level));
    if (ready_low_run >= 9) ready_low_run = 0;

    if (valid && ready) accept_word(data);
    if (ab_active && !ab_resolved && ab_edges >= 4) resolve_abort();
    if (ab_active && ab_resolved && ab_released && ab_release_edges > 3) ab_active = 1'b0;
  end

  // ----------------------------------------------------------------------------------------------
  // Read side: driver on the falling edge, monitor on the rising edge
  // ----------------------------------------------------------------------------------------------
  always @(negedge clk_rd) rd_ready = urand() < p_ready;

  int rd_idle_run = 0;

  always @(posedge clk_rd) begin
    bit                  valid;
    bit                  ready;
    logic [DEPTH_LOG2:0] level;
    logic [WIDTH-1:0]    data;
    longint              whole;
    int                  k;
    valid = rd_valid;
    ready = rd_ready;
    level = rd_level;
    data  = rd_data;

    if (!rst_rd_n) begin
      check(!valid && level == '0, $sformatf("read side shows valid %0d, level %0d in its reset",
                                             valid, level));
    end else if (rd_release_edges < 1000) begin
      rd_release_edges++;
    end

    while (done_times.size() > 0 && done_times[0] <= $realtime - lag_rd) begin
      counted_min++;
      void'(done_times.pop_front());
    end
    whole = r_count + longint'(level);
    check(whole % P == 0, $sformatf("rd_level_o %0d with %0d words read is not %s", level,
                                    r_count, "a whole number of packets"));
    check(whole / P <= possible_done,
          $sformatf("read side counts %0d packets, %0d are whole", whole / P, possible_done));
    check(whole / P >= counted_min,
          $sformatf("read side counts %0d packets, %0d were whole %0.1f ns before", whole / P,
                    counted_min, lag_rd));

    if (valid) begin
      k = -1;
      foreach (fifo_q[i]) if (k < 0 && same(fifo_q[i].serial, serial_of(data))) k = i;
      check(k >= 0 && fifo_q[k].state != OPEN,
            $sformatf("read side shows word %0d of packet %0d, %s", index_of(data),
                      serial_of(data), k < 0 ? "not in the FIFO" : "not whole"));
    end
    if (level != '0 && !valid) rd_idle_run++;
    else                       rd_idle_run = 0;
    check(rd_idle_run < 3, $sformatf("rd_valid_o low for 3 read cycles at level %0d", level));
    if (rd_idle_run >= 3) rd_idle_run = 0;

    if (valid && ready) take_word(data);
  end

  // ----------------------------------------------------------------------------------------------
  // Scenario steps
  // ----------------------------------------------------------------------------------------------
  realtime deadline;

  function automatic bit late(input string what);
    if ($realtime < deadline) return 1'b0;
    check(1'b0, $sformatf("time-out waiting for %s", what));
    return 1'b1;
  endfunction

  // time limit for a wait of n packets at the slower of both sides
  function automatic realtime allow(input int packets);
    real slow;
    slow = (t_wr > t_rd ? t_wr : t_rd) * 1.1;
    return $realtime + real'(packets + 4) * real'(PACKET_WORDS) * slow / (p_valid * p_ready)
           + 200.0 * slow;
  endfunction

  task automatic wait_read(input int packets);
    longint target;
    target   = packets_read + longint'(packets);
    deadline = allow(packets + 4);
    while (packets_read < target) begin
      @(negedge clk_rd);
      if (late("packets read")) break;
    end
  endtask

  // k words into the packet being written, or (k = 0) just after a packet's last word
  task automatic wait_writer(input int k);
    longint done0;
    deadline = allow(4);
    if (k == 0) begin
      done0 = packets_done;
      while (packets_done == done0) begin
        @(posedge clk_wr);
        #0.01;
        if (late("a packet's last word")) break;
      end
    end else begin
      while (!(w_open && w_index == k)) begin
        @(negedge clk_wr);
        if (late($sformatf("word %0d of a packet", k))) break;
      end
    end
  endtask

  task automatic wait_mid_read();
    deadline = allow(4);
    while (!(r_reading && r_index >= 1)) begin
      @(negedge clk_rd);
      if (late("the reader in mid-packet")) break;
    end
  endtask

  task automatic wait_episode();
    deadline = allow(2);
    while (ab_active) begin
      #(t_wr);
      if (late("the end of a write-side reset")) break;
    end
  endtask

  task automatic start_abort(input bit mode_b);
    if (w_open)    cov_abort_inside++;
    else           cov_abort_boundary++;
    if (r_reading) cov_abort_mid_read++;
    if (wr_level == (DEPTH_LOG2+1)'(DEPTH)) cov_abort_full++;
    ab_active        = 1'b1;
    ab_mode_b        = mode_b;
    ab_released      = 1'b0;
    ab_resolved      = 1'b0;
    ab_edges         = 0;
    ab_release_edges = 0;
    level_unknown    = 1'b1;
    rst_wr_n         = 1'b0;
    if (!mode_b) wr_valid = 1'b0;
  endtask

  // A write-side reset of the given length with the clock running
  task automatic write_reset(input real length, input bit mode_b);
    wait_clear();
    start_abort(mode_b);
    #(length);
    wait_clear();
    rst_wr_n    = 1'b1;
    ab_released = 1'b1;
    wait_episode();
  endtask

  // A write-side reset with the write clock held: asserted while held, released while held or
  // some cycles after the clock restarts
  task automatic write_reset_stopped(input bit release_held, input bit mode_b);
    hold_wr = 1'b1;
    wait (wr_stopped);
    #(t_wr * real'(pick(1, 4)));
    cov_abort_stopped++;
    start_abort(mode_b);
    #(t_wr * real'(pick(1, 4)));
    if (release_held) begin
      rst_wr_n    = 1'b1;
      ab_released = 1'b1;
      #(t_wr * real'(pick(1, 3)));
      hold_wr = 1'b0;
    end else begin
      hold_wr = 1'b0;
      repeat (pick(1, 8)) @(negedge clk_wr);
      wait_clear();
      rst_wr_n    = 1'b1;
      ab_released = 1'b1;
    end
    wait_episode();
  endtask

  // A read-side reset of the given length; with stop_clock the read clock is held from the
  // assertion until some write cycles after the release
  task automatic read_reset(input real length, input bit stop_clock);
    wait_clear();
    cov_read_resets++;
    if (r_reading) cov_read_mid_packet++;
    rst_rd_n         = 1'b0;
    rd_release_edges = 0;
    read_reset_model();
    if (stop_clock) begin
      cov_read_stopped++;
      hold_rd = 1'b1;
      wait (rd_stopped);
    end
    #(length);
    wait_clear();
    rst_rd_n = 1'b1;
    if (stop_clock) begin
      repeat (pick(20, 60)) @(negedge clk_wr);
      hold_rd = 1'b0;
    end
    deadline = allow(1);
    while (rd_episode()) begin
      @(negedge clk_wr);
      if (late("the read side out of reset")) break;
    end
  endtask

  // Pulse lengths: shorter than a write cycle, a few cycles, or many
  function automatic real pulse_length();
    case (pick(0, 3))
      0:       return t_wr * 0.1 * real'(pick(1, 8));
      1:       return t_wr * real'(pick(1, 3)) + 1.0;
      2:       return t_wr * real'(pick(4, 40));
      default: return t_wr * real'(pick(1, 12)) + t_wr * urand();
    endcase
  endfunction

  // Write-side resets at random points: at packet boundaries, inside packets (also the last
  // words), with the reader in mid-packet
  task automatic write_resets(input int count);
    for (int n = 0; n < count; n++) begin
      case (pick(0, 4))
        0: wait_writer(0);
        1: wait_writer(pick(1, PACKET_WORDS - 1));
        2: wait_writer(PACKET_WORDS > 3 ? pick(PACKET_WORDS - 3, PACKET_WORDS - 1)
                                        : PACKET_WORDS - 1);
        3: wait_mid_read();
        default: repeat (pick(0, 3 * PACKET_WORDS)) @(negedge clk_wr);
      endcase
      write_reset(pulse_length(), pick(0, 1) == 1);
      if (pick(0, 2) == 0) wait_read(1);
    end
  endtask

  task automatic read_resets(input int count, input bit stop_clock);
    for (int n = 0; n < count; n++) begin
      case (pick(0, 2))
        0:       wait_mid_read();
        1:       wait_writer(pick(1, PACKET_WORDS - 1));
        default: repeat (pick(0, 3 * PACKET_WORDS)) @(negedge clk_rd);
      endcase
      read_reset(pick(0, 1) == 1 ? t_rd * 0.1 * real'(pick(1, 8)) : t_rd * real'(pick(1, 30)),
                 stop_clock);
      wait_read(pick(1, 2));
    end
  endtask

  // ----------------------------------------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------------------------------------
  initial begin : scenario
    int    seed;
    int    scale;
    string line;
    if ($value$plusargs("seed=%d", seed)) rng = 32'h2545_f491 ^ ($unsigned(seed) * 32'h9e37_79b9);
    if (!$value$plusargs("scale=%d", scale)) scale = 1;
    void'($value$plusargs("t_wr=%f", t_wr));
    void'($value$plusargs("t_rd=%f", t_rd));
    lag_rd = 8.0 * t_rd * (1.0 + JITTER) + t_wr;
    lag_wr = 6.0 * t_wr * (1.0 + JITTER) + t_rd;
    $display("cdc_packet_fifo WIDTH %0d DEPTH %0d PACKET_WORDS %0d, write %0.3f ns, read %s",
             WIDTH, DEPTH, PACKET_WORDS, t_wr, $sformatf("%0.3f ns, scale %0d", t_rd, scale));

    // both resets start low and release apart
    clocks_run = 1'b1;
    #(5.0 * t_wr);
    wait_clear();
    rst_rd_n = 1'b1;
    #(3.0 * t_wr);
    wait_clear();
    rst_wr_n    = 1'b1;
    ab_released = 1'b1;

    phase = "steady";
    writer_on = 1'b1;
    p_valid   = 1.0;
    p_ready   = 1.0;
    wait_read(8 * scale);
    p_valid = 0.3;
    p_ready = 0.6;
    gap_max = 20;
    wait_read(8 * scale);
    gap_max = 2;

    phase = "full";
    p_valid = 1.0;
    p_ready = 0.02;
    deadline = allow(2 * DEPTH / PACKET_WORDS + 4);
    while (cov_full < 20) begin
      @(negedge clk_wr);
      if (late("a full FIFO")) break;
    end
    write_resets(2 * scale);
    p_ready = 1.0;
    wait_read(4 * scale);

    phase = "write resets";
    p_valid = 1.0;
    p_ready = 0.8;
    write_resets(40 * scale);

    phase = "write resets, sparse writes";
    p_valid = 0.25;
    p_ready = 1.0;
    write_resets(10 * scale);

    phase = "write resets, slow reader";
    p_valid = 1.0;
    p_ready = 0.1;
    write_resets(20 * scale);

    phase = "write resets, write clock held";
    p_ready = 0.7;
    for (int n = 0; n < 12 * scale; n++) begin
      if (pick(0, 3) == 0) wait_writer(0);
      else                 wait_writer(pick(1, PACKET_WORDS - 1));
      write_reset_stopped(pick(0, 1) == 1, pick(0, 1) == 1);
      if (pick(0, 1) == 1) wait_read(1);
    end

    phase = "read resets";
    p_ready = 0.8;
    read_resets(12 * scale, 1'b0);

    phase = "read resets, read clock held";
    read_resets(6 * scale, 1'b1);

    phase = "read resets, slow reader";
    p_ready = 0.05;
    read_resets(6 * scale, 1'b0);

    phase = "write resets, slow reader after read resets";
    p_ready = 0.2;
    write_resets(6 * scale);

    // drain: the writer ends its packet, the reader takes everything
    phase = "drain";
    writer_on = 1'b0;
    p_ready   = 1.0;
    deadline  = allow(2);
    while (w_index != 0 || ab_active) begin
      @(negedge clk_wr);
      if (late("the writer's last packet")) break;
    end
    #(real'(DEPTH + 40) * t_rd * 1.1 + 20.0 * t_wr);
    while (fifo_q.size() > 0 && fifo_q[0].state == MAYBE) begin
      maybe_dropped();
      void'(fifo_q.pop_front());
    end
    check(fifo_q.size() == 0, $sformatf("%0d packets not read at the end", fifo_q.size()));
    check(!rd_valid && rd_level == '0 && wr_level == '0,
          $sformatf("at the end: rd_valid_o %0d, rd_level_o %0d, wr_level_o %0d", rd_valid,
                    rd_level, wr_level));

    // every scenario took place
    phase = "coverage";
    check(cov_full >= 20, $sformatf("write edges with the FIFO full: %0d", cov_full));
    check(cov_abort_inside >= 4, $sformatf("write resets inside a packet: %0d",
                                          cov_abort_inside));
    check(cov_abort_boundary >= 2, $sformatf("write resets at a packet boundary: %0d",
                                            cov_abort_boundary));
    check(cov_abort_mid_read >= 2, $sformatf("write resets with the reader in mid-packet: %0d",
                                            cov_abort_mid_read));
    check(cov_abort_stopped >= 4, $sformatf("write resets with the clock held: %0d",
                                           cov_abort_stopped));
    check(cov_abort_full >= 1, $sformatf("write resets with the FIFO full: %0d",
                                        cov_abort_full));
    check(cov_dropped_words > 0, "no word dropped by a write-side reset");
    check(cov_read_mid_packet >= 1, $sformatf("read resets in mid-packet: %0d",
                                             cov_read_mid_packet));
    check(cov_read_stopped >= 2, $sformatf("read resets with the clock held: %0d",
                                          cov_read_stopped));
    line = $sformatf("scenario: %0d packets written, %0d read; ", packets_done, packets_read);
    line = {line, $sformatf("write resets %0d inside a packet (%0d words dropped), ",
                            cov_abort_inside, cov_dropped_words)};
    line = {line, $sformatf("%0d at a boundary, %0d with the reader in mid-packet, ",
                            cov_abort_boundary, cov_abort_mid_read)};
    line = {line, $sformatf("%0d with the clock held, %0d with the FIFO full; ",
                            cov_abort_stopped, cov_abort_full)};
    line = {line, $sformatf("%0d packets completed in a reset's first edges, ", cov_maybe)};
    line = {line, $sformatf("%0d of them left, %0d dropped ", cov_maybe_kept,
                            cov_maybe_dropped)};
    line = {line, $sformatf("(edge 1: %0d left, %0d dropped, ", cov_maybe_edge_kept[1],
                            cov_maybe_edge_dropped[1])};
    line = {line, $sformatf("edge 2: %0d left, %0d dropped, ", cov_maybe_edge_kept[2],
                            cov_maybe_edge_dropped[2])};
    line = {line, $sformatf("edge 3: %0d left, %0d dropped); ", cov_maybe_edge_kept[3],
                            cov_maybe_edge_dropped[3])};
    line = {line, $sformatf("read resets %0d (%0d clock held, %0d in mid-packet); ",
                            cov_read_resets, cov_read_stopped, cov_read_mid_packet)};
    line = {line, $sformatf("%0d full write edges", cov_full)};
    $display("%s", line);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
