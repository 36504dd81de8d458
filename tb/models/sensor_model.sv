// ------------------------------------------------------------------------------------------------
// sensor_model.sv : triggered parallel image sensor with fault injection
// ------------------------------------------------------------------------------------------------

// A 640 x FRAME_LINES sensor. Each trigger rising edge starts a frame unless one is still being
// read out; either way it counts, and the frame's pixels are a function of the camera, that
// trigger's number, the line and the column (pixel()). FV, LV and D change on the falling
// PCLK edge. The fault in fault_i when a trigger arrives applies to that frame. The clock
// period starts at PCLK_PERIOD; a testbench may write pclk_period to move the clock off it.
`timescale 1ns/1ps
module sensor_model #(
  parameter int unsigned CAMERA      = 0,
  parameter int unsigned FRAME_LINES = 480,
  parameter real         PCLK_PERIOD = 41.667
) (
  input  logic        trigger_i,
  input  int unsigned fault_i,
  input  int unsigned h_blank_i,        // PCLK cycles between lines
  input  int unsigned v_front_i,        // PCLK cycles from the trigger to FV
  input  int unsigned stop_cycles_i,    // length of a clock stop, PCLK periods
  input  int unsigned stuck_cycles_i,   // FV held high after the last line

  output logic        pclk_o,
  output logic        fv_o,
  output logic        lv_o,
  output logic [7:0]  d_o,
  output int unsigned triggers_o,
  output int unsigned frames_o
);

  localparam int unsigned FAULT_NONE        = 0;
  localparam int unsigned FAULT_CLOCK_STOP  = 1;
  localparam int unsigned FAULT_SHORT_LINE  = 2;
  localparam int unsigned FAULT_LONG_LINE   = 3;
  localparam int unsigned FAULT_SHORT_FRAME = 4;
  localparam int unsigned FAULT_LONG_FRAME  = 5;
  localparam int unsigned FAULT_FV_STUCK    = 6;
  localparam int unsigned FAULT_MISSED      = 7;

  localparam int unsigned FAULT_LINE    = 5;      // line that gets the line faults
  localparam int unsigned STOP_LINE     = 10;     // line after which the clock stops
  localparam int unsigned FV_TO_LV      = 20;
  localparam int unsigned LV_TO_FV      = 20;

  logic        pclk;
  logic        stopped;
  real         pclk_period = PCLK_PERIOD;
  logic        busy;
  int unsigned triggers;
  int unsigned frames;
  int unsigned start_seed;
  int unsigned start_fault;
  event        start_frame;

  // ----------------------------------------------------------------------------------------------
  // Pixel pattern
  // ----------------------------------------------------------------------------------------------
  function automatic logic [7:0] pixel(input int unsigned camera, input int unsigned seed,
                                       input int unsigned line, input int unsigned column);
    logic [31:0] x;
    x = (32'(camera) << 28) ^ (32'(seed) << 18) ^ (32'(line) << 9) ^ 32'(column);
    x = x * 32'd2654435761;
    return x[31:24] ^ x[15:8];
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Pixel clock
  // ----------------------------------------------------------------------------------------------
  initial begin
    pclk    = 1'b0;
    stopped = 1'b0;
    forever begin
      #(pclk_period / 2.0);
      if (!stopped) pclk = !pclk;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Trigger
  // ----------------------------------------------------------------------------------------------
  initial begin
    busy     = 1'b0;
    triggers = 0;
  end

  always @(posedge trigger_i) begin
    triggers++;
    if (!busy) begin
      busy        = 1'b1;
      start_seed  = triggers - 1;
      start_fault = fault_i;
      ->start_frame;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Frame readout
  // ----------------------------------------------------------------------------------------------
  initial begin
    int unsigned seed;
    int unsigned fault;
    int unsigned lines;
    int unsigned width;

    fv_o   = 1'b0;
    lv_o   = 1'b0;
    d_o    = '0;
    frames = 0;
    forever begin
      @(start_frame);
      seed  = start_seed;
      fault = start_fault;
      if (fault != FAULT_MISSED) begin
        repeat (v_front_i) @(negedge pclk);
        fv_o = 1'b1;
        repeat (FV_TO_LV) @(negedge pclk);

        lines = FRAME_LINES;
        if (fault == FAULT_SHORT_FRAME) lines = FRAME_LINES - 2;
        if (fault == FAULT_LONG_FRAME)  lines = FRAME_LINES + 2;
        for (int unsigned line = 0; line < lines; line++) begin
          width = 640;
          if (fault == FAULT_SHORT_LINE && line == FAULT_LINE) width = 600;
          if (fault == FAULT_LONG_LINE && line == FAULT_LINE)  width = 650;
          for (int unsigned column = 0; column < width; column++) begin
            @(negedge pclk);
            lv_o = 1'b1;
            d_o  = pixel(CAMERA, seed, line, column);
          end
          @(negedge pclk);
          lv_o = 1'b0;
          d_o  = '0;
          if (fault == FAULT_CLOCK_STOP && line == STOP_LINE) begin
            stopped = 1'b1;
            #(pclk_period * real'(stop_cycles_i));
            stopped = 1'b0;
          end
          repeat (h_blank_i - 1) @(negedge pclk);
        end

        repeat (LV_TO_FV) @(negedge pclk);
        if (fault == FAULT_FV_STUCK) repeat (stuck_cycles_i) @(negedge pclk);
        fv_o = 1'b0;
        frames++;
      end
      busy = 1'b0;
    end
  end

  assign pclk_o     = pclk;
  assign triggers_o = triggers;
  assign frames_o   = frames;

endmodule
