// ------------------------------------------------------------------------------------------------
// host_router.sv : inbound packet decode on clk_core
// ------------------------------------------------------------------------------------------------

// LIST packets go word by word to the list parser, register packets to the register file and
// replay requests to the replay unit. A REPLAY that the replay queue cannot take in the cycle
// after its frame word is answered by EVENT REPLAY_BUSY instead, so replays never hold the
// stream behind them. A REG_READ waits one cycle for the register file's two-cycle read before
// its reply starts. A header is taken only while the list path has room, whatever
// its type, so that ready does not depend on the word. A host link reset empties the crossing
// FIFO, so a packet under way at that moment is closed here: a list gets a cut word, anything
// else is dropped.
module host_router
  import surf_pkg::*;
  import host_pkg::*;
(
  input  logic         clk_core_i,
  input  logic         rst_core_n_i,
  input  logic         link_up_i,

  input  host_word_t   word_i,
  input  logic         word_valid_i,
  output logic         word_ready_o,

  output host_word_t   list_word_o,
  output logic         list_valid_o,
  input  logic         list_ready_i,

  output logic         reg_write_valid_o,
  output logic [15:0]  reg_write_address_o,
  output logic [31:0]  reg_write_data_o,
  output logic [15:0]  reg_read_address_o,
  input  logic [31:0]  reg_read_data_i,

  output stream_word_t reply_o,
  output logic         reply_valid_o,
  input  logic         reply_ready_i,

  output logic         replay_valid_o,
  input  logic         replay_ready_i,
  output camera_t      replay_camera_o,
  output frame_t       replay_frame_o,
  output logic         replay_busy_o,
  input  logic         replay_busy_ready_i
);

  typedef enum logic [2:0] {
    ROUTE_HEADER,
    ROUTE_LIST,
    ROUTE_WRITE_DATA,
    ROUTE_REPLAY_FRAME,
    ROUTE_REPLAY_WAIT,
    ROUTE_REPLY_READ,
    ROUTE_REPLY_HEADER,
    ROUTE_REPLY_DATA
  } route_state_e;

  route_state_e state_q;
  logic         link_lost_q;
  logic [15:0]  address_q;
  camera_t      camera_q;
  frame_t       frame_q;

  logic [7:0]   word_type;
  logic         list_header;
  logic         list_cut;
  logic         take;
  logic         busy_taken;

  assign word_type   = word_i.data[31:24];
  assign list_header = (state_q == ROUTE_HEADER) && link_up_i && word_valid_i && !word_i.cut
                       && (word_type == PACKET_LIST);
  assign list_cut  = (state_q == ROUTE_LIST) && link_lost_q;

  // list words pass straight through
  always_comb begin
    list_word_o  = word_i;
    list_valid_o = 1'b0;
    if (list_cut) begin
      list_word_o  = {1'b1, 1'b1, 32'd0};
      list_valid_o = 1'b1;
    end else if (list_header || (state_q == ROUTE_LIST)) begin
      list_valid_o = word_valid_i;
    end
  end

  always_comb begin
    word_ready_o = 1'b0;
    unique case (state_q)
      ROUTE_HEADER:       word_ready_o = link_up_i && list_ready_i;
      ROUTE_LIST:         word_ready_o = !link_lost_q && list_ready_i;
      ROUTE_WRITE_DATA:   word_ready_o = !link_lost_q;
      ROUTE_REPLAY_FRAME: word_ready_o = !link_lost_q;
      default:            word_ready_o = 1'b0;
    endcase
  end

  assign take = word_valid_i && word_ready_o;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q     <= ROUTE_HEADER;
      link_lost_q <= 1'b0;
      address_q   <= '0;
      camera_q    <= '0;
      frame_q     <= '0;
    end else begin
      if (!link_up_i) link_lost_q <= 1'b1;

      unique case (state_q)
        ROUTE_HEADER: begin
          if (link_up_i) link_lost_q <= 1'b0;
          if (take && !word_i.cut) begin
            address_q   <= word_i.data[15:0];
            camera_q    <= word_i.data[17:16];
            unique case (word_type)
              PACKET_LIST:      if (!word_i.last) state_q <= ROUTE_LIST;
              PACKET_REG_WRITE: if (!word_i.last) state_q <= ROUTE_WRITE_DATA;
              PACKET_REG_READ:  state_q <= ROUTE_REPLY_READ;
              PACKET_REPLAY:    if (!word_i.last) state_q <= ROUTE_REPLAY_FRAME;
              default:          state_q <= ROUTE_HEADER;
            endcase
          end
        end

        ROUTE_LIST: begin
          if (list_cut) begin
            if (list_ready_i) begin
              state_q     <= ROUTE_HEADER;
              link_lost_q <= !link_up_i;
            end
          end else if (take && word_i.last) begin
            state_q <= ROUTE_HEADER;
          end
        end

        ROUTE_WRITE_DATA: begin
          if (link_lost_q) begin
            state_q     <= ROUTE_HEADER;
            link_lost_q <= !link_up_i;
          end else if (take) begin
            state_q <= ROUTE_HEADER;
          end
        end

        ROUTE_REPLAY_FRAME: begin
          if (link_lost_q) begin
            state_q     <= ROUTE_HEADER;
            link_lost_q <= !link_up_i;
          end else if (take) begin
            frame_q <= word_i.data[15:0];
            if (word_i.cut) state_q <= ROUTE_HEADER;
            else            state_q <= ROUTE_REPLAY_WAIT;
          end
        end

        ROUTE_REPLAY_WAIT:  if (replay_ready_i || busy_taken) state_q <= ROUTE_HEADER;
        ROUTE_REPLY_READ:   state_q <= ROUTE_REPLY_HEADER;
        ROUTE_REPLY_HEADER: if (reply_ready_i)  state_q <= ROUTE_REPLY_DATA;
        ROUTE_REPLY_DATA:   if (reply_ready_i)  state_q <= ROUTE_HEADER;
        default:            state_q <= ROUTE_HEADER;
      endcase
    end
  end

  // register access
  assign reg_write_valid_o   = (state_q == ROUTE_WRITE_DATA) && take && !word_i.cut;
  assign reg_write_address_o = address_q;
  assign reg_write_data_o    = word_i.data;
  assign reg_read_address_o  = address_q;

  // REG_DATA reply
  always_comb begin
    reply_o       = {1'b0, PACKET_REG_DATA, 8'h00, address_q};
    reply_valid_o = 1'b0;
    if (state_q == ROUTE_REPLY_HEADER) begin
      reply_valid_o = 1'b1;
    end else if (state_q == ROUTE_REPLY_DATA) begin
      reply_o       = {1'b1, reg_read_data_i};
      reply_valid_o = 1'b1;
    end
  end

  // replay request
  assign replay_valid_o  = (state_q == ROUTE_REPLAY_WAIT);
  assign replay_busy_o   = (state_q == ROUTE_REPLAY_WAIT) && !replay_ready_i;
  assign busy_taken      = replay_busy_o && replay_busy_ready_i;
  assign replay_camera_o = camera_q;
  assign replay_frame_o  = frame_q;

endmodule
