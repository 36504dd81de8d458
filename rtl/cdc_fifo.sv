// ------------------------------------------------------------------------------------------------
// cdc_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ------------------------------------------------------------------------------------------------

// Specification, section Clocks, Crossings. A reset on either side clears both pointers, and each
// side stays not-ready until the other side has left reset too, so no stale word crosses a reset.
// Each side decodes the synchronized Gray pointer of the other in two registered steps (blocks of
// four bits, then the parities of the blocks above), so the decode's XOR chain is never in one
// cycle with its routes: the synthesis maps an XOR suffix chain for area up to the depth of the
// whole design's worst cone (nine LUTs in the routed one-lane build). The decoded pointer lags the
// synchronizer by two cycles, which only understates the words on the read side and the free
// space on the write side.
module cdc_fifo #(
  parameter int unsigned WIDTH      = 32,
  parameter int unsigned DEPTH_LOG2 = 9
) (
  input  logic                  clk_wr_i,
  input  logic                  rst_wr_n_i,
  input  logic                  wr_valid_i,
  output logic                  wr_ready_o,
  input  logic [WIDTH-1:0]      wr_data_i,
  output logic [DEPTH_LOG2:0]   wr_level_o,

  input  logic                  clk_rd_i,
  input  logic                  rst_rd_n_i,
  output logic                  rd_valid_o,
  input  logic                  rd_ready_i,
  output logic [WIDTH-1:0]      rd_data_o,
  output logic [DEPTH_LOG2:0]   rd_level_o
);

  localparam int unsigned DEPTH = 1 << DEPTH_LOG2;

  logic rst_wr_both_n;
  logic rst_rd_both_n;
  logic wr_alive_q;
  logic rd_alive_q;
  logic rd_alive_at_wr;
  logic wr_alive_at_rd;

  logic [DEPTH_LOG2:0] wr_pointer_q;
  logic [DEPTH_LOG2:0] wr_gray_q;
  logic [DEPTH_LOG2:0] rd_pointer_q;
  logic [DEPTH_LOG2:0] rd_gray_q;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic [DEPTH_LOG2:0] rd_pointer_at_wr;
  logic [DEPTH_LOG2:0] wr_pointer_at_rd;

  logic [WIDTH-1:0] memory_q [DEPTH];
  logic [WIDTH-1:0] rd_data_q;
  logic             rd_data_valid_q;
  logic             wr_push;
  logic             rd_fetch;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode step 1: bit i is the XOR of the Gray bits from i to the top of its block of four,
  // the blocks counted from the top bit
  function automatic logic [DEPTH_LOG2:0] gray_blocks(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] part;
    for (int i = int'(DEPTH_LOG2); i >= 0; i--) begin
      part[i] = gray[i];
      if ((int'(DEPTH_LOG2) - i) % 4 != 0) part[i] = part[i] ^ part[i+1];
    end
    return part;
  endfunction

  // Decode step 2: bit i of the binary value adds the parities of the blocks above its own; the
  // parity of a block is step 1's value at its lowest bit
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

  // combined resets
  cdc_reset_sync u_reset_wr (
    .clk_i         (clk_wr_i),
    .rst_async_n_i (rst_wr_n_i & rst_rd_n_i),
    .rst_sync_n_o  (rst_wr_both_n)
  );

  cdc_reset_sync u_reset_rd (
    .clk_i         (clk_rd_i),
    .rst_async_n_i (rst_wr_n_i & rst_rd_n_i),
    .rst_sync_n_o  (rst_rd_both_n)
  );

  // peer alive flags
  always_ff @(posedge clk_wr_i or negedge rst_wr_both_n) begin
    if (!rst_wr_both_n) wr_alive_q <= 1'b0;
    else                wr_alive_q <= 1'b1;
  end

  always_ff @(posedge clk_rd_i or negedge rst_rd_both_n) begin
    if (!rst_rd_both_n) rd_alive_q <= 1'b0;
    else                rd_alive_q <= 1'b1;
  end

  cdc_sync_bits #(.WIDTH(1)) u_sync_rd_alive (
    .clk_dst_i   (clk_wr_i),
    .rst_dst_n_i (rst_wr_both_n),
    .data_i      (rd_alive_q),
    .data_o      (rd_alive_at_wr)
  );

  cdc_sync_bits #(.WIDTH(1)) u_sync_wr_alive (
    .clk_dst_i   (clk_rd_i),
    .rst_dst_n_i (rst_rd_both_n),
    .data_i      (wr_alive_q),
    .data_o      (wr_alive_at_rd)
  );

  // write side
  cdc_sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_rd_gray (
    .clk_dst_i   (clk_wr_i),
    .rst_dst_n_i (rst_wr_both_n),
    .data_i      (rd_gray_q),
    .data_o      (rd_gray_at_wr)
  );

  // The decoded read pointer and the full flag are registered to keep the Gray decode and the
  // compare out of the write path. The full flag is decided from registered state for both
  // outcomes of the write, which then only selects one, so the write enable does not pass
  // through the subtraction.
  logic [DEPTH_LOG2:0] rd_part_at_wr_q;
  logic [DEPTH_LOG2:0] rd_pointer_at_wr_q;
  logic [DEPTH_LOG2:0] wr_pointer_plus;
  logic [DEPTH_LOG2:0] wr_used;
  logic                wr_ready_q;
  logic                wr_room_if_push;
  logic                wr_room_if_idle;

  assign rd_pointer_at_wr = blocks_to_binary(rd_part_at_wr_q);
  assign wr_used          = wr_pointer_q - rd_pointer_at_wr_q;
  assign wr_level_o       = wr_used;
  assign wr_ready_o       = wr_ready_q;
  assign wr_push          = wr_valid_i && wr_ready_q;
  assign wr_pointer_plus  = wr_pointer_q + 1'b1;
  assign wr_room_if_push  = wr_used != (DEPTH_LOG2+1)'(DEPTH - 1);
  assign wr_room_if_idle  = wr_used != (DEPTH_LOG2+1)'(DEPTH);

  always_ff @(posedge clk_wr_i or negedge rst_wr_both_n) begin
    if (!rst_wr_both_n) begin
      wr_pointer_q       <= '0;
      wr_gray_q          <= '0;
      rd_part_at_wr_q    <= '0;
      rd_pointer_at_wr_q <= '0;
      wr_ready_q         <= 1'b0;
    end else begin
      if (wr_push) begin
        wr_pointer_q <= wr_pointer_plus;
        wr_gray_q    <= to_gray(wr_pointer_plus);
      end
      rd_part_at_wr_q    <= gray_blocks(rd_gray_at_wr);
      rd_pointer_at_wr_q <= rd_pointer_at_wr;
      wr_ready_q         <= wr_alive_q && rd_alive_at_wr
                            && (wr_push ? wr_room_if_push : wr_room_if_idle);
    end
  end

  always_ff @(posedge clk_wr_i) begin
    if (wr_push) memory_q[wr_pointer_q[DEPTH_LOG2-1:0]] <= wr_data_i;
  end

  // read side
  cdc_sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_wr_gray (
    .clk_dst_i   (clk_rd_i),
    .rst_dst_n_i (rst_rd_both_n),
    .data_i      (wr_gray_q),
    .data_o      (wr_gray_at_rd)
  );

  logic [DEPTH_LOG2:0] wr_part_at_rd_q;
  logic [DEPTH_LOG2:0] wr_pointer_at_rd_q;
  logic                rd_alive_both_q;

  assign wr_pointer_at_rd = blocks_to_binary(wr_part_at_rd_q);
  assign rd_level_o       = wr_pointer_at_rd_q - rd_pointer_q
                            + {{DEPTH_LOG2{1'b0}}, rd_data_valid_q};

  always_ff @(posedge clk_rd_i or negedge rst_rd_both_n) begin
    if (!rst_rd_both_n) begin
      wr_part_at_rd_q    <= '0;
      wr_pointer_at_rd_q <= '0;
      rd_alive_both_q    <= 1'b0;
    end else begin
      wr_part_at_rd_q    <= gray_blocks(wr_gray_at_rd);
      wr_pointer_at_rd_q <= wr_pointer_at_rd;
      rd_alive_both_q    <= rd_alive_q && wr_alive_at_rd;
    end
  end

  // One-word output register in front of the memory read keeps the read synchronous
  assign rd_fetch = rd_alive_both_q && (wr_pointer_at_rd_q != rd_pointer_q)
                    && (!rd_data_valid_q || rd_ready_i);

  always_ff @(posedge clk_rd_i or negedge rst_rd_both_n) begin
    if (!rst_rd_both_n) begin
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

  assign rd_valid_o = rd_data_valid_q && rd_alive_both_q;
  assign rd_data_o  = rd_data_q;

endmodule
