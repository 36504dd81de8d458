// ------------------------------------------------------------------------------------------------
// sdram_model.sv : 256 Mbit x32 SDR SDRAM with timing checks
// ------------------------------------------------------------------------------------------------

// Four banks of 4096 rows and 512 columns, CAS latency 3, full-page or fixed bursts. Every
// violation prints one line starting with FAIL and counts in errors_o. The DQ pins are split:
// dq_i is the bus as the SDRAM sees it, dq_o with dq_oe_o is what it drives. Read data keep the
// old word for T_OH after a clock edge and hold the new one from T_AC, unknown between; with
// data_out_ps_i above zero every change happens at that one delay instead (a timing corner).
// dq_tag_o names the word on dq_o for sdram_capture_check: the time of the clock edge that took
// its column in ps, times two, plus one for the first word of a burst; zero while none.
`timescale 1ns/1ps
module sdram_model #(
  parameter real         T_CK     = 7.5,
  parameter real         T_AC     = 5.4,
  parameter real         T_OH     = 2.7,
  parameter real         T_RCD    = 20.0,
  parameter real         T_RP     = 20.0,
  parameter real         T_RAS    = 42.0,
  parameter real         T_RC     = 70.0,
  parameter real         T_RFC    = 70.0,
  parameter real         T_WR     = 15.0,
  parameter real         T_RRD    = 15.0,
  parameter int unsigned T_MRD    = 2,          // clocks
  parameter real         T_INIT   = 100_000.0,
  parameter int unsigned INIT_REFRESHES = 2,
  parameter real         T_REFI   = 64_000_000.0 / 8192.0,
  parameter int unsigned REFRESH_POSTPONE = 8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_i,
  output logic [31:0] dq_o,
  output logic        dq_oe_o,
  input  int unsigned data_out_ps_i,
  output longint unsigned dq_tag_o,

  // an SDRAM-domain reset of the controller is under way: re-initialization follows
  input  logic        reinit_i,

  output int unsigned errors_o,
  output longint unsigned read_beats_o,
  output longint unsigned write_beats_o,
  output longint unsigned refreshes_o,
  output longint unsigned cycles_o
);

  localparam int unsigned CL = 3;

  typedef enum logic [3:0] {
    CMD_NOP       = 4'b0111,
    CMD_ACTIVE    = 4'b0011,
    CMD_READ      = 4'b0101,
    CMD_WRITE     = 4'b0100,
    CMD_TERMINATE = 4'b0110,
    CMD_PRECHARGE = 4'b0010,
    CMD_REFRESH   = 4'b0001,
    CMD_MODE      = 4'b0000
  } cmd_e;

  // ----------------------------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------------------------
  logic [31:0] memory [0:(1 << 23) - 1];

  logic        bank_open [4];
  logic [11:0] bank_row [4];
  realtime     t_activate [4];
  realtime     t_precharge [4];
  realtime     t_write [4];
  realtime     t_activate_any;
  realtime     t_refresh;
  realtime     t_mode;
  realtime     t_power;
  realtime     t_ready;
  logic        powered;
  logic        initialized;
  logic        init_precharged;
  int unsigned init_refreshes;
  logic [11:0] mode;
  logic        refresh_check;
  longint unsigned refresh_count;
  logic        reinit_q;

  logic        burst_active;
  logic        burst_write;
  logic [1:0]  burst_bank;
  logic [11:0] burst_row;
  logic [8:0]  burst_column;
  int unsigned burst_left;

  logic        pipe_valid [CL-1];
  logic [31:0] pipe_data [CL-1];
  longint unsigned pipe_tag [CL-1];
  logic        launch_prev;

  int unsigned errors;
  int unsigned ignored;
  bit          trace;
  longint unsigned read_beats;
  longint unsigned write_beats;
  longint unsigned cycles;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b]   = 1'b0;
      bank_row[b]    = '0;
      t_activate[b]  = -1.0e9;
      t_precharge[b] = -1.0e9;
      t_write[b]     = -1.0e9;
    end
    for (int i = 0; i < CL - 1; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_data[i]  = '0;
      pipe_tag[i]   = 0;
    end
    t_activate_any  = -1.0e9;
    t_refresh       = -1.0e9;
    t_mode          = -1.0e9;
    t_power         = 0.0;
    t_ready         = 0.0;
    powered         = 1'b0;
    initialized     = 1'b0;
    init_precharged = 1'b0;
    init_refreshes  = 0;
    mode            = '0;
    refresh_check   = 1'b0;
    refresh_count   = 0;
    reinit_q        = 1'b0;
    burst_active    = 1'b0;
    burst_write     = 1'b0;
    burst_bank      = '0;
    burst_row       = '0;
    burst_column    = '0;
    burst_left      = 0;
    launch_prev     = 1'b0;
    errors          = 0;
    ignored         = 0;
    trace           = $test$plusargs("sdram_trace");
    read_beats      = 0;
    write_beats     = 0;
    cycles          = 0;
    dq_o            = '0;
    dq_oe_o         = 1'b0;
    dq_tag_o        = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL sdram %0t ns: %s", $realtime, message);
  endtask

  function automatic logic [22:0] index(input logic [1:0] bank, input logic [11:0] row,
                                         input logic [8:0] column);
    return {bank, row, column};
  endfunction

  function automatic int unsigned burst_length();
    case (mode[2:0])
      3'b000:  return 1;
      3'b001:  return 2;
      3'b010:  return 4;
      3'b011:  return 8;
      default: return 512;
    endcase
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Command decode on the rising clock edge
  // ----------------------------------------------------------------------------------------------
  always @(posedge clk) begin
    cmd_e        command;
    realtime     now;
    logic        launch;
    logic [31:0] launch_data;
    longint unsigned launch_tag;
    longint unsigned column_tag;
    logic        terminate;
    real         data_out;

    now        = $realtime;
    command    = cs_n ? CMD_NOP : cmd_e'({1'b0, ras_n, cas_n, we_n});
    column_tag = longint'(now * 1000.0) << 1;
    if (initialized) cycles++;

    if (!powered && cke) begin
      powered = 1'b1;
      t_power = now;
    end
    if (reinit_i && !reinit_q) begin
      refresh_check = 1'b0;
    end
    reinit_q = reinit_i;

    // Before CKE first rises the SDRAM registers no command. A two-state simulation of the
    // FPGA starts its registers at 0 rather than at their configuration values, so its pins can
    // show a command with CKE low in the first cycles of clk_sdr; it is counted, not executed.
    if (!powered && !cke && command != CMD_NOP) begin
      ignored++;
      if (ignored == 1) begin
        $display("sdram %0t ns: %s with CKE low before power-up ignored", $realtime,
                 command.name());
      end
      command = CMD_NOP;
    end
    if (!cke && command != CMD_NOP) fail("command with CKE low");
    if (trace && command != CMD_NOP) begin
      $display("sdram %0t ns: %s bank %0d a %h dq %h dqm %b", $realtime, command.name(), ba, a,
               dq_i, dqm);
    end

    // read data leave CL-1 edges after their column was taken
    launch      = pipe_valid[CL-2];
    launch_data = pipe_data[CL-2];
    launch_tag  = pipe_tag[CL-2];
    for (int i = CL - 2; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_data[i]  = pipe_data[i-1];
      pipe_tag[i]   = pipe_tag[i-1];
    end
    pipe_valid[0] = 1'b0;

    // burst cut by this edge's command
    terminate = (command == CMD_TERMINATE || command == CMD_READ || command == CMD_WRITE)
                || (command == CMD_PRECHARGE && (a[10] || ba == burst_bank));
    if (burst_active && terminate) burst_active = 1'b0;

    // running burst
    if (burst_active) begin
      if (burst_write) begin
        if (launch || launch_prev) fail("write data while read data are on the bus");
        for (int n = 0; n < 4; n++) begin
          if (!dqm[n]) begin
            memory[index(burst_bank, burst_row, burst_column)][8*n +: 8] = dq_i[8*n +: 8];
          end
        end
        t_write[burst_bank] = now;
        write_beats++;
      end else begin
        pipe_valid[0] = 1'b1;
        pipe_data[0]  = memory[index(burst_bank, burst_row, burst_column)];
        pipe_tag[0]   = column_tag;
        read_beats++;
      end
      burst_column = burst_column + 9'd1;
      burst_left--;
      if (burst_left == 0) burst_active = 1'b0;
    end

    // checks and new state
    if (powered && !initialized && command != CMD_NOP && !init_precharged
        && (now - t_power) < T_INIT - 0.001) begin
      fail($sformatf("first command %0.1f ns after power-up, %0.1f ns needed",
                     now - t_power, T_INIT));
    end

    case (command)
      CMD_ACTIVE: begin
        if (!initialized) fail("ACTIVE before initialization");
        if (bank_open[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
        if (now - t_precharge[ba] < T_RP - 0.001) fail($sformatf("tRP, bank %0d", ba));
        if (now - t_activate[ba] < T_RC - 0.001) fail($sformatf("tRC, bank %0d", ba));
        if (now - t_activate_any < T_RRD - 0.001) fail("tRRD");
        if (now - t_refresh < T_RFC - 0.001) fail("tRFC before ACTIVE");
        if (now - t_mode < T_MRD * T_CK - 0.001) fail("tMRD before ACTIVE");
        bank_open[ba]  = 1'b1;
        bank_row[ba]   = a;
        t_activate[ba] = now;
        t_activate_any = now;
      end

      CMD_READ, CMD_WRITE: begin
        if (!initialized) fail("READ or WRITE before initialization");
        if (!bank_open[ba]) fail($sformatf("READ or WRITE to idle bank %0d", ba));
        if (now - t_activate[ba] < T_RCD - 0.001) fail($sformatf("tRCD, bank %0d", ba));
        if (a[10]) fail("auto precharge is not used by this controller");
        if (command == CMD_WRITE && (launch || launch_prev)) begin
          fail("WRITE while read data are on the bus");
        end
        burst_active = 1'b1;
        burst_write  = (command == CMD_WRITE);
        burst_bank   = ba;
        burst_row    = bank_row[ba];
        burst_column = a[8:0];
        burst_left   = burst_length();
        if (burst_write) begin
          for (int n = 0; n < 4; n++) begin
            if (!dqm[n]) begin
              memory[index(burst_bank, burst_row, burst_column)][8*n +: 8] = dq_i[8*n +: 8];
            end
          end
          t_write[ba] = now;
          write_beats++;
        end else begin
          pipe_valid[0] = 1'b1;
          pipe_data[0]  = memory[index(burst_bank, burst_row, burst_column)];
          pipe_tag[0]   = column_tag | 1;
          read_beats++;
        end
        burst_column = burst_column + 9'd1;
        burst_left--;
        if (burst_left == 0) burst_active = 1'b0;
      end

      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++) begin
          if (a[10] || ba == 2'(b)) begin
            if (bank_open[b]) begin
              if (now - t_activate[b] < T_RAS - 0.001) fail($sformatf("tRAS, bank %0d", b));
              if (now - t_write[b] < T_WR - 0.001) fail($sformatf("tWR, bank %0d", b));
            end
            bank_open[b]   = 1'b0;
            t_precharge[b] = now;
          end
        end
        if (!initialized && a[10]) begin
          init_precharged = 1'b1;
          init_refreshes  = 0;
        end
      end

      CMD_REFRESH: begin
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b]) fail($sformatf("REFRESH with bank %0d open", b));
          if (now - t_precharge[b] < T_RP - 0.001) fail("tRP before REFRESH");
        end
        if (now - t_refresh < T_RFC - 0.001) fail("tRFC between REFRESH");
        if (!initialized && !init_precharged) fail("REFRESH before PRECHARGE ALL in init");
        t_refresh = now;
        if (!initialized) init_refreshes++;
        else              refresh_count++;
      end

      CMD_MODE: begin
        for (int b = 0; b < 4; b++) begin
          if (bank_open[b]) fail("MODE with a bank open");
          if (now - t_precharge[b] < T_RP - 0.001) fail("tRP before MODE");
        end
        if (now - t_refresh < T_RFC - 0.001) fail("tRFC before MODE");
        if (!initialized && init_refreshes < INIT_REFRESHES) begin
          fail($sformatf("MODE after %0d init refreshes, %0d needed", init_refreshes,
                         INIT_REFRESHES));
        end
        if (a[6:4] != 3'(CL)) fail($sformatf("CAS latency %0d set, model has %0d", a[6:4], CL));
        if (a[3]) fail("interleaved burst set");
        if (a[11:7] != '0 || ba != 2'b00) begin
          fail($sformatf("LOAD MODE with reserved bits set: bank %0d a %h", ba, a));
        end
        mode          = a;
        t_mode        = now;
        initialized   = 1'b1;
        refresh_check = 1'b1;
        refresh_count = 0;
        t_ready       = now;
      end

      CMD_TERMINATE, CMD_NOP: ;

      default: fail($sformatf("unknown command %b", command));
    endcase

    // refresh rate: no more than REFRESH_POSTPONE refreshes overdue
    if (refresh_check) begin
      if (longint'((now - t_ready) / T_REFI) > longint'(refresh_count + REFRESH_POSTPONE)) begin
        fail($sformatf("refresh overdue: %0d done, %0d due", refresh_count,
                       longint'((now - t_ready) / T_REFI)));
        refresh_check = 1'b0;
      end
    end

    // read data out: old data held for tOH, new data valid after tAC, or every change at the
    // corner's delay
    data_out = real'(data_out_ps_i) / 1000.0;
    if (data_out_ps_i != 0) begin
      if (launch) begin
        dq_oe_o  <= #(data_out) 1'b1;
        dq_o     <= #(data_out) launch_data;
        dq_tag_o <= #(data_out) launch_tag;
      end else if (launch_prev) begin
        dq_o     <= #(data_out) 'x;
        dq_oe_o  <= #(data_out) 1'b0;
        dq_tag_o <= #(data_out) 0;
      end
    end else if (launch) begin
      dq_oe_o  <= #(T_OH) 1'b1;
      dq_o     <= #(T_OH) 'x;
      dq_tag_o <= #(T_OH) 0;
      dq_o     <= #(T_AC) launch_data;
      dq_tag_o <= #(T_AC) launch_tag;
    end else if (launch_prev) begin
      dq_o     <= #(T_OH) 'x;
      dq_tag_o <= #(T_OH) 0;
      dq_oe_o  <= #(T_AC) 1'b0;
    end
    launch_prev = launch;
  end

  assign errors_o      = errors;
  assign read_beats_o  = read_beats;
  assign write_beats_o = write_beats;
  assign refreshes_o   = refresh_count;
  assign cycles_o      = cycles;

endmodule
