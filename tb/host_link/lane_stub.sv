// ------------------------------------------------------------------------------------------------
// lane_stub.sv : lane stand-in that answers jobs with patterned records
// ------------------------------------------------------------------------------------------------

// Holds up to two jobs like a lane and answers them in turn. It takes each entry of its list
// buffer LIST_READ_LATENCY cycles after the read, and counts in entry_faults_o every cycle
// between a read and its entry in which the entry of the previous read is not held. For every
// entry with check 0 it sends a RECORD with status OK, the entry's fields echoed, angle 7 * id
// and descriptor byte j equal to id + j, pausing delay_i cycles after its tenth word so that a
// lane reset can fall inside a packet; then LIST_DONE with job.entries and, done_delay_i cycles
// after its last word, a d_done pulse. The record mark is given in the cycle the record's last
// word is taken. While done_gate_i is low the last word of LIST_DONE is held back, so that the
// testbench can place the cycle that takes it.
`timescale 1ns/1ps
module lane_stub
  import surf_pkg::*;
(
  input  logic         clk_core_i,
  input  logic         rst_core_n_i,
  input  logic         hold_i,
  input  int unsigned  delay_i,
  input  int unsigned  done_delay_i,
  input  logic         done_gate_i,

  input  lane_job_t    job_i,
  input  logic         job_valid_i,
  output logic         job_ready_o,

  output logic [2:0]   list_buffer_o,
  output kp_index_t    list_index_o,
  output logic         list_read_o,
  input  list_entry_t  list_entry_i,

  output stream_word_t packet_o,
  output logic         packet_valid_o,
  input  logic         packet_ready_i,

  output logic         d_done_valid_o,
  output lane_job_t    d_done_job_o,
  output logic         record_mark_valid_o,
  output logic [2:0]   record_mark_buffer_o,
  output kp_index_t    record_mark_index_o,
  output int unsigned  records_o,
  output int unsigned  entry_faults_o
);

  typedef enum logic [2:0] {
    STUB_IDLE, STUB_READ, STUB_WAIT, STUB_RECORD, STUB_PAUSE, STUB_DONE, STUB_FINISH
  } stub_state_e;

  stub_state_e  state_q;
  lane_job_t    jobs_q [2];
  logic [1:0]   count_q;
  logic [9:0]   index_q;
  logic [1:0]   wait_q;
  int unsigned  delay_q;
  int unsigned  records_q;
  logic [4:0]   word_q;
  keypoint_t    keypoint_q;
  lane_job_t    job;
  logic         push;
  logic         pop;

  assign job         = jobs_q[0];
  assign push        = job_valid_i && job_ready_o;
  assign pop         = ((state_q == STUB_DONE) && packet_ready_i && word_q[0] && done_gate_i
                        && done_delay_i == 0) || ((state_q == STUB_FINISH) && delay_q == 0);
  assign job_ready_o = rst_core_n_i && !hold_i && (count_q < 2'd2);

  function automatic logic [31:0] record_data(input lane_job_t j, input keypoint_t k,
                                              input logic [9:0] index, input logic [4:0] word);
    logic [31:0] value;
    logic [7:0]  base;
    base = k.id[7:0] + 8'(4 * (int'(word) - 5));
    unique case (word)
      5'd0:    value = {PACKET_RECORD, 8'h00, 16'd20};
      5'd1:    value = {j.frame, k.id};
      5'd2:    value = {k.scale, STATUS_OK, 8'h00, 6'd0, j.camera};
      5'd3:    value = {3'd0, k.y, 2'd0, k.x};
      5'd4:    value = {6'd0, index, 16'(k.id * 16'd7)};
      default: value = {base + 8'd3, base + 8'd2, base + 8'd1, base};
    endcase
    return value;
  endfunction

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q    <= STUB_IDLE;
      count_q    <= '0;
      index_q    <= '0;
      wait_q     <= '0;
      delay_q    <= 0;
      word_q     <= '0;
      keypoint_q <= '0;
      jobs_q[0]  <= '0;
      jobs_q[1]  <= '0;
    end else begin
      // job queue
      if (pop) jobs_q[0] <= jobs_q[1];
      if (push) begin
        if (count_q - 2'(pop) == 2'd0) jobs_q[0] <= job_i;
        else                          jobs_q[1] <= job_i;
      end
      count_q <= count_q + 2'(push) - 2'(pop);

      unique case (state_q)
        STUB_IDLE: begin
          index_q <= '0;
          if (count_q != 2'd0) state_q <= STUB_READ;
        end
        STUB_READ: begin
          if (index_q >= job.count) begin
            word_q  <= '0;
            state_q <= STUB_DONE;
          end else begin
            wait_q  <= '0;
            state_q <= STUB_WAIT;
          end
        end
        STUB_WAIT: begin
          wait_q <= wait_q + 1'b1;
          if (wait_q == 2'(LIST_READ_LATENCY - 1)) begin
            keypoint_q <= list_entry_i.keypoint;
            delay_q    <= delay_i;
            if (list_entry_i.check == 3'd0) begin
              word_q  <= '0;
              state_q <= STUB_RECORD;
            end else begin
              index_q <= index_q + 1'b1;
              state_q <= STUB_READ;
            end
          end
        end
        STUB_RECORD: begin
          if (packet_ready_i) begin
            word_q <= word_q + 1'b1;
            if (word_q == 5'd9 && delay_q != 0) state_q <= STUB_PAUSE;
            if (word_q == 5'd20) begin
              index_q <= index_q + 1'b1;
              state_q <= STUB_READ;
            end
          end
        end
        STUB_PAUSE: begin
          if (delay_q <= 1) state_q <= STUB_RECORD;
          delay_q <= (delay_q == 0) ? 0 : delay_q - 1;
        end
        STUB_DONE: begin
          if (packet_ready_i && (done_gate_i || !word_q[0])) begin
            word_q <= word_q + 1'b1;
            if (word_q[0]) begin
              delay_q <= done_delay_i;
              state_q <= (done_delay_i == 0) ? STUB_IDLE : STUB_FINISH;
            end
          end
        end
        STUB_FINISH: begin
          if (delay_q == 0) state_q <= STUB_IDLE;
          else              delay_q <= delay_q - 1;
        end
        default: state_q <= STUB_IDLE;
      endcase

    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) records_q <= 0;
    else if (record_mark_valid_o) records_q <= records_q + 1;
  end

  // entry timing: from the read to the cycle before the entry is due, the entry of the previous
  // read must stay in place; the first read after a reset has none to compare
  list_entry_t held_q;
  logic        held_valid_q;
  int unsigned entry_faults_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      held_valid_q   <= 1'b0;
      entry_faults_q <= 0;
    end else if (state_q == STUB_WAIT) begin
      if (wait_q == 2'(LIST_READ_LATENCY - 1)) begin
        held_q       <= list_entry_i;
        held_valid_q <= 1'b1;
      end else if (held_valid_q && list_entry_i != held_q) begin
        entry_faults_q <= entry_faults_q + 1;
      end
    end
  end

  assign entry_faults_o = entry_faults_q;

  assign list_buffer_o  = job.list_buffer;
  assign list_index_o   = index_q;
  assign list_read_o    = (state_q == STUB_READ) && (index_q < job.count);

  assign packet_valid_o = (state_q == STUB_RECORD)
                          || ((state_q == STUB_DONE) && (done_gate_i || !word_q[0]));
  assign packet_o       = (state_q == STUB_DONE)
                          ? '{last: word_q[0], data: word_q[0] ? {16'd0, job.frame}
                                                               : {PACKET_LIST_DONE, 6'd0,
                                                                  job.camera, job.entries}}
                          : '{last: (word_q == 5'd20),
                              data: record_data(job, keypoint_q, index_q, word_q)};

  assign d_done_valid_o       = pop;
  assign d_done_job_o         = job;
  assign record_mark_valid_o  = (state_q == STUB_RECORD) && packet_ready_i && (word_q == 5'd20);
  assign record_mark_buffer_o = job.list_buffer;
  assign record_mark_index_o  = index_q;
  assign records_o            = records_q;

endmodule
