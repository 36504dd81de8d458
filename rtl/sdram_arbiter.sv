// ------------------------------------------------------------------------------------------------
// sdram_arbiter.sv : SDRAM port arbitration and read return routing
// ------------------------------------------------------------------------------------------------

module sdram_arbiter
  import surf_pkg::*;
  import mem_pkg::*;
#(
  parameter int unsigned WRITER_DEPTH_LOG2 = 9,
  parameter int unsigned FETCH_DEPTH_LOG2  = 9
) (
  input  logic                                     clk_sdr_i,
  input  logic                                     rst_sdr_n_i,
  input  logic                                     sdram_ready_i,

  // frame writers
  input  logic           [CAMERAS-1:0]                          writer_valid_i,
  input  sdram_address_t [CAMERAS-1:0]                          writer_address_i,
  input  logic           [CAMERAS-1:0][WRITER_DEPTH_LOG2:0]     writer_level_i,
  output logic           [CAMERAS-1:0]                          writer_grant_o,
  output logic           [CAMERAS-1:0]                          writer_pop_o,
  input  logic           [CAMERAS-1:0][31:0]                    writer_data_i,
  input  logic           [CAMERAS-1:0]                          writer_data_valid_i,

  // builder fetches: request FIFO read sides and read-data FIFO write sides
  input  logic           [BUILDERS-1:0]                         fetch_valid_i,
  input  fetch_request_t [BUILDERS-1:0]                         fetch_i,
  output logic           [BUILDERS-1:0]                         fetch_ready_o,
  input  logic           [BUILDERS-1:0][FETCH_DEPTH_LOG2:0]     fetch_level_i,
  input  logic           [BUILDERS-1:0]                         fetch_space_i,
  output logic           [BUILDERS-1:0]                         fetch_push_o,
  output fetch_data_t                                           fetch_data_o,

  // replay
  input  logic                                     replay_valid_i,
  input  sdram_address_t                           replay_address_i,
  output logic                                     replay_grant_o,
  output logic                                     replay_push_o,
  output logic                                     replay_last_o,
  output logic [31:0]                              replay_data_o,

  // controller
  output logic                                     burst_valid_o,
  input  logic                                     burst_ready_i,
  output burst_t                                   burst_o,
  input  logic [CAMERAS-1:0]                       write_pop_i,
  output logic [31:0]                              write_data_o,
  output logic                                     write_mask_o,
  input  logic                                     read_valid_i,
  input  read_word_t                               read_i
);

  localparam int unsigned FETCH_DEPTH = 1 << FETCH_DEPTH_LOG2;

  logic                                 choice_valid_q;
  port_t                                choice_port_q;
  burst_t                               choice_burst_q;
  logic                                 round_d_q;
  logic                                 round_o_q;
  logic [BUILDERS-1:0][FETCH_DEPTH_LOG2:0] flight_q;
  logic [BUILDERS-1:0][FETCH_DEPTH_LOG2:0] level_q;
  logic [BUILDERS-1:0]                  room_q;
  logic [BUILDERS-1:0]                  space_q;
  logic [BUILDERS-1:0]                  generation_q;
  logic [BUILDERS-1:0]                  down_q;
  logic [BUILDERS-1:0]                  down;
  logic [BUILDERS-1:0]                  return_q;
  logic [BUILDERS-1:0]                  counted_q;
  logic [BUILDERS-1:0]                  granted_q;
  word_index_t                          granted_count_q;
  logic [CAMERAS-1:0][5:0]              urgency_q;
  logic [CAMERAS-1:0][CAMERAS-1:0]      beats_q;    // [d][c]: writer d ranks before writer c
  logic                                 writer_pick_valid_q;
  logic [1:0]                           writer_pick_q;
  logic                                 writer_pick_valid;
  logic [1:0]                           writer_pick;
  logic [BUILDERS-1:0]                  fetch_pick_q;
  logic                                 fetch_any_q;

  logic                                 choice_valid;
  port_t                                choice_port;
  burst_t                               choice_burst;
  logic [BUILDERS-1:0]                  fetch_ok;
  logic [BUILDERS-1:0]                  fetch_grant;
  logic [CAMERAS-1:0]                   writer_grant;
  logic                                 replay_grant;
  logic [CAMERAS-1:0]                   writer_grant_q;
  logic                                 replay_grant_q;
  logic [BUILDERS-1:0]                  fetch_pick;
  logic                                 fetch_any;
  fetch_request_t                       fetch_request;
  logic                                 fetch_generation;
  logic [1:0]                           fetch_index;
  logic                                 source_live;
  logic                                 accept;

  // ----------------------------------------------------------------------------------------------
  // Room in each read-data FIFO for a whole line
  // ----------------------------------------------------------------------------------------------
  // Each FIFO's level and ready are registered here as a pair before any use, so the FIFO's
  // pointer subtraction ends at a register beside it and the room sum starts from registers
  // (the subtraction, the sum and the compare in one cycle were the worst clk_sdr path of the
  // routed product). Words leave the flight count two cycles after they are pushed, when the
  // registered level has them, so the sum never falls short. Room is checked for a full line
  // whatever the request.
  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      level_q             <= '0;
      room_q              <= '0;
      space_q             <= '0;
      urgency_q           <= '0;
      beats_q             <= '0;
      writer_pick_valid_q <= 1'b0;
      writer_pick_q       <= '0;
      fetch_pick_q        <= '0;
      fetch_any_q         <= 1'b0;
    end else begin
      for (int b = 0; b < int'(BUILDERS); b++) begin
        level_q[b] <= fetch_level_i[b];
        space_q[b] <= fetch_space_i[b];
        room_q[b]  <= ({1'b0, level_q[b]} + {1'b0, flight_q[b]})
                      <= (FETCH_DEPTH_LOG2+2)'(FETCH_DEPTH - WORDS_PER_LINE);
      end
      for (int c = 0; c < int'(CAMERAS); c++) begin
        urgency_q[c] <= writer_level_i[c][WRITER_DEPTH_LOG2 -: 6];
        for (int d = 0; d < int'(CAMERAS); d++) begin
          beats_q[d][c] <= (d != c) && (urgency_q[d] > urgency_q[c]
                                        || (urgency_q[d] == urgency_q[c] && d < c));
        end
      end
      writer_pick_valid_q <= writer_pick_valid;
      writer_pick_q       <= writer_pick;
      fetch_pick_q        <= fetch_pick;
      fetch_any_q         <= fetch_any;
    end
  end

  // A granted request leaves its FIFO one cycle after the grant, so it is not chosen again in
  // that cycle
  always_comb begin
    for (int b = 0; b < int'(BUILDERS); b++) begin
      fetch_ok[b] = fetch_valid_i[b] && space_q[b] && room_q[b] && !granted_q[b];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Priority: writers by FIFO level, D builders, O builders, replay
  // ----------------------------------------------------------------------------------------------

  // The fullest line FIFO among the requesting writers, from registered levels; a writer beats
  // another when it is fuller, or as full and of a lower index. The order is registered from
  // the registered levels (beats_q, a cycle older than urgency_q), so the six level compares are
  // not in one cycle with the pick; taken from one set of levels, it is a strict order, so one
  // requesting writer wins.
  always_comb begin
    logic [CAMERAS-1:0] wins;
    writer_pick_valid = 1'b0;
    writer_pick       = '0;
    for (int c = 0; c < int'(CAMERAS); c++) begin
      wins[c] = writer_valid_i[c];
      for (int d = 0; d < int'(CAMERAS); d++) begin
        if (writer_valid_i[d] && beats_q[d][c]) wins[c] = 1'b0;
      end
    end
    for (int c = int'(CAMERAS) - 1; c >= 0; c--) begin
      if (wins[c]) begin
        writer_pick_valid = 1'b1;
        writer_pick       = 2'(c);
      end
    end
  end

  // The fetch port: the D builders (1 and 3) in turn, then the O builders (0 and 2) in turn. The
  // pick is registered like the writers', so a choice can be a cycle older than the room and
  // grant figures. The controller takes no burst in the six cycles after one, and a choice offered
  // five cycles after an acceptance already sees that grant in the room figure and the mask.
  always_comb begin
    fetch_pick[1] = fetch_ok[1] && (!round_d_q || !fetch_ok[3]);
    fetch_pick[3] = fetch_ok[3] && (round_d_q || !fetch_ok[1]);
    fetch_pick[0] = !fetch_ok[1] && !fetch_ok[3] && fetch_ok[0] && (!round_o_q || !fetch_ok[2]);
    fetch_pick[2] = !fetch_ok[1] && !fetch_ok[3] && fetch_ok[2] && (round_o_q || !fetch_ok[0]);
    fetch_any     = |fetch_ok;

    fetch_request    = '0;
    fetch_generation = 1'b0;
    fetch_index      = '0;
    for (int b = 0; b < int'(BUILDERS); b++) begin
      if (fetch_pick_q[b]) begin
        fetch_request    = fetch_request | fetch_i[b];
        fetch_generation = fetch_generation | generation_q[b];
        fetch_index      = fetch_index | 2'(b);
      end
    end
  end

  // A choice that is not valid is never offered, so its fields are left as they fall
  always_comb begin
    choice_valid = writer_pick_valid_q || fetch_any_q || replay_valid_i;
    choice_burst = '0;
    if (writer_pick_valid_q) begin
      choice_port           = port_t'(PORT_WRITER) + port_t'(writer_pick_q);
      choice_burst.write    = 1'b1;
      choice_burst.address  = writer_address_i[writer_pick_q];
      choice_burst.count    = word_index_t'(WORDS_PER_LINE);
    end else if (fetch_any_q) begin
      choice_port           = port_t'(PORT_FETCH) + port_t'(fetch_index);
      choice_burst.address  = sdram_address(fetch_request.camera, fetch_request.slot,
                                            fetch_request.row, fetch_request.word_first);
      choice_burst.count    = (fetch_request.word_count == '0) ? word_index_t'(1)
                                                               : fetch_request.word_count;
      choice_burst.tag.generation = fetch_generation;
      choice_burst.tag.epoch      = fetch_request.epoch;
    end else begin
      choice_port           = port_t'(PORT_REPLAY);
      choice_burst.address  = replay_address_i;
      choice_burst.count    = word_index_t'(WORDS_PER_LINE);
    end
    choice_burst.tag.port = choice_port;
  end

  // The choice is registered only while its source still requests, and the cycle after an
  // acceptance offers nothing, so the offer is a register and the controller's acceptance does
  // not wait on the sources. A writer or the replay withdraws a request only when granted. A
  // fetch request purged, or a read-data FIFO reset, in the cycle of its offer can still be
  // granted; its words come back like those of a burst granted just before, and are dropped by
  // the builder's epoch or by the generation bit.
  always_comb begin
    source_live = 1'b0;
    if (choice_port < port_t'(PORT_FETCH)) begin
      source_live = writer_valid_i[choice_port[1:0]];
    end else if (choice_port < port_t'(PORT_REPLAY)) begin
      source_live = fetch_valid_i[choice_port[1:0]] && space_q[choice_port[1:0]];
    end else begin
      source_live = replay_valid_i;
    end
  end

  assign burst_valid_o = choice_valid_q && sdram_ready_i;
  assign burst_o       = choice_burst_q;
  assign accept        = burst_valid_o && burst_ready_i;

  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      choice_valid_q <= 1'b0;
      choice_port_q  <= '0;
      choice_burst_q <= '0;
      round_d_q      <= 1'b0;
      round_o_q      <= 1'b0;
    end else begin
      choice_valid_q <= choice_valid && source_live && !accept;
      choice_port_q  <= choice_port;
      choice_burst_q <= choice_burst;
      if (accept && (choice_port_q == port_t'(PORT_FETCH + 1) ||
                     choice_port_q == port_t'(PORT_FETCH + 3))) begin
        round_d_q <= !choice_port_q[1];
      end
      if (accept && (choice_port_q == port_t'(PORT_FETCH + 0) ||
                     choice_port_q == port_t'(PORT_FETCH + 2))) begin
        round_o_q <= !choice_port_q[1];
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Grants
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    writer_grant = '0;
    fetch_grant  = '0;
    replay_grant = 1'b0;
    if (accept) begin
      if (choice_port_q < port_t'(PORT_FETCH))       writer_grant[choice_port_q[1:0]] = 1'b1;
      else if (choice_port_q < port_t'(PORT_REPLAY)) fetch_grant[choice_port_q[1:0]]  = 1'b1;
      else                                           replay_grant                     = 1'b1;
    end
  end

  // Every grant leaves registered, a cycle after the acceptance, so the controller's acceptance
  // ends here. A source still requests in that cycle; the choice registered from it is offered
  // while the controller is busy with the burst and is gone before the controller can take
  // another.
  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      writer_grant_q <= '0;
      replay_grant_q <= 1'b0;
    end else begin
      writer_grant_q <= writer_grant;
      replay_grant_q <= replay_grant;
    end
  end

  assign writer_grant_o = writer_grant_q;
  assign replay_grant_o = replay_grant_q;

  // The request FIFO is read with the registered grant, so the acceptance by the controller does
  // not run on into the FIFO read
  assign fetch_ready_o = granted_q;

  // ----------------------------------------------------------------------------------------------
  // Write data
  // ----------------------------------------------------------------------------------------------
  // The controller decodes the writer of the burst into its own register, so a writer's pop is
  // a flip-flop and not a compare of the burst's port
  assign writer_pop_o = write_pop_i;

  // Exactly one pop is high during a write burst; outside one the data are not driven
  always_comb begin
    write_data_o = '0;
    write_mask_o = 1'b1;
    for (int c = 0; c < int'(CAMERAS); c++) begin
      write_data_o = write_data_o | (writer_data_i[c] & {32{write_pop_i[c]}});
      if (write_pop_i[c] && writer_data_valid_i[c]) write_mask_o = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------------------------------------
  logic [BUILDERS-1:0] fetch_return;

  always_comb begin
    fetch_return = '0;
    if (read_valid_i && read_i.tag.port >= port_t'(PORT_FETCH)
        && read_i.tag.port < port_t'(PORT_REPLAY)) begin
      fetch_return[read_i.tag.port[1:0]] = 1'b1;
    end
  end

  // A read-data FIFO that refuses while below full is in reset (its core side was reset).
  // Words of bursts granted before that would otherwise land in the emptied FIFO and look
  // like the answer to the next request, so they are dropped by their generation. The ready
  // and the level are taken from the same cycle's registers.
  always_comb begin
    for (int b = 0; b < int'(BUILDERS); b++) begin
      down[b] = !space_q[b] && !level_q[b][FETCH_DEPTH_LOG2];
    end
  end

  // Returned words are registered before they reach the FIFO write ports
  logic [BUILDERS-1:0] push_q;
  logic                replay_push_q;
  read_word_t          read_q;

  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      push_q        <= '0;
      replay_push_q <= 1'b0;
    end else begin
      for (int b = 0; b < int'(BUILDERS); b++) begin
        push_q[b] <= fetch_return[b] && (read_i.tag.generation == generation_q[b]);
      end
      replay_push_q <= read_valid_i && (read_i.tag.port == port_t'(PORT_REPLAY));
    end
  end

  always_ff @(posedge clk_sdr_i) begin
    read_q <= read_i;
  end

  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      down_q          <= '0;
      generation_q    <= '0;
      return_q        <= '0;
      counted_q       <= '0;
      granted_q       <= '0;
      granted_count_q <= '0;
    end else begin
      down_q          <= down;
      generation_q    <= generation_q ^ (down & ~down_q);
      return_q        <= fetch_return;
      counted_q       <= return_q;
      granted_q       <= fetch_grant;
      granted_count_q <= choice_burst_q.count;
    end
  end

  assign fetch_push_o       = push_q;
  assign fetch_data_o.epoch = read_q.tag.epoch;
  assign fetch_data_o.last  = read_q.last;
  assign fetch_data_o.data  = read_q.data;

  assign replay_push_o = replay_push_q;
  assign replay_last_o = read_q.last;
  assign replay_data_o = read_q.data;

  // Words granted to a builder and not yet counted in its registered level; a word that finds
  // the FIFO in reset is dropped there and counted out here all the same. A grant enters the
  // count one cycle late; the controller takes no other burst for at least five cycles after
  // one, so the room figure is complete again before the next grant. A word is pushed in the
  // cycle of its return_q, the FIFO's level has it one cycle later and level_q one more, so it
  // leaves the count with counted_q, a cycle after return_q.
  always_ff @(posedge clk_sdr_i or negedge rst_sdr_n_i) begin
    if (!rst_sdr_n_i) begin
      flight_q <= '0;
    end else begin
      for (int b = 0; b < int'(BUILDERS); b++) begin
        flight_q[b] <= flight_q[b]
                       + (granted_q[b] ? (FETCH_DEPTH_LOG2+1)'(granted_count_q) : '0)
                       - ((FETCH_DEPTH_LOG2+1)'(counted_q[b]));
      end
    end
  end

endmodule
