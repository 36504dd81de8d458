// ------------------------------------------------------------------------------------------------
// sdram_core_ooc.sv : arbiter and controller for out-of-context timing
// ------------------------------------------------------------------------------------------------

// The arbiter's sources and the controller's PHY side become ports, so the placer times the
// clk_sdr logic of these two units alone.
module sdram_core_ooc
  import surf_pkg::*;
  import mem_pkg::*;
(
  input  logic                                 clk_sdr_i,
  input  logic                                 rst_sdr_n_i,
  output logic                                 ready_o,
  input  logic           [CAMERAS-1:0]         writer_valid_i,
  input  sdram_address_t [CAMERAS-1:0]         writer_address_i,
  input  logic           [CAMERAS-1:0][9:0]    writer_level_i,
  output logic           [CAMERAS-1:0]         writer_grant_o,
  output logic           [CAMERAS-1:0]         writer_pop_o,
  input  logic           [CAMERAS-1:0][31:0]   writer_data_i,
  input  logic           [CAMERAS-1:0]         writer_data_valid_i,
  input  logic           [BUILDERS-1:0]        fetch_valid_i,
  input  fetch_request_t [BUILDERS-1:0]        fetch_i,
  output logic           [BUILDERS-1:0]        fetch_ready_o,
  input  logic           [BUILDERS-1:0][9:0]   fetch_level_i,
  input  logic           [BUILDERS-1:0]        fetch_space_i,
  output logic           [BUILDERS-1:0]        fetch_push_o,
  output fetch_data_t                          fetch_data_o,
  input  logic                                 replay_valid_i,
  input  sdram_address_t                       replay_address_i,
  output logic                                 replay_grant_o,
  output logic                                 replay_push_o,
  output logic                                 replay_last_o,
  output logic [31:0]                          replay_data_o,
  output sdram_command_e                       phy_command_o,
  output logic [11:0]                          phy_address_o,
  output logic [1:0]                           phy_bank_o,
  output logic                                 phy_cke_o,
  output logic                                 phy_write_o,
  output logic                                 phy_mask_o,
  output logic [31:0]                          phy_data_o,
  input  logic [31:0]                          phy_read_data_i
);

  logic       burst_valid;
  logic       burst_ready;
  burst_t     burst;
  logic [CAMERAS-1:0] write_pop;
  logic [31:0] write_data;
  logic       write_mask;
  logic       read_valid;
  read_word_t read_word;

  sdram_arbiter u_arbiter (
    .clk_sdr_i           (clk_sdr_i),
    .rst_sdr_n_i         (rst_sdr_n_i),
    .sdram_ready_i       (ready_o),
    .writer_valid_i      (writer_valid_i),
    .writer_address_i    (writer_address_i),
    .writer_level_i      (writer_level_i),
    .writer_grant_o      (writer_grant_o),
    .writer_pop_o        (writer_pop_o),
    .writer_data_i       (writer_data_i),
    .writer_data_valid_i (writer_data_valid_i),
    .fetch_valid_i       (fetch_valid_i),
    .fetch_i             (fetch_i),
    .fetch_ready_o       (fetch_ready_o),
    .fetch_level_i       (fetch_level_i),
    .fetch_space_i       (fetch_space_i),
    .fetch_push_o        (fetch_push_o),
    .fetch_data_o        (fetch_data_o),
    .replay_valid_i      (replay_valid_i),
    .replay_address_i    (replay_address_i),
    .replay_grant_o      (replay_grant_o),
    .replay_push_o       (replay_push_o),
    .replay_last_o       (replay_last_o),
    .replay_data_o       (replay_data_o),
    .burst_valid_o       (burst_valid),
    .burst_ready_i       (burst_ready),
    .burst_o             (burst),
    .write_pop_i         (write_pop),
    .write_data_o        (write_data),
    .write_mask_o        (write_mask),
    .read_valid_i        (read_valid),
    .read_i              (read_word)
  );

  sdram_ctrl u_ctrl (
    .clk_sdr_i       (clk_sdr_i),
    .rst_sdr_n_i     (rst_sdr_n_i),
    .ready_o         (ready_o),
    .burst_valid_i   (burst_valid),
    .burst_ready_o   (burst_ready),
    .burst_i         (burst),
    .write_pop_o     (write_pop),
    .write_data_i    (write_data),
    .write_mask_i    (write_mask),
    .read_valid_o    (read_valid),
    .read_o          (read_word),
    .phy_command_o   (phy_command_o),
    .phy_address_o   (phy_address_o),
    .phy_bank_o      (phy_bank_o),
    .phy_cke_o       (phy_cke_o),
    .phy_write_o     (phy_write_o),
    .phy_mask_o      (phy_mask_o),
    .phy_data_o      (phy_data_o),
    .phy_read_data_i (phy_read_data_i)
  );

endmodule
