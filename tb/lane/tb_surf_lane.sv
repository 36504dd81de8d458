// ------------------------------------------------------------------------------------------------
// tb_surf_lane.sv : lane testbench against bit-exact records
// ------------------------------------------------------------------------------------------------

// Compares every record with the bit-exact model; Specification, section Lane scheduling,
// builders and normalizer (Jobs, D stage, Verification).
// Plusargs: +vectors=DIR (from tb/lane/make_vectors.py), +jobs=N, +seed=N, +fetch_ready=P,
// +data_valid=P, +packet_ready=P (percent), +reset_at=CYCLE (lane reset in mid-traffic, then
// every job again with a new epoch), +timeout=CYCLES.
//
// Every job prints the cycle of its first cell result, of its first record (last word taken)
// with the number of its keypoints oriented by then, and of its last orientation result.
// Orientation results belong to the job in the O stage (jobs leave it in order at o_done),
// cell results to the job in the D stage (in order at d_done). DIR/checks.txt adds layout
// checks, one a line:
//   lead J P    D stage lead of the first sweep. The D stage lists each keypoint at the top row
//               its cells reach at any angle and waits there for that keypoint's orientation
//               only, so on a dense patch its work starts once the patch's first rows are
//               oriented. Checked: job J's first record leaves (last word taken) while fewer
//               than P % of J's valid keypoints have had their orientation result taken, and
//               before J's last orientation result. A D stage that waits at row t for the O
//               frontier (t + 70 <= F) fails it on the dense layout, where every orientation
//               bottom row lies above the smallest any-angle row plus 70.
//   sweeps J N  job J's D stage runs at least N sweeps, counted as one plus the falls of the
//               D builder's row limit (t + 43; t falls only at a sweep start) while J is the
//               D stage's job. Only for J = 0, the first job after reset.
//   none        no layout check.
// A missing or unparsed checks.txt fails.
module tb_surf_lane;
  import surf_pkg::*;
  import sched_pkg::*;

  parameter int unsigned FRAME_LINES = 64;
  localparam int unsigned MAX_JOBS    = 4;
  localparam int unsigned MAX_ENTRIES = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // ----------------------------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------------------------
  epoch_t               epoch = '0;
  lane_job_t            job;
  logic                 job_valid = 1'b0;
  logic                 job_ready;
  logic [2:0]           list_buffer;
  kp_index_t            list_index;
  logic                 list_read;
  list_entry_t          list_entry;
  fetch_request_t [1:0] fetch_request;
  logic [1:0]           fetch_request_valid;
  logic [1:0]           fetch_request_ready;
  fetch_data_t [1:0]    fetch_data;
  logic [1:0]           fetch_data_valid;
  logic [1:0]           fetch_data_ready;
  stream_word_t         packet;
  logic                 packet_valid;
  logic                 packet_ready;
  logic                 o_done_valid;
  lane_job_t            o_done_job;
  logic                 d_done_valid;
  lane_job_t            d_done_job;
  logic                 record_mark_valid;
  logic [2:0]           record_mark_buffer;
  kp_index_t            record_mark_index;
  logic                 busy;

  surf_lane #(
    .FRAME_LINES (FRAME_LINES)
  ) u_lane (
    .clk_core_i            (clk),
    .rst_core_n_i          (rst_n),
    .epoch_i               (epoch),
    .secondary_enable_i    (1'b0),
    .job_i                 (job),
    .job_valid_i           (job_valid),
    .job_ready_o           (job_ready),
    .list_buffer_o         (list_buffer),
    .list_index_o          (list_index),
    .list_read_o           (list_read),
    .list_entry_i          (list_entry),
    .fetch_request_o       (fetch_request),
    .fetch_request_valid_o (fetch_request_valid),
    .fetch_request_ready_i (fetch_request_ready),
    .fetch_data_i          (fetch_data),
    .fetch_data_valid_i    (fetch_data_valid),
    .fetch_data_ready_o    (fetch_data_ready),
    .packet_o              (packet),
    .packet_valid_o        (packet_valid),
    .packet_ready_i        (packet_ready),
    .o_done_valid_o        (o_done_valid),
    .o_done_job_o          (o_done_job),
    .d_done_valid_o        (d_done_valid),
    .d_done_job_o          (d_done_job),
    .record_mark_valid_o   (record_mark_valid),
    .record_mark_buffer_o  (record_mark_buffer),
    .record_mark_index_o   (record_mark_index),
    .busy_o                (busy)
  );

  // ----------------------------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------------------------
  string       vectors;
  int          jobs = 2;
  int          fetch_ready_percent = 80;
  int          data_valid_percent = 85;
  int          packet_ready_percent = 80;
  int          reset_at = 0;
  longint      timeout = 4000000;
  int          seed = 1;
  int          passed = 0;
  int          failed = 0;
  longint      cycle = 0;

  logic [3:0]  job_table [MAX_JOBS][6];
  logic [31:0] job_words [MAX_JOBS][6];
  lane_job_t   jobs_info [MAX_JOBS];
  logic [31:0] frame_words [MAX_JOBS*FRAME_LINES*160];
  logic [53:0] list_words [MAX_JOBS*MAX_ENTRIES];
  logic [31:0] record_words [MAX_JOBS*MAX_ENTRIES*20];
  list_entry_t list_memory [8][MAX_ENTRIES];
  bit          received [MAX_JOBS][MAX_ENTRIES];
  bit          marked [MAX_JOBS][MAX_ENTRIES];
  int          records_seen [MAX_JOBS];
  bit          list_done_seen [MAX_JOBS];
  int          valid_entries [MAX_JOBS];

  // Layout checks (checks.txt) and per-job timing
  int          lead_job = -1;
  int          lead_percent = 0;
  int          sweeps_job = -1;
  int          sweeps_minimum = 0;
  int          oriented [MAX_JOBS];
  longint      last_orient_cycle [MAX_JOBS];
  longint      first_cell_cycle [MAX_JOBS];
  longint      first_record_cycle [MAX_JOBS];
  int          oriented_at_first_record [MAX_JOBS];
  int          limit_falls = 0;

  task automatic check(bit condition, string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0d: %s", cycle, message);
    end
  endtask

  function automatic int job_of(logic [1:0] camera, logic [2:0] slot);
    for (int j = 0; j < jobs; j++) begin
      if (jobs_info[j].camera == camera && jobs_info[j].slot == slot) return j;
    end
    return -1;
  endfunction

  initial begin
    int file;
    int code;
    logic [31:0] fields [6];
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/lane/vec64";
    void'($value$plusargs("jobs=%d", jobs));
    void'($value$plusargs("fetch_ready=%d", fetch_ready_percent));
    void'($value$plusargs("data_valid=%d", data_valid_percent));
    void'($value$plusargs("packet_ready=%d", packet_ready_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    file = $fopen({vectors, "/jobs.hex"}, "r");
    if (file == 0) begin
      $display("FAIL 0: missing %s/jobs.hex", vectors);
      $display("0 passed, 1 failed");
      $finish;
    end
    void'($fgets(vectors_line, file));
    for (int j = 0; j < jobs; j++) begin
      code = $fscanf(file, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                     fields[4], fields[5]);
      if (code != 6) begin
        $display("FAIL 0: jobs.hex has fewer than %0d jobs", jobs);
        $display("0 passed, 1 failed");
        $finish;
      end
      jobs_info[j]             = '0;
      jobs_info[j].camera      = camera_t'(fields[0]);
      jobs_info[j].slot        = slot_t'(fields[1]);
      jobs_info[j].frame       = frame_t'(fields[2]);
      jobs_info[j].list_buffer = 3'(fields[3]);
      jobs_info[j].count       = 10'(fields[4]);
      jobs_info[j].entries     = 16'(fields[5]);
    end
    $fclose(file);

    for (int j = 0; j < jobs; j++) begin
      $readmemh($sformatf("%s/frame%0d.hex", vectors, j), frame_words, j * FRAME_LINES * 160);
      $readmemh($sformatf("%s/list%0d.hex", vectors, j), list_words, j * MAX_ENTRIES);
      $readmemh($sformatf("%s/records%0d.hex", vectors, j), record_words, j * MAX_ENTRIES * 20);
      valid_entries[j]      = 0;
      oriented[j]           = 0;
      last_orient_cycle[j]  = -1;
      first_cell_cycle[j]   = -1;
      first_record_cycle[j] = -1;
      for (int e = 0; e < int'(jobs_info[j].count); e++) begin
        list_memory[jobs_info[j].list_buffer][e] = list_entry_t'(list_words[j * MAX_ENTRIES + e]);
        if (list_words[j * MAX_ENTRIES + e][53:51] == 3'd0) valid_entries[j]++;
      end
    end

    file = $fopen({vectors, "/checks.txt"}, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("missing %s/checks.txt", vectors));
    end else begin
      while (!$feof(file)) begin
        string name;
        int    first;
        int    second;
        code = $fscanf(file, "%s", name);
        if (code != 1) break;
        if (name == "none") continue;
        code = $fscanf(file, "%d %d", first, second);
        if (code != 2 || first < 0 || first >= jobs) begin
          check(1'b0, $sformatf("checks.txt: unparsed line '%s', or job not run", name));
        end else if (name == "lead") begin
          lead_job     = first;
          lead_percent = second;
        end else if (name == "sweeps" && first == 0) begin
          sweeps_job     = first;
          sweeps_minimum = second;
        end else begin
          check(1'b0, $sformatf("checks.txt: unknown check '%s %0d %0d'", name, first, second));
        end
      end
      $fclose(file);
    end
  end

  string       vectors_line;

  // ----------------------------------------------------------------------------------------------
  // List buffers: entry LIST_READ_LATENCY cycles after the read, held until the next one
  // ----------------------------------------------------------------------------------------------
  list_entry_t list_stage_q [LIST_READ_LATENCY];
  logic        list_valid_q [LIST_READ_LATENCY];
  list_entry_t list_entry_hold_q;
  always_ff @(posedge clk) begin
    list_stage_q[0] <= list_read ? list_memory[list_buffer][list_index] : 'x;
    list_valid_q[0] <= list_read;
    for (int s = 1; s < LIST_READ_LATENCY; s++) begin
      list_stage_q[s] <= list_stage_q[s-1];
      list_valid_q[s] <= list_valid_q[s-1];
    end
  end
  assign list_entry = list_valid_q[LIST_READ_LATENCY-1] ? list_stage_q[LIST_READ_LATENCY-1]
                                                        : list_entry_hold_q;
  always_ff @(posedge clk) begin
    if (list_valid_q[LIST_READ_LATENCY-1]) list_entry_hold_q <= list_stage_q[LIST_READ_LATENCY-1];
  end

  // ----------------------------------------------------------------------------------------------
  // SDRAM fetch ports: requests in order, words at random intervals, epoch tagged
  // ----------------------------------------------------------------------------------------------
  fetch_request_t requests [2][$];
  int             word_sent [2];
  int             gap [2];

  for (genvar p = 0; p < 2; p++) begin : g_fetch
    always_ff @(posedge clk) begin
      fetch_request_ready[p] <= $urandom_range(99) < fetch_ready_percent;
      if (fetch_request_valid[p] && fetch_request_ready[p]) requests[p].push_back(fetch_request[p]);
      if (gap[p] > 0) gap[p] <= gap[p] - 1;
      if (!fetch_data_valid[p] || fetch_data_ready[p]) begin
        fetch_data_valid[p] <= 1'b0;
        if (requests[p].size() > 0 && gap[p] == 0 && $urandom_range(99) < data_valid_percent) begin
          fetch_request_t request;
          int             job_index;
          request   = requests[p][0];
          job_index = job_of(request.camera, request.slot);
          fetch_data_valid[p] <= 1'b1;
          fetch_data[p].epoch <= request.epoch;
          fetch_data[p].last  <= word_sent[p] == int'(request.word_count) - 1;
          fetch_data[p].data  <= job_index < 0 ? 32'hDEAD_BEEF
                                 : frame_words[job_index * FRAME_LINES * 160
                                              + int'(request.row) * 160
                                              + int'(request.word_first) + word_sent[p]];
          if (word_sent[p] == int'(request.word_count) - 1) begin
            void'(requests[p].pop_front());
            word_sent[p] <= 0;
            gap[p]       <= $urandom_range(24);
          end else begin
            word_sent[p] <= word_sent[p] + 1;
          end
        end
      end
      // Old requests stay queued across a lane reset and their words arrive late, after the
      // new job's first requests, so stale words meet open rows.
      if (!rst_n && cycle >= 4) gap[p] <= 1500;
      if (cycle < 4) begin
        requests[p].delete();
        word_sent[p]        <= 0;
        gap[p]              <= 0;
        fetch_data_valid[p] <= 1'b0;
      end
      if (fetch_data_valid[p] && fetch_data_ready[p] && !rst_n) begin
        check(1'b0, $sformatf("fetch data %0d taken during reset", p));
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Jobs
  // ----------------------------------------------------------------------------------------------
  int next_job = 0;
  bit reset_done = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      job_valid <= 1'b0;
      next_job  <= 0;
    end else if (job_valid && job_ready) begin
      job_valid <= 1'b0;
      next_job  <= next_job + 1;
    end else if (!job_valid && next_job < jobs && rst_n) begin
      job       <= jobs_info[next_job];
      job_valid <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Packets: whole RECORD and LIST_DONE packets, compared with the model's words
  // ----------------------------------------------------------------------------------------------
  logic [31:0] words [$];
  int          list_done_count = 0;

  always_ff @(posedge clk) begin
    packet_ready <= $urandom_range(99) < packet_ready_percent;
    if (packet_valid && packet_ready && rst_n) begin
      words.push_back(packet.data);
      if (packet.last) begin
        if (words[0][31:24] == PACKET_RECORD) begin
          int job_index;
          int index;
          bit same;
          job_index = -1;
          for (int j = 0; j < jobs; j++) begin
            if (jobs_info[j].camera == words[2][1:0] && jobs_info[j].frame == words[1][31:16]) begin
              job_index = j;
            end
          end
          index = int'(words[4][31:16]);
          check(words.size() == 21 && words[0] == 32'h0200_0014,
                $sformatf("record header %h, %0d words", words[0], words.size()));
          if (job_index < 0 || index >= int'(jobs_info[job_index].count)) begin
            check(1'b0, $sformatf("record of unknown job or index: %h %h %h %h", words[1],
                                  words[2], words[3], words[4]));
          end else begin
            same = 1'b1;
            for (int w = 0; w < 20; w++) begin
              if (words[w + 1] !== record_words[(job_index * MAX_ENTRIES + index) * 20 + w]) begin
                same = 1'b0;
                $display("  job %0d entry %0d word %0d: got %h expected %h", job_index, index,
                         w, words[w + 1], record_words[(job_index * MAX_ENTRIES + index) * 20 + w]);
              end
            end
            check(same, $sformatf("record of job %0d entry %0d", job_index, index));
            check(!received[job_index][index]
                  && list_words[job_index * MAX_ENTRIES + index][53:51] == 3'd0,
                  $sformatf("record of job %0d entry %0d sent once and only for a valid entry",
                            job_index, index));
            check(!list_done_seen[job_index],
                  $sformatf("record of job %0d entry %0d before its LIST_DONE", job_index,
                            index));
            if (records_seen[job_index] == 0) begin
              first_record_cycle[job_index]       = cycle;
              oriented_at_first_record[job_index] = oriented[job_index];
            end
            received[job_index][index] = 1'b1;
            records_seen[job_index]++;
          end
        end else if (words[0][31:24] == PACKET_LIST_DONE) begin
          int job_index;
          job_index = -1;
          for (int j = 0; j < jobs; j++) begin
            if (jobs_info[j].camera == words[0][17:16]
                && jobs_info[j].frame == words[1][15:0]) begin
              job_index = j;
            end
          end
          check(words.size() == 2 && job_index >= 0,
                $sformatf("LIST_DONE %h %h, %0d words", words[0], words[1], words.size()));
          if (job_index >= 0) begin
            check(words[0][15:0] == jobs_info[job_index].entries,
                  $sformatf("LIST_DONE count %0d of job %0d", words[0][15:0], job_index));
            check(records_seen[job_index] == valid_entries[job_index],
                  $sformatf("job %0d: %0d of %0d records before LIST_DONE", job_index,
                            records_seen[job_index], valid_entries[job_index]));
            check(list_done_count == job_index,
                  $sformatf("LIST_DONE of job %0d in order", job_index));
            list_done_seen[job_index] = 1'b1;
          end
          list_done_count <= list_done_count + 1;
        end else begin
          check(1'b0, $sformatf("unknown packet %h", words[0]));
        end
        words.delete();
      end
    end
  end

  // Record marks name the job's list buffer and an entry whose record was sent
  always_ff @(posedge clk) begin
    if (record_mark_valid) begin
      int job_index;
      job_index = -1;
      for (int j = 0; j < jobs; j++) begin
        if (jobs_info[j].list_buffer == record_mark_buffer && !list_done_seen[j]
            && job_index < 0) job_index = j;
      end
      check(job_index >= 0 && received[job_index][record_mark_index]
            && !marked[job_index][record_mark_index],
            $sformatf("record mark buffer %0d entry %0d", record_mark_buffer, record_mark_index));
      if (job_index >= 0) marked[job_index][record_mark_index] = 1'b1;
    end
  end

  // Normalizer timing of the first records, with +trace_normalizer
  bit trace_normalizer = 1'b0;
  initial trace_normalizer = $test$plusargs("trace_normalizer");
  always_ff @(posedge clk) begin
    if (trace_normalizer && records_seen[0] < 3) begin
      if (u_lane.u_normalizer.complete_valid_i && u_lane.u_normalizer.complete_ready_o)
        $display("normalizer: slot taken at %0d", cycle);
      if (u_lane.u_normalizer.info_valid_i) $display("normalizer: info at %0d", cycle);
      if (u_lane.u_normalizer.slot_free_valid_o) $display("normalizer: slot free at %0d", cycle);
      if (packet_valid && packet_ready && packet.last)
        $display("normalizer: last word taken at %0d", cycle);
      if (u_lane.u_normalizer.record_sent_valid_o) $display("normalizer: sent at %0d", cycle);
    end
  end

  // Builder runs: the valid components of every run taken share no row and word, so each
  // stripe word has one integral origin (section Lane scheduling, Stripe builders)
  int o_runs = 0;
  int d_runs = 0;
  int components_most = 0;

  function automatic bit components_disjoint(build_run_t r);
    for (int a = 0; a < int'(BUILD_COMPONENTS); a++) begin
      for (int b = a + 1; b < int'(BUILD_COMPONENTS); b++) begin
        if (r.component[a].valid && r.component[b].valid
            && r.component[a].row_first <= r.component[b].row_last
            && r.component[b].row_first <= r.component[a].row_last
            && r.component[a].word_first <= r.component[b].word_last
            && r.component[b].word_first <= r.component[a].word_last) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int components_valid(build_run_t r);
    int count = 0;
    for (int k = 0; k < int'(BUILD_COMPONENTS); k++) count += int'(r.component[k].valid);
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (u_lane.o_run_valid && u_lane.o_run_ready) begin
      o_runs++;
      if (components_valid(u_lane.o_run) > components_most)
        components_most = components_valid(u_lane.o_run);
      check(components_disjoint(u_lane.o_run) && components_valid(u_lane.o_run) > 0,
            $sformatf("O run at cycle %0d: components overlap or none", cycle));
    end
    if (u_lane.d_run_valid && u_lane.d_run_ready) begin
      d_runs++;
      if (components_valid(u_lane.d_run) > components_most)
        components_most = components_valid(u_lane.d_run);
      check(components_disjoint(u_lane.d_run) && components_valid(u_lane.d_run) > 0,
            $sformatf("D run at cycle %0d: components overlap or none", cycle));
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------------------------
  int d_done_count = 0;
  int o_done_count = 0;
  always_ff @(posedge clk) begin
    if (job_valid && job_ready) $display("job %0d accepted at cycle %0d", next_job, cycle);
    if (o_done_valid) begin
      $display("job %0d O stage done at cycle %0d", o_done_count, cycle);
      check(o_done_job == jobs_info[o_done_count], $sformatf("O done of job %0d", o_done_count));
      o_done_count <= o_done_count + 1;
    end
    if (d_done_valid) begin
      $display("job %0d done at cycle %0d (%0d us at 110 MHz)", d_done_count, cycle,
               cycle * 10 / 1100);
      check(d_done_job == jobs_info[d_done_count], $sformatf("D done of job %0d", d_done_count));
      d_done_count <= d_done_count + 1;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Timing of the stages: orientation results, cell results and sweeps of each job
  // ----------------------------------------------------------------------------------------------
  logic [9:0] d_row_limit_q;
  always_ff @(posedge clk) begin
    d_row_limit_q <= u_lane.d_row_limit;
    if (rst_n) begin
      if (u_lane.orient_result_valid && u_lane.orient_result_ready && o_done_count < jobs) begin
        oriented[o_done_count]          <= oriented[o_done_count] + 1;
        last_orient_cycle[o_done_count] <= cycle;
      end
      if ((u_lane.cell_result_valid & u_lane.cell_result_ready) != 2'b00 && d_done_count < jobs
          && first_cell_cycle[d_done_count] < 0) begin
        first_cell_cycle[d_done_count] <= cycle;
      end
      if (d_done_count == 0 && u_lane.d_row_limit < d_row_limit_q) limit_falls <= limit_falls + 1;
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    if (reset_at > 0) begin
      while (cycle < reset_at) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      $display("lane reset at cycle %0d, %0d records and %0d jobs done so far", cycle,
               records_seen[0] + records_seen[1], d_done_count);
      repeat (3) @(posedge clk);
      epoch = epoch + 2'd1;
      foreach (received[j, e]) begin
        received[j][e] = 1'b0;
        marked[j][e]   = 1'b0;
      end
      foreach (records_seen[j]) records_seen[j] = 0;
      foreach (oriented[j]) begin
        oriented[j]           = 0;
        last_orient_cycle[j]  = -1;
        first_cell_cycle[j]   = -1;
        first_record_cycle[j] = -1;
      end
      limit_falls = 0;
      foreach (list_done_seen[j]) list_done_seen[j] = 1'b0;
      list_done_count = 0;
      d_done_count    = 0;
      o_done_count    = 0;
      words.delete();
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      check(!job_ready && !list_read && fetch_request_valid == 2'b00 && !packet_valid,
            "no transfer offered in the first cycle after reset");
    end
    while (d_done_count < jobs && cycle < timeout) @(posedge clk);
    repeat (20) @(posedge clk);
    if (d_done_count < jobs) begin
      $display("D stage: state %0d top row %0d rows done %0d bucket row %0d run %0d cells open %0d",
               u_lane.u_scheduler.u_d_stage.state_q, u_lane.u_scheduler.u_d_stage.top_row_q,
               u_lane.u_scheduler.u_d_stage.rows_done_q, u_lane.u_scheduler.u_d_stage.bucket_row_q,
               u_lane.u_scheduler.u_d_stage.run_state_q,
               u_lane.u_scheduler.u_d_stage.cells_open_q);
      $display("  sweep first %0d popped %0d records %0d current %0d later %0d candidate %0d",
               u_lane.u_scheduler.u_d_stage.sweep_first_q, u_lane.u_scheduler.u_d_stage.popped_q,
               u_lane.u_scheduler.u_d_stage.records_sent_q,
               u_lane.u_scheduler.u_d_stage.current_head_q,
               u_lane.u_scheduler.u_d_stage.later_head_q, u_lane.u_scheduler.u_d_stage.candidate_q);
      $display("  O stage: state %0d normalizer state %0d", u_lane.u_scheduler.u_o_stage.state_q,
               u_lane.u_normalizer.state_q);
    end
    check(d_done_count == jobs, $sformatf("%0d of %0d jobs done before cycle %0d", d_done_count,
                                          jobs, timeout));
    check(!busy, "lane idle at the end");
    for (int j = 0; j < jobs; j++) begin
      check(records_seen[j] == valid_entries[j], $sformatf("job %0d: %0d of %0d records", j,
                                                           records_seen[j], valid_entries[j]));
    end
`ifdef STANDIN
    check(u_lane.u_o_datapath.bad_reads == 0, "O stripe rows present when read");
    check(u_lane.u_d_datapath.bad_reads == 0, "D stripe rows present when read");
`endif
    for (int j = 0; j < jobs; j++) begin
      string line;
      line = $sformatf("job %0d timing: first cell result at %0d, first record at %0d", j,
                       first_cell_cycle[j], first_record_cycle[j]);
      $display("%s with %0d of %0d oriented, last orientation result at %0d", line,
               oriented_at_first_record[j], valid_entries[j], last_orient_cycle[j]);
    end
    $display("job 0: %0d sweeps", limit_falls + 1);
    $display("builder runs: %0d O, %0d D, at most %0d components a run", o_runs, d_runs,
             components_most);
    if (lead_job >= 0) begin
      string line;
      int    j;
      j = lead_job;
      line = $sformatf("D stage lead: job %0d's first record at %0d with %0d of %0d keypoints", j,
                       first_record_cycle[j], oriented_at_first_record[j], valid_entries[j]);
      check(first_record_cycle[j] >= 0 && last_orient_cycle[j] >= 0
            && first_record_cycle[j] < last_orient_cycle[j]
            && oriented_at_first_record[j] * 100 < lead_percent * valid_entries[j],
            $sformatf("%s oriented, last orientation result at %0d; fewer than %0d %% asked", line,
                      last_orient_cycle[j], lead_percent));
    end
    if (sweeps_job >= 0) begin
      check(limit_falls + 1 >= sweeps_minimum,
            $sformatf("job %0d ran %0d sweeps, %0d or more asked", sweeps_job, limit_falls + 1,
                      sweeps_minimum));
    end
    $display("cycles %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
