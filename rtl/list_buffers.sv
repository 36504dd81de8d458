// ------------------------------------------------------------------------------------------------
// list_buffers.sv : five keypoint list buffers and record marks
// ------------------------------------------------------------------------------------------------

// Specification, section Host link. Each buffer is 1024 x 54 bits (three DP16KD), written by the
// list parser and read by the lane that runs its job or by the abort scan. Port B of every
// buffer serves lane 0 and port A the parser's writes, lane 1 and the abort scan. A port that
// does not read clears its output (synchronous reset of the DP16KD), and a register beside each
// port takes the output, so the lane 0 data is a plain OR of the five B registers and the lane 1
// and scan data an OR of the five A registers. A lane's entry register takes the OR three cycles
// after the address and holds it until the next read; the scan takes the OR unregistered, two
// cycles after its address. A buffer is read by at most one lane at a time, since it runs in
// one lane only, and the scan reads only in cycles without a lane 1 read (scan_ready_o).
//
// The record-sent marks of all buffers share one 8K x 1 memory. The parser clears an entry's
// mark when it writes the entry, and the marks of each lane's records are queued one deep,
// which is enough because a lane completes at most one record every 21 cycles. A buffer is
// filled before its job starts and an aborted buffer is no longer written, so no read ever
// meets a write of the same entry: the memories carry no_rw_check to spare yosys the collision
// bypass logic.
module list_buffers
  import surf_pkg::*;
  import host_pkg::*;
(
  input  logic                     clk_core_i,
  input  logic                     rst_core_n_i,

  input  logic                     write_valid_i,
  output logic                     write_ready_o,
  input  buffer_t                  write_buffer_i,
  input  kp_index_t                write_index_i,
  input  list_entry_t              write_entry_i,

  input  buffer_t [LANES-1:0]      lane_buffer_i,
  input  kp_index_t [LANES-1:0]    lane_index_i,
  input  logic [LANES-1:0]         lane_read_i,
  output list_entry_t [LANES-1:0]  lane_entry_o,

  input  buffer_t                  scan_buffer_i,
  input  kp_index_t                scan_index_i,
  input  logic                     scan_read_i,
  output logic                     scan_ready_o,
  output list_entry_t              scan_entry_o,
  output logic                     scan_mark_o,

  input  logic [LANES-1:0]         mark_valid_i,
  input  buffer_t [LANES-1:0]      mark_buffer_i,
  input  kp_index_t [LANES-1:0]    mark_index_i,
  output logic                     mark_lost_o
);

  localparam int unsigned ENTRY_BITS = $bits(list_entry_t);

  // scan reads take the A ports in cycles without a lane 1 read
  logic      scan_go;
  logic      write_go;
  kp_index_t index_a;

  assign scan_ready_o = !lane_read_i[1];
  assign scan_go      = scan_read_i && !lane_read_i[1];
  assign write_go     = write_valid_i && write_ready_o;
  assign index_a      = lane_read_i[1] ? lane_index_i[1] : scan_index_i;

  // entry memories
  logic [LIST_BUFFERS-1:0][ENTRY_BITS-1:0] data_a;
  logic [LIST_BUFFERS-1:0][ENTRY_BITS-1:0] data_b;

  for (genvar b = 0; b < int'(LIST_BUFFERS); b++) begin : g_buffer
    (* no_rw_check *) logic [ENTRY_BITS-1:0] memory_q [LIST_BUFFER_DEPTH];
    logic [ENTRY_BITS-1:0] read_a_q;
    logic [ENTRY_BITS-1:0] read_b_q;
    logic                  write;
    logic                  read_a;
    logic                  read_b;
    kp_index_t             address_a;

    assign write     = write_go && (write_buffer_i == buffer_t'(b));
    assign read_a    = (lane_read_i[1] && (lane_buffer_i[1] == buffer_t'(b)))
                       || (scan_go && (scan_buffer_i == buffer_t'(b)));
    assign read_b    = lane_read_i[0] && (lane_buffer_i[0] == buffer_t'(b));
    assign address_a = write ? write_index_i : index_a;

    // port A keeps its output during a write (DP16KD write mode NORMAL)
    always_ff @(posedge clk_core_i) begin
      if (write) memory_q[address_a] <= write_entry_i;
      if (!write) read_a_q <= read_a ? memory_q[address_a] : '0;
      read_b_q <= read_b ? memory_q[lane_index_i[0]] : '0;
    end

    // The block RAM output is slow (about 4 ns clock to output), so it goes to a register beside
    // the buffer before the OR of the five buffers
    logic [ENTRY_BITS-1:0] port_a_q;
    logic [ENTRY_BITS-1:0] port_b_q;

    always_ff @(posedge clk_core_i) begin
      port_a_q <= read_a_q;
      port_b_q <= read_b_q;
    end

    assign data_a[b] = port_a_q;
    assign data_b[b] = port_b_q;
  end

  // entry registers, loaded two cycles after the memory read
  logic [LANES-1:0]      lane_read_q [2];
  logic [ENTRY_BITS-1:0] any_a;
  logic [ENTRY_BITS-1:0] any_b;

  always_comb begin
    any_a = '0;
    any_b = '0;
    for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
      any_a = any_a | data_a[b];
      any_b = any_b | data_b[b];
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      lane_read_q[0] <= '0;
      lane_read_q[1] <= '0;
    end else begin
      lane_read_q[0] <= lane_read_i;
      lane_read_q[1] <= lane_read_q[0];
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (lane_read_q[1][0]) lane_entry_o[0] <= any_b;
    if (lane_read_q[1][1]) lane_entry_o[1] <= any_a;
  end

  // the A registers hold the scan's entry in the second cycle after its read, since lane 1 did
  // not read in the scan's cycle
  assign scan_entry_o = any_a;

  // record marks
  (* no_rw_check *) logic mark_memory_q [LIST_BUFFERS * LIST_BUFFER_DEPTH];
  logic [LANES-1:0]  hold_q;
  logic [12:0]       hold_address_q [LANES];
  logic              mark_write;
  logic              mark_value;
  logic [12:0]       mark_address;
  logic              mark_read_q;
  logic              lost_q;
  logic              hold_serve;
  logic              hold_index;

  assign hold_serve = |hold_q;
  assign hold_index = !hold_q[0];

  always_comb begin
    mark_write   = 1'b0;
    mark_value   = 1'b0;
    mark_address = {write_buffer_i, write_index_i};
    if (hold_serve) begin
      mark_write   = 1'b1;
      mark_value   = 1'b1;
      mark_address = hold_address_q[hold_index];
    end else if (write_valid_i) begin
      mark_write   = 1'b1;
    end
  end

  assign write_ready_o = !hold_serve;

  always_ff @(posedge clk_core_i) begin
    if (mark_write) mark_memory_q[mark_address] <= mark_value;
    if (scan_go) mark_read_q <= mark_memory_q[{scan_buffer_i, scan_index_i}];
    scan_mark_o <= mark_read_q;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      hold_q <= '0;
      lost_q <= 1'b0;
      for (int l = 0; l < int'(LANES); l++) hold_address_q[l] <= '0;
    end else begin
      if (hold_serve) hold_q[hold_index] <= 1'b0;
      for (int l = 0; l < int'(LANES); l++) begin
        if (mark_valid_i[l]) begin
          if (hold_q[l] && !(hold_serve && hold_index == 1'(l))) lost_q <= 1'b1;
          hold_q[l]         <= 1'b1;
          hold_address_q[l] <= {mark_buffer_i[l], mark_index_i[l]};
        end
      end
    end
  end

  assign mark_lost_o = lost_q;

endmodule
