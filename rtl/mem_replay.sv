// ------------------------------------------------------------------------------------------------
// mem_replay.sv : stored frame read back as pixel line packets
// ------------------------------------------------------------------------------------------------

module mem_replay
  import surf_pkg::*;
  import mem_pkg::*;
#(
  parameter int unsigned FRAME_LINES = FRAME_HEIGHT,
  parameter int unsigned DEPTH_LOG2  = 9
) (
  input  logic                  clk_sdr_i,
  input  logic                  rst_sdr_n_i,
  input  logic                  sdram_ready_i,

  // request from clk_core, done back to it
  input  logic                  request_valid_i,
  input  replay_request_t       request_i,
  output logic                  done_o,

  // arbiter
  output logic                  burst_valid_o,
  output sdram_address_t        burst_address_o,
  input  logic                  burst_grant_i,
  input  logic                  push_i,
  input  logic                  push_last_i,
  input  logic [31:0]           push_data_i,

  // packet FIFO to the host link, write side
  output logic                  fifo_valid_o,
  input  logic                  fifo_ready_i,
  output stream_word_t          fifo_o,
  input  logic [DEPTH_LOG2:0]   fifo_level_i
);

  // The room is judged from a registered level, which may lag the last words written by two
  // cycles, hence the margin
  localparam int unsigned ROOM  = (1 << DEPTH_LOG2) - LINE_PACKET_WORDS - 2;
  localparam row_t        LINES = row_t'(FRAME_LINES);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ROOM,
    STATE_HEADER0,
    STATE_HEADER1,
    STATE_REQUEST,
    STATE_DATA
  } state_e;

  state_e          state_q;
  replay_request_t request_q;
  row_t            line_q;
  logic            broken_q;
  logic            done_q;
  logic            refused_q;
  logic            room_q;

  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      state_q   <= STATE_IDLE;
      request_q <= '0;
      line_q    <= '0;
      broken_q  <= 1'b0;
      done_q    <= 1'b0;
      refused_q <= 1'b0;
      room_q    <= 1'b0;
    end else begin
      room_q    <= (32'(fifo_level_i) <= ROOM) && fifo_ready_i;
      done_q    <= 1'b0;
      refused_q <= fifo_valid_o && !fifo_ready_i;
      if (refused_q) broken_q <= 1'b1;

      case (state_q)
        // A request that arrives while the SDRAM is initialized was taken just before its reset
        // and names a slot that the reset invalidated: it is dropped, and the host link answers
        // it with FRAME_NA
        STATE_IDLE: begin
          if (request_valid_i && sdram_ready_i) begin
            request_q <= request_i;
            line_q    <= '0;
            state_q   <= STATE_ROOM;
          end
        end

        // the whole packet fits before it is started, so the read burst never waits
        STATE_ROOM: begin
          broken_q <= 1'b0;
          if (room_q) state_q <= STATE_HEADER0;
        end

        STATE_HEADER0: state_q <= STATE_HEADER1;
        STATE_HEADER1: state_q <= STATE_REQUEST;

        STATE_REQUEST: begin
          if (burst_grant_i) state_q <= STATE_DATA;
        end

        default: begin
          if (push_i && push_last_i) begin
            line_q <= line_q + 1'b1;
            if (line_q + 1'b1 == LINES) begin
              state_q <= STATE_IDLE;
              done_q  <= 1'b1;
            end else begin
              state_q <= STATE_ROOM;
            end
          end
        end
      endcase
    end
  end

  // A word refused by the FIFO means its far side was reset: the rest of that line is dropped.
  // The refusal is acted on a cycle later, while the FIFO is still held in reset.
  always_comb begin
    fifo_valid_o = 1'b0;
    fifo_o.last  = 1'b0;
    fifo_o.data  = push_data_i;
    case (state_q)
      STATE_HEADER0: begin
        fifo_valid_o = 1'b1;
        fifo_o.data  = line_header0(1'b1, 1'b0, request_q.camera, line_q);
      end
      STATE_HEADER1: begin
        fifo_valid_o = !broken_q;
        fifo_o.data  = line_header1('0, request_q.frame);
      end
      STATE_DATA: begin
        fifo_valid_o = push_i && !broken_q;
        fifo_o.last  = push_last_i;
      end
      default: ;
    endcase
  end

  assign burst_valid_o   = (state_q == STATE_REQUEST);
  assign burst_address_o = sdram_address(request_q.camera, request_q.slot, line_q, '0);
  assign done_o          = done_q;

endmodule
