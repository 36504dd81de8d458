// ------------------------------------------------------------------------------------------------
// ft_phy.sv : 245 synchronous FIFO bridge bus, both directions
// ------------------------------------------------------------------------------------------------

// Every pin goes through an I/O cell register, so the bus state seen in a cycle is the one of
// the previous edge. A word is taken by the bridge on an edge where WR_N and TXE_N are both low;
// the result of a write is known one cycle after it, so up to two words are in flight and a
// refused word is sent again from a four-word buffer. A word is read on an edge where RD_N and
// RXF_N are both low, and it is passed on from a fabric register a cycle after its I/O register,
// with the bridge's empty flag. Specification, section Host link.
module ft_phy
  import surf_pkg::*;
#(
  parameter int unsigned BURST_CYCLES = 256
) (
  input  logic        clk_ft_i,
  input  logic        rst_ft_n_i,

  inout  wire  [31:0] ft_data_io,
  inout  wire  [3:0]  ft_be_io,
  input  logic        ft_txe_n_i,
  input  logic        ft_rxf_n_i,
  output logic        ft_wr_n_o,
  output logic        ft_rd_n_o,
  output logic        ft_oe_n_o,
  output logic        ft_siwu_n_o,
  output logic        ft_reset_n_o,
  inout  wire         ft_wakeup_n_io,

  output logic        rx_valid_o,
  output logic [31:0] rx_data_o,
  input  logic        rx_space_i,
  output logic        rx_idle_o,

  input  logic        tx_valid_i,
  output logic        tx_ready_o,
  input  logic [31:0] tx_data_i,

  output logic        order_error_o
);

  typedef enum logic [2:0] {
    BUS_DRIVE,         // FPGA owns the data bus, writes when it can
    BUS_FLOAT,         // bus released, OE_N still high
    BUS_OPEN,          // OE_N low, bridge takes the bus
    BUS_READ,          // RD_N low while the bridge has data
    BUS_CLOSE,         // OE_N high, bus left floating
    BUS_CLOSE_WAIT     // one more cycle before the FPGA drives
  } bus_state_e;

  localparam int unsigned BURST_BITS = $clog2(BURST_CYCLES + 1);

  // I/O cell registers
  logic [31:0] data_in_q;
  logic [3:0]  be_in_q;
  logic        txe_n_q;
  logic        rxf_n_q;

  // internal copies of the strobes, judged a cycle after they leave
  logic        wr_n_q;
  logic        rd_n_q;

  logic [31:0] data_out_d;
  logic        drive_d;
  logic        wr_n_d;
  logic        rd_n_d;
  logic        oe_n_d;

  bus_state_e            state_q;
  bus_state_e            state_d;
  logic [BURST_BITS-1:0] burst_q;
  logic                  wr_judge_q;
  logic [2:0]            judge_index_q;
  logic [2:0]            pin_index_q;
  logic                  rd_judge_q;
  logic                  order_error_q;
  logic                  rx_valid_q;
  logic [31:0]           rx_data_q;
  logic                  rx_idle_q;

  logic [31:0]           word_q [4];
  logic [2:0]            fill_q;
  logic [2:0]            send_q;
  logic [2:0]            ack_q;
  logic                  tx_ready_q;

  logic                  write_taken;
  logic                  write_refused;
  logic [2:0]            ack_d;
  logic [2:0]            send_base;
  logic                  tx_pending;
  logic                  want_rx;
  logic                  want_tx;
  logic                  burst_done;
  logic                  drive_word;
  logic                  read_word;
  logic                  fill;

  // pins: every bridge input takes the zero-hold delay in front of its I/O register
  io_bidir_reg #(
    .WIDTH (36),
    .DELAY ("SCLK_ZEROHOLD")
  ) u_data_pins (
    .clk_i   (clk_ft_i),
    .data_i  ({4'hF, data_out_d}),
    .drive_i ({36{drive_d}}),
    .data_o  ({be_in_q, data_in_q}),
    .pad_io  ({ft_be_io, ft_data_io})
  );

  io_input_reg #(
    .WIDTH (2),
    .DELAY ("SCLK_ZEROHOLD")
  ) u_status_pins (
    .clk_i  (clk_ft_i),
    .pad_i  ({ft_txe_n_i, ft_rxf_n_i}),
    .data_o ({txe_n_q, rxf_n_q})
  );

  io_output_reg #(
    .WIDTH       (3),
    .RESET_VALUE (3'b111)
  ) u_strobe_pins (
    .clk_i   (clk_ft_i),
    .data_i  ({wr_n_d, rd_n_d, oe_n_d}),
    .pad_o   ({ft_wr_n_o, ft_rd_n_o, ft_oe_n_o})
  );

  // judge the word driven in the previous cycle
  assign write_taken   = wr_judge_q && !txe_n_q;
  assign write_refused = wr_judge_q && txe_n_q;
  assign ack_d         = ack_q + {2'd0, write_taken};
  assign send_base     = write_refused ? ack_q : send_q;

  // direction requests
  assign tx_pending = (fill_q != ack_q);
  assign want_tx    = !txe_n_q && tx_pending;
  assign want_rx    = !rxf_n_q && rx_space_i;
  assign burst_done = (burst_q == BURST_BITS'(BURST_CYCLES));

  always_comb begin
    state_d = state_q;
    unique case (state_q)
      BUS_DRIVE:      if (want_rx && (!want_tx || burst_done)) state_d = BUS_FLOAT;
      BUS_FLOAT:      state_d = BUS_OPEN;
      BUS_OPEN:       state_d = BUS_READ;
      BUS_READ:       if (want_tx && (!want_rx || burst_done)) state_d = BUS_CLOSE;
      BUS_CLOSE:      state_d = BUS_CLOSE_WAIT;
      BUS_CLOSE_WAIT: state_d = BUS_DRIVE;
      default:        state_d = BUS_CLOSE;
    endcase
  end

  assign drive_word = (state_d == BUS_DRIVE) && !txe_n_q && (send_base != fill_q);
  assign read_word  = (state_d == BUS_READ) && want_rx;

  // transmit buffer; the ready is decided a cycle ahead from the next fill and ack, so the host
  // link sees a flip-flop and not the buffer's subtraction
  assign tx_ready_o = tx_ready_q;
  assign fill       = tx_valid_i && tx_ready_q;

  always_ff @(posedge clk_ft_i) begin
    if (fill) word_q[fill_q[1:0]] <= tx_data_i;
  end

  // bus control
  always_ff @(posedge clk_ft_i or negedge rst_ft_n_i) begin
    if (!rst_ft_n_i) begin
      tx_ready_q    <= 1'b0;
      state_q       <= BUS_CLOSE;
      burst_q       <= '0;
      fill_q        <= '0;
      send_q        <= '0;
      ack_q         <= '0;
      wr_judge_q    <= 1'b0;
      judge_index_q <= '0;
      pin_index_q   <= '0;
      rd_judge_q    <= 1'b0;
      order_error_q <= 1'b0;
      wr_n_q        <= 1'b1;
      rd_n_q        <= 1'b1;
    end else begin
      tx_ready_q <= ((fill_q + {2'd0, fill}) - ack_d) != 3'd4;
      state_q    <= state_d;
      if (state_d != state_q)    burst_q <= '0;
      else if (!burst_done)      burst_q <= burst_q + 1'b1;

      if (fill) fill_q <= fill_q + 1'b1;
      ack_q  <= ack_d;
      send_q <= send_base + {2'd0, drive_word};
      if (write_taken && (judge_index_q != ack_q)) order_error_q <= 1'b1;

      wr_judge_q    <= !wr_n_q;
      judge_index_q <= pin_index_q;
      pin_index_q   <= send_base;
      rd_judge_q    <= !rd_n_q;

      wr_n_q       <= wr_n_d;
      rd_n_q       <= rd_n_d;
    end
  end

  // next pin values, registered in the I/O cells
  assign wr_n_d     = !drive_word;
  assign rd_n_d     = !read_word;
  assign oe_n_d     = !(state_d == BUS_OPEN || state_d == BUS_READ);
  assign drive_d    = (state_d == BUS_DRIVE);
  assign data_out_d = word_q[send_base[1:0]];

  assign ft_siwu_n_o    = 1'b1;
  assign ft_reset_n_o   = 1'b1;
  assign ft_wakeup_n_io = 1'bz;

  // received words, only whole ones, registered once more beside the framer
  always_ff @(posedge clk_ft_i or negedge rst_ft_n_i) begin
    if (!rst_ft_n_i) begin
      rx_valid_q <= 1'b0;
      rx_idle_q  <= 1'b1;
    end else begin
      rx_valid_q <= rd_judge_q && !rxf_n_q && (be_in_q == 4'hF);
      rx_idle_q  <= rxf_n_q;
    end
  end

  always_ff @(posedge clk_ft_i) rx_data_q <= data_in_q;

  assign rx_valid_o    = rx_valid_q;
  assign rx_data_o     = rx_data_q;
  assign rx_idle_o     = rx_idle_q;
  assign order_error_o = order_error_q;

endmodule
