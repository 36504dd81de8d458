// ------------------------------------------------------------------------------------------------
// tb_normalizer.sv : normalizer testbench against bit-exact records
// ------------------------------------------------------------------------------------------------

// Plusargs: +vectors=DIR (from tb/normalizer/make_vectors.py), +seed=N, +timeout=CYCLES,
// +fault_value (flip bit 16 of value 0 of cell 0 of the first record as the store returns it),
// +fault=N (a planted port fault of the shim below).
// Specification, section Lane scheduling, builders and normalizer, Normalizer.
module tb_normalizer;
  import surf_pkg::*;
  import sched_pkg::*;

  localparam int unsigned MAX_RECORDS   = 4096;
  localparam int unsigned RECORD_FIELDS = 93;
  localparam int unsigned PLAN_FIELDS   = 6;
  localparam int unsigned MAX_COMMANDS  = 16384;
  localparam int unsigned FIELD_VALUES  = 8;
  localparam int unsigned FIELD_WORDS   = 72;
  localparam int unsigned PACKET_WORDS  = 21;

  // Plan opcodes
  localparam int unsigned OP_MODE      = 1;
  localparam int unsigned OP_CAMERA    = 2;
  localparam int unsigned OP_SLOT      = 3;
  localparam int unsigned OP_LIST_DONE = 4;
  localparam int unsigned OP_WAIT      = 5;
  localparam int unsigned OP_RESET     = 6;
  localparam int unsigned OP_END       = 7;

  // Cycles from the edge that takes a slot to the edge that takes the record's last word, with
  // the packet port ready and the information early (lane section, record timing table)
  localparam int TIMING_FULL = 171;
  localparam int TIMING_ZERO = 100;
  localparam int TIMING_SLACK = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // ----------------------------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------------------------
  partial_slot_t                    complete_slot = '0;
  logic                             complete_valid = 1'b0;
  logic                             complete_ready;
  partial_slot_t                    read_slot;
  cell_index_t                      read_cell;
  logic                             read_enable;
  logic [3:0][CELL_VALUE_BITS-1:0]  read_value = '0;
  // The partial store answers two cycles after read_enable_o (section Lane scheduling,
  // builders and normalizer, Partial store), so a read passes through one staging register
  logic [3:0][CELL_VALUE_BITS-1:0]  read_staged = '0;
  logic                             read_pending = 1'b0;
  partial_slot_t                    info_slot;
  logic                             info_request;
  logic                             info_ready = 1'b0;
  record_info_t                     info = '0;
  logic                             info_valid = 1'b0;
  camera_t                          camera = '0;
  frame_t                           frame = '0;
  list_done_t                       list_done = '0;
  logic                             list_done_valid = 1'b0;
  logic                             list_done_ready;
  logic                             slot_free_valid;
  partial_slot_t                    slot_free;
  logic                             record_sent_valid;
  kp_index_t                        record_sent_index;
  stream_word_t                     packet;
  logic                             packet_valid;
  logic                             packet_ready = 1'b0;

  // Outputs as the normalizer drives them, before the fault shim
  logic                             dut_complete_ready;
  cell_index_t                      dut_read_cell;
  logic                             dut_info_request;
  logic                             dut_slot_free_valid;
  logic                             dut_record_sent_valid;
  stream_word_t                     dut_packet;
  logic                             dut_packet_valid;

  normalizer u_normalizer (
    .clk_core_i          (clk),
    .rst_core_n_i        (rst_n),
    .complete_slot_i     (complete_slot),
    .complete_valid_i    (complete_valid),
    .complete_ready_o    (dut_complete_ready),
    .read_slot_o         (read_slot),
    .read_cell_o         (dut_read_cell),
    .read_enable_o       (read_enable),
    .read_value_i        (read_value),
    .info_slot_o         (info_slot),
    .info_request_o      (dut_info_request),
    .info_ready_i        (info_ready),
    .info_i              (info),
    .info_valid_i        (info_valid),
    .camera_i            (camera),
    .frame_i             (frame),
    .list_done_i         (list_done),
    .list_done_valid_i   (list_done_valid),
    .list_done_ready_o   (list_done_ready),
    .slot_free_valid_o   (dut_slot_free_valid),
    .slot_free_o         (slot_free),
    .record_sent_valid_o (dut_record_sent_valid),
    .record_sent_index_o (record_sent_index),
    .packet_o            (dut_packet),
    .packet_valid_o      (dut_packet_valid),
    .packet_ready_i      (packet_ready)
  );

  // ----------------------------------------------------------------------------------------------
  // Vectors and counters
  // ----------------------------------------------------------------------------------------------
  logic [31:0] records [MAX_RECORDS * RECORD_FIELDS];
  logic [31:0] plan [MAX_COMMANDS * PLAN_FIELDS];
  string       vectors;
  int unsigned seed = 1;
  int unsigned timeout = 20000;
  bit          fault_value = 1'b0;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  longint last_progress = 0;

  function automatic void fail(string message);
    failed++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] field(int record, int index);
    return records[record * RECORD_FIELDS + index];
  endfunction

  function automatic string describe(int record);
    string kinds [9] = '{"real", "flat", "edge", "random", "zero", "extreme", "exponent",
                         "table", "tie"};
    int kind = int'(field(record, 0));
    return $sformatf("record %0d (%s, slot %0d)", record, kind < 9 ? kinds[kind] : "?",
                     field(record, 1));
  endfunction

  function automatic bit record_zero(int record);
    return field(record, FIELD_WORDS + 2)[23:16] == STATUS_NO_GRADIENT;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Shared state: the monitor updates it at the rising edge, the drivers read it at the falling
  // edge
  // ----------------------------------------------------------------------------------------------
  // Partial store model, {slot, cell, value}
  logic [CELL_VALUE_BITS-1:0] store [256 * 16 * 4];
  bit          slot_busy [256];          // taken by the normalizer, not yet freed
  int          slot_record [256];

  // Mode of the current job
  int  ready_percent = 100;
  int  stall_percent = 0;
  int  info_percent = 100;
  int  info_delay_max = 8;
  bit  timing_mode = 1'b0;

  // Record state, by record number
  longint take_cycle [MAX_RECORDS];
  longint info_cycle [MAX_RECORDS];
  longint free_cycle [MAX_RECORDS];
  int     read_count [MAX_RECORDS];
  int     info_requests [MAX_RECORDS];
  bit     take_timed [MAX_RECORDS];
  bit     offered_ever [MAX_RECORDS];

  int      in_flight [$];                 // records taken and not yet sent, in take order
  int      offered_record = -1;           // record offered on complete_slot
  bit      taken_flag = 1'b0;             // the offer was taken at the last edge
  bit      list_done_taken = 1'b0;        // LIST_DONE finished at the last edge

  // Packet parse
  int      packet_kind = 0;               // 0 none, 1 record, 2 LIST_DONE
  int      packet_position = 0;
  int      packet_record = -1;
  bit      held_valid = 1'b0;
  stream_word_t held_word;
  bit      sent_expected = 1'b0;
  kp_index_t sent_expected_index;
  bit      list_done_open = 1'b0;         // LIST_DONE words being sent
  frame_t  list_done_frame;               // frame of the LIST_DONE being sent

  // Information port
  bit            held_request = 1'b0;
  partial_slot_t held_request_slot;
  int            info_record = -1;           // record answered at the last falling edge
  int            first_record = -1;          // first record offered, for +fault_value

  // Information answers, delivered at the falling edge
  int      info_queue_record [$];
  longint  info_queue_cycle [$];

  // Figures
  int  records_sent = 0;
  int  records_dropped = 0;
  int  lists_sent = 0;
  int  resets = 0;
  int  timing_full_min = 1000000;
  int  timing_full_max = -1;
  int  timing_zero_min = 1000000;
  int  timing_zero_max = -1;
  int  bytes_saturated = 0;
  int  stall_cycles = 0;
  int  timed_records = 0;
  int  header_min = 1000000;
  int  header_max = -1;
  int  reset_phase [7];                   // record phase at each reset
  bit  in_reset = 1'b0;
  longint release_cycle = -1;
  int  first_cycle_takes = 0;             // slots taken in the first cycle after a reset
  int  after_reset_takes = 0;
  int  list_done_first = 0;               // LIST_DONE sent while a slot was offered
  int  list_done_with_offer = 0;          // LIST_DONE and a slot offer raised together
  stream_word_t packet_before;
  logic packet_valid_before = 1'b0;
  logic rst_before = 1'b0;
  int  packet_unregistered = 0;           // packet outputs moved between the clock edges

  // ----------------------------------------------------------------------------------------------
  // Fault shim: +fault=N plants one port-level fault, so that each check family is seen to fail
  // ----------------------------------------------------------------------------------------------
  localparam int FAULT_CLEAN             = 0;
  localparam int FAULT_RECORD_SENT_LATE = 1;   // record_sent_valid_o one cycle late
  localparam int FAULT_SLOT_FREE_DROP   = 2;   // first slot_free_valid_o pulse lost
  localparam int FAULT_LAST_FLAG        = 3;   // last flag on the first header
  localparam int FAULT_VALID_ON_READY   = 4;   // packet_valid_o gated by packet_ready_i
  localparam int FAULT_READ_CELL        = 5;   // fifth read addresses the wrong cell
  localparam int FAULT_INFO_DROP        = 6;   // information request dropped while waiting
  localparam int FAULT_TAKE_EARLY       = 7;   // slot taken ahead of a requested LIST_DONE
  localparam int FAULT_BYTE_128         = 8;   // one descriptor byte sent as -128

  int   fault = FAULT_CLEAN;
  logic record_sent_late_q = 1'b0;
  bit   slot_free_dropped = 1'b0;
  bit   header_marked = 1'b0;
  int   reads_seen = 0;
  bit   info_dropped = 1'b0;
  bit   byte_planted = 1'b0;
  logic byte_now;
  logic info_drop_now;
  logic info_waiting_q = 1'b0;
  int   shim_position = 0;           // word of the record packet on the port, 0 outside one

  always @(posedge clk) begin
    record_sent_late_q <= dut_record_sent_valid;
    info_waiting_q <= dut_info_request && !info_ready;
    if (dut_packet_valid && packet_ready)
      shim_position <= dut_packet.data[31:24] == PACKET_RECORD && shim_position == 0 ? 1
                     : dut_packet.last ? 0 : (shim_position == 0 ? 0 : shim_position + 1);
    if (dut_slot_free_valid) slot_free_dropped <= 1'b1;
    if (dut_packet_valid && packet_ready && dut_packet.data[31:24] == PACKET_RECORD)
      header_marked <= 1'b1;
    if (read_enable) reads_seen <= reads_seen + 1;
    if (info_drop_now) info_dropped <= 1'b1;
    if (byte_now && packet_ready) byte_planted <= 1'b1;
  end

  assign info_drop_now = fault == FAULT_INFO_DROP && !info_dropped && dut_info_request
                         && info_waiting_q;
  assign byte_now = fault == FAULT_BYTE_128 && !byte_planted && dut_packet_valid
                    && shim_position == 5;

  always_comb begin
    complete_ready = dut_complete_ready;
    read_cell = dut_read_cell;
    info_request = dut_info_request;
    slot_free_valid = dut_slot_free_valid;
    record_sent_valid = dut_record_sent_valid;
    packet = dut_packet;
    packet_valid = dut_packet_valid;
    case (fault)
      FAULT_RECORD_SENT_LATE: record_sent_valid = record_sent_late_q;
      FAULT_SLOT_FREE_DROP:   if (!slot_free_dropped) slot_free_valid = 1'b0;
      FAULT_LAST_FLAG:
        if (!header_marked && dut_packet.data[31:24] == PACKET_RECORD) packet.last = 1'b1;
      FAULT_VALID_ON_READY:   packet_valid = dut_packet_valid && packet_ready;
      FAULT_READ_CELL:        if (reads_seen == 4) read_cell = dut_read_cell ^ 4'd1;
      FAULT_INFO_DROP:        if (info_drop_now) info_request = 1'b0;
      FAULT_TAKE_EARLY:
        if (list_done_valid && !list_done_open && in_flight.size() == 0 && packet_kind == 0)
          complete_ready = 1'b1;
      FAULT_BYTE_128:         if (byte_now) packet.data[7:0] = 8'h80;
      default: ;
    endcase
  end

  // ----------------------------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------------------------
  // Phase names of reset_phase
  function automatic string phase_name(int phase);
    case (phase)
      0: return "idle";
      1: return "first pass";
      2: return "second pass";
      3: return "waiting for information";
      4: return "record packet";
      5: return "LIST_DONE requested";
      default: return "LIST_DONE packet";
    endcase
  endfunction

  function automatic logic [2:0] record_phase();
    int record;
    if (list_done_open) return 6;
    if (in_flight.size() == 0) return list_done_valid ? 5 : 0;
    record = in_flight[0];
    if (packet_kind == 1) return 4;
    if (read_count[record] < 16) return 1;
    if (!record_zero(record) && read_count[record] < 32) return 2;
    return 3;
  endfunction

  function automatic void clear_after_reset();
    for (int s = 0; s < 256; s++) slot_busy[s] = 1'b0;
    records_dropped += in_flight.size();
    in_flight.delete();
    info_queue_record.delete();
    info_queue_cycle.delete();
    packet_kind = 0;
    packet_position = 0;
    packet_record = -1;
    held_valid = 1'b0;
    held_request = 1'b0;
    sent_expected = 1'b0;
    list_done_open = 1'b0;
  endfunction

  function automatic void check_packet_word();
    logic [31:0] expected;
    int          record;
    if (packet_kind == 0) begin
      // Header of a new packet
      packet_position = 0;
      if (packet.data == ((32'(PACKET_RECORD) << 24) | 32'(RECORD_WORDS))) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("RECORD header 0x%08x with no slot taken", packet.data));
          packet_kind = 3;
        end else begin
          packet_kind = 1;
          packet_record = in_flight[0];
          passed++;
          if (take_timed[packet_record]) begin
            int latency;
            latency = int'(cycle - take_cycle[packet_record]);
            if (latency < header_min) header_min = latency;
            if (latency > header_max) header_max = latency;
          end
          if (free_cycle[packet_record] < 0 || free_cycle[packet_record] > cycle)
            fail($sformatf("%s: header before slot_free_valid_o", describe(packet_record)));
          else passed++;
        end
      end else if (packet.data[31:24] == PACKET_LIST_DONE) begin
        packet_kind = 2;
        if (!list_done_valid) fail("LIST_DONE packet with no request");
        else passed++;
        list_done_open = 1'b1;
        list_done_frame = list_done.frame;
        if (complete_valid) list_done_first++;
        expected = (32'(PACKET_LIST_DONE) << 24) | (32'(list_done.camera) << 16)
                 | 32'(list_done.entries);
        if (packet.data != expected)
          fail($sformatf("LIST_DONE word 0: 0x%08x, expected 0x%08x", packet.data, expected));
        else passed++;
      end else begin
        fail($sformatf("packet word 0x%08x is no header", packet.data));
        packet_kind = 3;
      end
    end else if (packet_kind == 1) begin
      record = packet_record;
      expected = field(record, FIELD_WORDS + packet_position);
      if (packet.data != expected)
        fail($sformatf("%s: word %0d 0x%08x, expected 0x%08x", describe(record),
                       packet_position, packet.data, expected));
      else passed++;
      if (packet_position >= 5) begin
        for (int b = 0; b < 4; b++) begin
          if (packet.data[8*b +: 8] == 8'h80)
            fail($sformatf("%s: byte %0d is -128", describe(record),
                           4 * (packet_position - 5) + b));
          if (packet.data[8*b +: 8] == 8'h7F || packet.data[8*b +: 8] == 8'h81)
            bytes_saturated++;
        end
      end
    end else if (packet_kind == 2) begin
      expected = 32'(list_done_frame);
      if (packet.data != expected)
        fail($sformatf("LIST_DONE word 1: 0x%08x, expected 0x%08x", packet.data, expected));
      else passed++;
    end
    // Last flag and end of packet
    begin
      bit final_word;
      final_word = (packet_kind == 1 && packet_position == PACKET_WORDS - 1)
                || (packet_kind == 2 && packet_position == 1);
      if (packet_kind == 1 || packet_kind == 2) begin
        if (packet.last != final_word)
          fail($sformatf("packet word %0d of %s: last %0d", packet_position,
                         packet_kind == 1 ? describe(packet_record) : "LIST_DONE", packet.last));
        else passed++;
      end
      if (packet_kind == 2 && final_word) begin
        if (!list_done_ready) fail("list_done_ready_o low on the last LIST_DONE word");
        else passed++;
        list_done_taken = 1'b1;
        list_done_open = 1'b0;
        lists_sent++;
        packet_kind = 0;
      end else if (packet_kind == 1 && final_word) begin
        record = packet_record;
        void'(in_flight.pop_front());
        records_sent++;
        sent_expected = 1'b1;
        sent_expected_index = kp_index_t'(field(record, 2));
        begin
          int expected_reads;
          expected_reads = record_zero(record) ? 16 : 32;
          if (read_count[record] != expected_reads)
            fail($sformatf("%s: %0d cell reads, expected %0d", describe(record),
                           read_count[record], expected_reads));
          else passed++;
          if (info_requests[record] != 1)
            fail($sformatf("%s: %0d information requests", describe(record),
                           info_requests[record]));
          else passed++;
        end
        if (take_timed[record]) begin
          int latency;
          timed_records++;
          latency = int'(cycle - take_cycle[record]);
          if (record_zero(record)) begin
            if (latency < timing_zero_min) timing_zero_min = latency;
            if (latency > timing_zero_max) timing_zero_max = latency;
          end else begin
            if (latency < timing_full_min) timing_full_min = latency;
            if (latency > timing_full_max) timing_full_max = latency;
          end
        end
        packet_kind = 0;
      end else if (packet_kind == 3) begin
        packet_kind = packet.last ? 0 : 3;
      end
    end
    packet_position++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read_pending) read_value <= read_staged;
    read_pending <= 1'b0;
    taken_flag = 1'b0;
    list_done_taken = 1'b0;
    if (!rst_n) begin
      // No transfer during reset
      if (complete_ready || list_done_ready || packet_valid || info_request || slot_free_valid
          || record_sent_valid)
        fail({$sformatf("during reset: complete_ready %0d list_done_ready %0d packet_valid %0d",
                        complete_ready, list_done_ready, packet_valid),
              $sformatf(" info_request %0d slot_free_valid %0d record_sent_valid %0d",
                        info_request, slot_free_valid, record_sent_valid)});
      if (!in_reset) begin
        logic [2:0] phase;
        phase = record_phase();
        reset_phase[phase] = reset_phase[phase] + 1;
      end
      in_reset = 1'b1;
      clear_after_reset();
      last_progress = cycle;
    end else begin
      if (in_reset) release_cycle = cycle;
      in_reset = 1'b0;

      // Record sent, the cycle after the last word
      if (sent_expected) begin
        if (!record_sent_valid) fail("record_sent_valid_o missing after the last record word");
        else if (record_sent_index != sent_expected_index)
          fail($sformatf("record_sent_index_o %0d, expected %0d", record_sent_index,
                         sent_expected_index));
        else passed++;
      end else if (record_sent_valid) begin
        fail("record_sent_valid_o with no record finished");
      end
      sent_expected = 1'b0;

      // Information delivered at the last falling edge
      if (info_valid && info_record >= 0) info_cycle[info_record] = cycle;

      // Slot freed
      if (slot_free_valid) begin
        if (in_flight.size() == 0 || !slot_busy[slot_free]
            || slot_record[slot_free] != in_flight[0])
          fail($sformatf("slot_free_valid_o for slot %0d, which the normalizer does not hold",
                         slot_free));
        else begin
          int record;
          record = slot_record[slot_free];
          if (free_cycle[record] >= 0)
            fail($sformatf("%s: slot freed twice", describe(record)));
          else if (info_cycle[record] < 0)
            fail($sformatf("%s: slot freed before the record information arrived",
                           describe(record)));
          else passed++;
          free_cycle[record] = cycle;
          slot_busy[slot_free] = 1'b0;
          // A late read of a freed slot returns other values
          for (int i = 0; i < 64; i++) store[{slot_free, 6'(i)}] = 18'($urandom);
        end
      end

      // Packet port: registered outputs, a held word stays, then the word taken
      if (rst_before && (packet_valid != packet_valid_before
                         || (packet_valid && packet != packet_before)))
        packet_unregistered++;
      if (held_valid && (!packet_valid || packet != held_word))
        fail($sformatf("packet word 0x%09x changed or withdrawn before it was taken",
                       held_word));
      if (packet_valid && packet_ready) begin
        last_progress = cycle;
        check_packet_word();
      end
      if (list_done_ready && !list_done_taken)
        fail("list_done_ready_o without the last LIST_DONE word taken");
      if (packet_valid && !packet_ready) stall_cycles++;
      held_valid = packet_valid && !packet_ready;
      held_word = packet;

      // Slot taken, at the earliest in the cycle the previous packet's last word is taken
      if (complete_valid && complete_ready) begin
        int record;
        record = offered_record;
        taken_flag = 1'b1;
        last_progress = cycle;
        if (in_flight.size() != 0 || packet_kind != 0)
          fail($sformatf("%s taken while another record or packet is open", describe(record)));
        else if (list_done_valid && !list_done_taken)
          fail($sformatf("%s taken while LIST_DONE is requested", describe(record)));
        else passed++;
        in_flight.push_back(record);
        slot_busy[complete_slot] = 1'b1;
        slot_record[complete_slot] = record;
        take_cycle[record] = cycle;
        info_cycle[record] = -1;
        free_cycle[record] = -1;
        read_count[record] = 0;
        info_requests[record] = 0;
        take_timed[record] = timing_mode;
        if (release_cycle >= 0) begin
          after_reset_takes++;
          if (cycle == release_cycle) first_cycle_takes++;
          release_cycle = -1;
        end
      end

      // Partial store read port: values in the next cycle, held until the next read
      if (read_enable) begin
        if (in_flight.size() == 0 || !slot_busy[read_slot]
            || slot_record[read_slot] != in_flight[0])
          fail($sformatf("read of slot %0d cell %0d, which the normalizer does not hold",
                         read_slot, read_cell));
        else begin
          int record;
          record = slot_record[read_slot];
          if (int'(read_cell) != read_count[record] % 16)
            fail($sformatf("%s: read of cell %0d, expected cell %0d", describe(record),
                           read_cell, read_count[record] % 16));
          read_count[record]++;
        end
        begin
          logic [3:0][CELL_VALUE_BITS-1:0] cell_values;
          for (int k = 0; k < 4; k++) cell_values[k] = store[{read_slot, read_cell, 2'(k)}];
          if (fault_value && read_cell == 0 && slot_busy[read_slot]
              && slot_record[read_slot] == first_record)
            cell_values[0] = cell_values[0] ^ 18'h10000;
          read_staged  <= cell_values;
          read_pending <= 1'b1;
        end
      end

      // Information request, held until taken
      if (held_request && !(info_request && info_slot == held_request_slot))
        fail("info_request_o dropped or changed before it was taken");
      held_request = info_request && !info_ready;
      held_request_slot = info_slot;
      if (info_request && info_ready) begin
        if (in_flight.size() == 0 || !slot_busy[info_slot]
            || slot_record[info_slot] != in_flight[0])
          fail($sformatf("information request for slot %0d, which the normalizer does not hold",
                         info_slot));
        else begin
          int record;
          int delay;
          record = slot_record[info_slot];
          info_requests[record]++;
          delay = 1 + int'($urandom_range(0, info_delay_max - 1));
          info_queue_record.push_back(record);
          info_queue_cycle.push_back(cycle + longint'(delay));
        end
      end

      // Watchdog
      if (quiet()) last_progress = cycle;
      else if (cycle - last_progress > longint'(timeout)) begin
        fail({$sformatf("no progress for %0d cycles: %0d records in flight,", timeout,
                        in_flight.size()),
              $sformatf(" LIST_DONE requested %0d, slot offered %0d", list_done_valid,
                        complete_valid)});
        finish();
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Drivers at the falling edge: packet port, information port, LIST_DONE release
  // ----------------------------------------------------------------------------------------------
  int stall_left = 0;
  always @(negedge clk) begin
    // Packet outputs as they stand before the inputs change
    packet_before = packet;
    packet_valid_before = packet_valid;
    rst_before = rst_n;
    // Packet port
    if (stall_left > 0) begin
      stall_left--;
      packet_ready <= 1'b0;
    end else if (int'($urandom_range(0, 99)) < stall_percent) begin
      stall_left = int'($urandom_range(1, 64));
      packet_ready <= 1'b0;
    end else begin
      packet_ready <= int'($urandom_range(0, 99)) < ready_percent;
    end

    // Information port
    info_ready <= int'($urandom_range(0, 99)) < info_percent;
    info_valid <= 1'b0;
    info_record = -1;
    if (info_queue_cycle.size() != 0 && info_queue_cycle[0] <= cycle) begin
      int record;
      record = info_queue_record.pop_front();
      void'(info_queue_cycle.pop_front());
      info_record = record;
      info_valid <= 1'b1;
      info.index <= kp_index_t'(field(record, 2));
      info.angle <= angle_t'(field(record, 3));
      info.keypoint.id <= field(record, 4)[15:0];
      info.keypoint.scale <= field(record, 5)[7:0];
      info.keypoint.y <= field(record, 6)[12:0];
      info.keypoint.x <= field(record, 7)[13:0];
    end else begin
      info <= record_info_t'({$urandom, $urandom});
    end

    // LIST_DONE request released after its last word
    if (list_done_taken) list_done_valid <= 1'b0;
  end

  // ----------------------------------------------------------------------------------------------
  // Plan driver
  // ----------------------------------------------------------------------------------------------
  function automatic bit quiet();
    return in_flight.size() == 0 && !list_done_valid && !complete_valid && packet_kind == 0
        && !sent_expected;
  endfunction

  task automatic wait_quiet();
    while (!quiet()) @(negedge clk);
  endtask

  task automatic apply_reset(int hold, int early);
    rst_n = 1'b0;
    resets++;
    complete_valid = 1'b0;
    list_done_valid = 1'b0;
    offered_record = -1;
    // The command after the reset may start early cycles before the release
    if (early >= hold) early = hold - 1;
    repeat (hold - early) @(negedge clk);
    fork
      begin
        repeat (early) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    if (early == 0) rst_n = 1'b1;
  endtask

  initial begin
    int pc;
    int opcode;
    int a;
    int b;
    int c;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: no +vectors=DIR");
      $display("0 passed, 1 failed");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout=%d", timeout));
    fault_value = $test$plusargs("fault_value");
    void'($value$plusargs("fault=%d", fault));
    void'($urandom(seed));
    for (int i = 0; i < MAX_COMMANDS * PLAN_FIELDS; i++) plan[i] = 'x;
    $readmemh({vectors, "/records.hex"}, records);
    $readmemh({vectors, "/plan.hex"}, plan);
    if ($isunknown(plan[0])) begin
      $display("FAIL: no plan in %s", vectors);
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int i = 0; i < MAX_RECORDS; i++) offered_ever[i] = 1'b0;
    for (int i = 0; i < 256 * 64; i++) store[i] = 18'($urandom);

    // Power-on reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    pc = 0;
    forever begin
      opcode = int'(plan[pc * PLAN_FIELDS]);
      a = int'(plan[pc * PLAN_FIELDS + 1]);
      b = int'(plan[pc * PLAN_FIELDS + 2]);
      c = int'(plan[pc * PLAN_FIELDS + 3]);
      if ($isunknown(plan[pc * PLAN_FIELDS])) begin
        fail($sformatf("plan ends without END at command %0d", pc));
        opcode = OP_END;
      end
      case (opcode)
        OP_MODE: begin
          ready_percent = a;
          stall_percent = b;
          info_percent = c;
          info_delay_max = int'(plan[pc * PLAN_FIELDS + 4]);
          timing_mode = plan[pc * PLAN_FIELDS + 5] != 0;
        end
        OP_CAMERA: begin
          wait_quiet();
          camera = camera_t'(a);
          frame = frame_t'(b);
        end
        OP_SLOT: begin
          partial_slot_t slot;
          repeat (b) @(negedge clk);
          slot = partial_slot_t'(field(a, 1));
          begin
            int waited;
            waited = 0;
            while (slot_busy[slot]) begin
              @(negedge clk);
              waited++;
              if (waited > int'(timeout)) begin
                fail($sformatf("slot %0d never freed for %s", slot, describe(a)));
                finish();
              end
            end
          end
          for (int i = 0; i < 64; i++)
            store[{slot, 6'(i)}] = field(a, FIELD_VALUES + i)[CELL_VALUE_BITS-1:0];
          if (first_record < 0) first_record = a;
          offered_ever[a] = 1'b1;
          offered_record = a;
          complete_slot = slot;
          complete_valid = 1'b1;
          do @(negedge clk); while (!taken_flag);
          complete_valid = 1'b0;
          offered_record = -1;
        end
        OP_LIST_DONE: begin
          repeat (b) @(negedge clk);
          while (list_done_valid) @(negedge clk);
          list_done.camera = camera;
          list_done.frame = frame;
          list_done.entries = 16'(a);
          list_done_valid = 1'b1;
          if (int'(plan[(pc + 1) * PLAN_FIELDS]) == OP_SLOT
              && plan[(pc + 1) * PLAN_FIELDS + 2] == 0)
            list_done_with_offer++;
        end
        OP_WAIT: wait_quiet();
        OP_RESET: begin
          repeat (a) @(negedge clk);
          apply_reset(b, c);
        end
        default: begin
          wait_quiet();
          repeat (50) @(negedge clk);
          finish();
        end
      endcase
      pc++;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------------------------------
  task automatic finish();
    int offered;
    offered = 0;
    for (int i = 0; i < MAX_RECORDS; i++) if (offered_ever[i]) offered++;
    $display("records offered %0d, sent %0d, dropped by reset %0d; LIST_DONE %0d; resets %0d",
             offered, records_sent, records_dropped, lists_sent, resets);
    $display("saturated bytes %0d, packet stall cycles %0d, cycles %0d", bytes_saturated,
             stall_cycles, cycle);
    $display("take to last word, port ready: Q > 0 %0d..%0d cycles, Q = 0 %0d..%0d cycles",
             timing_full_min, timing_full_max, timing_zero_min, timing_zero_max);
    $display("take to header, port ready: %0d..%0d cycles", header_min, header_max);
    $display("resets by phase: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
             phase_name(0), reset_phase[0], phase_name(1), reset_phase[1], phase_name(2),
             reset_phase[2], phase_name(3), reset_phase[3], phase_name(4), reset_phase[4],
             phase_name(5), reset_phase[5], phase_name(6), reset_phase[6]);
    $display("slots taken first after a reset %0d, in the first cycle after it %0d",
             after_reset_takes, first_cycle_takes);
    $display("LIST_DONE sent while a slot was offered %0d, raised together with an offer %0d",
             list_done_first, list_done_with_offer);

    // Timing with the packet port ready (section Normalizer, steps of one record)
    if (timed_records == 0) fail("no record ran with the packet port ready");
    else begin
      if (timing_full_max < 0 || timing_full_min > timing_full_max)
        fail("no record with Q > 0 ran with the packet port ready");
      else if (timing_full_min < TIMING_FULL - TIMING_SLACK
               || timing_full_max > TIMING_FULL + TIMING_SLACK)
        fail($sformatf("Q > 0, port ready: %0d..%0d cycles from take to last word, table %0d",
                       timing_full_min, timing_full_max, TIMING_FULL));
      else passed++;
      if (timing_zero_min > timing_zero_max)
        fail("no record with Q = 0 ran with the packet port ready");
      else if (timing_zero_min < TIMING_ZERO - TIMING_SLACK
               || timing_zero_max > TIMING_ZERO + TIMING_SLACK)
        fail($sformatf("Q = 0, port ready: %0d..%0d cycles from take to last word, table %0d",
                       timing_zero_min, timing_zero_max, TIMING_ZERO));
      else passed++;
    end
    if (first_cycle_takes == 0) fail("no slot was taken in the first cycle after a reset");
    if (packet_unregistered != 0)
      fail($sformatf("packet outputs changed between clock edges in %0d cycles",
                     packet_unregistered));
    else passed++;
    if (records_sent + records_dropped < offered)
      fail($sformatf("%0d offered records neither sent nor dropped by a reset",
                     offered - records_sent - records_dropped));
    else passed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
