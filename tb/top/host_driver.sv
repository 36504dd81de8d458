// ------------------------------------------------------------------------------------------------
// host_driver.sv : scenario-driven host and bridge bus packet recorder
// ------------------------------------------------------------------------------------------------

// Plays the command file <dir>/scenario.txt through the bridge's host side and records every
// packet that crosses the bridge pins in <dir>/trace.txt, with the time of its last word in ns.
// Trace lines: 'O t w0 w1 ..' outbound packet, 'I t0 t1 n w0 w1' inbound packet (first and last
// word times, word count, two header words), 'C t command' command started, 'T t text' a wait
// that timed out, 'X t text' a protocol fault seen at the pins, 'K t text' a packet cut by a
// reset of the bridge side, 'G t n' the n-th trigger pulse, 'P t text' an observation of the
// testbench. Besides the host, it drives the board reset (ext_reset), marks the window in which
// the testbench takes the pins' idle values (pins_idle), holds and starts the cameras' pixel
// clocks (pclk_hold, from time 0 with +pclk_hold=<mask>), waits for a sensor's place in its
// frame (wait_pclk) and stands the bus, the bridge full, at a chosen word of a replayed line
// (stall_replay). Specification, section Data formats.
`timescale 1ns/1ps
module host_driver #(
  parameter int unsigned FRAME_LINES = 64
) (
  input  logic               clk_ft_i,

  // bridge pins, observed
  input  logic [31:0]        ft_data_i,
  input  logic               ft_txe_n_i,
  input  logic               ft_rxf_n_i,
  input  logic               ft_wr_n_i,
  input  logic               ft_rd_n_i,
  input  logic               ft_oe_n_i,

  // bridge host side
  output logic               host_valid_o,
  output logic [31:0]        host_data_o,
  input  logic               host_ready_i,
  output logic               stall_o,

  // testbench controls
  input  int unsigned        triggers_i,
  input  logic [7:0]         probe_i,
  output int unsigned        fault_o [4],
  output int unsigned        stop_cycles_o [4],
  output int unsigned        stuck_cycles_o [4],
  input  int unsigned        sensor_seed_i [4],
  input  int unsigned        sensor_count_i [4],
  output logic [3:0]         pclk_hold_o,
  output logic               reinit_o,
  output logic               ext_reset_o,
  output logic               pins_idle_o,
  output logic               done_o
);

  localparam int unsigned LINE_WORDS = 162;

  string       directory;
  int          trace;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    trace = $fopen({directory, "/trace.txt"}, "w");
    if (trace == 0) begin
      $display("FAIL cannot open %s/trace.txt", directory);
      $finish;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Outbound packets at the pins
  // ----------------------------------------------------------------------------------------------
  logic [31:0] out_words [LINE_WORDS];
  int unsigned out_count;
  int unsigned out_length;

  bit          frame_complete [int unsigned];     // camera * 65536 + frame
  int unsigned replay_lines [int unsigned];
  int unsigned live_frame [4];
  int unsigned last_line [4];
  bit          live_seen [4];
  int unsigned list_done_count;
  int unsigned reg_data_count;
  int unsigned event_count;
  logic [31:0] last_words [2];                     // header words of the last whole packet

  function automatic int unsigned packet_length(input logic [7:0] kind);
    unique case (kind)
      8'h01:   return LINE_WORDS;
      8'h02:   return 21;
      8'h03,
      8'h04,
      8'h05:   return 2;
      default: return 0;
    endcase
  endfunction

  // frame a lies after frame b, modulo 2^16
  function automatic bit frame_after(input int unsigned a, input int unsigned b);
    int unsigned distance;
    distance = (a - b) & 32'hFFFF;
    return distance != 0 && distance < 32768;
  endfunction

  task automatic outbound_done();
    int unsigned camera;
    int unsigned frame;
    int unsigned line;
    $fwrite(trace, "O %0.3f", $realtime);
    for (int unsigned i = 0; i < out_length; i++) $fwrite(trace, " %08h", out_words[i]);
    $fwrite(trace, "\n");
    last_words[0] = out_words[0];
    last_words[1] = out_words[1];

    unique case (out_words[0][31:24])
      8'h01: begin
        camera = 32'(out_words[0][17:16]);
        line   = 32'(out_words[0][15:0]);
        frame  = 32'(out_words[1][15:0]);
        if (out_words[0][19]) begin
          if (!replay_lines.exists(camera * 65536 + frame)) begin
            replay_lines[camera * 65536 + frame] = 0;
          end
          replay_lines[camera * 65536 + frame] = replay_lines[camera * 65536 + frame] + 1;
        end else begin
          if (line == FRAME_LINES - 1) frame_complete[camera * 65536 + frame] = 1'b1;
          live_frame[camera] = frame;
          live_seen[camera]  = 1'b1;
          last_line[camera]  = line;
        end
      end
      8'h03:   list_done_count++;
      8'h04:   reg_data_count++;
      8'h05:   event_count++;
      default: ;
    endcase
  endtask

  // A reset of the bridge side cuts the packet under way; the next word is a header
  always @(posedge probe_i[0]) begin
    if (out_count != 0) begin
      $fwrite(trace, "K %0.3f outbound packet 0x%08h cut after %0d of %0d words\n", $realtime,
              out_words[0], out_count, out_length);
      out_count = 0;
    end
    if (in_count != 0) begin
      $fwrite(trace, "K %0.3f inbound packet 0x%08h cut after %0d words\n", $realtime,
              in_header[0], in_count);
      inbound_close();
    end
  end

  // Words are taken on an edge where WR_N and TXE_N are both low
  always @(posedge clk_ft_i) begin
    if (!ft_wr_n_i && !ft_txe_n_i) begin
      if (out_count == 0) begin
        out_length = packet_length(ft_data_i[31:24]);
        if (out_length == 0) begin
          $fwrite(trace, "X %0.3f outbound word %08h is not a packet header\n", $realtime,
                  ft_data_i);
        end
      end
      if (out_length != 0) begin
        out_words[out_count] = ft_data_i;
        out_count++;
        if (out_count == out_length) begin
          outbound_done();
          out_count = 0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Inbound packets at the pins
  // ----------------------------------------------------------------------------------------------
  logic [31:0] in_header [2];
  int unsigned in_count;
  int unsigned in_length;
  realtime     in_start;
  bit          in_cut;

  function automatic int unsigned inbound_length(input logic [7:0] kind,
                                                 input logic [15:0] count);
    unique case (kind)
      8'h10:   return 2 + 2 * 32'(count);
      8'h20:   return 2;
      8'h21:   return 1;
      8'h30:   return 2;
      default: return 0;
    endcase
  endfunction

  task automatic inbound_close();
    $fwrite(trace, "I %0.3f %0.3f %0d %08h %08h\n", in_start, $realtime, in_count, in_header[0],
            in_header[1]);
    in_count = 0;
  endtask

  // Words are read on an edge where OE_N, RD_N and RXF_N are all low
  always @(posedge clk_ft_i) begin
    if (in_cut && in_count != 0) inbound_close();
    in_cut = 1'b0;
    if (!ft_oe_n_i && !ft_rd_n_i && !ft_rxf_n_i) begin
      crossed++;
      if (in_count == 0) begin
        in_length = inbound_length(ft_data_i[31:24], ft_data_i[15:0]);
        in_start  = $realtime;
        in_header[1] = '0;
        if (in_length == 0) begin
          $fwrite(trace, "X %0.3f inbound word %08h is not a packet header\n", $realtime,
                  ft_data_i);
        end
      end
      if (in_length != 0) begin
        if (in_count < 2) in_header[in_count] = ft_data_i;
        in_count++;
        if (in_count == in_length) inbound_close();
      end
    end
  end

  // a testbench observation for the trace
  task automatic note(input string text);
    $fwrite(trace, "P %0.3f %s\n", $realtime, text);
  endtask

  // trigger pulses seen at the camera trigger pin
  always @(triggers_i) $fwrite(trace, "G %0.3f %0d\n", $realtime, triggers_i);

  // a sensor fault applies to the frame of the next trigger only
  always @(triggers_i) begin
    #1ns;
    for (int c = 0; c < 4; c++) fault_o[c] = 0;
  end

  // ----------------------------------------------------------------------------------------------
  // Host side of the bridge
  // ----------------------------------------------------------------------------------------------
  initial begin
    out_count       = 0;
    out_length      = 0;
    list_done_count = 0;
    last_words[0]   = '0;
    last_words[1]   = '0;
    reg_data_count  = 0;
    event_count     = 0;
    in_count        = 0;
    in_length       = 0;
    in_cut          = 1'b0;
    pushed          = 0;
    crossed         = 0;
    host_valid_o    = 1'b0;
    host_data_o     = '0;
    stall_o      = 1'b0;
    reinit_o     = 1'b0;
    ext_reset_o  = 1'b0;
    pins_idle_o  = 1'b0;
    done_o       = 1'b0;
    if (!$value$plusargs("pclk_hold=%h", pclk_hold_o)) pclk_hold_o = '0;
    for (int c = 0; c < 4; c++) begin
      fault_o[c]        = 0;
      stop_cycles_o[c]  = 24_000;
      stuck_cycles_o[c] = 0;
      live_frame[c]     = 0;
      last_line[c]      = 0;
      live_seen[c]      = 1'b0;
    end
  end

  // Called between clock edges. The bridge takes the word on an edge where ready was high
  // before it; valid and data change 1 ns after an edge so that no process sees a race.
  int unsigned pushed;
  int unsigned crossed;

  task automatic push(input logic [31:0] word);
    bit ready;
    host_valid_o = 1'b1;
    host_data_o  = word;
    forever begin
      ready = host_ready_i;
      @(posedge clk_ft_i);
      #1ns;
      if (ready) break;
    end
    pushed++;
    host_valid_o = 1'b0;
  endtask

  task automatic send_file(input string name, input int limit);
    int          fd;
    int          items;
    int          sent;
    logic [31:0] word;
    fd = $fopen({directory, "/", name}, "r");
    if (fd == 0) begin
      $fwrite(trace, "T %0.3f cannot open %s\n", $realtime, name);
      return;
    end
    sent = 0;
    while (limit < 0 || sent < limit) begin
      items = $fscanf(fd, "%h", word);
      if (items != 1) break;
      push(word);
      sent++;
    end
    $fclose(fd);
  endtask

  // ----------------------------------------------------------------------------------------------
  // Waits: each returns when its condition holds or logs a time-out
  // ----------------------------------------------------------------------------------------------
  function automatic bit frame_reached(input int unsigned camera, input int unsigned frame);
    if (frame_complete.exists(camera * 65536 + frame)) return 1'b1;
    return live_seen[camera] && frame_after(live_frame[camera], frame);
  endfunction

  // header words of a replayed line of the camera and frame
  function automatic bit replay_header(input logic [31:0] word0, input logic [31:0] word1,
                                       input int unsigned camera, input int unsigned frame);
    return word0[31:24] == 8'h01 && word0[19] && 32'(word0[17:16]) == camera
           && 32'(word1[15:0]) == (frame & 32'hFFFF);
  endfunction

  // The bus stands where stall_replay wants it: a replayed line of the camera and frame with
  // first to last of its words across the pins, or, with first and last 0, such a line whole
  // and no word of the next packet across
  function automatic bit replay_stand(input int unsigned camera, input int unsigned frame,
                                      input int unsigned first, input int unsigned last);
    if (first == 0 && last == 0) begin
      return out_count == 0 && replay_header(last_words[0], last_words[1], camera, frame);
    end
    return out_count >= 2 && out_count >= first && out_count <= last
           && replay_header(out_words[0], out_words[1], camera, frame);
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Scenario player
  // ----------------------------------------------------------------------------------------------
  initial begin
    int          fd;
    int          items;
    string       text;
    string       command;
    string       name;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    logic [15:0] address;
    logic [31:0] data;
    realtime     limit;
    bit          ok;

    fd = $fopen({directory, "/scenario.txt"}, "r");
    if (fd == 0) begin
      $fwrite(trace, "T %0.3f cannot open scenario.txt\n", $realtime);
      done_o = 1'b1;
    end else begin
      while ($fgets(text, fd) != 0) begin
        items = $sscanf(text, "%s", command);
        if (items != 1 || command.len() == 0 || command.substr(0, 0) == "#") continue;
        @(negedge clk_ft_i);
        $fwrite(trace, "C %0.3f %s", $realtime, text);
        a = 0; b = 0; c = 0; d = 0; e = 0;

        if (command == "finish") begin
          break;

        end else if (command == "wait_ns") begin
          items = $sscanf(text, "%s %d", command, a);
          #(real'(a) * 1.0ns);

        end else if (command == "wait_frame") begin
          items = $sscanf(text, "%s %d %d %d", command, a, b, c);
          limit = $realtime + real'(c) * 1.0ns;
          while (!frame_reached(a, b) && $realtime < limit) @(posedge clk_ft_i);
          if (!frame_reached(a, b)) begin
            $fwrite(trace, "T %0.3f wait_frame camera %0d frame %0d\n", $realtime, a, b);
          end

        end else if (command == "wait_line") begin
          items = $sscanf(text, "%s %d %d %d %d", command, a, b, c, d);
          limit = $realtime + real'(d) * 1.0ns;
          ok = 1'b0;
          while (!ok && $realtime < limit) begin
            @(posedge clk_ft_i);
            ok = live_seen[a] && (frame_after(live_frame[a], b)
                                  || (live_frame[a] == b && last_line[a] >= c));
          end
          if (!ok) begin
            $fwrite(trace, "T %0.3f wait_line camera %0d frame %0d line %0d\n", $realtime, a,
                    b, c);
          end

        end else if (command == "wait_done") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          limit = $realtime + real'(b) * 1.0ns;
          while (list_done_count < a && $realtime < limit) @(posedge clk_ft_i);
          if (list_done_count < a) begin
            $fwrite(trace, "T %0.3f wait_done %0d of %0d\n", $realtime, list_done_count, a);
          end

        end else if (command == "wait_replies") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          limit = $realtime + real'(b) * 1.0ns;
          while (reg_data_count < a && $realtime < limit) @(posedge clk_ft_i);
          if (reg_data_count < a) begin
            $fwrite(trace, "T %0.3f wait_replies %0d of %0d\n", $realtime, reg_data_count, a);
          end

        end else if (command == "wait_events") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          limit = $realtime + real'(b) * 1.0ns;
          while (event_count < a && $realtime < limit) @(posedge clk_ft_i);
          if (event_count < a) begin
            $fwrite(trace, "T %0.3f wait_events %0d of %0d\n", $realtime, event_count, a);
          end

        end else if (command == "wait_trigger") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          limit = $realtime + real'(b) * 1.0ns;
          while (triggers_i < a && $realtime < limit) @(posedge clk_ft_i);
          if (triggers_i < a) begin
            $fwrite(trace, "T %0.3f wait_trigger %0d of %0d\n", $realtime, triggers_i, a);
          end

        end else if (command == "wait_replay") begin
          items = $sscanf(text, "%s %d %d %d", command, a, b, c);
          limit = $realtime + real'(c) * 1.0ns;
          while ((!replay_lines.exists(a * 65536 + b) || replay_lines[a * 65536 + b] < FRAME_LINES)
                 && $realtime < limit) begin
            @(posedge clk_ft_i);
          end
          if (!replay_lines.exists(a * 65536 + b) || replay_lines[a * 65536 + b] < FRAME_LINES)
          begin
            $fwrite(trace, "T %0.3f wait_replay camera %0d frame %0d\n", $realtime, a, b);
          end

        end else if (command == "wait_replay_lines") begin
          // until c replayed lines of camera a, frame b have crossed the pins
          items = $sscanf(text, "%s %d %d %d %d", command, a, b, c, d);
          limit = $realtime + real'(d) * 1.0ns;
          while ((!replay_lines.exists(a * 65536 + b) || replay_lines[a * 65536 + b] < c)
                 && $realtime < limit) begin
            @(posedge clk_ft_i);
          end
          if (!replay_lines.exists(a * 65536 + b) || replay_lines[a * 65536 + b] < c) begin
            $fwrite(trace, "T %0.3f wait_replay_lines camera %0d frame %0d lines %0d\n",
                    $realtime, a, b, c);
          end

        end else if (command == "stall_replay") begin
          // The host stalls until the bridge is full, then takes one word at a time, so that
          // the FPGA writes one more word each time, until the bus stands, the bridge full,
          // inside a replayed line of camera a, frame b after c to d of its words (c = d = 0:
          // right after such a line); the stall stays on
          items = $sscanf(text, "%s %d %d %d %d %d", command, a, b, c, d, e);
          limit = $realtime + real'(e) * 1.0ns;
          stall_o = 1'b1;
          while (!ft_txe_n_i && $realtime < limit) @(posedge clk_ft_i);
          ok = ft_txe_n_i && replay_stand(a, b, c, d);
          while (!ok && $realtime < limit) begin
            @(negedge clk_ft_i);
            stall_o = 1'b0;
            @(posedge clk_ft_i);
            #1ns;
            stall_o = 1'b1;
            // the bridge takes the FPGA's next word, if it has one, within a few edges
            for (int i = 0; i < 32; i++) begin
              @(posedge clk_ft_i);
              if (i >= 3 && ft_txe_n_i) break;
            end
            ok = ft_txe_n_i && replay_stand(a, b, c, d);
          end
          if (ok && c == 0) begin
            note($sformatf("bus stands after replay camera %0d frame %0d line %0d", a, b,
                           last_words[0][15:0]));
          end else if (ok) begin
            note($sformatf("bus stands in replay camera %0d frame %0d line %0d after %0d words",
                           a, b, out_words[0][15:0], out_count));
          end else begin
            $fwrite(trace, "T %0.3f stall_replay camera %0d frame %0d words %0d to %0d\n",
                    $realtime, a, b, c, d);
          end

        end else if (command == "wait_full") begin
          items = $sscanf(text, "%s %d", command, a);
          limit = $realtime + real'(a) * 1.0ns;
          while (!ft_txe_n_i && $realtime < limit) @(posedge clk_ft_i);
          if (!ft_txe_n_i) $fwrite(trace, "T %0.3f wait_full\n", $realtime);

        end else if (command == "wait_probe") begin
          items = $sscanf(text, "%s %d %d %d", command, a, b, c);
          limit = $realtime + real'(c) * 1.0ns;
          while (probe_i[a] != 1'(b) && $realtime < limit) #1ns;
          if (probe_i[a] != 1'(b)) begin
            $fwrite(trace, "T %0.3f wait_probe %0d %0d\n", $realtime, a, b);
          end

        end else if (command == "send") begin
          items = $sscanf(text, "%s %s %d", command, name, a);
          send_file(name, (items == 3) ? a : -1);

        end else if (command == "cut") begin
          // the packet ends where the words pushed so far have crossed the bus
          while (crossed != pushed) @(posedge clk_ft_i);
          in_cut = 1'b1;

        end else if (command == "reg_write") begin
          items = $sscanf(text, "%s %h %h", command, address, data);
          push({8'h20, 8'h00, address});
          push(data);

        end else if (command == "reg_read") begin
          items = $sscanf(text, "%s %h", command, address);
          push({8'h21, 8'h00, address});

        end else if (command == "replay") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          push({8'h30, 6'd0, a[1:0], 16'h0000});
          push({16'h0000, b[15:0]});

        end else if (command == "stall") begin
          items = $sscanf(text, "%s %d", command, a);
          stall_o = 1'b1;
          #(real'(a) * 1.0ns);
          stall_o = 1'b0;

        end else if (command == "stall_on") begin
          stall_o = 1'b1;

        end else if (command == "stall_off") begin
          stall_o = 1'b0;

        end else if (command == "fault") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          fault_o[a] = b;

        end else if (command == "stop_cycles") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          stop_cycles_o[a] = b;

        end else if (command == "stuck_cycles") begin
          items = $sscanf(text, "%s %d %d", command, a, b);
          stuck_cycles_o[a] = b;

        end else if (command == "reinit") begin
          items = $sscanf(text, "%s %d", command, a);
          reinit_o = (a != 0);

        end else if (command == "ext_reset") begin
          // the board reset pin held low for the given time
          items = $sscanf(text, "%s %d", command, a);
          ext_reset_o = 1'b1;
          #(real'(a) * 1.0ns);
          ext_reset_o = 1'b0;

        end else if (command == "pins_idle") begin
          // the window in which the pin monitor takes the idle values
          items = $sscanf(text, "%s %d", command, a);
          pins_idle_o = (a != 0);

        end else if (command == "pclk_hold") begin
          // camera a's pixel clock held at its level (b = 1) or running (b = 0)
          items = $sscanf(text, "%s %d %d", command, a, b);
          pclk_hold_o[a[1:0]] = (b != 0);

        end else if (command == "wait_pclk") begin
          // until camera a's sensor is c PCLK falling edges into the frame of trigger b
          items = $sscanf(text, "%s %d %d %d %d", command, a, b, c, d);
          limit = $realtime + real'(d) * 1.0ns;
          ok = 1'b0;
          while (!ok && $realtime < limit) begin
            @(posedge clk_ft_i);
            ok = sensor_seed_i[a] == b && sensor_count_i[a] >= c;
          end
          if (!ok) begin
            $fwrite(trace, "T %0.3f wait_pclk camera %0d frame %0d count %0d\n", $realtime, a,
                    b, c);
          end

        end else if (command == "mark") begin
          // the command line in the trace is the mark

        end else begin
          $fwrite(trace, "T %0.3f unknown command %s\n", $realtime, command);
        end
      end
      $fclose(fd);
    end
    $fwrite(trace, "C %0.3f end\n", $realtime);
    done_o = 1'b1;
  end

  // closes the trace at the end of the simulation
  final begin
    if (out_count != 0) begin
      $fwrite(trace, "X %0.3f outbound packet cut after %0d of %0d words\n", $realtime,
              out_count, out_length);
    end
    if (in_count != 0) inbound_close();
    $fclose(trace);
  end

endmodule
