// ------------------------------------------------------------------------------------------------
// host_rx.sv : inbound packet framing on clk_ft
// ------------------------------------------------------------------------------------------------

// Packet lengths come from the header alone, so the framer marks the last word of each packet
// and closes a packet the host left unfinished for IDLE_TIMEOUT cycles with a cut word.
// A packet that was under way while the core side was in reset is dropped to its end, because
// its first words were lost with the crossing FIFO. Specification, section Host link.
module host_rx
  import surf_pkg::*;
  import host_pkg::*;
#(
  parameter int unsigned IDLE_TIMEOUT = 100_000,
  parameter int unsigned FIFO_LOG2    = LINK_FIFO_LOG2,
  parameter int unsigned MARGIN       = 16
) (
  input  logic               clk_ft_i,
  input  logic               rst_ft_n_i,
  input  logic               core_up_i,

  input  logic               rx_valid_i,
  input  logic [31:0]        rx_data_i,
  input  logic               rx_idle_i,
  output logic               rx_space_o,

  output host_word_t         word_o,
  output logic               word_valid_o,
  input  logic               word_ready_i,
  input  logic [FIFO_LOG2:0] word_level_i,

  output logic               overflow_o
);

  localparam int unsigned TIMER_BITS = $clog2(IDLE_TIMEOUT + 1);
  localparam logic [FIFO_LOG2:0] LEVEL_LIMIT = (FIFO_LOG2+1)'((1 << FIFO_LOG2) - MARGIN);

  logic                  in_packet_q;
  logic                  discard_q;
  logic [16:0]           remaining_q;
  logic [TIMER_BITS-1:0] timer_q;
  host_word_t            word_q;
  logic                  word_valid_q;
  logic                  overflow_q;
  logic                  space_q;

  logic [7:0]            header_type;
  logic                  header_known;
  logic [16:0]           header_remaining;
  logic                  timeout;

  // header decode
  assign header_type = rx_data_i[31:24];

  always_comb begin
    header_known     = 1'b1;
    header_remaining = '0;
    unique case (header_type)
      PACKET_LIST:      header_remaining = {rx_data_i[15:0], 1'b1};
      PACKET_REG_WRITE: header_remaining = 17'd1;
      PACKET_REG_READ:  header_remaining = 17'd0;
      PACKET_REPLAY:    header_remaining = 17'd1;
      default:          header_known     = 1'b0;
    endcase
  end

  assign timeout = in_packet_q && !rx_valid_i && rx_idle_i
                   && (timer_q == TIMER_BITS'(IDLE_TIMEOUT - 1));

  always_ff @(posedge clk_ft_i or negedge rst_ft_n_i) begin
    if (!rst_ft_n_i) begin
      in_packet_q  <= 1'b0;
      discard_q    <= 1'b0;
      remaining_q  <= '0;
      timer_q      <= '0;
      word_q       <= '0;
      word_valid_q <= 1'b0;
      overflow_q   <= 1'b0;
      space_q      <= 1'b0;
    end else begin
      space_q      <= core_up_i && word_ready_i && (word_level_i <= LEVEL_LIMIT);
      word_valid_q <= 1'b0;

      // idle timer
      if (in_packet_q && !rx_valid_i && rx_idle_i) timer_q <= timer_q + 1'b1;
      else                                         timer_q <= '0;

      // core reset under way
      if (!core_up_i && in_packet_q) discard_q <= 1'b1;

      if (rx_valid_i) begin
        if (!in_packet_q) begin
          if (header_known) begin
            in_packet_q  <= (header_remaining != '0);
            remaining_q  <= header_remaining;
            discard_q    <= !core_up_i;
            word_q       <= {1'b0, (header_remaining == '0), rx_data_i};
            word_valid_q <= core_up_i;
          end
        end else begin
          remaining_q  <= remaining_q - 1'b1;
          word_q       <= {1'b0, (remaining_q == 17'd1), rx_data_i};
          word_valid_q <= !discard_q && core_up_i;
          if (remaining_q == 17'd1) begin
            in_packet_q <= 1'b0;
            discard_q   <= 1'b0;
          end
        end
      end else if (timeout) begin
        in_packet_q  <= 1'b0;
        discard_q    <= 1'b0;
        word_q       <= {1'b1, 1'b1, 32'd0};
        word_valid_q <= !discard_q && core_up_i;
      end

      if (word_valid_q && !word_ready_i && core_up_i) overflow_q <= 1'b1;
    end
  end

  assign word_o       = word_q;
  assign word_valid_o = word_valid_q;
  assign rx_space_o   = space_q;
  assign overflow_o   = overflow_q;

endmodule
