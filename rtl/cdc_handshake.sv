// ------------------------------------------------------------------------------------------------
// cdc_handshake.sv : multi-bit event transfer by four-phase handshake
// ------------------------------------------------------------------------------------------------

// Specification, section Clocks, Crossings. The source holds the word while the request toggles
// across, so the destination samples a stable word. Throughput is one transfer per round trip of
// both synchronizers. The source takes a word only once the destination side has left reset
// (its alive flag, synchronized back), so no word waits in the hold register for a destination
// still in reset.
module cdc_handshake #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clk_src_i,
  input  logic             rst_src_n_i,
  input  logic             src_valid_i,
  output logic             src_ready_o,
  input  logic [WIDTH-1:0] src_data_i,

  input  logic             clk_dst_i,
  input  logic             rst_dst_n_i,
  output logic             dst_valid_o,
  output logic [WIDTH-1:0] dst_data_o
);

  logic             rst_src_both_n;
  logic             rst_dst_both_n;
  logic             dst_alive_q;
  logic             dst_alive_src;
  logic             request_q;
  logic             busy_q;
  logic [WIDTH-1:0] hold_q;
  logic             acknowledge_src;
  logic             request_dst;
  logic             request_seen_q;
  logic [WIDTH-1:0] data_q;
  logic             valid_q;

  // A reset of either side resets both, so no half-finished transfer survives it
  cdc_reset_sync u_reset_src (
    .clk_i         (clk_src_i),
    .rst_async_n_i (rst_src_n_i & rst_dst_n_i),
    .rst_sync_n_o  (rst_src_both_n)
  );

  cdc_reset_sync u_reset_dst (
    .clk_i         (clk_dst_i),
    .rst_async_n_i (rst_src_n_i & rst_dst_n_i),
    .rst_sync_n_o  (rst_dst_both_n)
  );

  // destination alive flag, seen by the source
  always_ff @(posedge clk_dst_i or negedge rst_dst_both_n) begin
    if (!rst_dst_both_n) dst_alive_q <= 1'b0;
    else                 dst_alive_q <= 1'b1;
  end

  cdc_sync_bits #(.WIDTH(1)) u_sync_dst_alive (
    .clk_dst_i   (clk_src_i),
    .rst_dst_n_i (rst_src_both_n),
    .data_i      (dst_alive_q),
    .data_o      (dst_alive_src)
  );

  // source side: the hold register follows the source word while no transfer is under way, so its
  // enable is the busy register alone and not the source's valid logic; the word of the cycle
  // that toggles the request is held until the acknowledge, and the destination reads the hold
  // register only after it has seen the toggle
  always_ff @(posedge clk_src_i or negedge rst_src_both_n) begin
    if (!rst_src_both_n) begin
      request_q <= 1'b0;
      busy_q    <= 1'b0;
      hold_q    <= '0;
    end else begin
      if (!busy_q) hold_q <= src_data_i;
      if (!busy_q && src_valid_i && dst_alive_src) begin
        request_q <= ~request_q;
        busy_q    <= 1'b1;
      end else if (busy_q && (acknowledge_src == request_q)) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign src_ready_o = !busy_q && dst_alive_src && rst_src_both_n;

  cdc_sync_bits #(.WIDTH(1)) u_sync_request (
    .clk_dst_i   (clk_dst_i),
    .rst_dst_n_i (rst_dst_both_n),
    .data_i      (request_q),
    .data_o      (request_dst)
  );

  // destination side
  always_ff @(posedge clk_dst_i or negedge rst_dst_both_n) begin
    if (!rst_dst_both_n) begin
      request_seen_q <= 1'b0;
      data_q         <= '0;
      valid_q        <= 1'b0;
    end else begin
      valid_q <= 1'b0;
      if (request_dst != request_seen_q) begin
        request_seen_q <= request_dst;
        data_q         <= hold_q;
        valid_q        <= 1'b1;
      end
    end
  end

  assign dst_valid_o = valid_q;
  assign dst_data_o  = data_q;

  cdc_sync_bits #(.WIDTH(1)) u_sync_acknowledge (
    .clk_dst_i   (clk_src_i),
    .rst_dst_n_i (rst_src_both_n),
    .data_i      (request_seen_q),
    .data_o      (acknowledge_src)
  );

endmodule
