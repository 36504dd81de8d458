// ------------------------------------------------------------------------------------------------
// DP16KD.sv : behavioural 18 Kbit dual-port block RAM for netlist simulation only
// ------------------------------------------------------------------------------------------------

// The ECP5 cell library of yosys declares DP16KD as a black box, so the synthesized netlist gets
// its block RAMs from this model. It covers what the synthesis maps: no output register
// (REGMODE NOREG), port widths 1, 2, 4, 9, 18 and 36 (36 bits: port A writes DIB:DIA, port B
// reads DOB:DOA), chip select decoding, clock inversion, the three write modes and a synchronous
// or asynchronous reset of the read latch (a synchronous reset overrides the clock enable).
// Layout: 1024 rows of 18 bits, INITVAL_xx holds rows 16 xx to 16 xx + 15 at 20 bits a row.
// A 36-bit word w is rows 2 w (DIA) and 2 w + 1 (DIB). In 18-bit mode AD[13:4] selects the row
// and AD[1:0] enable the writes of bits 8:0 and 17:9; in 36-bit mode AD[13:5] selects the word
// and AD[3:0] enable its four 9-bit groups. Narrower ports address the 9-bit halves of a row
// (AD[3]) and, below 9 bits, their low 8 bits (AD[2:0]); bits 8 and 17 hold no 1, 2 or 4-bit
// word. A parameter set outside this list stops the elaboration. A port's own read at the edge
// of its write follows the write mode; a read of a row that the other port writes at the same
// time returns the old or the new contents by the simulator's order of the two ports (the model
// does not decide this collision).
// No variable of the model takes non-blocking assignments from more than one process: the array
// takes its writes as blocking assignments and each port has its own read latch. Verilator 5.046
// evaluates these processes in its 'act' region when the netlist's logic makes them feed a trigger,
// and clears the pending non-blocking updates of a variable whenever a trigger of any process
// assigning it fires anew; when the two ports' clocks rise at one time and reach the model in
// successive 'act' iterations (a PLL clock, then a forced board clock), a shared non-blocking array
// or latch loses the first port's update. The device has no such loss.
`timescale 1ps / 1ps
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED",
  parameter string INIT_DATA           = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
               DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
               ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
               DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
               ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
               DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
               DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam int unsigned ROWS = 1024;

  // ----------------------------------------------------------------------------------------------
  // Configuration checks
  // ----------------------------------------------------------------------------------------------
  function automatic bit width_ok(int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  function automatic bit mode_ok(string mode);
    return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
  endfunction

  // chip select value of a CSDECODE string "0bxyz"
  function automatic logic [2:0] decode(string text);
    logic [2:0] value;
    value = '0;
    for (int i = 0; i < 3; i++) value[2 - i] = text.getc(2 + i) == "1";
    return value;
  endfunction

  initial begin
    if (!width_ok(DATA_WIDTH_A) || !width_ok(DATA_WIDTH_B)
        || (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)) begin
      $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    end
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin
      $fatal(1, "DP16KD %m: output register not modelled");
    end
    if (!mode_ok(WRITEMODE_A) || !mode_ok(WRITEMODE_B)) begin
      $fatal(1, "DP16KD %m: write modes %s and %s not modelled", WRITEMODE_A, WRITEMODE_B);
    end
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC") begin
      $fatal(1, "DP16KD %m: reset mode %s not modelled", RESETMODE);
    end
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV")) begin
      $fatal(1, "DP16KD %m: clock selection %s, %s not modelled", CLKAMUX, CLKBMUX);
    end
    if (CSDECODE_A.len() != 5 || CSDECODE_B.len() != 5) begin
      $fatal(1, "DP16KD %m: chip select decoding %s, %s not modelled", CSDECODE_A, CSDECODE_B);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Array and its initial contents
  // ----------------------------------------------------------------------------------------------
  localparam logic [319:0] INIT [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  logic [17:0] memory [ROWS];

  initial begin
    for (int r = 0; r < int'(ROWS); r++) memory[r] = INIT[r / 16][20 * (r % 16) +: 18];
  end

  // Bit position of the low bit of a port word below 18 bits within its row
  function automatic int unsigned offset(int width, logic [13:0] address);
    case (width)
      9:       return 9 * 32'(address[3]);
      4:       return 9 * 32'(address[3]) + 4 * 32'(address[2]);
      2:       return 9 * 32'(address[3]) + 4 * 32'(address[2]) + 2 * 32'(address[1]);
      1:       return 9 * 32'(address[3]) + 32'(address[2:0]);
      default: return 0;
    endcase
  endfunction

  // The word a port addresses, low bits first (36 bits: row 2 w, then row 2 w + 1)
  function automatic logic [35:0] fetch(int width, logic [13:0] address);
    logic [35:0] word;
    word = '0;
    if (width == 36) begin
      word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
    end else begin
      for (int i = 0; i < width; i++) word[i] = memory[address[13:4]][offset(width, address) + i];
    end
    return word;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Ports: index 0 is port A, 1 is port B
  // ----------------------------------------------------------------------------------------------
  localparam int    WIDTH [2] = '{DATA_WIDTH_A, DATA_WIDTH_B};
  localparam string MODE [2]  = '{WRITEMODE_A, WRITEMODE_B};

  logic [17:0] di_a;
  logic [17:0] di_b;
  logic [13:0] address [2];
  logic [35:0] data [2];
  logic        clock [2];
  logic        enable [2];
  logic        write [2];
  logic        reset [2];

  assign di_a       = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
                       DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign di_b       = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                       DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                       ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                       ADB1, ADB0};
  // a 36-bit write port takes DIB:DIA
  assign data[0]    = {di_b, di_a};
  assign data[1]    = {18'd0, di_b};
  assign clock[0]   = (CLKAMUX == "INV") ? !CLKA : CLKA;
  assign clock[1]   = (CLKBMUX == "INV") ? !CLKB : CLKB;
  assign enable[0]  = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  assign enable[1]  = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  assign write[0]   = WEA;
  assign write[1]   = WEB;
  assign reset[0]   = RSTA;
  assign reset[1]   = RSTB;

  // Each port's edge: the write (with byte enables at 18 and 36 bits) and the read latch by the
  // write mode; the reset clears the latch whatever the clock enable
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [35:0] old_word;
    logic [35:0] new_word;
    logic [35:0] latch_q;

    always_comb begin
      old_word = fetch(WIDTH[p], address[p]);
      new_word = old_word;
      if (WIDTH[p] == 36) begin
        for (int g = 0; g < 4; g++) begin
          if (address[p][g]) new_word[9 * g +: 9] = data[p][9 * g +: 9];
        end
      end else if (WIDTH[p] == 18) begin
        for (int g = 0; g < 2; g++) begin
          if (address[p][g]) new_word[9 * g +: 9] = data[p][9 * g +: 9];
        end
      end else begin
        new_word = data[p] & ((36'd1 << WIDTH[p]) - 36'd1);
      end
    end

    initial latch_q = '0;

    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clock[p] or posedge reset[p]) begin
        if (reset[p])       latch_q <= '0;
        else if (enable[p]) update();
      end
    end else begin : g_sync
      always @(posedge clock[p]) begin
        if (reset[p])       latch_q <= '0;
        else if (enable[p]) update();
      end
    end

    task automatic update();
      if (write[p]) begin
        if (WIDTH[p] == 36) begin
          memory[{address[p][13:5], 1'b0}] = new_word[17:0];
          memory[{address[p][13:5], 1'b1}] = new_word[35:18];
        end else if (WIDTH[p] == 18) begin
          memory[address[p][13:4]] = new_word[17:0];
        end else begin
          for (int i = 0; i < WIDTH[p]; i++) begin
            memory[address[p][13:4]][offset(WIDTH[p], address[p]) + i] = data[p][i];
          end
        end
      end
      if (!write[p] || MODE[p] == "READBEFOREWRITE") latch_q <= old_word;
      else if (MODE[p] == "WRITETHROUGH")            latch_q <= new_word;
    endtask
  end

  // A 36-bit read port drives both output buses; a 36-bit write port reads nothing
  always_comb begin
    if (DATA_WIDTH_B == 36) begin
      {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
       DOB3, DOB2, DOB1, DOB0} = g_port[1].latch_q[35:18];
      {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
       DOA3, DOA2, DOA1, DOA0} = g_port[1].latch_q[17:0];
    end else begin
      {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
       DOB3, DOB2, DOB1, DOB0} = g_port[1].latch_q[17:0];
      {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
       DOA3, DOA2, DOA1, DOA0} = (DATA_WIDTH_A == 36) ? 18'd0 : g_port[0].latch_q[17:0];
    end
  end

endmodule
