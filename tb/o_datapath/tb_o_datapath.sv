// ------------------------------------------------------------------------------------------------
// tb_o_datapath.sv : self-checking testbench of the O stripe and engine
// ------------------------------------------------------------------------------------------------

// Specification, section O stripe and orientation engine. Plan and expected values from
// tb/o_datapath/make_vectors.py (bit-exact model). Inputs change one time unit after an edge,
// outputs are sampled two units before the next one, so every handshake is seen as it happens.
module tb_o_datapath;
  import surf_pkg::*;

  parameter int unsigned FRAME_LINES = 64;

  localparam int     SAMPLES          = 109;
  localparam int     KEYPOINT_CYCLES  = 327;
  localparam int     LATENCY_BASE     = 551;
  localparam int     PHASE_WAIT_MAX   = 2;
  localparam int     LATENCY_MIN      = 551;
  localparam int     LATENCY_MAX      = 643;
  localparam int     BIN_CLEAR_CYCLES = 72;
  localparam int     ROW_DONE_DELAY = 10;
  localparam int     CREDITS        = 8;
  localparam int     HOLD_CYCLES    = 2000;
  localparam int     QUIET_CYCLES   = 600;
  localparam longint PHASE_LIMIT    = 2_000_000;
  localparam int     CASES          = 29;
  localparam int     GROUPS         = 5;
  localparam int     RULES          = 9;

  localparam int PHASE_TIMED            = 1;
  localparam int PHASE_FIRST_AT_RELEASE = 2;
  localparam int PHASE_READY_BURSTS     = 4;
  localparam int PHASE_HOLD_FIRST       = 8;
  localparam int PHASE_ONE_AT_A_TIME    = 16;

  localparam int CASE_POST_RESET = 26;
  localparam int CASE_INVALID    = 28;

  // ----------------------------------------------------------------------------------------------
  // Plan records
  // ----------------------------------------------------------------------------------------------
  typedef struct {
    int flags;
    int write_gap;
    int job_gap;
    int ready;
    int hold;
    int reset_after;
    int reset_delay;
    int reset_length;
    int group;
    int first_write;
    int end_write;
    int first_job;
    int end_job;
  } phase_t;

  typedef struct {
    int            phase;
    int            wait_taken;
    stripe_write_t group;
  } write_t;

  typedef struct {
    int             phase;
    int             wait_done;
    orient_job_t    job;
    orient_result_t expected;
    int             a1;
    int             a2;
    int             flags;
    int             half;
    int             group;
  } job_t;

  typedef struct {
    int     job;
    longint accepted;
    longint first_valid;
    bit     idle;
    bit     after_reset;
  } pending_t;

  typedef struct {
    int     row;
    longint due;
  } row_wait_t;

  phase_t phases [$];
  write_t writes [$];
  job_t   jobs   [$];

  // ----------------------------------------------------------------------------------------------
  // Unit
  // ----------------------------------------------------------------------------------------------
  logic           clk_core;
  logic           rst_core_n = 1'b0;
  stripe_write_t  write_group = '0;
  logic           write_valid = 1'b0;
  logic           write_ready;
  logic           row_done_valid;
  row_t           row_done_row;
  orient_job_t    job_word = '0;
  logic           job_valid = 1'b0;
  logic           job_ready;
  orient_result_t result;
  logic           result_valid;
  logic           result_ready = 1'b0;

  // Mid-cycle probes: each input is inverted for one time unit and restored before the edge
  logic           probe_write = 1'b0;
  logic           probe_job = 1'b0;
  logic           probe_result = 1'b0;

  initial clk_core = 1'b0;
  always #5 clk_core = ~clk_core;

  o_datapath #(
    .FRAME_LINES (FRAME_LINES)
  ) u_dut (
    .clk_core_i       (clk_core),
    .rst_core_n_i     (rst_core_n),
    .write_i          (write_group),
    .write_valid_i    (write_valid ^ probe_write),
    .write_ready_o    (write_ready),
    .row_done_valid_o (row_done_valid),
    .row_done_row_o   (row_done_row),
    .job_i            (job_word),
    .job_valid_i      (job_valid ^ probe_job),
    .job_ready_o      (job_ready),
    .result_o         (result),
    .result_valid_o   (result_valid),
    .result_ready_i   (result_ready ^ probe_result)
  );

  // ----------------------------------------------------------------------------------------------
  // Tallies
  // ----------------------------------------------------------------------------------------------
  int unsigned passed = 0;
  int unsigned failed = 0;
  longint      clock_edge = 0;
  int unsigned rule_failures [RULES];
  longint      rule_checks [RULES];

  int unsigned case_planned [CASES];
  int unsigned case_hits [CASES];
  int unsigned half_hits [7];
  longint      group_intervals [GROUPS];
  longint      group_cycles [GROUPS];
  int unsigned group_jobs [GROUPS];
  int unsigned group_off [GROUPS];
  int unsigned group_breaks [GROUPS];
  int          group_first_gap [GROUPS];
  int          group_interval_min [GROUPS];
  int          group_interval_max [GROUPS];
  int unsigned results_checked = 0;
  int unsigned results_good = 0;
  longint      samples_checked = 0;
  int unsigned rows_done = 0;
  int unsigned jobs_dropped = 0;
  int unsigned rows_dropped = 0;
  int unsigned jobs_abandoned = 0;
  int unsigned groups_abandoned = 0;
  int unsigned resets = 0;
  int          outstanding_max = 0;
  longint      credit_full_cycles = 0;
  int          latency_min = 1 << 30;
  int          latency_max = 0;
  int unsigned latency_count = 0;
  int          wait_min = 1 << 30;
  int          wait_max = 0;
  int unsigned formula_count = 0;
  int unsigned phase_count = 0;
  int          reset_latency_min = 1 << 30;
  int          reset_latency_max = 0;
  int          reset_extra_min = 1 << 30;
  int          reset_extra_max = 0;
  int          sampler_phase = -1;
  int          keypoint_cycles = KEYPOINT_CYCLES;
  int          latency_base = LATENCY_BASE;
  longint      probes = 0;
  int unsigned jobs_with_row_done = 0;

  function automatic string rule_name(input int rule);
    case (rule)
      0:       return "write_ready independent of write_valid";
      1:       return "job_ready independent of job_valid";
      2:       return "result_valid independent of result_ready";
      3:       return "write_ready high outside reset";
      4:       return "result held stable until taken";
      5:       return "at most 8 jobs in flight, job_ready low at 8";
      6:       return "outputs low during reset";
      7:       return "ready low in the first cycle after release";
      default: return "no result or row_done without a job or row";
    endcase
  endfunction

  function automatic string case_name(input int flag);
    case (flag)
      0:       return "left edge, corner left of column 0 reads 0";
      1:       return "top edge, corner above row 0 reads 0";
      2:       return "right edge, corner clamped to column 639";
      3:       return "bottom edge, corner clamped to row FRAME_LINES-1";
      4:       return "top-left corner of the frame";
      5:       return "top-right corner of the frame";
      6:       return "bottom-left corner of the frame";
      7:       return "bottom-right corner of the frame";
      8:       return "two corners clamped onto one word";
      9:       return "beat across two blocks of 29 columns";
      10:      return "sample across the 44-row wrap of the stripe";
      11:      return "zero vector";
      12:      return "flat image";
      13:      return "single edge at a known angle";
      14:      return "exact tie of the peak window";
      15:      return "tie across bins 71 and 0, lowest k taken";
      16:      return "near-tied separate peak within 1/256";
      17:      return "second window valid";
      18:      return "second window found, not valid";
      19:      return "no second window";
      20:      return "second window within 1/64 of the 80 % test";
      21:      return "column-hull run";
      22:      return "word at a column-hull boundary read";
      23:      return "row written in shuffled word order";
      24:      return "scale code 76";
      25:      return "scale code 180";
      26:      return "first job after a reset";
      27:      return "sweep over a full frame";
      default: return "keypoint outside the valid range, index only";
    endcase
  endfunction

  function automatic string group_name(input int group);
    case (group)
      1:       return "interior";
      2:       return "right edge";
      3:       return "bottom edge and bottom-right corner";
      4:       return "left and top edges";
      default: return "untimed";
    endcase
  endfunction

  task automatic check(input bit ok, input string text);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL edge %0d: %s", clock_edge, text);
    end
  endtask

  // Per-cycle rules: each violation is one failed check, each rule one passed check if clean
  task automatic rule(input int number, input bit ok, input string text);
    rule_checks[number]++;
    if (!ok) begin
      rule_failures[number]++;
      failed++;
      $display("FAIL edge %0d: %s: %s", clock_edge, rule_name(number), text);
    end
  endtask

  // ----------------------------------------------------------------------------------------------
  // Plan files
  // ----------------------------------------------------------------------------------------------
  function automatic int open_plan(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    return fd;
  endfunction

  task automatic unparsed(input string path, input string line);
    $display("FAIL: unparsed line in %s: %s", path, line);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  endtask

  task automatic load(input string directory);
    int    fd;
    int    count;
    string line;
    string path;
    int    f [16];

    path = {directory, "/phases.hex"};
    fd = open_plan(path);
    while ($fgets(line, fd) != 0) begin
      phase_t record;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4],
                      f[5], f[6], f[7], f[8], f[9]);
      if (count != 10 || f[0] != phases.size()) unparsed(path, line);
      record.flags = f[1];
      record.write_gap = f[2];
      record.job_gap = f[3];
      record.ready = f[4];
      record.hold = f[5];
      record.reset_after = f[6];
      record.reset_delay = f[7];
      record.reset_length = f[8];
      record.group = f[9];
      record.first_write = 0;
      record.end_write = 0;
      record.first_job = 0;
      record.end_job = 0;
      phases.push_back(record);
    end
    $fclose(fd);

    path = {directory, "/writes.hex"};
    fd = open_plan(path);
    while ($fgets(line, fd) != 0) begin
      write_t record;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5],
                      f[6], f[7], f[8]);
      if (count != 9 || f[0] >= phases.size()) unparsed(path, line);
      record.phase = f[0];
      record.wait_taken = f[1];
      record.group.row = row_t'(f[2]);
      record.group.word = word_index_t'(f[3]);
      record.group.last = f[4][0];
      for (int k = 0; k < 4; k++) record.group.value[k] = integral_t'(f[5 + k]);
      writes.push_back(record);
    end
    $fclose(fd);

    path = {directory, "/jobs.hex"};
    fd = open_plan(path);
    while ($fgets(line, fd) != 0) begin
      job_t record;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2],
                      f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13],
                      f[14]);
      if (count != 15 || f[0] >= phases.size()) unparsed(path, line);
      record.phase = f[0];
      record.wait_done = f[1];
      record.job.index = kp_index_t'(f[2]);
      record.job.x = 14'(f[3]);
      record.job.y = 13'(f[4]);
      record.job.scale = 8'(f[5]);
      record.expected.index = kp_index_t'(f[2]);
      record.expected.angle = angle_t'(f[6]);
      record.expected.angle_second = angle_t'(f[7]);
      record.expected.second_valid = f[8][0];
      record.expected.zero_vector = f[9][0];
      record.a1 = f[10];
      record.a2 = f[11];
      record.flags = f[12];
      record.half = f[13];
      record.group = f[14];
      jobs.push_back(record);
    end
    $fclose(fd);

    // Ranges of each phase (records are in phase order)
    for (int p = 0; p < phases.size(); p++) begin
      phases[p].first_write = writes.size();
      phases[p].first_job = jobs.size();
    end
    for (int n = writes.size() - 1; n >= 0; n--) phases[writes[n].phase].first_write = n;
    for (int n = jobs.size() - 1; n >= 0; n--) phases[jobs[n].phase].first_job = n;
    for (int p = phases.size() - 1; p >= 0; p--) begin
      phases[p].end_write = (p == phases.size() - 1) ? writes.size() : phases[p + 1].first_write;
      phases[p].end_job = (p == phases.size() - 1) ? jobs.size() : phases[p + 1].first_job;
      if (phases[p].first_write > phases[p].end_write) phases[p].first_write = phases[p].end_write;
      if (phases[p].first_job > phases[p].end_job) phases[p].first_job = phases[p].end_job;
    end
    foreach (jobs[n])
      for (int c = 0; c < CASES; c++)
        if (jobs[n].flags[c]) case_planned[c]++;
    $display("plan %s: %0d phases, %0d groups, %0d jobs", directory, phases.size(),
             writes.size(), jobs.size());
  endtask

  // ----------------------------------------------------------------------------------------------
  // Result comparison
  // ----------------------------------------------------------------------------------------------
  task automatic compare(input pending_t entry, input orient_result_t got);
    job_t   want;
    bit     good;
    string  where;
    want = jobs[entry.job];
    where = $sformatf("job %0d (phase %0d, index %0d, x16 %0d, y16 %0d, sc %0d)", entry.job,
                      want.phase, want.job.index, want.job.x, want.job.y, want.job.scale);
    check(got.index == want.expected.index,
          $sformatf("%s: index %0d, expected %0d", where, got.index, want.expected.index));
    if (want.flags[CASE_INVALID]) begin
      // Angle undefined for such a keypoint: only the index and the order are checked
      results_checked++;
      if (got.index == want.expected.index) begin
        results_good++;
        case_hits[CASE_INVALID]++;
      end
      return;
    end
    check(got.angle == want.expected.angle,
          $sformatf("%s: angle %0d, expected %0d", where, got.angle, want.expected.angle));
    check(got.angle_second == want.expected.angle_second,
          $sformatf("%s: angle_second %0d, expected %0d", where, got.angle_second,
                    want.expected.angle_second));
    check(got.second_valid == want.expected.second_valid,
          $sformatf("%s: second_valid %0d, expected %0d", where, got.second_valid,
                    want.expected.second_valid));
    check(got.zero_vector == want.expected.zero_vector,
          $sformatf("%s: zero_vector %0d, expected %0d", where, got.zero_vector,
                    want.expected.zero_vector));
    good = got == want.expected;
    results_checked++;
    samples_checked += longint'(SAMPLES);
    if (good) begin
      results_good++;
      for (int c = 0; c < CASES; c++)
        if (want.flags[c]) case_hits[c]++;
      if (want.half >= 2 && want.half <= 6) half_hits[want.half]++;
    end
  endtask

  // ----------------------------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------------------------
  initial begin
    string          directory;
    int             seed;
    int             corrupt_job;
    int             corrupt_write;
    int             corrupt_value;
    int             corrupt_bit;

    // Phase state
    int             phase;
    longint         phase_start;
    int             write_next;
    int             job_next;
    int             taken;          // results of this phase's jobs taken
    int             done;           // row_done pulses of this phase's rows
    int             accepted;       // jobs of this phase accepted
    longint         reset_at;       // edge at which to assert the reset, -1 none
    int             reset_left;     // cycles of reset still to go
    longint         release_edge;   // first edge after the last release
    bit             release_job_seen;
    int             hold_state;
    longint         hold_until;
    int             burst_left;
    int             consecutive;
    bit             stream_gap;
    longint         last_accept;
    int             accept_count;
    int             done_now;
    int             done_before;
    bit             finished;

    pending_t       scoreboard [$];
    row_wait_t      row_waits [$];

    // Sampled values of the coming edge
    bit             write_fire;
    bit             job_fire;
    bit             result_fire;
    bit             held;
    orient_result_t held_result;

    if (!$value$plusargs("vectors=%s", directory)) directory = "build/test_o2/main64";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt_expected=%d", corrupt_job)) corrupt_job = -1;
    if (!$value$plusargs("corrupt_write=%d", corrupt_write)) corrupt_write = -1;
    if (!$value$plusargs("corrupt_value=%d", corrupt_value)) corrupt_value = 0;
    if (!$value$plusargs("corrupt_bit=%d", corrupt_bit)) corrupt_bit = 0;
    // Wrong timing figures, to show that the timing checks fail
    if ($value$plusargs("keypoint_cycles=%d", keypoint_cycles))
      $display("planted fault: %0d cycles a keypoint expected", keypoint_cycles);
    if ($value$plusargs("latency_base=%d", latency_base))
      $display("planted fault: idle latency base %0d expected", latency_base);
    void'($urandom(seed));
    load(directory);
    if (corrupt_job >= 0 && corrupt_job < jobs.size()) begin
      jobs[corrupt_job].expected.angle[0] = ~jobs[corrupt_job].expected.angle[0];
      $display("planted fault: expected angle of job %0d flipped in bit 0", corrupt_job);
    end
    if (corrupt_write >= 0 && corrupt_write < writes.size()) begin
      writes[corrupt_write].group.value[corrupt_value][corrupt_bit] =
          ~writes[corrupt_write].group.value[corrupt_value][corrupt_bit];
      $display("planted fault: write %0d value %0d flipped in bit %0d", corrupt_write,
               corrupt_value, corrupt_bit);
    end
    if (phases.size() == 0 || jobs.size() == 0) begin
      $display("FAIL: empty plan");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end

    phase = 0;
    phase_start = 0;
    write_next = phases[0].first_write;
    job_next = phases[0].first_job;
    taken = 0;
    done = 0;
    accepted = 0;
    reset_at = -1;
    reset_left = 10;
    release_edge = -1;
    release_job_seen = 1'b1;
    hold_state = 0;
    hold_until = 0;
    burst_left = 0;
    consecutive = 0;
    stream_gap = 1'b1;
    last_accept = -1;
    accept_count = 0;
    finished = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_interval_min[g] = 1 << 30;
      group_interval_max[g] = 0;
    end
    write_fire = 1'b0;
    job_fire = 1'b0;
    result_fire = 1'b0;
    held = 1'b0;
    held_result = '0;

    // Edge 0 at time 5: the loop body starts one unit after each edge
    @(posedge clk_core);
    #1;
    while (!finished) begin
      phase_t plan;
      plan = phases[phase];

      // ------------------------------------------------------------------------------------------
      // Drive, one unit after the edge
      // ------------------------------------------------------------------------------------------
      if (write_fire) begin
        write_valid = 1'b0;
        write_next++;
      end
      if (job_fire) begin
        job_valid = 1'b0;
        job_next++;
      end

      // Reset assertion and release
      if (reset_left > 0) begin
        rst_core_n = 1'b0;
        reset_left--;
        if (reset_left == 0) begin
          rst_core_n = 1'b1;
          release_edge = clock_edge + 1;
          release_job_seen = (plan.flags & PHASE_FIRST_AT_RELEASE) == 0;
        end
      end else if (reset_at >= 0 && clock_edge + 1 >= reset_at) begin
        // Asserted in the middle of the cycle before edge reset_at
        rst_core_n = 1'b0;
        resets++;
        jobs_dropped += scoreboard.size();
        rows_dropped += row_waits.size();
        $display("%s%s", $sformatf("reset %0d at edge %0d in phase %0d: ", resets,
                                   clock_edge + 1, phase),
                 $sformatf("%0d jobs in flight and %0d rows pending dropped, %0d groups and %0d %s",
                           scoreboard.size(), row_waits.size(), plan.end_write - write_next,
                           plan.end_job - job_next, "jobs of the phase not offered"));
        scoreboard.delete();
        row_waits.delete();
        jobs_abandoned += plan.end_job - job_next;
        groups_abandoned += plan.end_write - write_next;
        reset_at = -1;
        reset_left = phases[phase].reset_length;
        held = 1'b0;
        sampler_phase = -1;
        // The next phase starts during the reset: its first job and group wait at the ports
        write_valid = 1'b0;
        job_valid = 1'b0;
        phase++;
        if (phase >= phases.size()) begin
          check(1'b0, "plan ends with a reset phase");
          finished = 1'b1;
        end else begin
          plan = phases[phase];
          phase_start = clock_edge + 1;
          write_next = plan.first_write;
          job_next = plan.first_job;
          taken = 0;
          done = 0;
          accepted = 0;
          hold_state = 0;
          burst_left = 0;
          stream_gap = 1'b1;
          last_accept = -1;
          accept_count = 0;
        end
      end

      // Next group and job
      if (!write_valid && write_next < plan.end_write
          && writes[write_next].wait_taken <= taken
          && $urandom_range(99) >= plan.write_gap) begin
        write_group = writes[write_next].group;
        write_valid = 1'b1;
      end
      // A job may be taken in the cycle of its last row's row_done pulse, which is due now
      done_now = done;
      foreach (row_waits[r])
        if (row_waits[r].due == clock_edge + 1) done_now++;
      if (!job_valid && job_next < plan.end_job && jobs[job_next].wait_done <= done_now
          && ((plan.flags & PHASE_ONE_AT_A_TIME) == 0 || scoreboard.size() == 0)
          && (job_next == plan.first_job || $urandom_range(99) >= plan.job_gap)) begin
        job_word = jobs[job_next].job;
        job_valid = 1'b1;
      end

      // Result ready
      if ((plan.flags & PHASE_HOLD_FIRST) != 0 && hold_state < 3) begin
        case (hold_state)
          0: result_ready = 1'b0;
          1: begin
            result_ready = 1'b0;
            if (clock_edge >= hold_until) begin
              hold_state = 2;
              consecutive = 0;
              result_ready = 1'b1;
            end
          end
          default: result_ready = 1'b1;
        endcase
      end else if ((plan.flags & PHASE_READY_BURSTS) != 0) begin
        if (burst_left == 0) begin
          result_ready = $urandom_range(99) < plan.ready;
          burst_left = $urandom_range(plan.hold > 0 ? plan.hold : 1, 1);
        end
        burst_left--;
      end else begin
        result_ready = $urandom_range(99) < plan.ready;
      end

      // Ready outputs must not follow their own stream's valid input
      if (rst_core_n) begin
        logic level;
        level = write_ready;
        probe_write = 1'b1;
        #1;
        rule(0, write_ready == level, "changed with write_valid");
        probe_write = 1'b0;
        level = job_ready;
        probe_job = 1'b1;
        #1;
        rule(1, job_ready == level, "changed with job_valid");
        probe_job = 1'b0;
        level = result_valid;
        probe_result = 1'b1;
        #1;
        rule(2, result_valid == level, "changed with result_ready");
        probe_result = 1'b0;
        probes++;
        #4;
      end else begin
        #7;
      end

      // ------------------------------------------------------------------------------------------
      // Sample, two units level edge clock_edge + 1
      // ------------------------------------------------------------------------------------------
      write_fire = write_valid && write_ready;
      job_fire = job_valid && job_ready;
      result_fire = result_valid && result_ready;

      if (!rst_core_n) begin
        rule(6, !write_ready && !job_ready && !result_valid && !row_done_valid,
             $sformatf("write_ready %b job_ready %b result_valid %b row_done %b", write_ready,
                       job_ready, result_valid, row_done_valid));
      end else if (clock_edge + 1 == release_edge) begin
        rule(7, !write_ready && !job_ready,
             $sformatf("write_ready %b job_ready %b", write_ready, job_ready));
      end else begin
        rule(3, write_ready, "write_ready low");
      end

      // First job after a release: taken at the second edge after it
      if (!release_job_seen && rst_core_n && clock_edge + 1 == release_edge + 1) begin
        check(job_fire, $sformatf("phase %0d: %s (valid %b ready %b)", phase,
                                  "first job not taken at the second edge after the release",
                                  job_valid, job_ready));
        release_job_seen = 1'b1;
      end

      // Held result stays
      if (held) begin
        rule(4, result_valid && result == held_result,
             $sformatf("valid %b, result %h, held %h", result_valid, result, held_result));
      end
      held = result_valid && !result_ready && rst_core_n;
      held_result = result;

      // Row done
      done_before = done;
      if (row_done_valid) begin
        if (row_waits.size() == 0) begin
          rule(8, 1'b0, $sformatf("row_done of row %0d with no row pending", row_done_row));
        end else begin
          row_wait_t head;
          head = row_waits.pop_front();
          check(int'(row_done_row) == head.row && clock_edge + 1 == head.due,
                $sformatf("row_done of row %0d at edge %0d, expected row %0d at edge %0d",
                          row_done_row, clock_edge + 1, head.row, head.due));
          rows_done++;
          done++;
        end
      end
      while (row_waits.size() != 0 && row_waits[0].due < clock_edge + 1) begin
        check(1'b0, $sformatf("no row_done for row %0d due at edge %0d", row_waits[0].row,
                              row_waits[0].due));
        void'(row_waits.pop_front());
        done++;
      end

      // Writes
      if (write_fire) begin
        if (write_group.last)
          row_waits.push_back('{row: int'(write_group.row),
                                due: clock_edge + 1 + longint'(ROW_DONE_DELAY)});
      end

      // Results
      if (result_valid && scoreboard.size() == 0) begin
        rule(8, 1'b0, $sformatf("result index %0d with no job in flight", result.index));
      end else if (result_valid && scoreboard[0].first_valid < 0) begin
        int    latency;
        int    wait_cycles;
        int    start_phase;
        job_t  want;
        string where;
        scoreboard[0].first_valid = clock_edge + 1;
        latency = int'(clock_edge + 1 - scoreboard[0].accepted);
        want = jobs[scoreboard[0].job];
        wait_cycles = latency - latency_base - want.a1 - want.a2;
        where = $sformatf("job %0d (phase %0d, index %0d), A1 %0d, A2 %0d", scoreboard[0].job,
                          want.phase, want.job.index, want.a1, want.a2);
        if (scoreboard[0].after_reset) begin
          // Sampling waits for the bin clear after the release
          if (latency < reset_latency_min) reset_latency_min = latency;
          if (latency > reset_latency_max) reset_latency_max = latency;
          if (!want.flags[CASE_INVALID]) begin
            if (wait_cycles < reset_extra_min) reset_extra_min = wait_cycles;
            if (wait_cycles > reset_extra_max) reset_extra_max = wait_cycles;
            check(wait_cycles >= 0 && wait_cycles <= PHASE_WAIT_MAX + BIN_CLEAR_CYCLES,
                  $sformatf("%s, after a reset: latency %0d, expected %0d + A1 + A2 + 0..%0d",
                            where, latency, latency_base, PHASE_WAIT_MAX + BIN_CLEAR_CYCLES));
          end
        end else if (scoreboard[0].idle) begin
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          latency_count++;
          check(latency >= LATENCY_MIN && latency <= LATENCY_MAX,
                $sformatf("%s: idle latency %0d, expected %0d to %0d", where, latency,
                          LATENCY_MIN, LATENCY_MAX));
          if (!want.flags[CASE_INVALID]) begin
            // L = 551 + P + A1 + A2, and the sampler phase runs freely from the release
            formula_count++;
            if (wait_cycles < wait_min) wait_min = wait_cycles;
            if (wait_cycles > wait_max) wait_max = wait_cycles;
            check(wait_cycles >= 0 && wait_cycles <= PHASE_WAIT_MAX,
                  $sformatf("%s: idle latency %0d, expected %0d + A1 + A2 + P, P 0..%0d",
                            where, latency, latency_base, PHASE_WAIT_MAX));
            start_phase = int'((scoreboard[0].accepted + longint'(wait_cycles)) % 3);
            if (sampler_phase < 0) begin
              sampler_phase = start_phase;
            end else begin
              phase_count++;
              check(start_phase == sampler_phase,
                    $sformatf("%s: sampling started on phase %0d of 3, earlier jobs on %0d",
                              where, start_phase, sampler_phase));
            end
          end
        end
      end
      if (result_fire && scoreboard.size() != 0) begin
        compare(scoreboard.pop_front(), result);
        taken++;
        if (hold_state == 2) begin
          consecutive++;
          if (consecutive == CREDITS) begin
            check(1'b1, "");
            $display("phase %0d: %0d results on consecutive cycles after the hold", phase,
                     consecutive);
            hold_state = 3;
          end
        end
      end else if (hold_state == 2 && (plan.flags & PHASE_HOLD_FIRST) != 0) begin
        check(1'b0, $sformatf("phase %0d: %0d results on consecutive cycles after the hold, %s %0d",
                              phase, consecutive, "expected", CREDITS));
        hold_state = 3;
      end

      // Jobs and credits
      rule(5, scoreboard.size() < CREDITS || !job_ready,
           $sformatf("job_ready high with %0d jobs in flight", scoreboard.size()));
      if (scoreboard.size() == CREDITS) credit_full_cycles++;
      if ((plan.flags & PHASE_TIMED) != 0 && (!job_valid || scoreboard.size() >= CREDITS))
        stream_gap = 1'b1;
      if (job_fire) begin
        int g;
        g = jobs[job_next].group;
        scoreboard.push_back('{job: job_next, accepted: clock_edge + 1, first_valid: -1,
                               idle: scoreboard.size() == 0 && rst_core_n,
                               after_reset: jobs[job_next].flags[CASE_POST_RESET]
                                 || clock_edge + 1 < release_edge + longint'(BIN_CLEAR_CYCLES)});
        accepted++;
        if (jobs[job_next].wait_done > done_before) jobs_with_row_done++;
        if (scoreboard.size() > outstanding_max) outstanding_max = scoreboard.size();
        if ((plan.flags & PHASE_TIMED) != 0 && g > 0 && g < GROUPS) begin
          // A break in the offers starts a new stream
          if (stream_gap && accept_count > 0) begin
            group_breaks[g]++;
            accept_count = 0;
          end
          // The slot empties when its keypoint starts sampling, so from the third job on the
          // interval k-1 -> k is the sampler time of job k-2, which has no gap to job k-1
          if (accept_count == 1) begin
            group_first_gap[g] = int'(clock_edge + 1 - last_accept);
          end else if (accept_count >= 2) begin
            int interval;
            interval = int'(clock_edge + 1 - last_accept);
            group_intervals[g]++;
            group_cycles[g] += longint'(interval);
            if (interval != keypoint_cycles) group_off[g]++;
            if (interval < group_interval_min[g]) group_interval_min[g] = interval;
            if (interval > group_interval_max[g]) group_interval_max[g] = interval;
            check(interval == keypoint_cycles,
                  $sformatf("phase %0d: job %0d taken %0d cycles after the previous one, %s %0d",
                            phase, job_next, interval, "sampler time a keypoint",
                            keypoint_cycles));
          end
          group_jobs[g]++;
          accept_count++;
          last_accept = clock_edge + 1;
          stream_gap = 1'b0;
        end
        if (plan.reset_after > 0 && accepted == plan.reset_after)
          reset_at = clock_edge + 1 + longint'(plan.reset_delay);
      end
      if ((plan.flags & PHASE_HOLD_FIRST) != 0 && hold_state == 0
          && scoreboard.size() == CREDITS) begin
        hold_state = 1;
        hold_until = clock_edge + 1 + longint'(HOLD_CYCLES);
      end

      // ------------------------------------------------------------------------------------------
      // Phase end
      // ------------------------------------------------------------------------------------------
      if (reset_at < 0 && reset_left == 0 && write_next + (write_fire ? 1 : 0) >= plan.end_write
          && job_next + (job_fire ? 1 : 0) >= plan.end_job && scoreboard.size() == 0
          && row_waits.size() == 0 && release_job_seen) begin
        if (plan.reset_after > 0) begin
          check(1'b0, $sformatf("phase %0d ended level its reset", phase));
        end
        if ((plan.flags & PHASE_HOLD_FIRST) != 0 && hold_state != 3) begin
          check(1'b0, $sformatf("phase %0d: never %0d jobs in flight", phase, CREDITS));
        end
        $display("phase %0d done at edge %0d, %0d cycles", phase, clock_edge + 1,
                 clock_edge + 1 - phase_start);
        if (phase + 1 >= phases.size()) begin
          finished = 1'b1;
        end else begin
          phase++;
          plan = phases[phase];
          phase_start = clock_edge + 1;
          write_next = plan.first_write - (write_fire ? 1 : 0);
          job_next = plan.first_job - (job_fire ? 1 : 0);
          taken = 0;
          done = 0;
          accepted = 0;
          hold_state = 0;
          burst_left = 0;
          stream_gap = 1'b1;
          last_accept = -1;
          accept_count = 0;
        end
      end
      if (clock_edge - phase_start > PHASE_LIMIT) begin
        check(1'b0, {$sformatf("phase %0d timed out: %0d groups, %0d jobs left, ", phase,
                               plan.end_write - write_next, plan.end_job - job_next),
                     $sformatf("%0d in flight, %0d rows pending", scoreboard.size(),
                               row_waits.size())});
        finished = 1'b1;
      end

      @(posedge clk_core);
      clock_edge++;
      #1;
    end

    // ------------------------------------------------------------------------------------------
    // Quiet tail: nothing may come out after the last transfer
    // ------------------------------------------------------------------------------------------
    write_valid = 1'b0;
    job_valid = 1'b0;
    result_ready = 1'b1;
    repeat (QUIET_CYCLES) begin
      #7;
      rule(8, !result_valid && !row_done_valid,
           $sformatf("result_valid %b row_done %b after the last transfer", result_valid,
                     row_done_valid));
      @(posedge clk_core);
      clock_edge++;
      #1;
    end

    // ------------------------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------------------------
    for (int r = 0; r < RULES; r++) begin
      $display("rule %-48s %0d checks, %0d violations", rule_name(r), rule_checks[r],
               rule_failures[r]);
      if (rule_failures[r] == 0 && (rule_checks[r] > 0 || r == 6 || r == 7)) begin
        check(rule_checks[r] > 0, $sformatf("rule %s never checked", rule_name(r)));
      end
    end
    $display("results checked %0d, all fields right %0d, samples %0d", results_checked,
             results_good, samples_checked);
    $display("%s%s", $sformatf("rows done %0d, resets %0d, jobs dropped by reset %0d, ",
                               rows_done, resets, jobs_dropped),
             $sformatf("rows dropped %0d, jobs not offered %0d, groups not offered %0d",
                       rows_dropped, jobs_abandoned, groups_abandoned));
    $display("jobs in flight at most %0d, cycles with %0d in flight %0d, probes %0d",
             outstanding_max, CREDITS, credit_full_cycles, probes);
    $display("jobs taken in the cycle of their last row's row_done %0d", jobs_with_row_done);
    if (latency_count > 0)
      $display("latency, job accepted to result_valid, engine idle: %0d to %0d cycles, %0d %s",
               latency_min, latency_max, latency_count, "jobs");
    if (formula_count > 0)
      $display("latency rule %0d + P + A1 + A2: %0d jobs, P %0d to %0d, %0d %s", latency_base,
               formula_count, wait_min, wait_max, phase_count,
               "starts compared with the sampler phase");
    check(formula_count > 0, "no idle job checked against the latency rule");
    // More rule jobs than reset epochs puts two of them in one epoch
    if (formula_count > resets + 1)
      check(phase_count > 0, "no idle job start compared with the sampler phase");
    if (reset_latency_max > 0)
      $display("latency of the first job after a reset: %0d to %0d cycles, %0d + A1 + A2 + %s",
               reset_latency_min, reset_latency_max, latency_base,
               $sformatf("%0d to %0d", reset_extra_min, reset_extra_max));
    for (int g = 1; g < GROUPS; g++) begin
      if (group_jobs[g] == 0) continue;
      $display("%s%s%s", $sformatf("timed %-36s %0d jobs, %0d intervals, %0d cycles, ",
                                   group_name(g), group_jobs[g], group_intervals[g],
                                   group_cycles[g]),
               $sformatf("%0.3f a keypoint, %0.4f a sample, expected %0d; ",
                         real'(group_cycles[g]) / real'(group_intervals[g] > 0
                                                         ? group_intervals[g] : 1),
                         real'(group_cycles[g]) / real'(SAMPLES)
                           / real'(group_intervals[g] > 0 ? group_intervals[g] : 1),
                         keypoint_cycles),
               $sformatf("intervals %0d to %0d, %0d off, first gap %0d, breaks %0d",
                         group_interval_min[g], group_interval_max[g], group_off[g],
                         group_first_gap[g], group_breaks[g]));
      check(group_intervals[g] > 0, $sformatf("timed group %s measured no interval",
                                              group_name(g)));
    end
    for (int c = 0; c < CASES; c++) begin
      $display("case %-50s %0d planned, %0d checked right", case_name(c), case_planned[c],
               case_hits[c]);
      if (case_planned[c] > 0)
        check(case_hits[c] > 0, $sformatf("case %s never checked right", case_name(c)));
    end
    for (int h = 2; h <= 6; h++)
      $display("half size %0d: %0d checked right", h, half_hits[h]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
