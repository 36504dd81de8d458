// ------------------------------------------------------------------------------------------------
// d_sample_pipe.sv : descriptor sample pipe, one cell sample a cycle
// ------------------------------------------------------------------------------------------------

module d_sample_pipe
  import surf_pkg::*;
  import d_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic                          clk_core_i,
  input  logic                          rst_core_n_i,

  input  cell_job_t                     job_i,
  input  logic                          job_valid_i,
  output logic                          job_ready_o,

  output cell_result_t                  result_o,
  output logic                          result_valid_o,
  input  logic                          result_ready_i,

  output stripe_addr_t [BANKS-1:0]      bank_address_o,
  input  logic                          block_next_i,
  input  stripe_addr_t                  write_address_next_i,
  input  corner_value_t [BANKS-1:0]     bank_data_i
);

  // setup
  logic                           setup_ready;
  logic                           take;
  position_t                      start_x;
  position_t                      start_y;
  position_t                      step_x;
  position_t                      step_y;
  logic [1:0]                     setup_half;
  job_info_t                      setup_info;

  // issue
  logic                           space;
  logic                           credit;
  logic                           sample_valid;
  logic signed [10:0]             sample_u;
  logic signed [10:0]             sample_v;
  logic [1:0]                     sample_half;
  sample_tag_t                    sample_tag;
  logic                           map_valid;
  logic [CORNERS-1:0][4:0]        map_bank;
  stripe_addr_t [2:0]             map_row_address;
  logic [2:1]                     map_column_high;
  logic [CORNERS-1:0]             map_zero;
  logic [CORNERS-1:0][CORNERS-1:0] map_same_word;
  sample_tag_t                    map_tag;

  // read
  logic                           fire;
  logic [CORNERS-1:0][4:0]        read_bank;
  logic [CORNERS-1:0]             read_corner;
  read_tag_t                      read_tag;
  logic                           corner_valid;
  corner_value_t [CORNERS-1:0]    corner;
  read_tag_t                      corner_tag;

  // ----------------------------------------------------------------------------------------------
  // Job credits: a job starts only when the result queue has room for it
  // ----------------------------------------------------------------------------------------------
  logic [1:0]                     outstanding_q;
  logic [1:0]                     outstanding_next;
  logic                           credit_q;
  logic                           result_pop;

  assign result_pop       = result_valid_o & result_ready_i;
  assign outstanding_next = outstanding_q + 2'(take) - 2'(result_pop);
  assign credit           = credit_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      outstanding_q <= '0;
      credit_q      <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      credit_q      <= outstanding_next < 2'(RESULT_DEPTH);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------------------------------
  d_job_setup u_setup (
    .clk_core_i   (clk_core_i),
    .rst_core_n_i (rst_core_n_i),
    .job_i        (job_i),
    .job_valid_i  (job_valid_i),
    .job_ready_o  (job_ready_o),
    .ready_o      (setup_ready),
    .take_i       (take),
    .start_x_o    (start_x),
    .start_y_o    (start_y),
    .step_x_o     (step_x),
    .step_y_o     (step_y),
    .half_o       (setup_half),
    .info_o       (setup_info)
  );

  d_sample_generator u_generator (
    .clk_core_i    (clk_core_i),
    .rst_core_n_i  (rst_core_n_i),
    .setup_ready_i (setup_ready),
    .credit_i      (credit),
    .take_o        (take),
    .start_x_i     (start_x),
    .start_y_i     (start_y),
    .step_x_i      (step_x),
    .step_y_i      (step_y),
    .half_i        (setup_half),
    .space_i       (space),
    .valid_o       (sample_valid),
    .u_o           (sample_u),
    .v_o           (sample_v),
    .half_o        (sample_half),
    .tag_o         (sample_tag)
  );

  d_corner_map #(
    .FRAME_LINES (FRAME_LINES)
  ) u_corner_map (
    .clk_core_i    (clk_core_i),
    .rst_core_n_i  (rst_core_n_i),
    .valid_i       (sample_valid),
    .u_i           (sample_u),
    .v_i           (sample_v),
    .half_i        (sample_half),
    .tag_i         (sample_tag),
    .valid_o       (map_valid),
    .bank_o        (map_bank),
    .row_address_o (map_row_address),
    .column_high_o (map_column_high),
    .zero_o        (map_zero),
    .same_word_o   (map_same_word),
    .tag_o         (map_tag)
  );

  d_bank_schedule u_schedule (
    .clk_core_i           (clk_core_i),
    .rst_core_n_i         (rst_core_n_i),
    .valid_i              (map_valid),
    .bank_i               (map_bank),
    .row_address_i        (map_row_address),
    .column_high_i        (map_column_high),
    .zero_i               (map_zero),
    .same_word_i          (map_same_word),
    .tag_i                (map_tag),
    .emit_i               (sample_valid),
    .space_o              (space),
    .block_next_i         (block_next_i),
    .write_address_next_i (write_address_next_i),
    .bank_address_o       (bank_address_o),
    .fire_o               (fire),
    .bank_o               (read_bank),
    .read_o               (read_corner),
    .read_tag_o           (read_tag)
  );

  d_read_crossbar u_crossbar (
    .clk_core_i   (clk_core_i),
    .rst_core_n_i (rst_core_n_i),
    .fire_i       (fire),
    .bank_i       (read_bank),
    .read_i       (read_corner),
    .read_tag_i   (read_tag),
    .bank_data_i  (bank_data_i),
    .valid_o      (corner_valid),
    .corner_o     (corner),
    .read_tag_o   (corner_tag)
  );

  d_cell_accumulator u_accumulator (
    .clk_core_i     (clk_core_i),
    .rst_core_n_i   (rst_core_n_i),
    .job_push_i     (take),
    .job_info_i     (setup_info),
    .valid_i        (corner_valid),
    .corner_i       (corner),
    .read_tag_i     (corner_tag),
    .result_o       (result_o),
    .result_valid_o (result_valid_o),
    .result_ready_i (result_ready_i)
  );

endmodule
