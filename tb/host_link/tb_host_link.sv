// ------------------------------------------------------------------------------------------------
// tb_host_link.sv : directed testbench of the host link
// ------------------------------------------------------------------------------------------------

// Bridge model, host model, ring manager and memory stand-ins, two lane stubs and five pixel
// line sources around host_link. The keypoint lists, the arrival status of every entry and the
// records the host link must send itself come from the bit-exact model through
// tb/host_link/make_vectors.py (+vectors=FILE). Every check prints one line when it fails, and
// the run ends with 'N passed, N failed'. Specification, sections Data formats, Registers and
// Host link.
`timescale 1ns/1ps
module tb_host_link;
  import surf_pkg::*;
  import host_pkg::*;

  localparam int unsigned IDLE_TIMEOUT = 4000;
  localparam int unsigned STALL_CYCLES = 200_000;     // 2 ms of the 100 MHz bridge clock
  localparam int unsigned FRAME_LINES  = 64;
  localparam int unsigned VECTOR_WORDS = 65536;
  localparam int unsigned LISTS_MAX    = 32;

  // ----------------------------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------------------------
  int unsigned passed = 0;
  int unsigned failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s (at %0t)", what, $time);
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------------------------
  logic clk_core = 1'b0;
  wire  clk_ft;

  always #4.545 clk_core = !clk_core;

  logic             rst_core_n = 1'b0;
  logic             rst_ft_base_n = 1'b0;
  logic             ft_soft_reset = 1'b0;
  logic             rst_ft_n;
  logic [LANES-1:0] lane_reset_hold = '0;
  logic [LANES-1:0] lane_reset_late = '0;
  logic [LANES-1:0] lane_rst_n;

  assign rst_ft_n = rst_ft_base_n && !ft_soft_reset;

  // ----------------------------------------------------------------------------------------------
  // Bridge and host
  // ----------------------------------------------------------------------------------------------
  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  logic        ft_txe_n;
  logic        ft_rxf_n;
  logic        ft_wr_n;
  logic        ft_rd_n;
  logic        ft_oe_n;
  logic        ft_siwu_n;
  logic        ft_reset_n;
  wire         ft_wakeup_n;
  logic        host_valid;
  logic [31:0] host_data;
  logic        host_ready;
  logic        host_stall;
  logic        out_valid;
  logic [31:0] out_data;
  int unsigned bridge_errors;
  logic        bridge_txe_n;
  logic        txe_hold = 1'b0;

  pullup (ft_wakeup_n);

  // With txe_hold set the host holds TXE_N high towards the host link, and WR_N is held high
  // towards the bridge model, so that both see the same transfers (case ft_reset_phase)
  assign ft_txe_n = bridge_txe_n | txe_hold;

  bridge_model #(
    .GAP_PERIOD (997),
    .GAP_LENGTH (3)
  ) u_bridge (
    .clk_o        (clk_ft),
    .data_io      (ft_data),
    .be_io        (ft_be),
    .txe_n_o      (bridge_txe_n),
    .rxf_n_o      (ft_rxf_n),
    .wr_n_i       (ft_wr_n | txe_hold),
    .rd_n_i       (ft_rd_n),
    .oe_n_i       (ft_oe_n),
    .host_valid_i (host_valid),
    .host_data_i  (host_data),
    .host_ready_o (host_ready),
    .stall_i      (host_stall),
    .out_valid_o  (out_valid),
    .out_data_o   (out_data),
    .errors_o     (bridge_errors)
  );

  host_model u_host (
    .clk_i        (clk_ft),
    .host_valid_o (host_valid),
    .host_data_o  (host_data),
    .host_ready_i (host_ready),
    .stall_o      (host_stall),
    .out_valid_i  (out_valid),
    .out_data_i   (out_data)
  );

  // ----------------------------------------------------------------------------------------------
  // Device under test and its neighbours
  // ----------------------------------------------------------------------------------------------
  stream_word_t [LINE_SOURCES-1:0]    line;
  logic [LINE_SOURCES-1:0]            line_valid;
  logic [LINE_SOURCES-1:0]            line_ready;
  host_control_t                      control;
  logic [7:0]                         soft_reset;
  logic [LANES-1:0]                   lane_reset;
  host_status_t                       status;
  logic [CAMERAS-1:0]                 lost_line = '0;
  logic [CAMERAS-1:0]                 camera_dropped = '0;
  logic [CAMERAS-1:0]                 camera_rejoined = '0;
  logic [CAMERAS-1:0]                 frame_aborted = '0;
  frame_t [CAMERAS-1:0]               frame_aborted_frame = '0;
  logic [CAMERAS-1:0]                 frame_dropped = '0;
  frame_t [CAMERAS-1:0]               frame_dropped_frame = '0;
  logic                               sdram_reset = 1'b0;
  logic                               sdram_ready = 1'b1;
  logic                               ring_query_valid;
  camera_t                            ring_query_camera;
  frame_t                             ring_query_frame;
  logic                               ring_answer_valid = 1'b0;
  logic                               ring_answer_accepted = 1'b0;
  slot_t                              ring_answer_slot = '0;
  status_e                            ring_answer_status = STATUS_OK;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_ready = '1;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_failed = '0;
  logic                               job_release_valid;
  lane_job_t                          job_release;
  logic                               replay_query_valid;
  camera_t                            replay_query_camera;
  frame_t                             replay_query_frame;
  logic                               replay_answer_valid = 1'b0;
  logic                               replay_answer_accepted = 1'b0;
  slot_t                              replay_answer_slot = '0;
  logic                               replay_valid;
  camera_t                            replay_camera;
  slot_t                              replay_slot;
  frame_t                             replay_frame;
  logic                               replay_memory_ready;
  logic                               replay_done = 1'b0;
  lane_job_t [LANES-1:0]              lane_job;
  logic [LANES-1:0]                   lane_job_valid;
  logic [LANES-1:0]                   lane_job_ready;
  buffer_t [LANES-1:0]                list_buffer;
  kp_index_t [LANES-1:0]              list_index;
  logic [LANES-1:0]                   list_read;
  list_entry_t [LANES-1:0]            list_entry;
  stream_word_t [LANES-1:0]           lane_packet;
  logic [LANES-1:0]                   lane_packet_valid;
  logic [LANES-1:0]                   lane_packet_ready;
  logic [LANES-1:0]                   d_done_valid;
  lane_job_t [LANES-1:0]              d_done_job;
  logic [LANES-1:0]                   record_mark_valid;
  buffer_t [LANES-1:0]                record_mark_buffer;
  kp_index_t [LANES-1:0]              record_mark_index;
  logic [3:0]                         fault;

  host_link #(
    .FRAME_LINES  (FRAME_LINES),
    .IDLE_TIMEOUT (IDLE_TIMEOUT)
  ) u_dut (
    .ft_data_io               (ft_data),
    .ft_be_io                 (ft_be),
    .ft_txe_n_i               (ft_txe_n),
    .ft_rxf_n_i               (ft_rxf_n),
    .ft_wr_n_o                (ft_wr_n),
    .ft_rd_n_o                (ft_rd_n),
    .ft_oe_n_o                (ft_oe_n),
    .ft_siwu_n_o              (ft_siwu_n),
    .ft_reset_n_o             (ft_reset_n),
    .ft_wakeup_n_io           (ft_wakeup_n),
    .clk_ft_i                 (clk_ft),
    .rst_ft_n_i               (rst_ft_n),
    .clk_core_i               (clk_core),
    .rst_core_n_i             (rst_core_n),
    .line_i                   (line),
    .line_valid_i             (line_valid),
    .line_ready_o             (line_ready),
    .control_o                (control),
    .soft_reset_o             (soft_reset),
    .lane_reset_o             (lane_reset),
    .status_i                 (status),
    .lost_line_i              (lost_line),
    .camera_dropped_i         (camera_dropped),
    .camera_rejoined_i        (camera_rejoined),
    .frame_aborted_i          (frame_aborted),
    .frame_aborted_frame_i    (frame_aborted_frame),
    .frame_dropped_i          (frame_dropped),
    .frame_dropped_frame_i    (frame_dropped_frame),
    .sdram_reset_i            (sdram_reset),
    .sdram_ready_i            (sdram_ready),
    .ring_query_valid_o       (ring_query_valid),
    .ring_query_ready_i       (1'b1),
    .ring_query_camera_o      (ring_query_camera),
    .ring_query_frame_o       (ring_query_frame),
    .ring_answer_valid_i      (ring_answer_valid),
    .ring_answer_accepted_i   (ring_answer_accepted),
    .ring_answer_slot_i       (ring_answer_slot),
    .ring_answer_status_i     (ring_answer_status),
    .slot_ready_i             (slot_ready),
    .slot_failed_i            (slot_failed),
    .job_release_valid_o      (job_release_valid),
    .job_release_ready_i      (1'b1),
    .job_release_o            (job_release),
    .replay_query_valid_o     (replay_query_valid),
    .replay_query_ready_i     (1'b1),
    .replay_query_camera_o    (replay_query_camera),
    .replay_query_frame_o     (replay_query_frame),
    .replay_answer_valid_i    (replay_answer_valid),
    .replay_answer_accepted_i (replay_answer_accepted),
    .replay_answer_slot_i     (replay_answer_slot),
    .replay_valid_o           (replay_valid),
    .replay_ready_i           (replay_memory_ready),
    .replay_camera_o          (replay_camera),
    .replay_slot_o            (replay_slot),
    .replay_frame_o           (replay_frame),
    .replay_done_i            (replay_done),
    .lane_job_o               (lane_job),
    .lane_job_valid_o         (lane_job_valid),
    .lane_job_ready_i         (lane_job_ready),
    .list_buffer_i            (list_buffer),
    .list_index_i             (list_index),
    .list_read_i              (list_read),
    .list_entry_o             (list_entry),
    .lane_packet_i            (lane_packet),
    .lane_packet_valid_i      (lane_packet_valid),
    .lane_packet_ready_o      (lane_packet_ready),
    .d_done_valid_i           (d_done_valid),
    .d_done_job_i             (d_done_job),
    .record_mark_valid_i      (record_mark_valid),
    .record_mark_buffer_i     (record_mark_buffer),
    .record_mark_index_i      (record_mark_index),
    .fault_o                  (fault)
  );

  // status inputs
  frame_t frame_number = 16'd7;

  always_comb begin
    status                   = '0;
    status.camera_delivering = 4'b1011;
    status.camera_dropped    = 4'b0100;
    status.sdram_ready       = 1'b1;
    status.lane_busy         = 2'b10;
    status.plls_locked       = 1'b1;
    status.frame_number      = frame_number;
    for (int c = 0; c < 4; c++) status.camera_status[c] = 32'h0A00_0000 + 32'(c);
  end

  // host link framing soft reset and lane resets, as the top derives them; ft_reset_hold keeps
  // the bridge side in reset longer (case ft_reset_phase)
  logic ft_reset_hold = 1'b0;

  always @(posedge clk_core) begin
    if (soft_reset[SOFT_RESET_HOST]) begin
      ft_soft_reset <= 1'b1;
      repeat (8) @(posedge clk_ft);
      while (ft_reset_hold) @(posedge clk_ft);
      ft_soft_reset <= 1'b0;
    end
  end

  for (genvar l = 0; l < int'(LANES); l++) begin : g_lane_reset
    always @(posedge clk_core) begin
      if (lane_reset[l]) begin
        lane_reset_hold[l] <= 1'b1;
        repeat (4) @(posedge clk_core);
        lane_reset_hold[l] <= 1'b0;
      end
    end
    // a late lane reset acts one cycle after the pulse, so the lane's word of the pulse cycle
    // is still handed over
    assign lane_rst_n[l] = rst_core_n && !(lane_reset[l] && !lane_reset_late[l])
                           && !lane_reset_hold[l];
  end

  // Ring manager stand-in: answers the next cycle with ring_mode, slot = frame mod 6, and
  // accepts replays only while the SDRAM is ready and fewer than two replay readers exist, as
  // the ring manager does. The ring manager removes a reader at the earliest four cycles after
  // its replay end arrives and decides a query two cycles after it takes it; this stand-in
  // answers in the cycle after the query, so a replay end removes its reader two cycles after
  // it arrives. The readers are dropped while the SDRAM is not ready.
  localparam int unsigned REPLAY_READERS   = 2;
  localparam int unsigned READER_POP_DELAY = 2;

  status_e     ring_mode = STATUS_OK;
  int unsigned releases = 0;
  lane_job_t   released [$];
  logic        replay_accept = 1'b1;
  int unsigned replay_readers = 0;
  int unsigned reader_limit_refusals = 0;
  logic [READER_POP_DELAY-1:0] reader_pop = '0;
  int unsigned replays = 0;
  camera_t     replay_seen_camera;
  slot_t       replay_seen_slot;
  frame_t      replay_seen_frame;
  logic        replay_busy = 1'b0;

  // memory stand-in: one replay at a time while the SDRAM is ready, dropped when it is reset
  assign replay_memory_ready = sdram_ready && !replay_busy;

  always @(posedge clk_core) begin
    ring_answer_valid    <= ring_query_valid;
    ring_answer_accepted <= (ring_mode == STATUS_OK);
    ring_answer_slot     <= slot_t'(ring_query_frame % 16'd6);
    ring_answer_status   <= ring_mode;
    replay_answer_valid    <= replay_query_valid;
    replay_answer_accepted <= replay_accept && sdram_ready
                              && replay_readers < REPLAY_READERS;
    replay_answer_slot     <= slot_t'(replay_query_frame % 16'd6);
    reader_pop <= {reader_pop[READER_POP_DELAY-2:0], replay_done};
    if (!sdram_ready) begin
      replay_readers = 0;
    end else begin
      if (reader_pop[READER_POP_DELAY-1] && replay_readers != 0) replay_readers--;
      if (replay_query_valid && replay_accept) begin
        if (replay_readers < REPLAY_READERS) replay_readers++;
        else                                 reader_limit_refusals++;
      end
    end
    if (job_release_valid) begin
      releases++;
      released.push_back(job_release);
    end
    if (replay_valid && replay_memory_ready) begin
      replays++;
      replay_seen_camera = replay_camera;
      replay_seen_slot   = replay_slot;
      replay_seen_frame  = replay_frame;
      replay_busy <= 1'b1;
    end else if (replay_done || !sdram_ready) begin
      replay_busy <= 1'b0;
    end
  end

  // lanes
  logic [LANES-1:0] lane_hold = '0;
  int unsigned      lane_delay [LANES] = '{2, 2};
  int unsigned      lane_done_delay [LANES] = '{0, 0};
  logic [LANES-1:0] done_hold = '0;
  logic [LANES-1:0] done_gate;

  // a held LIST_DONE end is let through by a lane reset in the same cycle
  assign done_gate = ~done_hold | lane_reset;
  int unsigned      lane_records [LANES];
  int unsigned      lane_entry_faults [LANES];

  for (genvar l = 0; l < int'(LANES); l++) begin : g_lane
    lane_stub u_lane (
      .clk_core_i           (clk_core),
      .rst_core_n_i         (lane_rst_n[l]),
      .hold_i               (lane_hold[l]),
      .delay_i              (lane_delay[l]),
      .done_delay_i         (lane_done_delay[l]),
      .done_gate_i          (done_gate[l]),
      .job_i                (lane_job[l]),
      .job_valid_i          (lane_job_valid[l]),
      .job_ready_o          (lane_job_ready[l]),
      .list_buffer_o        (list_buffer[l]),
      .list_index_o         (list_index[l]),
      .list_read_o          (list_read[l]),
      .list_entry_i         (list_entry[l]),
      .packet_o             (lane_packet[l]),
      .packet_valid_o       (lane_packet_valid[l]),
      .packet_ready_i       (lane_packet_ready[l]),
      .d_done_valid_o       (d_done_valid[l]),
      .d_done_job_o         (d_done_job[l]),
      .record_mark_valid_o  (record_mark_valid[l]),
      .record_mark_buffer_o (record_mark_buffer[l]),
      .record_mark_index_o  (record_mark_index[l]),
      .records_o            (lane_records[l]),
      .entry_faults_o       (lane_entry_faults[l])
    );
  end

  // pixel line sources, four cameras and replay
  logic        pixel_enable = 1'b0;
  int unsigned pixel_period = 1000;
  int unsigned lines_sent [LINE_SOURCES];
  int unsigned lines_dropped [LINE_SOURCES];

  for (genvar s = 0; s < int'(LINE_SOURCES); s++) begin : g_source
    line_source #(
      .CAMERA      (s % 4),
      .REPLAY      (s == 4),
      .FRAME_LINES (FRAME_LINES)
    ) u_source (
      .clk_ft_i     (clk_ft),
      .rst_ft_n_i   (rst_ft_n),
      .enable_i     (pixel_enable),
      .period_i     ((s == 4) ? pixel_period * 3 : pixel_period),
      .line_o       (line[s]),
      .line_valid_o (line_valid[s]),
      .line_ready_i (line_ready[s]),
      .sent_o       (lines_sent[s]),
      .dropped_o    (lines_dropped[s])
    );
  end

  // ----------------------------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------------------------
  logic [31:0] vector [VECTOR_WORDS];
  int unsigned lists = 0;
  int unsigned list_offset [LISTS_MAX];
  int unsigned list_camera [LISTS_MAX];
  int unsigned list_frame [LISTS_MAX];
  int unsigned list_entries [LISTS_MAX];
  int unsigned list_delivered [LISTS_MAX];
  int unsigned list_status [LISTS_MAX];
  bit          list_sent [LISTS_MAX];
  bit          list_done [LISTS_MAX];
  bit          list_abort_ok [LISTS_MAX];
  bit          list_frame_na_ok [LISTS_MAX];
  int unsigned list_records [LISTS_MAX];
  int unsigned list_ok [LISTS_MAX];
  int unsigned list_aborted [LISTS_MAX];
  int unsigned list_frame_na [LISTS_MAX];
  int unsigned list_done_extra [LISTS_MAX];
  bit          got [int];

  function automatic int unsigned entry_word(input int unsigned k, input int unsigned e,
                                             input int unsigned w);
    return list_offset[k] + 23 * e + w;
  endfunction

  function automatic int unsigned valid_entries(input int unsigned k);
    int unsigned count = 0;
    for (int unsigned e = 0; e < list_entries[k]; e++) begin
      if (vector[entry_word(k, e, 2)] == 0) count++;
    end
    return count;
  endfunction

  initial begin
    string       path;
    int unsigned at;
    if (!$value$plusargs("vectors=%s", path)) path = "build/host/vectors/lists.hex";
    for (int i = 0; i < int'(VECTOR_WORDS); i++) vector[i] = 32'hFFFF_FFFF;
    $readmemh(path, vector);
    at = 0;
    while (vector[at] != 32'hFFFF_FFFF && lists < LISTS_MAX) begin
      list_camera[lists]    = vector[at][17:16];
      list_entries[lists]   = vector[at][15:0];
      list_frame[lists]     = vector[at+1][15:0];
      list_delivered[lists] = vector[at+1][31:16];
      list_status[lists]    = vector[at+2][23:16];
      list_offset[lists]    = at + 3;
      at = at + 3 + 23 * list_entries[lists];
      lists++;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Received packets
  // ----------------------------------------------------------------------------------------------
  logic [31:0] reply_address [$];
  logic [31:0] reply_data [$];
  logic [31:0] event_header [$];
  logic [31:0] event_frame [$];
  int unsigned records_received = 0;
  int unsigned line_frame [LINE_SOURCES];
  int unsigned line_count [LINE_SOURCES];
  bit          line_seen [LINE_SOURCES];
  int unsigned lines_received = 0;

  function automatic logic [31:0] line_word(input int unsigned camera, input int unsigned frame,
                                            input int unsigned line_number, input int unsigned w);
    return (32'(camera) << 30) ^ (32'(frame) << 20) ^ (32'(line_number) << 10)
           ^ 32'(w * 2654435761);
  endfunction

  function automatic void take_line(input logic [31:0] words [$]);
    int unsigned source;
    int unsigned camera;
    int unsigned frame;
    int unsigned number;
    int unsigned dropped;
    bit          good;
    camera  = words[0][17:16];
    source  = words[0][19] ? 4 : camera;
    number  = words[0][15:0];
    frame   = words[1][15:0];
    dropped = words[1][31:16];
    if (!line_seen[source] || frame != line_frame[source]) begin
      if (line_seen[source] && frame < line_frame[source]) begin
        check(0, $sformatf("source %0d frame %0d after frame %0d", source, frame,
                           line_frame[source]));
      end
      line_seen[source]  = 1'b1;
      line_frame[source] = frame;
      line_count[source] = 0;
    end
    good = 1'b1;
    for (int w = 0; w < 160; w++) begin
      if (words[2 + w] != line_word(camera, frame, number, w)) good = 1'b0;
    end
    if (!good) check(0, $sformatf("pixels of source %0d frame %0d line %0d", source, frame,
                                  number));
    if (dropped != number - line_count[source]) begin
      check(0, $sformatf("source %0d frame %0d line %0d: %0d dropped, %0d missing", source,
                         frame, number, dropped, number - line_count[source]));
    end
    if (words[0][18] != (dropped != 0)) check(0, "lost flag and dropped count disagree");
    line_count[source]++;
    lines_received++;
  endfunction

  function automatic int find_list(input int unsigned camera, input int unsigned frame,
                                   input bit duplicate, input bit need_complete);
    for (int k = 0; k < int'(lists); k++) begin
      if (list_sent[k] && !list_done[k] && list_camera[k] == camera && list_frame[k] == frame
          && ((list_status[k] == STATUS_DUPLICATE) == duplicate)
          && (!need_complete || list_records[k] == list_entries[k])) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic void take_record(input logic [31:0] words [$]);
    int unsigned camera;
    int unsigned frame;
    int unsigned index;
    int unsigned status_code;
    int unsigned expected;
    int          k;
    logic [31:0] entry_a;
    logic [31:0] entry_b;
    logic [31:0] want;
    bit          good;
    camera      = words[2][7:0];
    frame       = words[1][31:16];
    index       = words[4][31:16];
    status_code = words[2][23:16];
    k = find_list(camera, frame, status_code == STATUS_DUPLICATE, 1'b0);
    if (k < 0) begin
      check(0, $sformatf("record of camera %0d frame %0d index %0d for no open list", camera,
                         frame, index));
      return;
    end
    if (index >= list_entries[k] || got.exists(k * 65536 + int'(index))) begin
      check(0, $sformatf("list %0d: record index %0d out of range or repeated", k, index));
      return;
    end
    got[k * 65536 + int'(index)] = 1'b1;
    list_records[k]++;
    records_received++;
    expected = vector[entry_word(k, index, 2)];
    entry_a  = vector[entry_word(k, index, 0)];
    entry_b  = vector[entry_word(k, index, 1)];
    good = 1'b1;
    if (expected != STATUS_OK) begin
      for (int w = 0; w < 20; w++) begin
        if (words[1 + w] != vector[entry_word(k, index, 3 + w)]) good = 1'b0;
      end
      check(good, $sformatf("list %0d entry %0d: record with status %0d against the model", k,
                            index, expected));
    end else if (status_code == STATUS_OK) begin
      list_ok[k]++;
      good = (words[1] == {16'(frame), entry_b[31:16]})
             && (words[2] == {entry_b[7:0], 8'h00, 8'h00, 8'(camera)})
             && (words[3] == entry_a)
             && (words[4] == {16'(index), 16'(entry_b[31:16] * 16'd7)});
      for (int w = 0; w < 16; w++) begin
        for (int n = 0; n < 4; n++) begin
          if (words[5 + w][8*n +: 8] != 8'(entry_b[23:16] + 8'(4 * w + n))) good = 1'b0;
        end
      end
      if (!good) check(0, $sformatf("list %0d entry %0d: lane record fields", k, index));
    end else if (status_code == STATUS_ABORTED && list_abort_ok[k]) begin
      list_aborted[k]++;
      for (int w = 0; w < 20; w++) begin
        if (words[1 + w] != vector[entry_word(k, index, 3 + w)]) good = 1'b0;
      end
      check(good, $sformatf("list %0d entry %0d: ABORTED record against the model", k, index));
    end else if (status_code == STATUS_FRAME_NA && list_frame_na_ok[k]) begin
      for (int w = 0; w < 20; w++) begin
        want = vector[entry_word(k, index, 3 + w)];
        if (w == 1) want[23:16] = STATUS_FRAME_NA;
        if (words[1 + w] != want) good = 1'b0;
      end
      list_frame_na[k]++;
      check(good, $sformatf("list %0d entry %0d: FRAME_NA record against the model", k, index));
    end else begin
      check(0, $sformatf("list %0d entry %0d: status %0d where %0d was expected", k, index,
                         status_code, expected));
    end
  endfunction

  function automatic void take_list_done(input logic [31:0] words [$]);
    int unsigned camera;
    int unsigned frame;
    int unsigned count;
    int          k;
    camera = words[0][17:16];
    count  = words[0][15:0];
    frame  = words[1][15:0];
    k = find_list(camera, frame, 1'b0, 1'b1);
    if (k < 0) k = find_list(camera, frame, 1'b1, 1'b1);
    if (k < 0) begin
      check(0, $sformatf("LIST_DONE of camera %0d frame %0d before all its records", camera,
                         frame));
      for (int j = 0; j < int'(lists); j++) begin
        if (list_done[j] && list_camera[j] == camera && list_frame[j] == frame) begin
          list_done_extra[j]++;
        end
      end
      return;
    end
    check(count == list_entries[k], $sformatf("list %0d: LIST_DONE count %0d", k, count));
    list_done[k] = 1'b1;
  endfunction

  always @(posedge clk_ft) begin
    logic [31:0] words [$];
    realtime     at;
    while (u_host.length_q.size() != 0) begin
      u_host.pop(words, at);
      unique case (words[0][31:24])
        PACKET_PIXEL_LINE: take_line(words);
        PACKET_RECORD:     take_record(words);
        PACKET_LIST_DONE:  take_list_done(words);
        PACKET_REG_DATA: begin
          reply_address.push_back({16'd0, words[0][15:0]});
          reply_data.push_back(words[1]);
        end
        PACKET_EVENT: begin
          event_header.push_back(words[0]);
          event_frame.push_back(words[1]);
        end
        default: check(0, $sformatf("packet type %h", words[0][31:24]));
      endcase
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Pin and reset rules watched all the time
  // ----------------------------------------------------------------------------------------------
  int unsigned oe_high_edges = 0;
  int unsigned contention = 0;
  int unsigned reset_transfers = 0;

  always @(negedge clk_ft) begin
    if (!ft_oe_n && !u_dut.u_phy.u_data_pins.g_bit[0].release_q) contention++;
    if (!u_dut.u_phy.u_data_pins.g_bit[0].release_q && oe_high_edges < 2) contention++;
    if (!rst_ft_n && (line_ready != '0)) reset_transfers++;
  end

  always @(posedge clk_ft) oe_high_edges <= ft_oe_n ? oe_high_edges + 1 : 0;

  // clk_core cycles in which lane 0 last handed over a LIST_DONE end and last saw its reset
  longint unsigned core_cycle = 0;
  longint unsigned done_end_cycle = 0;
  longint unsigned lane0_reset_cycle = 0;

  // clk_core cycles in which a buffer took a new job while the slot lookup started on it
  int unsigned new_job_at_lookup = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && u_dut.u_dispatcher.job_take
        && u_dut.u_dispatcher.job_i.list_buffer == u_dut.u_dispatcher.look_q) begin
      new_job_at_lookup++;
    end
  end

  always @(posedge clk_core) begin
    if (lane_packet_valid[0] && lane_packet_ready[0] && lane_packet[0].last
        && g_lane[0].u_lane.state_q == 3'd5) begin
      done_end_cycle = core_cycle;
    end
    if (lane_reset[0]) lane0_reset_cycle = core_cycle;
    core_cycle = core_cycle + 1;
  end

  always @(negedge clk_core) begin
    if (!rst_core_n && (lane_packet_ready != '0 || lane_job_valid != '0 || ring_query_valid
                        || replay_valid || job_release_valid)) begin
      reset_transfers++;
    end
  end

  // Core packets written on the bus in a row while a pixel line waits, counted while
  // run_watch is set. A line waits from LINE_WAIT_MARGIN cycles after its source offers it until
  // the bus takes its first word; the margin covers the words in flight between the arbiter and
  // the pins, so that every core packet counted was granted while the line waited.
  localparam int unsigned LINE_WAIT_MARGIN = 32;
  localparam int unsigned CORE_RUN_LIMIT   = 8;

  bit              run_watch = 1'b0;
  longint unsigned ft_cycle = 0;
  longint unsigned line_wait_start [LINE_SOURCES];
  bit              line_sending [LINE_SOURCES];
  int unsigned     bus_words_left = 0;
  int unsigned     core_in_row = 0;
  int unsigned     core_in_row_max = 0;
  int unsigned     core_rows_full = 0;

  always @(posedge clk_ft) begin
    bit line_waiting;
    line_waiting = 1'b0;
    for (int s = 0; s < int'(LINE_SOURCES); s++) begin
      if (line_valid[s] && !line_sending[s]
          && ft_cycle >= line_wait_start[s] + LINE_WAIT_MARGIN) begin
        line_waiting = 1'b1;
      end
    end
    if (!rst_ft_n) begin
      bus_words_left = 0;
    end else if (!ft_wr_n && !ft_txe_n) begin
      if (bus_words_left == 0) begin
        unique case (ft_data[31:24])
          PACKET_PIXEL_LINE: begin
            bus_words_left = 162;
            core_in_row    = 0;
          end
          PACKET_RECORD, PACKET_LIST_DONE, PACKET_REG_DATA, PACKET_EVENT: begin
            bus_words_left = (ft_data[31:24] == PACKET_RECORD) ? 1 + int'(ft_data[15:0]) : 2;
            core_in_row    = (run_watch && line_waiting) ? core_in_row + 1 : 0;
            if (core_in_row > core_in_row_max) core_in_row_max = core_in_row;
            if (core_in_row == CORE_RUN_LIMIT) core_rows_full++;
            if (core_in_row > CORE_RUN_LIMIT) begin
              check(0, $sformatf("core packet %0d in a row while a pixel line waits",
                                 core_in_row));
            end
          end
          default: bus_words_left = 1;
        endcase
      end
      bus_words_left--;
    end
    for (int s = 0; s < int'(LINE_SOURCES); s++) begin
      if (!line_valid[s] || (line_ready[s] && line[s].last)) begin
        line_sending[s]    = 1'b0;
        line_wait_start[s] = ft_cycle + 1;
      end else if (line_ready[s]) begin
        line_sending[s] = 1'b1;
      end
    end
    ft_cycle++;
  end

  // Counter and LATENCY_MAX writes, increments and latency reports in the cycles in which the
  // register file takes them. A write clears the register, and the increment or report of its
  // cycle becomes the new value (specification, section Host link, Registers); lost_expected
  // and dropped_expected follow that rule for LOST_LINES and FRAMES_DROPPED from each write on.
  int unsigned     lost_expected = 0;
  int unsigned     lost_writes = 0;
  int unsigned     lost_write_step = 0;
  int unsigned     dropped_expected = 0;
  int unsigned     dropped_writes = 0;
  int unsigned     dropped_write_step = 0;
  int unsigned     latency_writes = 0;
  longint unsigned latency_write_cycle = 0;
  longint unsigned latency_report_cycle = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (u_dut.u_registers.strobe_q[u_dut.u_registers.STROBE_LOST_LINES]) begin
        lost_expected   = u_dut.u_registers.lost_line_count_q;
        lost_write_step = u_dut.u_registers.lost_line_count_q;
        lost_writes++;
      end else begin
        lost_expected += u_dut.u_registers.lost_line_count_q;
      end
      if (u_dut.u_registers.strobe_q[u_dut.u_registers.STROBE_FRAMES_DROPPED]) begin
        dropped_expected   = u_dut.u_registers.frame_dropped_count_q;
        dropped_write_step = u_dut.u_registers.frame_dropped_count_q;
        dropped_writes++;
      end else begin
        dropped_expected += u_dut.u_registers.frame_dropped_count_q;
      end
      if (u_dut.u_registers.strobe_q[u_dut.u_registers.STROBE_LATENCY_MAX]) begin
        latency_write_cycle = core_cycle;
        latency_writes++;
      end
      if (u_dut.u_registers.latency_valid_q) latency_report_cycle = core_cycle;
    end
  end

  // KEYPOINTS_IN and RECORDS_OUT writes and increments, in the same way; a hit is a write that
  // met an increment in its cycle
  int unsigned keypoints_expected = 0;
  int unsigned keypoints_writes = 0;
  int unsigned keypoints_write_step = 0;
  int unsigned records_expected = 0;
  int unsigned records_writes = 0;
  int unsigned records_write_step = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (u_dut.u_registers.strobe_q[u_dut.u_registers.STROBE_KEYPOINTS_IN]) begin
        keypoints_expected   = 32'(u_dut.u_registers.keypoint_in_q);
        keypoints_write_step = 32'(u_dut.u_registers.keypoint_in_q);
        keypoints_writes++;
      end else begin
        keypoints_expected += 32'(u_dut.u_registers.keypoint_in_q);
      end
      if (u_dut.u_registers.strobe_q[u_dut.u_registers.STROBE_RECORDS_OUT]) begin
        records_expected   = 32'(u_dut.u_registers.record_out_q);
        records_write_step = 32'(u_dut.u_registers.record_out_q);
        records_writes++;
      end else begin
        records_expected += 32'(u_dut.u_registers.record_out_q);
      end
    end
  end

  // Jobs taken at the lane ports, in order, and the cycles in which the router takes the data
  // word of a CONTROL write and the parser takes the frame word of a list
  int unsigned     take_lane [$];
  int unsigned     take_frame [$];
  longint unsigned control_take_cycle [$];
  longint unsigned frame_take_cycle [int];

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int l = 0; l < int'(LANES); l++) begin
        if (lane_job_valid[l] && lane_job_ready[l]) begin
          take_lane.push_back(l);
          take_frame.push_back(int'(lane_job[l].frame));
        end
      end
      if (u_dut.u_router.reg_write_valid_o && u_dut.u_router.reg_write_address_o == REG_CONTROL)
      begin
        control_take_cycle.push_back(core_cycle);
      end
      if (u_dut.u_parser.state_q == u_dut.u_parser.PARSE_FRAME && u_dut.u_parser.take
          && !u_dut.u_parser.word_i.cut) begin
        frame_take_cycle[int'(u_dut.u_parser.camera_q) * 65536
                         + int'(u_dut.u_parser.word_i.data[15:0])] = core_cycle;
      end
    end
  end

  // soft reset pulses of camera 0, and the first lane d_done after d_done_armed is set
  int unsigned     camera0_resets = 0;
  longint unsigned camera0_reset_cycle = 0;
  bit              d_done_armed = 1'b0;
  longint unsigned d_done_cycle = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && soft_reset[0]) begin
      camera0_resets++;
      camera0_reset_cycle = core_cycle;
    end
    if (d_done_armed && d_done_valid != '0) begin
      d_done_cycle = core_cycle;
      d_done_armed = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Host actions
  // ----------------------------------------------------------------------------------------------
  task automatic send_list(input int unsigned k, input int unsigned delivered, input bit partial);
    list_sent[k] = 1'b1;
    u_host.send({PACKET_LIST, 6'd0, 2'(list_camera[k]), 16'(list_entries[k])});
    u_host.send({16'd0, 16'(list_frame[k])});
    for (int unsigned e = 0; e < delivered; e++) begin
      u_host.send(vector[entry_word(k, e, 0)]);
      u_host.send(vector[entry_word(k, e, 1)]);
    end
    if (partial) u_host.send(vector[entry_word(k, delivered, 0)]);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    u_host.send({PACKET_REG_WRITE, 8'h00, address});
    u_host.send(data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input int unsigned timeout);
    int unsigned waited = 0;
    data = 32'hDEAD_BEEF;
    u_host.send({PACKET_REG_READ, 8'h00, address});
    while (reply_data.size() == 0 && waited < timeout) begin
      @(posedge clk_ft);
      waited++;
    end
    if (reply_data.size() == 0) begin
      check(0, $sformatf("no REG_DATA for address %h", address));
      return;
    end
    check(reply_address.pop_front() == {16'd0, address},
          $sformatf("REG_DATA address for %h", address));
    data = reply_data.pop_front();
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    reg_read(address, data, 20_000);
    check(data == value, $sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic wait_done(input int unsigned k, input int unsigned timeout);
    int unsigned waited = 0;
    while (!list_done[k] && waited < timeout) begin
      @(posedge clk_ft);
      waited++;
    end
    check(list_done[k], $sformatf("list %0d complete (%0d of %0d records)", k, list_records[k],
                                  list_entries[k]));
  endtask

  task automatic wait_cycles(input int unsigned cycles);
    repeat (cycles) @(posedge clk_ft);
  endtask

  // end of the replay in the memory stand-in
  task automatic replay_end();
    @(posedge clk_core);
    replay_done <= 1'b1;
    @(posedge clk_core);
    replay_done <= 1'b0;
  endtask

  task automatic replay_request(input int unsigned camera, input int unsigned frame);
    u_host.send({PACKET_REPLAY, 6'd0, 2'(camera), 16'd0});
    u_host.send(32'(frame));
  endtask

  task automatic link_reset();
    @(posedge clk_ft);
    rst_ft_base_n <= 1'b0;
    wait_cycles(6);
    rst_ft_base_n <= 1'b1;
  endtask

  // one-cycle event pulses on clk_core: kind 0 dropped, 1 rejoined, 2 aborted, 3 frame dropped,
  // 4 lost line
  task automatic core_pulse(input int unsigned kind, input int unsigned camera);
    @(negedge clk_core);
    unique case (kind)
      0:       camera_dropped[camera] = 1'b1;
      1:       camera_rejoined[camera] = 1'b1;
      2:       frame_aborted[camera] = 1'b1;
      3:       frame_dropped[camera] = 1'b1;
      default: lost_line[camera] = 1'b1;
    endcase
    @(negedge clk_core);
    camera_dropped  = '0;
    camera_rejoined = '0;
    frame_aborted   = '0;
    frame_dropped   = '0;
    lost_line       = '0;
  endtask

  function automatic bit buffers_free();
    for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
      if (u_dut.u_dispatcher.state_q[b] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit has_event(input logic [31:0] header, input logic [31:0] frame,
                                   input int unsigned first);
    for (int i = int'(first); i < event_header.size(); i++) begin
      if (event_header[i] == header && event_frame[i] == frame) return 1'b1;
    end
    return 1'b0;
  endfunction

  // EVENT packets of several cameras (case multi_camera_events). The words expected are those of
  // the interface specification, sections Outbound packets and Events: header 0x05 with the
  // camera in bits 17:16 and the code in bits 7:0, every other bit zero, then the frame number
  // in bits 15:0 with bits 31:16 zero.
  logic [31:0] want_header [$];
  logic [31:0] want_frame [$];

  function automatic logic [31:0] event_word(input int unsigned camera, input logic [7:0] code);
    return {PACKET_EVENT, 6'd0, 2'(camera), 8'd0, code};
  endfunction

  function automatic void want_event(input int unsigned camera, input logic [7:0] code,
                                     input int unsigned frame);
    want_header.push_back(event_word(camera, code));
    want_frame.push_back(32'(frame[15:0]));
  endfunction

  function automatic string event_name(input logic [31:0] header, input logic [31:0] frame);
    return $sformatf("camera %0d code %0d frame %h (header %h)", header[17:16], header[7:0],
                     frame, header);
  endfunction

  // Every REPLAY of the given cameras and frames (one REPLAY each) answered by exactly one EVENT
  // FRAME_NA or REPLAY_BUSY with its camera and frame since 'first'
  function automatic void check_replay_answers(input int unsigned first,
                                               input int unsigned camera [$],
                                               input int unsigned frame [$], input string name);
    int unsigned hits;
    for (int r = 0; r < camera.size(); r++) begin
      hits = 0;
      for (int i = int'(first); i < event_header.size(); i++) begin
        if ((event_header[i] == event_word(camera[r], EVENT_FRAME_NA)
             || event_header[i] == event_word(camera[r], EVENT_REPLAY_BUSY))
            && event_frame[i] == 32'(frame[r][15:0])) begin
          hits++;
        end
      end
      check(hits == 1, $sformatf("%s: REPLAY of camera %0d frame %h answered by %0d EVENTs",
                                 name, camera[r], frame[r], hits));
    end
  endfunction

  // One clk_core cycle with the event inputs of several cameras high: camera c drops, rejoins
  // or aborts when bit c of the mask is set, each abort with its frame word. FRAME_NUMBER is
  // the given value in the pulse cycle and changes in the cycle after it, so an EVENT that
  // takes FRAME_NUMBER a cycle late carries the wrong frame.
  task automatic camera_pulses(input logic [3:0] dropped, input logic [3:0] rejoined,
                               input logic [3:0] aborted, input frame_t aborted_frame [4],
                               input frame_t number);
    @(negedge clk_core);
    for (int c = 0; c < 4; c++) frame_aborted_frame[c] = aborted_frame[c];
    frame_number    = number;
    camera_dropped  = dropped;
    camera_rejoined = rejoined;
    frame_aborted   = aborted;
    @(negedge clk_core);
    camera_dropped  = '0;
    camera_rejoined = '0;
    frame_aborted   = '0;
    frame_number    = number + 16'h0800;
  endtask

  // Waits until the EVENT packets expected since 'first' have arrived, then 2,000 clk_ft cycles
  // more, and checks that exactly the expected packets arrived: each once, none else. With
  // 'ordered' set they must also arrive in the order expected. The expected list is emptied.
  task automatic check_events(input int unsigned first, input bit ordered, input string name);
    int unsigned waited = 0;
    int unsigned got_count;
    bit          used [$];
    bit          found;
    while (event_header.size() < first + want_header.size() && waited < 20_000) begin
      @(posedge clk_ft);
      waited++;
    end
    wait_cycles(2000);
    got_count = event_header.size() - first;
    check(got_count == want_header.size(), $sformatf("%s: %0d EVENT packets, expected %0d", name,
                                                     got_count, want_header.size()));
    for (int i = 0; i < int'(got_count); i++) used.push_back(1'b0);
    for (int w = 0; w < want_header.size(); w++) begin
      if (ordered) begin
        found = (w < int'(got_count)) && event_header[first + w] == want_header[w]
                && event_frame[first + w] == want_frame[w];
        check(found, $sformatf("%s: EVENT %0d is %s, expected %s", name, w,
                               (w < int'(got_count)) ? event_name(event_header[first + w],
                                                                  event_frame[first + w])
                                                     : "missing",
                               event_name(want_header[w], want_frame[w])));
      end else begin
        found = 1'b0;
        for (int i = 0; i < int'(got_count) && !found; i++) begin
          if (!used[i] && event_header[first + i] == want_header[w]
              && event_frame[first + i] == want_frame[w]) begin
            used[i] = 1'b1;
            found   = 1'b1;
          end
        end
        check(found, $sformatf("%s: no EVENT %s", name, event_name(want_header[w],
                                                                   want_frame[w])));
      end
    end
    if (!ordered) begin
      for (int i = 0; i < int'(got_count); i++) begin
        if (!used[i]) begin
          check(0, $sformatf("%s: EVENT %s not expected", name,
                             event_name(event_header[first + i], event_frame[first + i])));
        end
      end
    end
    want_header.delete();
    want_frame.delete();
  endtask

  // forget a completed list so that it can be sent again
  function automatic void reopen_list(input int unsigned k);
    for (int unsigned e = 0; e < list_entries[k]; e++) got.delete(int'(k) * 65536 + int'(e));
    list_sent[k]       = 1'b0;
    list_done[k]       = 1'b0;
    list_records[k]    = 0;
    list_ok[k]         = 0;
    list_aborted[k]    = 0;
    list_frame_na[k]   = 0;
    list_done_extra[k] = 0;
  endfunction

  // a list whose LIST_DONE was taken before its lane reset: answered once by the lane, released
  // once, buffer freed
  task automatic check_answered_once(input int unsigned k, input int unsigned releases_before);
    wait_done(k, 20_000);
    wait_cycles(3000);
    check(list_done_extra[k] == 0, $sformatf("list %0d: %0d LIST_DONE packets", k,
                                             1 + list_done_extra[k]));
    check(list_ok[k] == valid_entries(k) && list_aborted[k] == 0, $sformatf(
          "list %0d: %0d OK of %0d, %0d ABORTED", k, list_ok[k], valid_entries(k),
          list_aborted[k]));
    check(releases == releases_before + 1, $sformatf("list %0d: %0d job releases", k,
                                                     releases - releases_before));
    check(buffers_free(), $sformatf("every list buffer free after list %0d", k));
  endtask

  function automatic int unsigned open_lists();
    int unsigned count = 0;
    for (int k = 0; k < int'(lists); k++) if (list_sent[k] && !list_done[k]) count++;
    return count;
  endfunction

  // a list sent again that must end with every accepted entry OK
  function automatic void reopen_strict(input int unsigned k);
    reopen_list(k);
    list_abort_ok[k]    = 1'b0;
    list_frame_na_ok[k] = 1'b0;
  endfunction

  function automatic logic [31:0] control_value(input logic [15:0] address);
    unique case (address)
      REG_TRIGGER_PERIOD: return control.trigger_period;
      REG_FRAME_TIMEOUT:  return control.frame_timeout;
      default:            return {24'd0, control.camera_enable, control.secondary_enable,
                                  control.trigger_enable, control.pixel_enable,
                                  control.engine_enable};
    endcase
  endfunction

  // A write to CONTROL, TRIGGER_PERIOD or FRAME_TIMEOUT reaches control_o two cycles after the
  // router takes its data word, not earlier, and is read back
  task automatic timed_write(input logic [15:0] address, input logic [31:0] data,
                             input string name);
    logic [31:0] previous;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] want;
    int unsigned waited = 0;
    want   = (address == REG_CONTROL) ? {24'd0, data[7:0]} : data;
    previous = control_value(address);
    reg_write(address, data);
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(u_dut.u_router.reg_write_valid_o && u_dut.u_router.reg_write_address_o == address)
               && waited < 20_000);
    @(negedge clk_core);
    first = control_value(address);
    @(negedge clk_core);
    second = control_value(address);
    check(waited < 20_000 && first == previous && second == want, $sformatf(
          "%s: control output %h, then %h after the data word, %h before, %h written", name,
          first, second, previous, want));
    expect_register(address, want, name);
  endtask

  // Five replays of stored frames in one burst, each followed by a REG_READ: the first replay
  // is taken by the memory and the second waits behind it, the ring manager's limit of two
  // readers. The third and fourth wait unchecked in the host link; the fifth finds the replay
  // queue full and is answered at once by EVENT REPLAY_BUSY, so the REG_READ behind it is
  // answered at once too. Each queued replay is checked when the replay two ahead of it ends,
  // so none is refused.
  task automatic replay_burst_case();
    int unsigned count;
    int unsigned events_before;
    count = replays;
    events_before = event_header.size();
    for (int r = 0; r < 4; r++) replay_request(r, 30 + r);
    u_host.send({PACKET_REG_READ, 8'h00, REG_SCRATCH});
    wait_cycles(500);
    check(replays == count + 1 && replay_seen_frame == 16'd30,
          "first replay of the burst taken by the memory, the others wait");
    check(reply_data.size() == 1 && reply_data[0] == 32'h1234_5678,
          "REG_READ behind four REPLAYs answered while two of them wait unchecked");
    reply_data.delete();
    reply_address.delete();
    replay_request(0, 34);
    u_host.send({PACKET_REG_READ, 8'h00, REG_SCRATCH});
    wait_cycles(500);
    check(reply_data.size() == 1 && reply_data[0] == 32'h1234_5678,
          "REG_READ behind a fifth REPLAY answered at once");
    reply_data.delete();
    reply_address.delete();
    check(event_header.size() == events_before + 1
          && event_header[events_before] == event_word(0, EVENT_REPLAY_BUSY)
          && event_frame[events_before] == 32'd34,
          "fifth REPLAY answered at once by EVENT REPLAY_BUSY of camera 0, frame 34");
    for (int r = 1; r < 4; r++) begin
      replay_end();
      wait_cycles(500);
      check(replays == count + 1 + r && replay_seen_camera == camera_t'(r % 4)
            && replay_seen_slot == slot_t'((30 + r) % 6) && replay_seen_frame == 16'(30 + r),
            $sformatf("replay %0d of the burst reaches the memory port after replay %0d ends",
                      r, r - 1));
    end
    replay_end();
    wait_cycles(500);
    check(replays == count + 4, $sformatf("%0d replays of the burst reached the memory port",
                                          replays - count));
    check(reader_limit_refusals == 0, $sformatf(
          "%0d replay queries beyond the ring manager's two readers", reader_limit_refusals));
    check(event_header.size() == events_before + 1, $sformatf(
          "%0d EVENT packets for five replays of stored frames",
          event_header.size() - events_before));
    check(replay_readers == 0, $sformatf("%0d replay readers left after the burst",
                                         replay_readers));
  endtask

  // More REPLAYs than the replay queue holds, with lists and register reads behind them: eight
  // REPLAYs of stored frames, then lists 22 to 24 with a REG_READ after each. The memory
  // stand-in ends no replay until every list is complete, so a list that waited behind a
  // REPLAY would wait for good. The first four REPLAYs are queued and replayed in turn, the
  // last four get EVENT REPLAY_BUSY in the order sent.
  task automatic replay_flood_case();
    int unsigned count;
    int unsigned events_before;
    count = replays;
    events_before = event_header.size();
    for (int k = 22; k < 25; k++) reopen_strict(k);
    for (int r = 0; r < 8; r++) begin
      replay_request((r + 1) % 4, 40 + r);
      if (r >= 4) want_event((r + 1) % 4, EVENT_REPLAY_BUSY, 40 + r);
    end
    for (int k = 22; k < 25; k++) begin
      send_list(k, list_entries[k], 1'b0);
      u_host.send({PACKET_REG_READ, 8'h00, REG_SCRATCH});
    end
    for (int k = 22; k < 25; k++) wait_done(k, 20_000);
    check(replays == count + 1 && replay_seen_frame == 16'd40, $sformatf(
          "lists behind eight REPLAYs complete while the first replay runs (%0d replays)",
          replays - count));
    for (int k = 22; k < 25; k++) begin
      check(list_ok[k] == valid_entries(k), $sformatf(
            "list %0d behind the REPLAYs: %0d OK of %0d", k, list_ok[k], valid_entries(k)));
    end
    wait_cycles(500);
    check(reply_data.size() == 3 && reply_data[0] == 32'h1234_5678
          && reply_data[2] == 32'h1234_5678, $sformatf(
          "%0d REG_DATA for the three REG_READs behind the REPLAYs", reply_data.size()));
    reply_data.delete();
    reply_address.delete();
    check_events(events_before, 1'b1, "REPLAY_BUSY for the four REPLAYs beyond the queue");
    events_before = event_header.size();
    for (int r = 1; r < 4; r++) begin
      replay_end();
      wait_cycles(500);
      check(replays == count + 1 + r && replay_seen_camera == camera_t'((r + 1) % 4)
            && replay_seen_frame == 16'(40 + r),
            $sformatf("queued replay %0d reaches the memory port after replay %0d ends", r,
                      r - 1));
    end
    replay_end();
    wait_cycles(500);
    check(replays == count + 4 && event_header.size() == events_before
          && reader_limit_refusals == 0 && replay_readers == 0, $sformatf(
          "%0d replays, %0d more EVENTs, %0d refusals for the limit, %0d readers left",
          replays - count, event_header.size() - events_before, reader_limit_refusals,
          replay_readers));
  endtask

  // Events in time order through a stall of the outbound path (section Host link, Replay and
  // events). With the bridge stalled and the records of list 14 filling the outbound path,
  // camera 3 drops, camera 0 aborts a frame, camera 2 drops a frame, the SDRAM is reset, a
  // REPLAY of camera 1 is refused, camera 3 rejoins, camera 1 drops and camera 0 aborts in
  // one cycle, and camera 0 drops last. Every EVENT must arrive in that order, the pair of one
  // cycle in source order (CAMERA_DROPPED before FRAME_ABORTED).
  task automatic event_order_case();
    int unsigned events_before;
    frame_t none [4];
    frame_t aborted [4];
    int unsigned waited;
    none = '{16'd0, 16'd0, 16'd0, 16'd0};
    reopen_list(14);
    list_abort_ok[14] = 1'b1;
    events_before = event_header.size();
    pixel_period = 200;
    pixel_enable = 1'b1;
    fork
      u_host.stall_for(14_000);
      begin
        wait_cycles(5000);
        send_list(14, list_entries[14], 1'b0);
        wait_cycles(4000);
        camera_pulses(4'b1000, 4'b0000, 4'b0000, none, 16'h0601);
        want_event(3, EVENT_CAMERA_DROPPED, 16'h0601);
        wait_cycles(100);
        aborted = '{16'h0610, 16'h0000, 16'h0000, 16'h0000};
        camera_pulses(4'b0000, 4'b0000, 4'b0001, aborted, 16'h0602);
        want_event(0, EVENT_FRAME_ABORTED, 16'h0610);
        wait_cycles(100);
        frame_dropped_frame[2] = 16'h0620;
        core_pulse(3, 2);
        want_event(2, EVENT_FRAME_DROPPED, 16'h0620);
        wait_cycles(100);
        @(negedge clk_core);
        frame_number = 16'h0603;
        sdram_reset  = 1'b1;
        @(negedge clk_core);
        sdram_reset  = 1'b0;
        frame_number = 16'h0E03;
        want_event(0, EVENT_SDRAM_RESET, 16'h0603);
        wait_cycles(100);
        replay_accept = 1'b0;
        replay_request(1, 16'h0630);
        waited = 0;
        while (!u_dut.u_event.pending_q[17] && waited < 2000) begin
          @(negedge clk_core);
          waited++;
        end
        replay_accept = 1'b1;
        want_event(1, EVENT_FRAME_NA, 16'h0630);
        wait_cycles(100);
        camera_pulses(4'b0000, 4'b1000, 4'b0000, none, 16'h0604);
        want_event(3, EVENT_CAMERA_REJOINED, 16'h0604);
        wait_cycles(100);
        aborted = '{16'h0611, 16'h0000, 16'h0000, 16'h0000};
        camera_pulses(4'b0010, 4'b0000, 4'b0001, aborted, 16'h0605);
        want_event(1, EVENT_CAMERA_DROPPED, 16'h0605);
        want_event(0, EVENT_FRAME_ABORTED, 16'h0611);
        wait_cycles(100);
        camera_pulses(4'b0001, 4'b0000, 4'b0000, none, 16'h0606);
        want_event(0, EVENT_CAMERA_DROPPED, 16'h0606);
        wait_cycles(500);
        check(u_dut.event_valid && !u_dut.event_ready
              && event_header.size() == events_before,
              "event order: EVENT offered and not taken, none sent, the outbound side full");
      end
    join
    wait_done(14, 200_000);
    pixel_enable = 1'b0;
    wait_cycles(3000);
    check_events(events_before, 1'b1,
                 "events of five sources and a refused REPLAY through a stall");
    check(!fault[3], "event-lost flag clear after the ordered events");
    frame_number = 16'd7;
  endtask

  // A REPLAY whose FRAME_NA waits to leave holds no list. With the outbound path stalled as
  // above (records of list 15), five REPLAYs that the ring manager refuses are followed by a
  // write of SECONDARY_ENABLE (no effect) and list 16; the write and the frame word of the list
  // must be taken during the stall (the list's rejected entries then wait for the outbound
  // path, as every record does).
  // Each REPLAY gets exactly one EVENT, FRAME_NA or REPLAY_BUSY, after the stall.
  task automatic frame_na_stall_case();
    int unsigned events_before;
    int unsigned answer_camera [$];
    int unsigned answer_frame [$];
    bit          list_taken;
    reopen_list(15);
    reopen_strict(16);
    events_before = event_header.size();
    pixel_period = 200;
    pixel_enable = 1'b1;
    fork
      u_host.stall_for(14_000);
      begin
        wait_cycles(5000);
        send_list(15, list_entries[15], 1'b0);
        wait_cycles(4000);
        replay_accept = 1'b0;
        frame_take_cycle.delete(int'(list_camera[16]) * 65536 + int'(list_frame[16]));
        for (int r = 0; r < 5; r++) begin
          replay_request(r % 4, 16'h0640 + r);
          answer_camera.push_back(r % 4);
          answer_frame.push_back(16'h0640 + r);
        end
        reg_write(REG_CONTROL, CONTROL_DEFAULT | 32'h08);
        send_list(16, list_entries[16], 1'b0);
        wait_cycles(1000);
        list_taken = frame_take_cycle.exists(int'(list_camera[16]) * 65536
                                             + int'(list_frame[16]));
        check(list_taken && control.secondary_enable && u_dut.event_valid
              && !u_dut.event_ready && event_header.size() == events_before,
              $sformatf("list and REG_WRITE behind five refused REPLAYs taken %s (%b %b %b %b)",
                        "while the outbound side is full", list_taken,
                        control.secondary_enable, u_dut.event_valid, u_dut.event_ready));
      end
    join
    wait_done(15, 200_000);
    wait_done(16, 200_000);
    pixel_enable = 1'b0;
    wait_cycles(3000);
    replay_accept = 1'b1;
    check(event_header.size() == events_before + 5, $sformatf(
          "%0d EVENT packets for five refused REPLAYs", event_header.size() - events_before));
    check_replay_answers(events_before, answer_camera, answer_frame, "refused REPLAYs");
    check(list_ok[16] == valid_entries(16), $sformatf("list 16: %0d OK of %0d", list_ok[16],
                                                       valid_entries(16)));
    reg_write(REG_CONTROL, CONTROL_DEFAULT);
  endtask

  // Depth of the event queue and its replay answer limit. With the outbound path stalled
  // (records of list 17), camera 2 aborts 40 frames, 0x0700 onwards, eight cycles apart; the
  // queue then holds 39 events, above EVENT_ANSWER_LIMIT, so the FRAME_NA of a refused REPLAY
  // waits, and five such REPLAYs hold a CONTROL write behind them until the stall ends. Then
  // 30 more aborts: the queue fills at EVENT_QUEUE_DEPTH behind the EVENT in the packet
  // register, the source holds one more, and the rest are lost and set the event-lost flag.
  // After the stall the first 66 aborts arrive in order, then one answer for each REPLAY. The
  // abort rate is far beyond the specified one on purpose.
  task automatic event_queue_depth_case();
    int unsigned events_before;
    int unsigned answer_camera [$];
    int unsigned answer_frame [$];
    bit          order_good;
    reopen_list(17);
    events_before = event_header.size();
    pixel_period = 200;
    pixel_enable = 1'b1;
    fork
      u_host.stall_for(14_000);
      begin
        wait_cycles(5000);
        send_list(17, list_entries[17], 1'b0);
        wait_cycles(4000);
        for (int k = 0; k < 40; k++) begin
          frame_aborted_frame[2] = 16'h0700 + 16'(k);
          core_pulse(2, 2);
          repeat (6) @(negedge clk_core);
        end
        replay_accept = 1'b0;
        for (int r = 0; r < 5; r++) begin
          replay_request(3, 16'h0780 + r);
          answer_camera.push_back(3);
          answer_frame.push_back(16'h0780 + r);
        end
        reg_write(REG_CONTROL, CONTROL_DEFAULT | 32'h08);
        wait_cycles(1000);
        check(!control.secondary_enable && u_dut.u_event.queue_count_q == 7'd39
              && u_dut.event_valid && !u_dut.event_ready, $sformatf(
              "CONTROL write held behind REPLAYs at the answer limit (%0d queued)",
                        u_dut.u_event.queue_count_q));
        for (int k = 40; k < 70; k++) begin
          frame_aborted_frame[2] = 16'h0700 + 16'(k);
          core_pulse(2, 2);
          repeat (6) @(negedge clk_core);
        end
        wait_cycles(200);
        check(fault[3] && u_dut.u_event.queue_count_q == 7'(EVENT_QUEUE_DEPTH)
              && event_header.size() == events_before,
              $sformatf("queue full at %0d events, event-lost flag %b", 
                        u_dut.u_event.queue_count_q, fault[3]));
      end
    join
    wait_done(17, 200_000);
    pixel_enable = 1'b0;
    wait_cycles(3000);
    replay_accept = 1'b1;
    order_good = event_header.size() >= events_before + 66;
    for (int k = 0; k < 66 && order_good; k++) begin
      if (event_header[events_before + k] != event_word(2, EVENT_FRAME_ABORTED)
          || event_frame[events_before + k] != 32'h0700 + 32'(k)) begin
        order_good = 1'b0;
      end
    end
    check(order_good && event_header.size() == events_before + 71, $sformatf(
          "%0d EVENT packets: 66 aborts 0x0700 to 0x0741 in order, then five REPLAY answers",
          event_header.size() - events_before));
    check_replay_answers(events_before + 66, answer_camera, answer_frame,
                         "REPLAYs at the answer limit");
    check(control.secondary_enable, "CONTROL write behind the REPLAYs acts after the stall");
    reg_write(REG_CONTROL, CONTROL_DEFAULT);
  endtask

  // Bridge-side reset with core packets waiting for the outbound path, at each clk_core phase
  // (section Host link, Resets; interface specification, section Resets). Each phase is run in
  // two ways (ft_reset_once): the host holds TXE_N high from a packet boundary while camera 2
  // aborts frames until the outbound path is full and an EVENT waits at the outbound merge; or
  // the bus runs and the EVENT comes so that the merge picks it in the cycle in which link_up
  // falls, and so holds it unsent through the reset. SOFT_RESET bit 7 is written, and the
  // bridge side is held in reset until the clk_ft edge whose last clk_core rising edge lies
  // FT_PHASE_FIRST_PS + i * FT_PHASE_STEP_PS before it (clk_ft edges meet each phase on a 10 ps
  // grid ending in 5 ps once in 909 edges, and no clk_core edge ever meets a clk_ft edge). The
  // host then takes words again, writes SCRATCH and reads SCRATCH and ID. Every word the host
  // takes after the reset must belong to a whole packet behind its header: a run of the EVENTs
  // up to the last one, in order, and the two REG_DATA. The words before the reset are those
  // the bridge was given before it, counted at the bus.
  localparam int unsigned FT_PHASES         = 36;
  localparam longint      FT_PHASE_FIRST_PS = 125;
  localparam longint      FT_PHASE_STEP_PS  = 250;
  localparam longint      CORE_PERIOD_PS    = 9090;
  localparam longint      FT_PERIOD_PS      = 10_000;
  localparam int unsigned FT_RESET_EDGES    = 8;        // the stretch of SOFT_RESET bit 7 above
  localparam int unsigned FT_RESET_SEARCH   = 1000;     // clk_ft edges tried for the phase

  longint      ft_rise_ps = 0;
  longint      core_rise_ps = 0;
  longint      bus_writes = 0;
  longint      host_words = 0;
  longint      after_start = 0;
  bit          after_capture = 1'b0;
  logic [31:0] after_word [$];

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk_core) core_rise_ps = now_ps();

  always @(posedge clk_ft) begin
    ft_rise_ps = now_ps();
    if (out_valid) begin
      if (after_capture && host_words >= after_start) after_word.push_back(out_data);
      host_words++;
    end
    if (!ft_wr_n && !ft_txe_n) bus_writes++;
  end

  task automatic set_txe_hold(input logic hold);
    @(posedge clk_ft);
    #3;
    txe_hold = hold;
  endtask

  // Parses the words the host took after one reset; one line per failed check
  function automatic void check_after_reset(input string name, input int unsigned first_frame,
                                            input int unsigned events, input logic [31:0] scratch);
    int unsigned    at;
    int unsigned    length;
    int unsigned    stray;
    int             first_stray;
    logic [31:0]    stray_word;
    bit             cut;
    int unsigned    others;
    int             frame_from;
    int             frame_to;
    bit             run_good;
    logic [31:0]    reply_word [$];
    string          stray_text;
    at = 0;
    stray = 0;
    first_stray = -1;
    stray_word = '0;
    cut = 1'b0;
    others = 0;
    frame_from = -1;
    frame_to = -1;
    run_good = 1'b1;
    while (at < after_word.size()) begin
      unique case (after_word[at][31:24])
        PACKET_PIXEL_LINE: length = 162;
        PACKET_RECORD:     length = 1 + int'(after_word[at][15:0]);
        PACKET_LIST_DONE, PACKET_REG_DATA, PACKET_EVENT: length = 2;
        default:           length = 0;
      endcase
      if (length == 0) begin
        if (first_stray < 0) begin
          first_stray = int'(at);
          stray_word  = after_word[at];
        end
        stray++;
        at++;
      end else if (at + length > after_word.size()) begin
        cut = 1'b1;
        at  = after_word.size();
      end else begin
        if (after_word[at][31:24] == PACKET_EVENT
            && after_word[at] == event_word(2, EVENT_FRAME_ABORTED)
            && after_word[at + 1][31:16] == 16'd0
            && int'(after_word[at + 1][15:0]) >= int'(first_frame)
            && int'(after_word[at + 1][15:0]) < int'(first_frame + events)) begin
          if (frame_to >= 0 && int'(after_word[at + 1][15:0]) != frame_to + 1) run_good = 1'b0;
          if (frame_from < 0) frame_from = int'(after_word[at + 1][15:0]);
          frame_to = int'(after_word[at + 1][15:0]);
        end else if (after_word[at][31:24] == PACKET_REG_DATA) begin
          reply_word.push_back(after_word[at]);
          reply_word.push_back(after_word[at + 1]);
        end else begin
          others++;
        end
        at += length;
      end
    end
    stray_text = "";
    if (first_stray >= 0) begin
      stray_text = $sformatf(", word %0d (%h) where a header belongs", first_stray, stray_word);
      if (stray_word[31:16] == 16'd0 && int'(stray_word[15:0]) >= int'(first_frame)
          && int'(stray_word[15:0]) < int'(first_frame + events)) begin
        stray_text = {stray_text, " is word 1 of the EVENT of frame ",
                      $sformatf("%h", stray_word[15:0]), ", its header lost"};
      end
    end
    if (cut) stray_text = {", the last packet cut short", stray_text};
    check(stray == 0 && !cut && others == 0, $sformatf(
          "%s: %0d words after the reset, %0d without a header, %0d other packets%s", name,
          after_word.size(), stray, others, stray_text));
    check(frame_from >= 0 && run_good && frame_to == int'(first_frame + events - 1), $sformatf(
          "%s: EVENTs after the reset %s, expected a run in order up to frame %h", name,
          (frame_from < 0) ? string'("none") : $sformatf("frames %h to %h%s", frame_from,
                                                         frame_to, run_good ? "" : " (gaps)"),
          first_frame + events - 1));
    check(reply_word.size() == 4 && reply_word[0] == {PACKET_REG_DATA, 8'h00, REG_SCRATCH}
          && reply_word[1] == scratch && reply_word[2] == {PACKET_REG_DATA, 8'h00, REG_ID}
          && reply_word[3] == ID_VALUE, $sformatf(
          "%s: %0d REG_DATA after the reset, expected SCRATCH %h and ID", name,
          reply_word.size() / 2, scratch));
  endfunction

  // Watches the merge in the cycle in which link_up falls: picked and first word not passed
  bit merge_picked_at_fall = 1'b0;

  always @(negedge u_dut.link_up) begin
    @(negedge clk_core);
    merge_picked_at_fall = u_dut.u_dispatcher.u_merge.busy_q
                           && u_dut.u_dispatcher.u_merge.first_q
                           && !u_dut.u_dispatcher.u_merge.cut_q;
  end

  // One bridge-side reset released at the given phase. With 'pick' clear the outbound path is
  // filled behind TXE_N as above; with it set the bus runs, and 'delay' clk_core cycles after
  // the bridge takes the data word of the SOFT_RESET write camera 2 aborts three frames, so
  // that with the right delay the merge picks the first EVENT in the cycle in which link_up
  // falls. 'ok' tells whether the merge then held an EVENT whose first word it had not passed.
  // The checks are made with 'report' 1, or 2 and 'ok' set.
  task automatic ft_reset_once(input longint phase_ps, input bit pick, input int unsigned delay,
                               input int unsigned first_frame, input logic [31:0] scratch,
                               input string name, input int unsigned report, output bit ok);
    longint      next_phase_ps;
    longint      measured_ps;
    int unsigned events;
    int unsigned stuck;
    int unsigned edges;
    bit          waiting;
    string       state_text;
    events = 0;
    if (!pick) begin
      // hold TXE_N high from a packet boundary on the bus; EVENTs until one has waited at the
      // merge for 20 cycles, then four more
      wait (bus_words_left == 0);
      set_txe_hold(1'b1);
      stuck = 0;
      while (stuck < 20 && events < 1000) begin
        frame_aborted_frame[2] = frame_t'(first_frame + events);
        core_pulse(2, 2);
        @(negedge clk_core);
        events++;
        stuck = (u_dut.event_valid && !u_dut.event_ready) ? stuck + 3 : 0;
      end
      for (int k = 0; k < 4; k++) begin
        frame_aborted_frame[2] = frame_t'(first_frame + events);
        core_pulse(2, 2);
        @(negedge clk_core);
        events++;
      end
      wait_cycles(50);
    end
    after_word.delete();
    after_start   = bus_writes;
    after_capture = 1'b1;
    ft_reset_hold = 1'b1;
    merge_picked_at_fall = 1'b0;
    if (!pick) begin
      reg_write(REG_SOFT_RESET, 32'h80);
    end else begin
      fork
        reg_write(REG_SOFT_RESET, 32'h80);
        begin
          @(posedge clk_ft iff (host_valid && host_ready && host_data == 32'h80));
          repeat (delay) @(negedge clk_core);
          for (int k = 0; k < 3; k++) begin
            frame_aborted_frame[2] = frame_t'(first_frame + events);
            core_pulse(2, 2);
            @(negedge clk_core);
            events++;
          end
        end
      join
    end
    wait (ft_soft_reset);
    waiting = u_dut.event_valid && !u_dut.event_ready;
    // release on the first clk_ft edge from the FT_RESET_EDGES-th on with the wanted phase
    edges = 0;
    while (ft_reset_hold && edges < FT_RESET_SEARCH) begin
      @(posedge clk_ft);
      #3;
      edges++;
      next_phase_ps = (ft_rise_ps + FT_PERIOD_PS - core_rise_ps) % CORE_PERIOD_PS;
      if (edges + 1 >= FT_RESET_EDGES && next_phase_ps == phase_ps) ft_reset_hold = 1'b0;
    end
    ft_reset_hold = 1'b0;
    @(negedge ft_soft_reset);
    measured_ps = now_ps() - core_rise_ps;
    ok = pick ? merge_picked_at_fall : waiting;
    state_text = ok ? string'("an EVENT waited at the outbound merge")
                    : string'("no EVENT waited at the outbound merge");
    if (report == 1 || (report == 2 && ok)) begin
      check(ok && measured_ps == phase_ps && bus_writes == after_start, $sformatf(
            "%s: %s, phase measured %0.3f ns, %0d bus writes during the reset", name,
            state_text, real'(measured_ps) / 1000.0, bus_writes - after_start));
    end
    // the host takes words again and sends requests
    wait_cycles(50);
    set_txe_hold(1'b0);
    reg_write(REG_SCRATCH, scratch);
    u_host.send({PACKET_REG_READ, 8'h00, REG_SCRATCH});
    u_host.send({PACKET_REG_READ, 8'h00, REG_ID});
    wait_cycles(pick ? 500 : 2000);
    after_capture = 1'b0;
    if (report == 1 || (report == 2 && ok)) check_after_reset(name, first_frame, events, scratch);
    reply_data.delete();
    reply_address.delete();
  endtask

  task automatic ft_reset_phase_case();
    longint      phase_ps;
    int unsigned delay;
    int unsigned found;
    int          step;
    bit          ok;
    // the delay at which the merge picks as link_up falls, searched once and then near the
    // last one found at each phase (the crossing of the write moves it by a cycle or two)
    delay = 0;
    ok    = 1'b0;
    while (!ok && delay < 40) begin
      ft_reset_once(FT_PHASE_FIRST_PS, 1'b1, delay, 16'h0F00, 32'h5A5A_0000, "", 0, ok);
      if (!ok) delay++;
    end
    check(ok, $sformatf("bridge-side reset: no delay up to %0d picks as link_up falls", delay));
    found = delay;
    for (int i = 0; i < int'(FT_PHASES); i++) begin
      phase_ps = FT_PHASE_FIRST_PS + longint'(i) * FT_PHASE_STEP_PS;
      ft_reset_once(phase_ps, 1'b0, 0, 16'h1000 + 512 * i, 32'h5A00_0000 + 32'(i), $sformatf(
                    "bridge-side reset at clk_core phase %0.3f ns, outbound path full",
                    real'(phase_ps) / 1000.0), 1, ok);
      ok = 1'b0;
      for (int t = 0; t < 9 && !ok; t++) begin
        step  = (t % 2 == 0) ? t / 2 : -(t + 1) / 2;
        delay = int'(found) + step;
        ft_reset_once(phase_ps, 1'b1, delay, 16'h1000 + 512 * i + 300 + 8 * t,
                      32'h5A80_0000 + 32'(i), $sformatf(
                      "bridge-side reset at clk_core phase %0.3f ns, %s",
                      real'(phase_ps) / 1000.0, "merge picked as the link fell"),
                      (t == 8) ? 1 : 2, ok);
        if (ok) found = delay;
      end
    end
  endtask

  // The cases above run in a sequence of their own, started from the test sequence, which keeps
  // the test sequence's process small enough for Verilator's C++ to build
  int unsigned case_group = 0;
  bit          case_group_done = 1'b0;

  initial begin
    forever begin
      wait (case_group != 0);
      if (case_group == 1) begin
        replay_burst_case();
        replay_flood_case();
      end else if (case_group == 2) begin
        event_order_case();
        frame_na_stall_case();
        event_queue_depth_case();
      end else begin
        ft_reset_phase_case();
      end
      case_group      = 0;
      case_group_done = 1'b1;
    end
  end

  task automatic run_cases(input int unsigned group);
    case_group_done = 1'b0;
    case_group      = group;
    wait (case_group_done);
  endtask

  // ----------------------------------------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    int unsigned count;
    int unsigned events_before;
    bit          found;
    int unsigned case_list;
    longint unsigned take_cycle;

    // reset, with an edge at the start so that the asynchronous resets act at once
    rst_ft_base_n = 1'b1;
    rst_core_n    = 1'b1;
    #1;
    rst_ft_base_n = 1'b0;
    rst_core_n    = 1'b0;
    wait_cycles(20);
    rst_ft_base_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    wait_cycles(50);
    check(lists == 29, $sformatf("vector file holds %0d lists", lists));

    // registers
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_VERSION, VERSION_VALUE, "VERSION");
    expect_register(REG_CONTROL, CONTROL_DEFAULT, "CONTROL after reset");
    expect_register(REG_STATUS, 32'h0000_0D4B, "STATUS");
    expect_register(REG_FRAME_NUMBER, 32'd7, "FRAME_NUMBER");
    expect_register(REG_CAMERA_STATUS0 + 16'h8, 32'h0A00_0002, "CAMERA_STATUS2");
    expect_register(REG_TRIGGER_PERIOD, TRIGGER_PERIOD_DEFAULT, "TRIGGER_PERIOD after reset");
    expect_register(16'h0100, 32'd0, "unused address");
    reg_write(REG_SCRATCH, 32'h1234_5678);
    expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH");
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_TRIGGER_PERIOD, 32'd1000);
    expect_register(REG_TRIGGER_PERIOD, 32'd1000, "TRIGGER_PERIOD");
    check(control.trigger_period == 32'd1000, "trigger_period output");
    reg_write(REG_CONTROL, 32'h0000_0035);
    expect_register(REG_CONTROL, 32'h0000_0035, "CONTROL");
    check(control.camera_enable == 4'h3 && control.trigger_enable && !control.pixel_enable
          && control.engine_enable, "control outputs");
    reg_write(REG_CONTROL, CONTROL_DEFAULT);

    // valid list with the status cases, then 801 entries
    send_list(0, list_entries[0], 1'b0);
    wait_done(0, 100_000);
    expect_register(REG_KEYPOINTS_IN, 32'd40, "KEYPOINTS_IN after list 0");
    send_list(1, list_entries[1], 1'b0);
    wait_done(1, 400_000);
    expect_register(REG_KEYPOINTS_IN, 32'd841, "KEYPOINTS_IN after list 1");

    // duplicate, frame not available
    ring_mode = STATUS_DUPLICATE;
    send_list(2, list_entries[2], 1'b0);
    wait_done(2, 100_000);
    ring_mode = STATUS_FRAME_NA;
    send_list(3, list_entries[3], 1'b0);
    wait_done(3, 100_000);
    ring_mode = STATUS_OK;

    // list cut by the idle time-out, half an entry sent last
    send_list(4, list_delivered[4], 1'b1);
    wait_done(4, 3 * IDLE_TIMEOUT + 50_000);

    // list cut by a host link reset
    send_list(5, list_delivered[5], 1'b0);
    wait_cycles(2000);
    link_reset();
    wait_done(5, 100_000);
    expect_register(REG_ID, ID_VALUE, "ID after a host link reset");

    // framing soft reset at a packet boundary
    reg_write(REG_SOFT_RESET, 32'h80);
    wait_cycles(200);
    expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH after the framing soft reset");

    // engine disabled
    reg_write(REG_CONTROL, 32'h0000_00F6);
    send_list(6, list_entries[6], 1'b0);
    wait_done(6, 100_000);
    reg_write(REG_CONTROL, CONTROL_DEFAULT);

    // frame committed after the list arrived
    slot_ready[1][15 % 6] = 1'b0;
    send_list(7, list_entries[7], 1'b0);
    wait_cycles(20_000);
    check(!list_done[7] && list_records[7] == list_entries[7] - valid_entries(7),
          "list 7 waits for its frame");
    slot_ready[1][15 % 6] = 1'b1;
    wait_done(7, 100_000);

    // frame that fails while its list waits
    slot_ready[1][16 % 6] = 1'b0;
    list_frame_na_ok[8] = 1'b1;
    count = releases;
    send_list(8, list_entries[8], 1'b0);
    wait_cycles(10_000);
    slot_failed[1][16 % 6] = 1'b1;
    wait_done(8, 100_000);
    check(releases == count + 1, "list 8 released to the ring manager");
    slot_failed[1][16 % 6] = 1'b0;
    slot_ready[1][16 % 6] = 1'b1;

    // lane resets with unfinished entries: lane 0, lane 1, then an SDRAM reset
    lane_delay[0] = 300;
    lane_delay[1] = 300;
    list_abort_ok[9] = 1'b1;
    list_abort_ok[10] = 1'b1;
    list_abort_ok[11] = 1'b1;
    count = releases;
    send_list(9, list_entries[9], 1'b0);
    wait_cycles(3000);
    lane_hold[0] = 1'b1;
    send_list(10, list_entries[10], 1'b0);
    wait_cycles(30_000);
    wait (g_lane[0].u_lane.state_q == 3'd4);   // lane 0 paused inside a record
    reg_write(REG_SOFT_RESET, 32'h10);
    wait_done(9, 200_000);
    check(list_aborted[9] != 0 && list_ok[9] != 0, $sformatf(
          "list 9 cut by the lane 0 reset: %0d OK, %0d ABORTED", list_ok[9], list_aborted[9]));
    wait (g_lane[1].u_lane.state_q == 3'd4);
    reg_write(REG_SOFT_RESET, 32'h20);
    wait_done(10, 200_000);
    check(list_aborted[10] != 0 && list_ok[10] != 0, $sformatf(
          "list 10 cut by the lane 1 reset: %0d OK, %0d ABORTED", list_ok[10], list_aborted[10]));
    lane_hold[0] = 1'b0;
    list_abort_ok[18] = 1'b1;
    send_list(11, list_entries[11], 1'b0);
    send_list(18, 0, 1'b0);
    wait_cycles(30_000);
    events_before = event_header.size();
    @(posedge clk_core);
    sdram_reset <= 1'b1;
    @(posedge clk_core);
    sdram_reset <= 1'b0;
    wait_done(11, 200_000);
    wait_done(18, 100_000);
    check(list_aborted[11] != 0, $sformatf("list 11 cut by the SDRAM reset: %0d OK, %0d ABORTED",
                                           list_ok[11], list_aborted[11]));
    check(releases == count + 4, $sformatf("%0d jobs released after three resets",
                                            releases - count));
    wait_cycles(100);
    check(event_header.size() == events_before + 1
          && event_header[events_before] == {PACKET_EVENT, 16'd0, EVENT_SDRAM_RESET},
          "EVENT SDRAM_RESET");
    check(buffers_free(), "every list buffer free after three resets");
    lane_delay[0] = 2;
    lane_delay[1] = 2;

    // lane reset after the LIST_DONE of its job and before its d_done: released, not answered
    // again
    lane_done_delay[0] = 400;
    count = releases;
    send_list(19, list_entries[19], 1'b0);
    wait (g_lane[0].u_lane.state_q == 3'd6);
    reg_write(REG_SOFT_RESET, 32'h10);
    wait_cycles(5000);
    check(list_done[19] && list_ok[19] == valid_entries(19) && list_aborted[19] == 0,
          "list 19 answered once by the lane");
    check(releases == count + 1, "list 19 released after its lane reset");
    check(buffers_free(), "every list buffer free after the late reset");
    lane_done_delay[0] = 0;

    // lane 0 reset in the cycle that takes the last word of its LIST_DONE, its d_done cut off:
    // the late LIST_DONE match leaves the job answered, released only
    lane_done_delay[0] = 400;
    lane_reset_late[0] = 1'b1;
    done_hold[0] = 1'b1;
    list_abort_ok[20] = 1'b1;
    count = releases;
    send_list(20, list_entries[20], 1'b0);
    wait (g_lane[0].u_lane.state_q == 3'd5 && g_lane[0].u_lane.word_q[0]);
    reg_write(REG_SOFT_RESET, 32'h10);
    wait (lane_rst_n[0] == 1'b0);
    done_hold[0] = 1'b0;
    check(done_end_cycle == lane0_reset_cycle, $sformatf(
          "list 20: LIST_DONE end taken in cycle %0d, lane 0 reset in cycle %0d", done_end_cycle,
          lane0_reset_cycle));
    check_answered_once(20, count);
    lane_reset_late[0] = 1'b0;

    // lane 0 reset, by an SDRAM reset, in the cycle after the last word of its LIST_DONE
    list_abort_ok[21] = 1'b1;
    done_hold[0] = 1'b1;
    count = releases;
    send_list(21, list_entries[21], 1'b0);
    wait (g_lane[0].u_lane.state_q == 3'd5 && g_lane[0].u_lane.word_q[0]);
    @(posedge clk_core);
    done_hold[0] <= 1'b0;
    sdram_reset <= 1'b1;
    @(posedge clk_core);
    sdram_reset <= 1'b0;
    @(posedge clk_core);
    check(lane0_reset_cycle == done_end_cycle + 1, $sformatf(
          "list 21: LIST_DONE end taken in cycle %0d, lane 0 reset in cycle %0d", done_end_cycle,
          lane0_reset_cycle));
    check_answered_once(21, count);
    lane_done_delay[0] = 0;

    // lane 0 reset in the cycle after it takes a job: the take, counted one cycle late, is seen
    // in the cycle of the lane reset, and the job, lost in the lane, is aborted
    reopen_list(19);
    list_abort_ok[19] = 1'b1;
    lane_hold = 2'b10;
    count = releases;
    send_list(19, list_entries[19], 1'b0);
    do @(negedge clk_core); while (!(lane_job_valid[0] && lane_job_ready[0]));
    take_cycle = core_cycle;
    sdram_reset = 1'b1;
    @(negedge clk_core);
    sdram_reset = 1'b0;
    repeat (2) @(negedge clk_core);
    check(lane0_reset_cycle == take_cycle + 1, $sformatf(
          "list 19: job taken in cycle %0d, lane 0 reset in cycle %0d", take_cycle,
          lane0_reset_cycle));
    wait_done(19, 20_000);
    wait_cycles(2000);
    check(list_aborted[19] == valid_entries(19) && list_ok[19] == 0, $sformatf(
          "list 19, lane reset after the take: %0d ABORTED of %0d, %0d OK", list_aborted[19],
          valid_entries(19), list_ok[19]));
    check(releases == count + 1, $sformatf("list 19: %0d job releases", releases - count));
    check(buffers_free(), "every list buffer free after list 19");
    lane_hold = 2'b00;

    // SDRAM reset while a list of a committed frame waits for a lane, lane 0 ready 0 to 6
    // cycles after the slot fails: every entry FRAME_NA. The ready flag falls a cycle before
    // the slot fails, as the ring manager gives it. Each delay is run with the slot failing in
    // each of the five clk_core cycles modulo five, so that the slot lookup, one buffer a cycle
    // in turn, is met at every position. The list is sent again each time. A lane given the
    // job anyway gets no SDRAM data, so it stalls in its first record until the lane reset at
    // the end of the SDRAM initialization.
    for (int d = 0; d <= 6; d++) begin
      for (int phase = 0; phase < int'(LIST_BUFFERS); phase++) begin
        case_list = 22 + d;
        reopen_list(case_list);
        lane_hold = 2'b11;
        lane_delay[0] = 1_000_000;
        list_frame_na_ok[case_list] = 1'b1;
        list_abort_ok[case_list] = 1'b1;
        count = releases;
        send_list(case_list, list_entries[case_list], 1'b0);
        wait_cycles(3000);
        check(!list_done[case_list]
              && list_records[case_list] == list_entries[case_list] - valid_entries(case_list),
              $sformatf("list %0d waits for a lane", case_list));
        do @(negedge clk_core); while (core_cycle % LIST_BUFFERS != longint'(phase));
        @(posedge clk_core);
        slot_ready  <= '0;
        @(posedge clk_core);
        slot_failed <= '1;
        repeat (d) @(posedge clk_core);
        lane_hold[0] <= 1'b0;
        repeat (300) @(posedge clk_core);
        sdram_reset <= 1'b1;
        @(posedge clk_core);
        sdram_reset <= 1'b0;
        wait_done(case_list, 20_000);
        wait_cycles(2000);
        check(list_frame_na[case_list] == valid_entries(case_list) && list_ok[case_list] == 0
              && list_aborted[case_list] == 0,
              $sformatf("list %0d, lane ready %0d cycles after its slot failed, phase %0d: %s",
                        case_list, d, phase,
                        $sformatf("%0d of %0d FRAME_NA, %0d OK, %0d ABORTED",
                                  list_frame_na[case_list], valid_entries(case_list),
                                  list_ok[case_list], list_aborted[case_list])));
        check(releases == count + 1, $sformatf("list %0d: %0d job releases", case_list,
                                               releases - count));
        check(buffers_free(), $sformatf("every list buffer free after list %0d", case_list));
        slot_ready  = '1;
        slot_failed = '0;
        lane_hold   = 2'b00;
        lane_delay[0] = 2;
        wait_cycles(200);
      end
    end

    // A new job in a list buffer whose last job failed on its slot, taken in the cycle in which
    // the slot lookup starts on that buffer: that lookup, made from the old job's slot, must be
    // dropped, and the new job of a committed frame runs with OK records. List 8 fails on its
    // slot, is released by the abort scan and frees buffer 0, then list 7 takes it and ends in
    // a lane. The cycle of the job's arrival is not tied to the clk_core phase, so the pair is
    // sent again, a little later each time, until the arrival met the lookup's start three times.
    begin
      int unsigned hits;
      int unsigned seen;
      hits = 0;
      for (int attempt = 0; attempt < 60 && hits < 3; attempt++) begin
        reopen_list(8);
        reopen_list(7);
        slot_ready[1][16 % 6]  = 1'b0;
        slot_failed[1][16 % 6] = 1'b1;
        count = releases;
        send_list(8, list_entries[8], 1'b0);
        wait_done(8, 100_000);
        check(list_frame_na[8] == valid_entries(8) && list_ok[8] == 0,
              $sformatf("list 8 on a failed slot, try %0d: %0d FRAME_NA of %0d", attempt,
                        list_frame_na[8], valid_entries(8)));
        wait_cycles(500 + attempt);
        check(buffers_free(), $sformatf("every list buffer free before list 7, try %0d", attempt));
        seen = new_job_at_lookup;
        send_list(7, list_entries[7], 1'b0);
        wait_done(7, 100_000);
        if (new_job_at_lookup != seen) hits++;
        check(list_ok[7] == valid_entries(7) && list_frame_na[7] == 0,
              $sformatf("list 7 after list 8 in its buffer, try %0d: %0d OK of %0d", attempt,
                        list_ok[7], valid_entries(7)));
        check(releases == count + 1, $sformatf("lists 8 and 7, try %0d: %0d job releases",
                                               attempt, releases - count));
      end
      check(hits == 3, $sformatf("a new job met the start of its buffer's lookup %0d times", hits));
      slot_ready[1][16 % 6]  = 1'b1;
      slot_failed[1][16 % 6] = 1'b0;
      wait_cycles(200);
    end

    // No buffer free: six lists while both lanes hold, then a 2 ms stall with pixel traffic. A
    // SOFT_RESET of camera 0, which nothing in this bench acts on, and a REG_READ wait behind the
    // sixth list; the reset pulse must come after the first job has ended and freed a buffer.
    pixel_period = 1000;
    pixel_enable = 1'b1;
    lane_hold = 2'b11;
    wait_cycles(5000);
    count = camera0_resets;
    for (int k = 12; k < 18; k++) send_list(k, list_entries[k], 1'b0);
    reg_write(REG_SOFT_RESET, 32'h01);
    u_host.send({PACKET_REG_READ, 8'h00, REG_SCRATCH});
    wait_cycles(20_000);
    check(reply_data.size() == 0, "inbound stream held while no list buffer is free");
    check(open_lists() == 6, "six lists open, none dropped");
    check(camera0_resets == count, "SOFT_RESET behind the list waiting for a buffer held");
    fork
      u_host.stall_for(STALL_CYCLES);
      begin
        wait_cycles(1000);
        d_done_armed = 1'b1;
        lane_hold = 2'b00;
      end
    join
    for (int k = 12; k < 18; k++) wait_done(k, 200_000);
    check(camera0_resets == count + 1 && !d_done_armed && camera0_reset_cycle > d_done_cycle,
          $sformatf("%0d SOFT_RESET pulses behind the waiting list, cycle %0d, first job end %0d",
                    camera0_resets - count, camera0_reset_cycle, d_done_cycle));
    data = '0;
    wait_cycles(2000);
    if (reply_data.size() != 0) begin
      void'(reply_address.pop_front());
      data = reply_data.pop_front();
    end
    check(data == 32'h1234_5678, "register read queued behind the lists answered");
    pixel_enable = 1'b0;
    wait_cycles(5000);
    count = 0;
    for (int s = 0; s < int'(LINE_SOURCES); s++) count += lines_dropped[s];
    check(count != 0, $sformatf("%0d pixel lines dropped at the sources during the stall",
                                 count));
    count = 0;
    for (int s = 0; s < int'(LINE_SOURCES); s++) count += lines_sent[s];
    check(lines_received == count, $sformatf("%0d pixel lines sent, %0d received", count,
                                              lines_received));
    check(buffers_free(), "every list buffer free after the stall");

    // replay accepted and refused
    send_replay: begin
      u_host.send({PACKET_REPLAY, 6'd0, 2'd1, 16'd0});
      u_host.send(32'd11);
      wait_cycles(500);
      check(replays == 1 && replay_seen_camera == 2'd1 && replay_seen_slot == 3'd5
            && replay_seen_frame == 16'd11, "accepted replay reaches the memory port");
      replay_accept = 1'b0;
      events_before = event_header.size();
      u_host.send({PACKET_REPLAY, 6'd0, 2'd2, 16'd0});
      u_host.send(32'd77);
      wait_cycles(500);
      found = (event_header.size() == events_before + 1)
              && (event_header[events_before] == {PACKET_EVENT, 6'd0, 2'd2, 8'd0,
                                                   EVENT_FRAME_NA})
              && (event_frame[events_before] == 32'd77);
      check(found && replays == 1, "refused replay answered by EVENT FRAME_NA");
      replay_accept = 1'b1;
      replay_end();
    end

    // Replays caught by an SDRAM reset: the first has been taken by the memory, the second was
    // accepted and waits behind it in the host link. Both are answered by EVENT FRAME_NA, and
    // neither reaches the memory after the initialization. Replays after it are handed on.
    replay_reset: begin
      count = replays;
      events_before = event_header.size();
      replay_request(0, 21);
      replay_request(3, 22);
      wait_cycles(500);
      check(replays == count + 1 && replay_seen_frame == 16'd21,
            "first replay taken by the memory, the second waits");
      @(posedge clk_core);
      sdram_ready <= 1'b0;
      repeat (2000) @(posedge clk_core);
      sdram_ready <= 1'b1;
      sdram_reset <= 1'b1;
      @(posedge clk_core);
      sdram_reset <= 1'b0;
      wait_cycles(1000);
      check(replays == count + 1, $sformatf(
            "%0d replays accepted before the SDRAM reset handed on after it", replays - count - 1));
      check(has_event({PACKET_EVENT, 6'd0, 2'd0, 8'd0, EVENT_FRAME_NA}, 32'd21, events_before),
            "replay taken before the SDRAM reset answered by EVENT FRAME_NA");
      check(has_event({PACKET_EVENT, 6'd0, 2'd3, 8'd0, EVENT_FRAME_NA}, 32'd22, events_before),
            "replay waiting across the SDRAM reset answered by EVENT FRAME_NA");
      check(has_event({PACKET_EVENT, 16'd0, EVENT_SDRAM_RESET}, 32'd7, events_before),
            "EVENT SDRAM_RESET after the replays");
      replay_request(2, 23);
      wait_cycles(500);
      check(replays == count + 2 && replay_seen_camera == 2'd2 && replay_seen_frame == 16'd23,
            "replay after the SDRAM reset reaches the memory port");
      replay_end();
      replay_request(1, 24);
      replay_request(1, 25);
      wait_cycles(500);
      replay_end();
      wait_cycles(500);
      check(replays == count + 4 && replay_seen_frame == 16'd25,
            "two more replays reach the memory port one after the other");
      replay_end();
      check(event_header.size() == events_before + 3, $sformatf(
            "%0d EVENT packets for the replays and the SDRAM reset",
            event_header.size() - events_before));
    end

    run_cases(1);

    // events and counters
    events_before = event_header.size();
    core_pulse(0, 1);
    core_pulse(1, 1);
    frame_aborted_frame[2] = 16'd123;
    core_pulse(2, 2);
    frame_dropped_frame[3] = 16'd124;
    core_pulse(3, 3);
    for (int i = 0; i < 5; i++) core_pulse(4, i % 4);
    wait_cycles(500);
    check(event_header.size() == events_before + 4, $sformatf("%0d EVENT packets",
                                                              event_header.size()
                                                              - events_before));
    // events from different sources may leave in source order, so they are matched by content
    check(has_event({PACKET_EVENT, 6'd0, 2'd1, 8'd0, EVENT_CAMERA_DROPPED}, 32'd7, events_before),
          "EVENT CAMERA_DROPPED");
    check(has_event({PACKET_EVENT, 6'd0, 2'd1, 8'd0, EVENT_CAMERA_REJOINED}, 32'd7,
                    events_before), "EVENT CAMERA_REJOINED");
    check(has_event({PACKET_EVENT, 6'd0, 2'd2, 8'd0, EVENT_FRAME_ABORTED}, 32'd123,
                    events_before), "EVENT FRAME_ABORTED");
    check(has_event({PACKET_EVENT, 6'd0, 2'd3, 8'd0, EVENT_FRAME_DROPPED}, 32'd124,
                    events_before), "EVENT FRAME_DROPPED");
    expect_register(REG_FRAMES_DROPPED, 32'd1, "FRAMES_DROPPED");
    expect_register(REG_LOST_LINES, 32'd5, "LOST_LINES");
    reg_write(REG_LOST_LINES, 32'd0);
    expect_register(REG_LOST_LINES, 32'd0, "LOST_LINES cleared by a write");
    expect_register(REG_RECORDS_OUT, records_received, "RECORDS_OUT");
    reg_read(REG_LATENCY_LAST, data, 20_000);
    check(data != 0 && data < 32'd2_000_000, $sformatf("LATENCY_LAST %0d cycles", data));
    count = data;
    reg_read(REG_LATENCY_MAX, data, 20_000);
    check(data >= count && data > 32'd200_000, $sformatf("LATENCY_MAX %0d cycles", data));
    reg_write(REG_LATENCY_MAX, 32'd0);
    expect_register(REG_LATENCY_MAX, 32'd0, "LATENCY_MAX cleared by a write");

    // Lost lines and dropped frames by camera: camera c loses c + 1 lines, then drops c + 1
    // frames, each EVENT FRAME_DROPPED let leave before the next pulse. LOST_LINES and
    // FRAMES_DROPPED count the pulses of all cameras (section Host link, Registers), so each is
    // read after each camera's pulses: a camera not counted, or counted in another's place,
    // changes a running total. FRAME_DROPPED names its camera and carries its frame word
    // (section Host link, Replay and events), so a swap of two cameras' frame_dropped_i changes
    // the cameras of the EVENTs. A swap of two cameras' lost_line_i changes nothing the host
    // link sends.
    per_camera_counts: begin
      int unsigned total;
      int unsigned seen;
      int unsigned waited;
      reg_write(REG_LOST_LINES, 32'd0);
      reg_write(REG_FRAMES_DROPPED, 32'd0);
      expect_register(REG_LOST_LINES, 32'd0, "LOST_LINES cleared before the camera counts");
      expect_register(REG_FRAMES_DROPPED, 32'd0,
                      "FRAMES_DROPPED cleared before the camera counts");
      total = 0;
      for (int c = 0; c < int'(CAMERAS); c++) begin
        for (int k = 0; k <= c; k++) core_pulse(4, c);
        total += c + 1;
        wait_cycles(20);
        expect_register(REG_LOST_LINES, total,
                        $sformatf("LOST_LINES after camera %0d lost %0d lines", c, c + 1));
      end
      events_before = event_header.size();
      total = 0;
      for (int c = 0; c < int'(CAMERAS); c++) begin
        for (int k = 0; k <= c; k++) begin
          count = event_header.size();
          frame_dropped_frame[c] = 16'(32'h0400 + 16 * c + k);
          core_pulse(3, c);
          waited = 0;
          while (event_header.size() == count && waited < 2000) begin
            @(posedge clk_ft);
            waited++;
          end
          check(event_header.size() == count + 1, $sformatf(
                "one EVENT for frame drop %0d of camera %0d, %0d packets", k, c,
                event_header.size() - count));
        end
        total += c + 1;
        expect_register(REG_FRAMES_DROPPED, total,
                        $sformatf("FRAMES_DROPPED after camera %0d dropped %0d frames", c, c + 1));
      end
      check(event_header.size() == events_before + 10, $sformatf(
            "%0d EVENT packets for ten frame drops", event_header.size() - events_before));
      for (int c = 0; c < int'(CAMERAS); c++) begin
        seen = 0;
        for (int i = int'(events_before); i < event_header.size(); i++) begin
          if (event_header[i] == {PACKET_EVENT, 6'd0, 2'(c), 8'd0, EVENT_FRAME_DROPPED}) begin
            check(event_frame[i] == 32'h0400 + 32'(16 * c + seen), $sformatf(
                  "EVENT FRAME_DROPPED %0d of camera %0d carries frame %h", seen, c,
                  event_frame[i]));
            seen++;
          end
        end
        check(seen == c + 1, $sformatf("camera %0d: %0d EVENT FRAME_DROPPED, expected %0d", c,
                                       seen, c + 1));
      end
    end

    // CAMERA_DROPPED, CAMERA_REJOINED and FRAME_ABORTED of several cameras. Each EVENT names
    // its camera; CAMERA_DROPPED and CAMERA_REJOINED carry FRAME_NUMBER at the pulse and
    // FRAME_ABORTED the frame's own number (interface specification, section Events). Each
    // camera and code is a source of its own that holds one pending event, and events of
    // different sources are all sent (section The bridge bus, Two events of one source), so
    // none is lost here and the event-lost flag stays clear. Events of different sources within
    // 18 cycles may leave in source order rather than in time order, so those are matched as a
    // set; only pulses 64 cycles apart on an idle path are held to time order. The order of
    // events fired in one cycle, or waiting through a stall, is not specified and not checked.
    multi_camera_events: begin
      frame_t none [4];
      frame_t aborted [4];
      frame_t spaced [8];
      int unsigned order_camera [8];
      int unsigned order_kind [8];
      none = '{16'd0, 16'd0, 16'd0, 16'd0};
      check(!fault[3], "event-lost flag clear before the multi-camera events");

      // all four cameras in one cycle: a fault on every camera drops it and aborts its frame
      events_before = event_header.size();
      aborted = '{16'h0320, 16'h0331, 16'h0342, 16'h0353};
      camera_pulses(4'b1111, 4'b0000, 4'b1111, aborted, 16'h0311);
      for (int c = 0; c < 4; c++) begin
        want_event(c, EVENT_CAMERA_DROPPED, 16'h0311);
        want_event(c, EVENT_FRAME_ABORTED, aborted[c]);
      end
      check_events(events_before, 1'b0, "four cameras drop and abort in one cycle");
      events_before = event_header.size();
      camera_pulses(4'b0000, 4'b1111, 4'b0000, none, 16'h0312);
      for (int c = 0; c < 4; c++) want_event(c, EVENT_CAMERA_REJOINED, 16'h0312);
      check_events(events_before, 1'b0, "four cameras rejoin in one cycle");
      events_before = event_header.size();
      aborted = '{16'h0360, 16'h0371, 16'h0382, 16'h0393};
      camera_pulses(4'b0000, 4'b0000, 4'b1111, aborted, 16'h0313);
      for (int c = 0; c < 4; c++) want_event(c, EVENT_FRAME_ABORTED, aborted[c]);
      check_events(events_before, 1'b0, "four cameras abort in one cycle");

      // two cameras in one cycle, and different kinds of different cameras in one cycle
      events_before = event_header.size();
      camera_pulses(4'b1001, 4'b0000, 4'b0000, none, 16'h0321);
      want_event(0, EVENT_CAMERA_DROPPED, 16'h0321);
      want_event(3, EVENT_CAMERA_DROPPED, 16'h0321);
      check_events(events_before, 1'b0, "cameras 0 and 3 drop in one cycle");
      events_before = event_header.size();
      aborted = '{16'h0000, 16'h0401, 16'h0402, 16'h0000};
      camera_pulses(4'b0000, 4'b0000, 4'b0110, aborted, 16'h0322);
      want_event(1, EVENT_FRAME_ABORTED, 16'h0401);
      want_event(2, EVENT_FRAME_ABORTED, 16'h0402);
      check_events(events_before, 1'b0, "cameras 1 and 2 abort in one cycle");
      events_before = event_header.size();
      aborted = '{16'h0410, 16'h0000, 16'h0000, 16'h0000};
      camera_pulses(4'b0010, 4'b1000, 4'b0001, aborted, 16'h0323);
      want_event(1, EVENT_CAMERA_DROPPED, 16'h0323);
      want_event(3, EVENT_CAMERA_REJOINED, 16'h0323);
      want_event(0, EVENT_FRAME_ABORTED, 16'h0410);
      check_events(events_before, 1'b0,
                   "camera 1 drops, camera 3 rejoins, camera 0 aborts in one cycle");
      events_before = event_header.size();
      camera_pulses(4'b0000, 4'b0011, 4'b0000, none, 16'h0324);
      want_event(0, EVENT_CAMERA_REJOINED, 16'h0324);
      want_event(1, EVENT_CAMERA_REJOINED, 16'h0324);
      check_events(events_before, 1'b0, "cameras 0 and 1 rejoin in one cycle");

      // interleaved drops and rejoins of different cameras, each pulse with its own
      // FRAME_NUMBER: 64 cycles apart in time order, then 3 cycles apart as a set
      order_camera = '{2, 0, 2, 3, 0, 1, 3, 1};
      order_kind   = '{0, 0, 1, 0, 1, 0, 1, 1};
      for (int i = 0; i < 8; i++) spaced[i] = 16'h0430 + 16'(i);
      for (int pass = 0; pass < 2; pass++) begin
        events_before = event_header.size();
        for (int i = 0; i < 8; i++) begin
          camera_pulses((order_kind[i] == 0) ? 4'(1 << order_camera[i]) : 4'b0000,
                        (order_kind[i] == 1) ? 4'(1 << order_camera[i]) : 4'b0000, 4'b0000,
                        none, spaced[i] + 16'(pass * 16));
          want_event(order_camera[i], (order_kind[i] == 0) ? EVENT_CAMERA_DROPPED
                                                           : EVENT_CAMERA_REJOINED,
                     spaced[i] + 16'(pass * 16));
          repeat ((pass == 0) ? 62 : 1) @(negedge clk_core);
        end
        check_events(events_before, pass == 0, (pass == 0)
                     ? "interleaved drops and rejoins 64 cycles apart, in time order"
                     : "interleaved drops and rejoins 3 cycles apart");
      end

      // the same events while the event path is stalled by the host: the bridge is stalled
      // until pixel lines fill its buffer and the records of list 13 the outbound path, then
      // all four cameras drop in one cycle, abort in one cycle, cameras 1 and 3 rejoin in one
      // cycle and cameras 0 and 2 in another. Twelve sources each hold one event until the
      // stall ends.
      reopen_list(13);
      events_before = event_header.size();
      pixel_period = 200;
      pixel_enable = 1'b1;
      fork
        u_host.stall_for(14_000);
        begin
          wait_cycles(5000);
          send_list(13, list_entries[13], 1'b0);
          wait_cycles(4000);
          camera_pulses(4'b1111, 4'b0000, 4'b0000, none, 16'h0501);
          wait_cycles(100);
          aborted = '{16'h0510, 16'h0521, 16'h0532, 16'h0543};
          camera_pulses(4'b0000, 4'b0000, 4'b1111, aborted, 16'h0502);
          wait_cycles(100);
          camera_pulses(4'b0000, 4'b1010, 4'b0000, none, 16'h0503);
          wait_cycles(100);
          camera_pulses(4'b0000, 4'b0101, 4'b0000, none, 16'h0504);
          wait_cycles(1000);
          check(u_dut.event_valid && !u_dut.event_ready
                && event_header.size() == events_before,
                "EVENT offered and not taken, none sent, while the outbound side is full");
        end
      join
      for (int c = 0; c < 4; c++) begin
        want_event(c, EVENT_CAMERA_DROPPED, 16'h0501);
        want_event(c, EVENT_FRAME_ABORTED, aborted[c]);
        want_event(c, EVENT_CAMERA_REJOINED, (c % 2 == 1) ? 16'h0503 : 16'h0504);
      end
      wait_done(13, 200_000);
      pixel_enable = 1'b0;
      wait_cycles(3000);
      check_events(events_before, 1'b0, "twelve events of four cameras through a stall");
      check(list_ok[13] == valid_entries(13), $sformatf(
            "list 13 behind the stall: %0d OK of %0d", list_ok[13], valid_entries(13)));
      check(!fault[3], "event-lost flag clear after the multi-camera events");
      frame_number = 16'd7;
    end

    // A REG_READ held by a busy outbound side, and two events of one source through the stall.
    // The bridge is stalled until pixel lines have filled its buffer and the records of list 12
    // the outbound path behind it. Then a REG_READ of CONTROL, a REG_WRITE that sets
    // SECONDARY_ENABLE (no effect) and a second REG_READ follow; the write must wait for the
    // first reply. Camera 1 drops, and camera 2 aborts frame 200 and then frame 201 while the
    // first abort waits to leave; the event queue keeps both, in order.
    held_read: begin
      reopen_list(12);
      events_before = event_header.size();
      pixel_period = 200;
      pixel_enable = 1'b1;
      fork
        u_host.stall_for(14_000);
        begin
          wait_cycles(5000);
          send_list(12, list_entries[12], 1'b0);
          wait_cycles(2000);
          u_host.send({PACKET_REG_READ, 8'h00, REG_CONTROL});
          reg_write(REG_CONTROL, CONTROL_DEFAULT | 32'h08);
          u_host.send({PACKET_REG_READ, 8'h00, REG_CONTROL});
          wait_cycles(2000);
          core_pulse(0, 1);
          wait_cycles(100);
          frame_aborted_frame[2] = 16'd200;
          core_pulse(2, 2);
          wait_cycles(100);
          frame_aborted_frame[2] = 16'd201;
          core_pulse(2, 2);
          wait_cycles(3000);
          check(u_dut.reply_valid && !u_dut.reply_ready,
                "REG_DATA offered and not taken while the outbound side is full");
          check(!control.secondary_enable, "REG_WRITE behind the held REG_READ not taken");
        end
      join
      wait_done(12, 200_000);
      pixel_enable = 1'b0;
      wait_cycles(3000);
      check(list_ok[12] == valid_entries(12), $sformatf(
            "list 12 behind the stall: %0d OK of %0d", list_ok[12], valid_entries(12)));
      check(reply_data.size() == 2 && reply_address[0] == {16'd0, REG_CONTROL}
            && reply_data[0] == CONTROL_DEFAULT && reply_address[1] == {16'd0, REG_CONTROL}
            && reply_data[1] == (CONTROL_DEFAULT | 32'h08),
            $sformatf("%0d REG_DATA after the stall, %h %h", reply_data.size(),
                      (reply_data.size() > 0) ? reply_data[0] : 32'd0,
                      (reply_data.size() > 1) ? reply_data[1] : 32'd0));
      check(control.secondary_enable, "REG_WRITE behind the held REG_READ acts after it");
      reply_data.delete();
      reply_address.delete();
      reg_write(REG_CONTROL, CONTROL_DEFAULT);
      want_event(1, EVENT_CAMERA_DROPPED, 7);
      want_event(2, EVENT_FRAME_ABORTED, 200);
      want_event(2, EVENT_FRAME_ABORTED, 201);
      check_events(events_before, 1'b1, "a camera drop and two aborts of one source");
      check(!fault[3], "event-lost flag clear after two aborts of one source");
    end

    run_cases(2);

    // Core packets in a row while a pixel line waits: lines from all five sources come faster
    // than the bus takes them, and the records of list 10 queue behind them. Core packets go
    // first, so the bus carries runs of exactly eight between lines.
    core_run_limit: begin
      reopen_list(10);
      list_abort_ok[10] = 1'b0;
      pixel_period = 200;
      pixel_enable = 1'b1;
      wait_cycles(2000);
      core_in_row_max = 0;
      core_rows_full  = 0;
      run_watch = 1'b1;
      send_list(10, list_entries[10], 1'b0);
      wait_done(10, 200_000);
      run_watch = 1'b0;
      pixel_enable = 1'b0;
      wait_cycles(3000);
      check(core_in_row_max == CORE_RUN_LIMIT && core_rows_full >= 10, $sformatf(
            "at most %0d core packets in a row while a line waits, %0d runs of %0d",
            core_in_row_max, core_rows_full, CORE_RUN_LIMIT));
    end

    // LOST_LINES and FRAMES_DROPPED written while cameras 0 and 2 lose a line and cameras 1, 2
    // and 3 drop a frame in every cycle. The frame drops also fire EVENTs, most of them lost.
    counter_write: begin
      int unsigned lost_before;
      int unsigned dropped_before;
      lost_before    = lost_writes;
      dropped_before = dropped_writes;
      @(negedge clk_core);
      lost_line     = 4'b0101;
      frame_dropped = 4'b1110;
      reg_write(REG_LOST_LINES, 32'hFFFF_FFFF);
      reg_write(REG_FRAMES_DROPPED, 32'd0);
      while (lost_writes == lost_before || dropped_writes == dropped_before) begin
        @(negedge clk_core);
      end
      repeat (20) @(negedge clk_core);
      lost_line     = 4'b0000;
      frame_dropped = 4'b0000;
      repeat (10) @(negedge clk_core);
      check(lost_write_step == 2 && dropped_write_step == 3, $sformatf(
            "counter writes met increments of %0d (LOST_LINES) and %0d (FRAMES_DROPPED)",
            lost_write_step, dropped_write_step));
      expect_register(REG_LOST_LINES, lost_expected,
                      "LOST_LINES written in the cycle of an increment");
      expect_register(REG_FRAMES_DROPPED, dropped_expected,
                      "FRAMES_DROPPED written in the cycle of an increment");
    end

    // LATENCY_MAX written about the cycle in which the latency of list 20 is reported, the
    // report moved by the lane's d_done delay. A report in the write's cycle or later is the new
    // value (LATENCY_LAST), one before it is cleared.
    latency_write: begin
      int unsigned hits;
      logic [31:0] last;
      hits = 0;
      lane_hold = 2'b10;
      for (int attempt = 0; attempt < 40 && hits < 3; attempt++) begin
        reopen_list(20);
        lane_done_delay[0] = 15 - (attempt % 5);
        send_list(20, list_entries[20], 1'b0);
        wait (g_lane[0].u_lane.state_q == 3'd6);
        count = latency_writes;
        reg_write(REG_LATENCY_MAX, 32'd0);
        wait_done(20, 20_000);
        wait_cycles(300);
        reg_read(REG_LATENCY_LAST, last, 20_000);
        reg_read(REG_LATENCY_MAX, data, 20_000);
        if (latency_report_cycle == latency_write_cycle) hits++;
        check(latency_writes == count + 1, "one LATENCY_MAX write");
        check(data == ((latency_report_cycle >= latency_write_cycle) ? last : 32'd0),
              $sformatf("LATENCY_MAX %0d after a write %0d cycles before the report of %0d",
                        data, longint'(latency_report_cycle) - longint'(latency_write_cycle),
                        last));
      end
      check(hits == 3, $sformatf("a latency report met a LATENCY_MAX write %0d times", hits));
      lane_hold = 2'b00;
      lane_done_delay[0] = 0;
    end

    // CONTROL, TRIGGER_PERIOD and FRAME_TIMEOUT reach control_o two cycles after the data word
    // of their write. TRIGGER_PERIOD 0 and 1 are held and read back as written; the camera
    // monitor, outside this bench, makes both a trigger every cycle. PIXEL_ENABLE is cleared
    // and set alone.
    control_timing: begin
      timed_write(REG_TRIGGER_PERIOD, 32'd0, "TRIGGER_PERIOD 0");
      timed_write(REG_TRIGGER_PERIOD, 32'd1, "TRIGGER_PERIOD 1");
      timed_write(REG_TRIGGER_PERIOD, 32'hFFFF_FFFF, "TRIGGER_PERIOD all ones");
      timed_write(REG_TRIGGER_PERIOD, TRIGGER_PERIOD_DEFAULT, "TRIGGER_PERIOD default");
      timed_write(REG_FRAME_TIMEOUT, 32'h7FFF_FFFF, "FRAME_TIMEOUT 2^31 - 1");
      timed_write(REG_FRAME_TIMEOUT, 32'd1, "FRAME_TIMEOUT 1");
      timed_write(REG_FRAME_TIMEOUT, FRAME_TIMEOUT_DEFAULT, "FRAME_TIMEOUT default");
      timed_write(REG_CONTROL, CONTROL_DEFAULT & ~32'h2, "CONTROL, PIXEL_ENABLE clear");
      timed_write(REG_CONTROL, CONTROL_DEFAULT, "CONTROL, PIXEL_ENABLE set");
    end

    // ENGINE_ENABLE written behind lists held in the inbound stream. Lane 0 runs list 22
    // slowly, list 23 waits for its frame and lists 24 to 26 for a lane, so every buffer is in
    // use. List 19 is accepted and waits for a buffer, holding the stream, and a write that
    // clears ENGINE_ENABLE, list 6, a write that sets it and list 20 queue behind it. Once lane
    // 1 frees a buffer they follow at the core's pace: list 19, past its frame word before the
    // first write, runs, list 6 is refused with FRAME_NA and list 20 is accepted. Lists 22 to
    // 26, running and waiting while ENGINE_ENABLE is clear, end with every record OK.
    engine_enable_order: begin
      int unsigned takes;
      int unsigned waited;
      int unsigned writes_before;
      longint unsigned clear_cycle;
      for (int k = 22; k < 27; k++) reopen_strict(k);
      reopen_strict(19);
      reopen_strict(20);
      reopen_list(6);
      lane_delay[0] = 400;
      takes = take_frame.size();
      send_list(22, list_entries[22], 1'b0);
      wait (take_frame.size() > takes);
      lane_hold = 2'b11;
      slot_ready[2][61 % 6] = 1'b0;
      for (int k = 23; k < 27; k++) send_list(k, list_entries[k], 1'b0);
      wait_cycles(3000);
      writes_before = control_take_cycle.size();
      send_list(19, list_entries[19], 1'b0);
      reg_write(REG_CONTROL, CONTROL_DEFAULT & ~32'h1);
      send_list(6, list_entries[6], 1'b0);
      reg_write(REG_CONTROL, CONTROL_DEFAULT);
      send_list(20, list_entries[20], 1'b0);
      wait_cycles(3000);
      check(control.engine_enable && control_take_cycle.size() == writes_before
            && list_records[6] == 0 && !list_done[19],
            "CONTROL writes held behind list 19 while it waits for a buffer");
      lane_hold = 2'b01;
      waited = 0;
      while (control.engine_enable && waited < 20_000) begin
        @(negedge clk_core);
        waited++;
      end
      check(!control.engine_enable && !list_done[22] && list_records[22] < list_entries[22]
            && list_ok[23] == 0, $sformatf(
            "ENGINE_ENABLE cleared while list 22 runs (%0d records) and list 23 waits",
            list_records[22]));
      wait_done(6, 100_000);
      slot_ready[2][61 % 6] = 1'b1;
      lane_delay[0] = 2;
      lane_hold = 2'b00;
      for (int k = 22; k < 27; k++) wait_done(k, 200_000);
      wait_done(19, 100_000);
      wait_done(20, 100_000);
      wait_cycles(2000);
      for (int k = 19; k < 27; k++) begin
        if (k != 21) begin
          check(list_ok[k] == valid_entries(k), $sformatf(
                "list %0d across the ENGINE_ENABLE writes: %0d OK of %0d", k, list_ok[k],
                valid_entries(k)));
        end
      end
      check(list_records[6] == list_entries[6], $sformatf(
            "list 6 behind the clearing write: %0d records of %0d", list_records[6],
            list_entries[6]));
      clear_cycle = (control_take_cycle.size() > writes_before)
                    ? control_take_cycle[writes_before] : 0;
      check(control_take_cycle.size() == writes_before + 2
            && frame_take_cycle[2 * 65536 + 14] <= clear_cycle + 8, $sformatf(
            "list 6 frame word %0d cycles after the data word of the clearing write",
            longint'(frame_take_cycle[2 * 65536 + 14]) - longint'(clear_cycle)));
    end

    // Jobs waiting for a lane are offered oldest first, to lane 0 when it is ready, else to
    // lane 1. Lane 0 alone runs list 22 while lists 23 and 24 wait for their frames, and frees
    // buffer 0 for list 25, so that the lowest buffer does not hold the oldest job. Lists 24 to
    // 26 are then eligible and both lanes ready at once: 24 and 25 go to lane 0, 26 to lane 1,
    // and list 23, eligible last, to lane 1, since lane 0 holds two jobs.
    dispatch_order: begin
      int unsigned takes;
      int unsigned waited;
      int unsigned frames [5];
      int unsigned lanes [5];
      bit          good;
      string       seen;
      frames = '{60, 62, 63, 64, 61};
      lanes  = '{0, 0, 0, 1, 1};
      for (int k = 22; k < 27; k++) reopen_strict(k);
      lane_hold = 2'b11;
      slot_ready[2][61 % 6] = 1'b0;
      slot_ready[2][62 % 6] = 1'b0;
      wait_cycles(200);
      takes = take_frame.size();
      for (int k = 22; k < 25; k++) send_list(k, list_entries[k], 1'b0);
      wait_cycles(3000);
      lane_hold = 2'b10;
      wait_done(22, 100_000);
      lane_hold = 2'b11;
      wait_cycles(200);
      send_list(25, list_entries[25], 1'b0);
      send_list(26, list_entries[26], 1'b0);
      wait_cycles(3000);
      check(u_dut.u_dispatcher.job_frame_q[0] == 16'd63
            && u_dut.u_dispatcher.state_q[0] == u_dut.u_dispatcher.BUFFER_WAITING,
            "list 25 waits in buffer 0, below the older lists 23 and 24");
      slot_ready[2][62 % 6] = 1'b1;
      wait_cycles(200);
      @(negedge clk_core);
      lane_hold = 2'b00;
      waited = 0;
      while (take_frame.size() < takes + 4 && waited < 20_000) begin
        @(negedge clk_core);
        waited++;
      end
      wait_cycles(100);
      slot_ready[2][61 % 6] = 1'b1;
      for (int k = 22; k < 27; k++) wait_done(k, 200_000);
      wait_cycles(2000);
      good = (take_frame.size() == takes + 5);
      seen = "";
      for (int i = 0; i < 5; i++) begin
        if (takes + i < take_frame.size()) begin
          seen = $sformatf("%s %0d:%0d", seen, take_frame[takes + i], take_lane[takes + i]);
          if (take_frame[takes + i] != frames[i] || take_lane[takes + i] != lanes[i]) good = 0;
        end
      end
      check(good, $sformatf("jobs taken (frame:lane)%s, expected 60:0 62:0 63:0 64:1 61:1",
                            seen));
      for (int k = 22; k < 27; k++) begin
        check(list_ok[k] == valid_entries(k), $sformatf("list %0d: %0d OK of %0d", k,
                                                        list_ok[k], valid_entries(k)));
      end
    end

    // KEYPOINTS_IN written right behind a list in the inbound stream, so that the write can
    // meet the count of the list's last entries; the increment of the write's cycle is the new
    // value. The list is sent again until that happened three times.
    keypoints_write: begin
      int unsigned hits;
      int unsigned k;
      int unsigned writes_seen;
      hits = 0;
      for (int attempt = 0; attempt < 12 && hits < 3; attempt++) begin
        k = 19 + attempt % 3;
        reopen_strict(k);
        writes_seen = keypoints_writes;
        send_list(k, list_entries[k], 1'b0);
        reg_write(REG_KEYPOINTS_IN, 32'd0);
        wait_done(k, 100_000);
        wait_cycles(200);
        check(keypoints_writes == writes_seen + 1, "one KEYPOINTS_IN write");
        if (keypoints_write_step != 0) hits++;
        expect_register(REG_KEYPOINTS_IN, keypoints_expected, $sformatf(
                        "KEYPOINTS_IN written right behind list %0d", k));
      end
      check(hits == 3, $sformatf("a KEYPOINTS_IN write met an increment %0d times", hits));
    end

    // RECORDS_OUT written while lane records stream, one write at a time until one met a
    // record in its cycle; then the register is read once the list has ended. Three lists.
    records_write: begin
      int unsigned hits;
      int unsigned tries;
      int unsigned k;
      int unsigned writes_seen;
      bit          hit;
      hits  = 0;
      tries = 0;
      lane_delay[0] = 10;
      for (int attempt = 0; attempt < 9 && hits < 3; attempt++) begin
        k = 9 + attempt % 3;
        reopen_strict(k);
        send_list(k, list_entries[k], 1'b0);
        wait (list_ok[k] >= 5);
        hit = 1'b0;
        while (!hit && list_records[k] + 20 < list_entries[k]) begin
          writes_seen = records_writes;
          reg_write(REG_RECORDS_OUT, 32'hFFFF_FFFF);
          wait (records_writes != writes_seen);
          hit = (records_write_step != 0);
          tries++;
          wait_cycles(1 + tries % 7);
        end
        wait_done(k, 200_000);
        wait_cycles(500);
        if (hit) hits++;
        expect_register(REG_RECORDS_OUT, records_expected, $sformatf(
                        "RECORDS_OUT written while list %0d streams%s", k,
                        hit ? ", in the cycle of a record" : ""));
      end
      lane_delay[0] = 2;
      check(hits == 3, $sformatf("a RECORDS_OUT write met a record %0d times in %0d writes",
                                 hits, tries));
    end

    // core reset alone in mid pixel traffic, a register read waiting in the bridge
    pixel_enable = 1'b1;
    wait_cycles(3000);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    u_host.send({PACKET_REG_READ, 8'h00, REG_ID});
    repeat (40) @(posedge clk_core);
    rst_core_n <= 1'b1;
    wait_cycles(3000);
    check(reply_data.size() == 1 && reply_data[0] == ID_VALUE,
          "register read waiting across a core reset answered");
    reply_data.delete();
    reply_address.delete();
    count = lines_received;
    wait_cycles(5000);
    check(lines_received > count, "pixel lines keep flowing after a core reset");
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH back to its reset value");
    pixel_enable = 1'b0;
    wait_cycles(5000);

    run_cases(3);

    // closing checks
    check(open_lists() == 0, $sformatf("%0d lists left open", open_lists()));
    check(contention == 0, $sformatf("%0d bus contention cycles", contention));
    check(reset_transfers == 0, $sformatf("%0d transfers offered during a reset",
                                          reset_transfers));
    check(bridge_errors == 0, $sformatf("%0d bridge protocol faults", bridge_errors));
    check(u_host.errors == 0, $sformatf("%0d host framing faults", u_host.errors));
    check(fault == 4'b0000, $sformatf("fault flags %b", fault));
    for (int l = 0; l < int'(LANES); l++) begin
      check(lane_entry_faults[l] == 0, $sformatf("lane %0d: %0d list entries early or not held",
                                                 l, lane_entry_faults[l]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall time limit
  initial begin
    #60ms;
    check(0, "time limit reached");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
