// ------------------------------------------------------------------------------------------------
// orient_engine.sv : orientation engine from job to result
// ------------------------------------------------------------------------------------------------

// Specification, section O stripe and orientation engine. Five stages work on successive
// keypoints at once: sampling (327 cycles, one sample every three), window sums (89 cycles),
// second window (82 cycles) and angles (at most 92 cycles), so the sampler sets the rate. Results
// leave in job order through an 8-entry FIFO, and a job is only accepted while fewer than 8 are
// in flight, so the last stage never waits for the result port.
module orient_engine
  import surf_pkg::*;
  import orient_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,
  input  orient_job_t                       job_i,
  input  logic                              job_valid_i,
  output logic                              job_ready_o,
  output orient_result_t                    result_o,
  output logic                              result_valid_o,
  input  logic                              result_ready_i,
  output stripe_addr_t [STRIPE_BANKS-1:0]   read_address_o,
  input  integral_t    [STRIPE_BANKS-1:0]   read_data_i
);

  // The sequencer may start filling a bank once the window stage has released it. From the start
  // decision to the first bin read of the new keypoint there are 43 cycles (11 in the sequencer,
  // 12 in orient_haar, CORDIC_LATENCY, 1 in orient_bins). The window stage makes its last read
  // 83 - RELEASE_READ cycles after its release pulse, whose effect is seen a cycle later.
  // 83 - RELEASE_READ < 1 + 43 holds for RELEASE_READ >= 40; 52 leaves twelve cycles.
  localparam int unsigned RELEASE_READ = 52;

  // ----------------------------------------------------------------------------------------------
  // Job credit
  // ----------------------------------------------------------------------------------------------
  logic [3:0] in_flight_q;
  logic       slot_free;
  logic       job_take;
  logic       result_take;

  assign job_ready_o = slot_free && (in_flight_q < 4'(RESULT_DEPTH));
  assign job_take    = job_valid_i && job_ready_o;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) in_flight_q <= '0;
    else               in_flight_q <= in_flight_q + 4'(job_take) - 4'(result_take);
  end

  // ----------------------------------------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------------------------------------
  logic       fill_start;
  logic       fill_bank;
  kp_index_t  fill_index;
  logic [1:0] bank_free;
  logic       sample_valid;
  sample_t    sample;

  orient_sequencer #(
    .FRAME_LINES (FRAME_LINES)
  ) u_sequencer (
    .clk_core_i     (clk_core_i),
    .rst_core_n_i   (rst_core_n_i),
    .job_valid_i    (job_take),
    .job_i          (job_i),
    .slot_free_o    (slot_free),
    .bank_free_i    (bank_free),
    .start_o        (fill_start),
    .start_bank_o   (fill_bank),
    .start_index_o  (fill_index),
    .sample_valid_o (sample_valid),
    .sample_o       (sample)
  );

  logic      response_valid;
  response_t response_x;
  response_t response_y;
  logic      response_bank;
  logic      response_first;
  logic      response_last;

  orient_haar u_haar (
    .clk_core_i       (clk_core_i),
    .rst_core_n_i     (rst_core_n_i),
    .sample_valid_i   (sample_valid),
    .sample_i         (sample),
    .read_address_o   (read_address_o),
    .read_data_i      (read_data_i),
    .response_valid_o (response_valid),
    .response_x_o     (response_x),
    .response_y_o     (response_y),
    .response_bank_o  (response_bank),
    .response_first_o (response_first),
    .response_last_o  (response_last)
  );

  // ----------------------------------------------------------------------------------------------
  // Sample angles and bins
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned TAG_BITS = 2 * RESPONSE_BITS + 3;

  logic                angle_valid;
  angle_t              angle;
  logic [TAG_BITS-1:0] angle_tag;
  response_t           angle_x;
  response_t           angle_y;
  logic                angle_bank;
  logic                angle_first;
  logic                angle_last;

  atan2_cordic #(
    .IN_BITS  (RESPONSE_BITS),
    .TAG_BITS (TAG_BITS)
  ) u_cordic (
    .clk_core_i   (clk_core_i),
    .rst_core_n_i (rst_core_n_i),
    .valid_i      (response_valid),
    .y_i          (response_y),
    .x_i          (response_x),
    .tag_i        ({response_x, response_y, response_bank, response_first, response_last}),
    .valid_o      (angle_valid),
    .angle_o      (angle),
    .tag_o        (angle_tag)
  );

  assign {angle_x, angle_y, angle_bank, angle_first, angle_last} = angle_tag;

  logic         bank_done;
  logic         bank_done_bank;
  total_t [1:0] total;
  logic         window_read;
  logic         window_bank;
  bin_t         window_bin;
  logic         window_clear;
  logic         window_release;
  bin_sum_t     bin_x;
  bin_sum_t     bin_y;

  orient_bins u_bins (
    .clk_core_i       (clk_core_i),
    .rst_core_n_i     (rst_core_n_i),
    .sample_valid_i   (angle_valid),
    .sample_angle_i   (angle),
    .sample_x_i       (angle_x),
    .sample_y_i       (angle_y),
    .sample_bank_i    (angle_bank),
    .sample_first_i   (angle_first),
    .sample_last_i    (angle_last),
    .fill_start_i     (fill_start),
    .fill_bank_i      (fill_bank),
    .bank_free_o      (bank_free),
    .bank_done_o      (bank_done),
    .bank_done_bank_o (bank_done_bank),
    .total_o          (total),
    .window_read_i    (window_read),
    .window_bank_i    (window_bank),
    .window_bin_i     (window_bin),
    .window_clear_i   (window_clear),
    .window_release_i (window_release),
    .window_x_o       (bin_x),
    .window_y_o       (bin_y)
  );

  // keypoint index of each bank, from the start of its sampling
  kp_index_t [1:0] bank_index_q;

  always_ff @(posedge clk_core_i) begin
    if (fill_start) bank_index_q[fill_bank] <= fill_index;
  end

  // ----------------------------------------------------------------------------------------------
  // Window sums and dominant window
  // ----------------------------------------------------------------------------------------------
  logic                  buffer_write;
  logic [7:0]            buffer_write_address;
  logic [2*BIN_BITS-1:0] buffer_write_data;
  logic [7:0]            buffer_read_address;
  logic [2*BIN_BITS-1:0] buffer_read_q;
  logic                  summary_valid;
  window_summary_t       summary;
  logic                  summary_ready;

  orient_window #(
    .RELEASE_READ (RELEASE_READ)
  ) u_window (
    .clk_core_i       (clk_core_i),
    .rst_core_n_i     (rst_core_n_i),
    .bank_done_i      (bank_done),
    .bank_done_bank_i (bank_done_bank),
    .total_i          (total),
    .index_i          (bank_index_q),
    .read_o           (window_read),
    .read_bank_o      (window_bank),
    .read_bin_o       (window_bin),
    .read_clear_o     (window_clear),
    .release_o        (window_release),
    .bin_x_i          (bin_x),
    .bin_y_i          (bin_y),
    .buffer_write_o   (buffer_write),
    .buffer_address_o (buffer_write_address),
    .buffer_data_o    (buffer_write_data),
    .summary_valid_o  (summary_valid),
    .summary_o        (summary),
    .summary_ready_i  (summary_ready)
  );

  // Window buffer, one half a keypoint; the peak stage reads one half while the other fills
  (* no_rw_check *) logic [2*BIN_BITS-1:0] window_buffer_q [256];

  always_ff @(posedge clk_core_i) begin
    if (buffer_write) window_buffer_q[buffer_write_address] <= buffer_write_data;
  end

  always_ff @(posedge clk_core_i) begin
    buffer_read_q <= window_buffer_q[buffer_read_address];
  end

  // ----------------------------------------------------------------------------------------------
  // Second window and angles
  // ----------------------------------------------------------------------------------------------
  logic          peak_valid;
  peak_summary_t peak;
  logic          peak_ready;

  orient_peak u_peak (
    .clk_core_i       (clk_core_i),
    .rst_core_n_i     (rst_core_n_i),
    .summary_valid_i  (summary_valid),
    .summary_i        (summary),
    .summary_ready_o  (summary_ready),
    .buffer_address_o (buffer_read_address),
    .buffer_data_i    (buffer_read_q),
    .peak_valid_o     (peak_valid),
    .peak_o           (peak),
    .peak_ready_i     (peak_ready)
  );

  logic           result_push;
  orient_result_t result_new;

  orient_finish u_finish (
    .clk_core_i    (clk_core_i),
    .rst_core_n_i  (rst_core_n_i),
    .peak_valid_i  (peak_valid),
    .peak_i        (peak),
    .peak_ready_o  (peak_ready),
    .result_push_o (result_push),
    .result_o      (result_new)
  );

  // ----------------------------------------------------------------------------------------------
  // Result FIFO
  // ----------------------------------------------------------------------------------------------
  orient_result_t result_fifo_q [RESULT_DEPTH];
  logic [3:0]     write_pointer_q;
  logic [3:0]     read_pointer_q;

  assign result_valid_o = (write_pointer_q != read_pointer_q);
  assign result_take    = result_valid_o && result_ready_i;
  assign result_o       = result_fifo_q[read_pointer_q[2:0]];

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (result_push) write_pointer_q <= write_pointer_q + 4'd1;
      if (result_take) read_pointer_q  <= read_pointer_q + 4'd1;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (result_push) result_fifo_q[write_pointer_q[2:0]] <= result_new;
  end

endmodule
