// ------------------------------------------------------------------------------------------------
// cdc_packet_fifo.sv : dual-clock FIFO of fixed-length packets, whole packets only to the reader
// ------------------------------------------------------------------------------------------------

// Specification, section Clocks, resets and crossings (Packet FIFO). Words are written one by
// one and the read side sees a packet only once all PACKET_WORDS of it are written: the write
// side counts whole packets in a Gray counter, which crosses to the read side, and the read side
// adds PACKET_WORDS to its copy of the write pointer for each packet counted. A reset of the
// write side alone (rst_wr_n_i, sampled twice on clk_wr_i) drops only the packet being written:
// the write pointer returns to the end of the last whole packet, and packets already whole leave
// whole. A reset of the read side (rst_rd_n_i) clears both sides, and the write side stays
// not-ready until the read side is out of reset. The read pointer crosses to the write side as
// in cdc_fifo, Gray-coded and decoded in two registered steps.
module cdc_packet_fifo #(
  parameter int unsigned WIDTH        = 33,
  parameter int unsigned DEPTH_LOG2   = 9,
  parameter int unsigned PACKET_WORDS = 162
) (
  input  logic                  clk_wr_i,
  input  logic                  rst_wr_n_i,
  input  logic                  wr_valid_i,
  output logic                  wr_ready_o,
  input  logic [WIDTH-1:0]      wr_data_i,
  output logic [DEPTH_LOG2:0]   wr_level_o,   // words written, whole packets or not

  input  logic                  clk_rd_i,
  input  logic                  rst_rd_n_i,
  output logic                  rd_valid_o,
  input  logic                  rd_ready_i,
  output logic [WIDTH-1:0]      rd_data_o,
  output logic [DEPTH_LOG2:0]   rd_level_o    // words of whole packets
);

  localparam int unsigned DEPTH       = 1 << DEPTH_LOG2;
  // whole packets in the FIFO are at most DEPTH / PACKET_WORDS; the count keeps one more bit
  localparam int unsigned COUNT_BITS  = $clog2(DEPTH / PACKET_WORDS + 1) + 1;
  localparam int unsigned INDEX_BITS  = $clog2(PACKET_WORDS);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(PACKET_WORDS - 1);

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_gray(input logic [COUNT_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_binary(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] value;
    value[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = int'(COUNT_BITS) - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Read pointer decode, as in cdc_fifo: step 1 XORs each bit with the bits above it in its
  // block of four, step 2 adds the parities of the blocks above
  function automatic logic [DEPTH_LOG2:0] gray_blocks(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] part;
    for (int i = int'(DEPTH_LOG2); i >= 0; i--) begin
      part[i] = gray[i];
      if ((int'(DEPTH_LOG2) - i) % 4 != 0) part[i] = part[i] ^ part[i+1];
    end
    return part;
  endfunction

  function automatic logic [DEPTH_LOG2:0] blocks_to_binary(input logic [DEPTH_LOG2:0] part);
    logic [DEPTH_LOG2:0] value;
    logic                above;
    above = 1'b0;
    for (int i = int'(DEPTH_LOG2); i >= 0; i--) begin
      value[i] = part[i] ^ above;
      if ((int'(DEPTH_LOG2) - i) % 4 == 3) above = value[i];
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Resets: the write side is cleared by the read side's reset; its own reset only aborts
  // ----------------------------------------------------------------------------------------------
  logic rst_wr_keep_n;
  logic rst_wr_abort_n;
  logic rst_rd_own_n;

  cdc_reset_sync u_reset_wr (
    .clk_i         (clk_wr_i),
    .rst_async_n_i (rst_rd_n_i),
    .rst_sync_n_o  (rst_wr_keep_n)
  );

  // the write side's own reset, released on clk_wr_i; its registered copy aborts the packet
  cdc_reset_sync u_reset_abort (
    .clk_i         (clk_wr_i),
    .rst_async_n_i (rst_wr_n_i),
    .rst_sync_n_o  (rst_wr_abort_n)
  );

  cdc_reset_sync u_reset_rd (
    .clk_i         (clk_rd_i),
    .rst_async_n_i (rst_rd_n_i),
    .rst_sync_n_o  (rst_rd_own_n)
  );

  logic rd_alive_q;
  logic rd_alive_at_wr;

  always_ff @(posedge clk_rd_i or negedge rst_rd_own_n) begin
    if (!rst_rd_own_n) rd_alive_q <= 1'b0;
    else               rd_alive_q <= 1'b1;
  end

  cdc_sync_bits #(.WIDTH(1)) u_sync_rd_alive (
    .clk_dst_i   (clk_wr_i),
    .rst_dst_n_i (rst_wr_keep_n),
    .data_i      (rd_alive_q),
    .data_o      (rd_alive_at_wr)
  );

  // ----------------------------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------------------------
  // The write side's own reset asserts asynchronously: it is taken through two registers, and
  // while it is seen the packet being written is dropped
  logic                  abort_meta_q;
  logic                  abort_q;
  logic [DEPTH_LOG2:0]   rd_gray_q;
  logic [DEPTH_LOG2:0]   rd_gray_at_wr;
  logic [DEPTH_LOG2:0]   rd_part_at_wr_q;
  logic [DEPTH_LOG2:0]   rd_pointer_at_wr_q;
  logic [DEPTH_LOG2:0]   wr_pointer_q;
  logic [DEPTH_LOG2:0]   wr_commit_q;
  logic [INDEX_BITS-1:0] wr_index_q;
  logic [COUNT_BITS-1:0] wr_count_q;
  logic [COUNT_BITS-1:0] wr_count_gray_q;
  logic                  wr_alive_q;
  logic                  wr_ready_q;
  logic [DEPTH_LOG2:0]   wr_pointer_plus;
  logic [DEPTH_LOG2:0]   wr_used;
  logic                  wr_push;
  logic                  wr_room_if_push;
  logic                  wr_room_if_idle;

  logic [WIDTH-1:0]      memory_q [DEPTH];

  cdc_sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_rd_gray (
    .clk_dst_i   (clk_wr_i),
    .rst_dst_n_i (rst_wr_keep_n),
    .data_i      (rd_gray_q),
    .data_o      (rd_gray_at_wr)
  );

  assign wr_used         = wr_pointer_q - rd_pointer_at_wr_q;
  assign wr_level_o      = wr_used;
  assign wr_ready_o      = wr_ready_q;
  assign wr_push         = wr_valid_i && wr_ready_q;
  assign wr_pointer_plus = wr_pointer_q + 1'b1;
  assign wr_room_if_push = wr_used != (DEPTH_LOG2+1)'(DEPTH - 1);
  assign wr_room_if_idle = wr_used != (DEPTH_LOG2+1)'(DEPTH);

  always_ff @(posedge clk_wr_i or negedge rst_wr_keep_n) begin
    if (!rst_wr_keep_n) begin
      abort_meta_q       <= 1'b1;
      abort_q            <= 1'b1;
      wr_alive_q         <= 1'b0;
      wr_ready_q         <= 1'b0;
      rd_part_at_wr_q    <= '0;
      rd_pointer_at_wr_q <= '0;
      wr_pointer_q       <= '0;
      wr_commit_q        <= '0;
      wr_index_q         <= '0;
      wr_count_q         <= '0;
      wr_count_gray_q    <= '0;
    end else begin
      abort_meta_q       <= !rst_wr_abort_n;
      abort_q            <= abort_meta_q;
      wr_alive_q         <= 1'b1;
      rd_part_at_wr_q    <= gray_blocks(rd_gray_at_wr);
      rd_pointer_at_wr_q <= blocks_to_binary(rd_part_at_wr_q);
      wr_ready_q         <= wr_alive_q && rd_alive_at_wr && !abort_q
                            && (wr_push ? wr_room_if_push : wr_room_if_idle);
      if (abort_q) begin
        wr_pointer_q <= wr_commit_q;
        wr_index_q   <= '0;
      end else if (wr_push) begin
        wr_pointer_q <= wr_pointer_plus;
        if (wr_index_q == LAST_INDEX) begin
          wr_index_q      <= '0;
          wr_commit_q     <= wr_pointer_plus;
          wr_count_q      <= wr_count_q + 1'b1;
          wr_count_gray_q <= count_gray(wr_count_q + 1'b1);
        end else begin
          wr_index_q <= wr_index_q + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_wr_i) begin
    if (wr_push) memory_q[wr_pointer_q[DEPTH_LOG2-1:0]] <= wr_data_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] wr_count_gray_at_rd;
  logic [COUNT_BITS-1:0] wr_count_at_rd_q;
  logic [COUNT_BITS-1:0] rd_count_q;
  logic [DEPTH_LOG2:0]   wr_pointer_at_rd_q;
  logic [DEPTH_LOG2:0]   rd_pointer_q;
  logic [WIDTH-1:0]      rd_data_q;
  logic                  rd_data_valid_q;
  logic                  rd_fetch;

  cdc_sync_bits #(.WIDTH(COUNT_BITS)) u_sync_wr_gray (
    .clk_dst_i   (clk_rd_i),
    .rst_dst_n_i (rst_rd_own_n),
    .data_i      (wr_count_gray_q),
    .data_o      (wr_count_gray_at_rd)
  );

  // one packet is counted a cycle; packets arrive far slower than that
  always_ff @(posedge clk_rd_i or negedge rst_rd_own_n) begin
    if (!rst_rd_own_n) begin
      wr_count_at_rd_q   <= '0;
      rd_count_q         <= '0;
      wr_pointer_at_rd_q <= '0;
    end else begin
      wr_count_at_rd_q <= count_binary(wr_count_gray_at_rd);
      if (wr_count_at_rd_q != rd_count_q) begin
        rd_count_q         <= rd_count_q + 1'b1;
        wr_pointer_at_rd_q <= wr_pointer_at_rd_q + (DEPTH_LOG2+1)'(PACKET_WORDS);
      end
    end
  end

  assign rd_level_o = wr_pointer_at_rd_q - rd_pointer_q + {{DEPTH_LOG2{1'b0}}, rd_data_valid_q};

  // One-word output register in front of the memory read keeps the read synchronous
  assign rd_fetch = rd_alive_q && (wr_pointer_at_rd_q != rd_pointer_q)
                    && (!rd_data_valid_q || rd_ready_i);

  always_ff @(posedge clk_rd_i or negedge rst_rd_own_n) begin
    if (!rst_rd_own_n) begin
      rd_pointer_q    <= '0;
      rd_gray_q       <= '0;
      rd_data_valid_q <= 1'b0;
    end else begin
      if (rd_fetch) begin
        rd_pointer_q    <= rd_pointer_q + 1'b1;
        rd_gray_q       <= to_gray(rd_pointer_q + 1'b1);
        rd_data_valid_q <= 1'b1;
      end else if (rd_ready_i) begin
        rd_data_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_rd_i) begin
    if (rd_fetch) rd_data_q <= memory_q[rd_pointer_q[DEPTH_LOG2-1:0]];
  end

  assign rd_valid_o = rd_data_valid_q;
  assign rd_data_o  = rd_data_q;

endmodule
