// ------------------------------------------------------------------------------------------------
// tb_partial_store.sv : partial store with every slot complete and waiting
// Specification, section Lane scheduling, builders and normalizer (Partial store)
// ------------------------------------------------------------------------------------------------
// Each round sends the 16 cell results of all 192 slots, a slot at a time in a shuffled slot
// order and a result at a time on either port, while no complete slot is taken, so the queue of
// complete slots fills to its depth. It then checks the queue (192 slots in completion order and
// nothing more) and the four values of random cells. Rounds repeat, so the queue wraps.
// Plusargs: +rounds=N +seed=N.

module tb_partial_store;
  import surf_pkg::*;
  import sched_pkg::*;

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  cell_result_t [1:0]              result;
  logic [1:0]                      result_valid = '0;
  logic [1:0]                      result_ready;
  partial_slot_t                   complete_slot;
  logic                            complete_valid;
  logic                            complete_ready = 1'b0;
  partial_slot_t                   read_slot = '0;
  cell_index_t                     read_cell = '0;
  logic                            read_enable = 1'b0;
  logic [3:0][CELL_VALUE_BITS-1:0] read_value;

  partial_store dut (
    .clk_core_i       (clk),
    .rst_core_n_i     (rst_n),
    .result_i         (result),
    .result_valid_i   (result_valid),
    .result_ready_o   (result_ready),
    .complete_slot_o  (complete_slot),
    .complete_valid_o (complete_valid),
    .complete_ready_i (complete_ready),
    .read_slot_i      (read_slot),
    .read_cell_i      (read_cell),
    .read_enable_i    (read_enable),
    .read_value_o     (read_value)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  function automatic logic [CELL_VALUE_BITS-1:0] value_of(input int round, input int slot,
                                                          input int cell_n, input int k);
    return CELL_VALUE_BITS'(round * 7919 + slot * 131 + cell_n * 17 + k * 3 + 5);
  endfunction

  // Send one result on a port and wait until it is taken
  task automatic send(input int port, input int round, input int slot, input int cell_n);
    result[port].slot       = partial_slot_t'(slot);
    result[port].cell_index = cell_index_t'(cell_n);
    for (int k = 0; k < 4; k++) result[port].value[k] = value_of(round, slot, cell_n, k);
    result_valid[port] = 1'b1;
    do @(posedge clk); while (!result_ready[port]);
    #1 result_valid[port] = 1'b0;
  endtask

  int rounds = 3;
  int seed = 1;
  int order [PARTIAL_SLOTS];

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (PARTIAL_SLOTS + 4) @(posedge clk);

    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < int'(PARTIAL_SLOTS); s++) order[s] = s;
      for (int s = int'(PARTIAL_SLOTS) - 1; s > 0; s--) begin
        int j;
        int t;
        j = $urandom_range(s);
        t = order[s];
        order[s] = order[j];
        order[j] = t;
      end

      // Fill: no complete slot is taken
      for (int s = 0; s < int'(PARTIAL_SLOTS); s++) begin
        for (int c = 0; c < int'(CELLS); c++) send($urandom_range(1), round, order[s], c);
      end
      repeat (4) @(posedge clk);

      // Queue: every slot in completion order, then empty
      #1 complete_ready = 1'b1;
      for (int s = 0; s < int'(PARTIAL_SLOTS); s++) begin
        check(complete_valid, $sformatf("round %0d: queue empty after %0d slots", round, s));
        if (!complete_valid) break;
        check(complete_slot == partial_slot_t'(order[s]),
              $sformatf("round %0d: queue place %0d holds slot %0d, expected %0d", round, s,
                        complete_slot, order[s]));
        @(posedge clk);
        #1;
      end
      complete_ready = 1'b0;
      check(!complete_valid, $sformatf("round %0d: queue not empty after all slots", round));

      // Values of random cells
      for (int n = 0; n < 64; n++) begin
        int slot;
        int cell_n;
        slot   = $urandom_range(PARTIAL_SLOTS - 1);
        cell_n = $urandom_range(CELLS - 1);
        read_slot   = partial_slot_t'(slot);
        read_cell   = cell_index_t'(cell_n);
        read_enable = 1'b1;
        @(posedge clk);
        #1 read_enable = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        for (int k = 0; k < 4; k++) begin
          check(read_value[k] == value_of(round, slot, cell_n, k),
                $sformatf("round %0d: slot %0d cell %0d value %0d is %0h, expected %0h", round,
                          slot, cell_n, k, read_value[k], value_of(round, slot, cell_n, k)));
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
