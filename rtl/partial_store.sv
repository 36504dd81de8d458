// ------------------------------------------------------------------------------------------------
// partial_store.sv : cell results of 192 partial descriptors
// Specification, section Lane scheduling, builders and normalizer (Partial store)
// ------------------------------------------------------------------------------------------------

module partial_store
  import surf_pkg::*;
  import sched_pkg::*;
(
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,

  input  cell_result_t [1:0]                result_i,
  input  logic [1:0]                        result_valid_i,
  output logic [1:0]                        result_ready_o,

  output partial_slot_t                     complete_slot_o,
  output logic                              complete_valid_o,
  input  logic                              complete_ready_i,

  input  partial_slot_t                     read_slot_i,
  input  cell_index_t                       read_cell_i,
  input  logic                              read_enable_i,
  output logic [3:0][CELL_VALUE_BITS-1:0]   read_value_o
);

  // A slot enters the queue once when its last cell is counted and is counted again only after
  // the normalizer has taken it from the queue and freed it, so the queue holds at most
  // PARTIAL_SLOTS entries.
  localparam int unsigned QUEUE_DEPTH = PARTIAL_SLOTS;

  // ----------------------------------------------------------------------------------------------
  // Counter clearing after reset
  // ----------------------------------------------------------------------------------------------
  logic          clearing_q;
  partial_slot_t clear_slot_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      clearing_q   <= 1'b1;
      clear_slot_q <= '0;
    end else if (clearing_q) begin
      clear_slot_q <= clear_slot_q + 8'd1;
      if (32'(clear_slot_q) == PARTIAL_SLOTS - 1) clearing_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Write arbitration, one cell result a cycle
  // ----------------------------------------------------------------------------------------------
  logic         priority_q;
  logic [1:0]   grant;
  cell_result_t winner;
  logic         write_enable;
  cell_result_t winner_q;
  logic         write_valid_q;

  always_comb begin
    grant = 2'b00;
    if (!clearing_q) begin
      if (result_valid_i == 2'b11) grant = priority_q ? 2'b10 : 2'b01;
      else                         grant = result_valid_i;
    end
    winner       = grant[1] ? result_i[1] : result_i[0];
    write_enable = grant != 2'b00;
  end

  assign result_ready_o = grant;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      priority_q    <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      if (write_enable) priority_q <= grant[0];
      write_valid_q <= write_enable;
    end
  end

  // The accepted result is written a cycle later
  always_ff @(posedge clk_core_i) begin
    if (write_enable) winner_q <= winner;
  end

  // ----------------------------------------------------------------------------------------------
  // Value memories, one per value of a cell, addressed {slot, cell}
  // ----------------------------------------------------------------------------------------------
  logic [11:0] write_address;
  logic [11:0] read_address;

  assign write_address = {winner_q.slot, winner_q.cell_index};
  assign read_address  = {read_slot_i, read_cell_i};

  // Each value is kept in blocks of 1,024 words with their own output registers, so the
  // block select comes after a register and not after the block RAM's slow output. The output
  // register of a block not selected is cleared, so the select is an OR of the blocks.
  localparam int unsigned BLOCKS = (PARTIAL_CELLS + 1023) / 1024;

  logic [1:0] read_block_q;

  always_ff @(posedge clk_core_i) begin
    if (read_enable_i) read_block_q <= read_address[11:10];
  end

  for (genvar k = 0; k < 4; k++) begin : g_value
    logic [BLOCKS-1:0][CELL_VALUE_BITS-1:0] value_q;

    for (genvar b = 0; b < int'(BLOCKS); b++) begin : g_block
      logic [CELL_VALUE_BITS-1:0] memory_q [1024];
      logic [CELL_VALUE_BITS-1:0] read_q;

      always_ff @(posedge clk_core_i) begin
        if (write_valid_q && write_address[11:10] == 2'(b)) begin
          memory_q[write_address[9:0]] <= winner_q.value[k];
        end
      end

      always_ff @(posedge clk_core_i) begin
        if (read_enable_i) read_q <= memory_q[read_address[9:0]];
        value_q[b] <= read_block_q == 2'(b) ? read_q : '0;
      end
    end

    always_comb begin
      read_value_o[k] = '0;
      for (int b = 0; b < int'(BLOCKS); b++) read_value_o[k] = read_value_o[k] | value_q[b];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Cells received a slot, and the queue of complete slots
  // ----------------------------------------------------------------------------------------------
  // A count runs 0..CELLS-1 and returns to 0 on the slot's last cell, so four bits hold it.
  (* ram_style = "distributed" *) logic [3:0]    cell_count_q [PARTIAL_SLOTS];
  logic [3:0]    cell_count;
  logic          slot_complete;
  (* ram_style = "distributed" *) partial_slot_t queue_q [QUEUE_DEPTH];
  // Queue places 0..QUEUE_DEPTH-1 and a lap bit, which tells a full queue from an empty one
  logic [8:0]    queue_write_q;
  logic [8:0]    queue_read_q;

  // Count read, then written a cycle later; a result of the slot counted in the cycle of the
  // read takes that new count instead of the stale one.
  logic          count_valid_q;
  partial_slot_t count_slot_q;
  logic [3:0]    count_read_q;
  logic          count_forward_q;
  logic [3:0]    count_written_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) count_valid_q <= 1'b0;
    else count_valid_q <= write_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    count_slot_q    <= winner_q.slot;
    count_read_q    <= cell_count_q[winner_q.slot];
    count_forward_q <= count_valid_q && count_slot_q == winner_q.slot;
    count_written_q <= slot_complete ? 4'd0 : cell_count + 4'd1;
  end

  assign cell_count    = count_forward_q ? count_written_q : count_read_q;
  assign slot_complete = count_valid_q && cell_count == 4'(CELLS - 1);

  always_ff @(posedge clk_core_i) begin
    if (clearing_q) begin
      cell_count_q[clear_slot_q] <= '0;
    end else if (count_valid_q) begin
      cell_count_q[count_slot_q] <= slot_complete ? 4'd0 : cell_count + 4'd1;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (slot_complete) queue_q[queue_write_q[7:0]] <= count_slot_q;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
    end else begin
      if (slot_complete) queue_write_q <= queue_next(queue_write_q);
      if (complete_valid_o && complete_ready_i) queue_read_q <= queue_next(queue_read_q);
    end
  end

  function automatic logic [8:0] queue_next(input logic [8:0] place);
    if (32'(place[7:0]) == QUEUE_DEPTH - 1) return {~place[8], 8'd0};
    return {place[8], place[7:0] + 8'd1};
  endfunction

  assign complete_valid_o = queue_write_q != queue_read_q;
  assign complete_slot_o  = queue_q[queue_read_q[7:0]];

endmodule
