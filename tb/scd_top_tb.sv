`timescale 1ns/1ps

module scd_top_tb;

  // SIZES
  localparam int SYN_MAX       = 8192;        // syndrome beats a case
  localparam int EXP_MAX       = 32768;       // expected correction beats a case
  localparam int PACKET_MAX    = 2048;        // packets a tile
  localparam int TILES         = 8;
  localparam int WINDOW        = 24;          // rounds a tile holds
  localparam real RING_PERIOD  = 20.0;
  localparam real RING_PHASE   = 3.3;         // keeps ring edges off the core edges
  localparam int CADENCE       = 800;         // clk cycles a QEC round
  localparam int QUIET_CYCLES  = 200;         // before the counter reads, packets watched through both
  localparam int STALL_CYCLES  = 40000;       // no beat and no packet for this long is a hang
  localparam int RING_TIMEOUT  = 64;          // ring cycles for a frame to come back
  localparam int STRETCH_MAX   = 8;           // later stretches of a case, each after a drain
  localparam int CONFIG_CYCLES = 400;         // after a CTRL write, for the core copies

  // SWEEPS
  localparam int BEAT_SWEEP    = 11;
  localparam int PACKET_SWEEP  = 4;
  localparam int CONFIG_FIRST  = -2;
  localparam int CONFIG_LAST   = 10;
  localparam int SHORT_BEATS   = 16;
  localparam int IDLE_CYCLES   = 200;
  localparam int FLOOD_BEATS   = 9400;        // ING_STALE past 8192

  // FEED MODES
  localparam int FEED_FAST     = 0;
  localparam int FEED_GAPS     = 1;
  localparam int FEED_CADENCE  = 2;
  localparam int FEED_FLOOD    = 3;

  // CLOCKS
  real clk_period = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.25;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] syn_tdata  = '0;
  logic         syn_tvalid = 1'b0;
  logic         syn_tlast  = 1'b0;
  logic         syn_tready;
  logic [63:0]  cor_tdata;
  logic         cor_tvalid;
  logic         cor_tlast;
  logic         cor_tready = 1'b1;
  logic [7:0]   ring_in    = 8'h00;
  logic [7:0]   ring_out;
  logic [3:0]   scan_out;
  logic         test_mode  = 1'b0;

  scd_top dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .syn_tdata  (syn_tdata),
    .syn_tvalid (syn_tvalid),
    .syn_tlast  (syn_tlast),
    .syn_tready (syn_tready),
    .cor_tdata  (cor_tdata),
    .cor_tvalid (cor_tvalid),
    .cor_tlast  (cor_tlast),
    .cor_tready (cor_tready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (4'h0),
    .scan_out   (scan_out)
  );

  // VERDICT
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  // RANDOM NUMBERS
  // Own generators, so that a run repeats whatever the simulator does with $urandom.
  int unsigned seed = 1;
  int unsigned random_main = 32'h1234_5678;
  int unsigned random_feed = 32'h2345_6789;
  int unsigned random_cor  = 32'h3456_789A;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // CASE DATA
  logic [131:0] syn_mem  [SYN_MAX];
  logic [63:0]  exp_mem  [EXP_MAX];
  logic [31:0]  meta_mem [256];
  string case_dir = "tests/cases";
  string case_name = "";
  int syn_count = 0;
  int exp_count [TILES];
  int exp_base  [TILES];
  int flush_rounds [TILES];
  int settled [TILES];                        // packets out before the intake after the last events
  int flush_first = 0;                        // first beat of the trailing empty rounds
  int stretch_count = 0;
  int stretch_first [STRETCH_MAX];
  int stretch_packets [STRETCH_MAX][TILES];   // packets out before the stretch
  logic [15:0] stretch_ctrl [STRETCH_MAX][TILES];

  task automatic load_case(string name);
    int base;
    for (int i = 0; i < 256; i++) begin
      meta_mem[i] = '0;
    end
    $readmemh({case_dir, "/", name, "/meta.hex"}, meta_mem);
    $readmemh({case_dir, "/", name, "/syn.hex"}, syn_mem);
    $readmemh({case_dir, "/", name, "/exp.hex"}, exp_mem);
    case_name = name;
    syn_count = int'(meta_mem[0]);
    if (syn_count < 1 || syn_count > SYN_MAX) begin
      fatal($sformatf("case %s: %0d syndrome beats", name, syn_count));
    end
    base = 0;
    for (int t = 0; t < TILES; t++) begin
      exp_base[t] = base;
      exp_count[t] = int'(meta_mem[1 + t]);
      settled[t] = int'(meta_mem[53 + t]);
      if (exp_count[t] > PACKET_MAX) begin
        fatal($sformatf("case %s: %0d packets for tile %0d", name, exp_count[t], t));
      end
      base += 4 * exp_count[t];
    end
    if (base > EXP_MAX) begin
      fatal($sformatf("case %s: %0d expected beats", name, base));
    end

    // Later stretches
    stretch_count = int'(meta_mem[61]);
    if (stretch_count > STRETCH_MAX) begin
      fatal($sformatf("case %s: %0d stretches", name, stretch_count));
    end
    for (int i = 0; i < stretch_count; i++) begin
      stretch_first[i] = int'(meta_mem[62 + 17 * i]);
      for (int t = 0; t < TILES; t++) begin
        stretch_packets[i][t] = int'(meta_mem[63 + 17 * i + t]);
        stretch_ctrl[i][t] = meta_mem[71 + 17 * i + t][15:0];
      end
    end

    // Trailing empty rounds of each patch are the flush
    for (int t = 0; t < TILES; t++) begin
      bit open;
      flush_rounds[t] = 0;
      open = 1'b1;
      for (int i = syn_count - 1; i >= 0 && open; i--) begin
        if (syn_mem[i][103:100] == 4'(t)) begin
          if (syn_mem[i][83:0] == '0) begin
            flush_rounds[t]++;
          end else begin
            open = 1'b0;
          end
        end
      end
    end
    flush_first = syn_count;
    while (flush_first > 0 && syn_mem[flush_first - 1][83:0] == '0) begin
      flush_first--;
    end
    $display("case %s: %0d beats, packets %0d %0d %0d %0d %0d %0d %0d %0d", name, syn_count,
             exp_count[0], exp_count[1], exp_count[2], exp_count[3],
             exp_count[4], exp_count[5], exp_count[6], exp_count[7]);
  endtask

  function automatic int meta_counter(int first_line, int index);
    logic [31:0] value;
    value = meta_mem[first_line + index];
    return (value > 32'hFFFF) ? 32'hFFFF : int'(value);
  endfunction

  // SYNDROME FEEDER
  // The sequence changes these at the falling clock edge, the feeder acts at the rising one.
  bit feed_on = 1'b0;
  int feed_mode = FEED_FAST;
  int feed_next = 0;                          // next beat to offer
  int feed_stop = 0;                          // first beat not to offer
  int feed_gap = 0;
  int cadence_limit = 0;
  longint cadence_tick = 0;
  int accepted = 0;                           // beats taken since the feed started

  // Ingress rule of the top, for the counters after a short feed. The lost rounds of a
  // merged group are left out, because no short feed spans more than two rounds.
  bit ingress_started = 1'b0;
  logic [15:0] ingress_expected [TILES];
  logic [15:0] ingress_first = '0;
  int ingress_stale = 0;
  int ingress_range = 0;
  int ingress_missing = 0;

  function automatic void ingress_clear();
    ingress_started = 1'b0;
    ingress_first = '0;
    ingress_stale = 0;
    ingress_range = 0;
    ingress_missing = 0;
  endfunction

  function automatic void ingress_take(logic [127:0] data, logic last);
    logic [15:0] round;
    logic [3:0] patch;
    logic signed [15:0] distance;
    round = data[99:84];
    patch = data[103:100];
    if (!ingress_started) begin
      ingress_started = 1'b1;
      ingress_first = round;
      for (int t = 0; t < TILES; t++) begin
        ingress_expected[t] = round;
      end
    end
    if (patch > 4'd7 || !last) begin
      ingress_range++;
    end else begin
      distance = round - ingress_expected[patch[2:0]];
      if (distance < 0) begin
        ingress_stale++;
      end else if (distance > 64) begin
        ingress_range++;
      end else begin
        ingress_missing += int'(distance);
        ingress_expected[patch[2:0]] = round + 16'd1;
      end
    end
  endfunction

  function automatic void offer(int index);
    syn_tdata <= syn_mem[index][127:0];
    syn_tlast <= syn_mem[index][128];
    syn_tvalid <= 1'b1;
  endfunction

  // Beats that the ingress must drop, seven in eight stale and the rest out of range
  function automatic void offer_dropped(int index);
    logic [127:0] data;
    logic [2:0] patch;
    logic last;
    patch = 3'(index / 2);
    last = 1'b1;
    data = {32'(next_random(random_feed)), 32'(next_random(random_feed)),
            32'(next_random(random_feed)), 32'(next_random(random_feed))};
    data[103:100] = {1'b0, patch};
    if (index % 8 != 7) begin
      data[99:84] = ingress_expected[patch] - 16'(1 + index % 509);
    end else begin
      case ((index / 8) % 3)
        0: data[103] = 1'b1;
        1: last = 1'b0;
        default: data[99:84] = ingress_expected[patch] + 16'(65 + index % 4000);
      endcase
    end
    syn_tdata <= data;
    syn_tlast <= last;
    syn_tvalid <= 1'b1;
  endfunction

  always @(posedge clk) begin : feeder
    bit holding;
    if (rst_n && syn_tvalid && syn_tready) begin
      ingress_take(syn_tdata, syn_tlast);
      feed_next++;
      accepted++;
    end
    holding = syn_tvalid && !(rst_n && syn_tready);

    // The flush rounds go in at once, one round time after the last rounds with events
    if (feed_on && feed_mode == FEED_CADENCE && cycle >= cadence_tick) begin
      if (cadence_limit >= flush_first) begin
        cadence_limit = feed_stop;
      end else if (cadence_limit < feed_stop) begin
        logic [15:0] round;
        round = syn_mem[cadence_limit][99:84];
        while (cadence_limit < feed_stop && syn_mem[cadence_limit][99:84] == round) begin
          cadence_limit++;
        end
      end
      cadence_tick += CADENCE;
    end

    if (!holding) begin
      if (!feed_on || feed_next >= feed_stop) begin
        syn_tvalid <= 1'b0;
      end else if (feed_mode == FEED_CADENCE && feed_next >= cadence_limit) begin
        syn_tvalid <= 1'b0;
      end else if (feed_mode == FEED_GAPS && feed_gap > 0) begin
        feed_gap--;
        syn_tvalid <= 1'b0;
      end else if (feed_mode == FEED_FLOOD) begin
        offer_dropped(feed_next);
      end else begin
        offer(feed_next);
        if (feed_mode == FEED_GAPS) begin
          if (next_random(random_feed) % 64 == 0) begin
            feed_gap = pick(random_feed, 100, 1500);
          end else if (next_random(random_feed) % 3 == 0) begin
            feed_gap = pick(random_feed, 1, 8);
          end
        end
      end
    end
  end

  // Called at a falling edge. With now set, the first beat is offered at once.
  task automatic start_feed(int first, int stop, int mode, bit now = 1'b0);
    feed_next = first;
    feed_stop = stop;
    feed_mode = mode;
    feed_gap = 0;
    cadence_limit = first;
    cadence_tick = cycle;
    accepted = 0;
    feed_on = 1'b1;
    if (now && mode != FEED_CADENCE) begin
      syn_tdata = syn_mem[first][127:0];
      syn_tlast = syn_mem[first][128];
      syn_tvalid = 1'b1;
    end else begin
      syn_tvalid = 1'b0;
    end
  endtask

  task automatic stop_feed();
    feed_on = 1'b0;
    syn_tvalid = 1'b0;
  endtask

  // CORRECTION READY
  bit cor_random = 1'b0;
  bit cor_level = 1'b1;
  int cor_left = 0;

  always @(posedge clk) begin : cor_driver
    if (cor_random) begin
      if (cor_left == 0) begin
        cor_level = !cor_level;
        if (cor_level) begin
          cor_left = pick(random_cor, 1, 300);
        end else if (next_random(random_cor) % 6 == 0) begin
          cor_left = pick(random_cor, 200, 2000);
        end else begin
          cor_left = pick(random_cor, 1, 6);
        end
      end else begin
        cor_left--;
      end
      cor_tready <= cor_level;
    end
  end

  // CORRECTION MONITOR
  bit monitor_on = 1'b0;
  int got [TILES];
  int total_packets = 0;
  int packet_beat = 0;
  int packet_tile = 0;
  bit packet_expected = 1'b0;
  bit stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  longint packet_cycle [TILES][PACKET_MAX];
  longint first_valid_cycle = -1;

  task automatic arm_monitor();
    for (int t = 0; t < TILES; t++) begin
      got[t] = 0;
    end
    total_packets = 0;
    packet_beat = 0;
    stalled = 1'b0;
    first_valid_cycle = -1;
    monitor_on = 1'b1;
  endtask

  function automatic void take_beat(logic [63:0] data, logic last);
    int index;
    if (packet_beat == 0) begin
      packet_tile = int'(data[18:16]);
      packet_expected = got[packet_tile] < exp_count[packet_tile];
      if (!packet_expected) begin
        fail($sformatf("tile %0d: packet %0d is beyond the %0d expected (round %0d)",
                       packet_tile, got[packet_tile] + 1, exp_count[packet_tile], data[15:0]));
      end
    end
    if (packet_expected) begin
      index = exp_base[packet_tile] + 4 * got[packet_tile] + packet_beat;
      if (data !== exp_mem[index]) begin
        fail($sformatf("tile %0d packet %0d beat %0d: got %016h, expected %016h",
                       packet_tile, got[packet_tile], packet_beat, data, exp_mem[index]));
      end
    end
    if (last !== (packet_beat == 3)) begin
      fail($sformatf("cor_tlast is %0b on beat %0d of a packet", last, packet_beat));
    end
    if (last || packet_beat == 3) begin
      if (packet_beat == 3) begin
        if (got[packet_tile] < PACKET_MAX) begin
          packet_cycle[packet_tile][got[packet_tile]] = cycle;
        end
        got[packet_tile]++;
        total_packets++;
      end
      packet_beat = 0;
    end else begin
      packet_beat++;
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (cycle > 2 && !rst_n) begin
      if (syn_tready !== 1'b0) begin
        fail("syn_tready is not low while rst_n is low");
      end
      if (cor_tvalid !== 1'b0) begin
        fail("cor_tvalid is not low while rst_n is low");
      end
      packet_beat = 0;
      stalled = 1'b0;
    end else if (monitor_on) begin
      if ($isunknown({syn_tready, cor_tvalid, cor_tlast})) begin
        fail("a control output is unknown");
      end
      if (stalled && !(cor_tvalid === 1'b1 && cor_tdata === stalled_data && cor_tlast === stalled_last)) begin
        fail("cor_tvalid, cor_tdata or cor_tlast changed while cor_tready was low");
      end
      if (cor_tvalid && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      if (cor_tvalid && cor_tready) begin
        take_beat(cor_tdata, cor_tlast);
      end
      stalled = cor_tvalid && !cor_tready;
      stalled_data = cor_tdata;
      stalled_last = cor_tlast;
    end
  end

  // The outputs must fall with the reset, not at the next edge
  always @(negedge rst_n) begin
    #0.1;
    if (cycle > 2 && !rst_n && (syn_tready !== 1'b0 || cor_tvalid !== 1'b0)) begin
      fail("syn_tready or cor_tvalid still high 0.1 ns after rst_n fell");
    end
  end

  // RING MASTER
  logic [7:0] return_symbols [4];
  int return_position = 0;
  int returned = 0;                           // frames come back so far
  logic [31:0] return_frame = '0;
  logic [31:0] return_log [256];              // frames in the order they came back
  bit ring_busy = 1'b0;
  logic [15:0] ctrl_ring [TILES];             // what the ring's CTRL registers should hold

  always @(posedge ring_clk) begin : ring_receiver
    if (!ring_rst_n) begin
      return_position = 0;
    end else begin
      if ($isunknown(ring_out)) begin
        fail("ring_out is unknown");
      end
      if (return_position == 0) begin
        if (ring_out[7]) begin
          return_symbols[0] = ring_out;
          return_position = 1;
        end
      end else begin
        return_symbols[return_position] = ring_out;
        return_position++;
        if (return_position == 4) begin
          return_frame = {return_symbols[0], return_symbols[1], return_symbols[2], return_symbols[3]};
          return_log[returned % 256] = return_frame;
          returned++;
          return_position = 0;
        end
      end
    end
  end

  // A ring reset ends at the second rising edge of ring_clk after ring_rst_n rises,
  // when the nodes' synchronizers release.
  task automatic ring_reset_ends();
    repeat (2) @(posedge ring_clk);
  endtask

  // A hop count past the last tile addresses no node
  function automatic logic [7:0] returned_head(bit write, int hop);
    if (hop <= TILES) begin
      return {1'b1, write, 4'd0, 1'b1, 1'b0};
    end
    return {1'b1, write, 4'(hop - TILES - 1), 1'b0, 1'b0};
  endfunction

  // Symbols change at the falling edge. With now set the frame starts at once, so that
  // its first symbol meets the first rising edge after a reset ends.
  task automatic ring_access(input bit write, input int hop, input int address, input logic [15:0] value,
                             output logic [15:0] result, input bit now = 1'b0);
    int frames_before;
    logic [7:0] head;
    logic [7:0] expected_head;
    string operation;
    operation = write ? "write" : "read";

    expected_head = returned_head(write, hop);
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
    frames_before = returned;
    head = {1'b1, write, 4'(hop), 2'b00};
    if (!now) begin
      @(negedge ring_clk);
    end
    ring_in = head;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in = 8'(address);
    @(negedge ring_clk);
    ring_in = value[15:8];
    @(negedge ring_clk);
    ring_in = value[7:0];
    @(negedge ring_clk);
    ring_in = 8'h00;
    for (int i = 0; i < RING_TIMEOUT && returned == frames_before; i++) begin
      @(posedge ring_clk);
      #1;
    end
    result = return_frame[15:0];
    if (returned == frames_before) begin
      fail($sformatf("ring %s of hop %0d address %0d: no frame came back", operation, hop, address));
      result = 'x;
    end else if (return_frame[31:16] !== {expected_head, 8'(address)}) begin
      fail($sformatf("ring %s of hop %0d address %0d came back as %08h", operation, hop, address,
                     return_frame));
    end else if ((write || hop > TILES) && return_frame[15:0] !== value) begin
      fail($sformatf("ring %s of hop %0d address %0d came back with data %04h", operation, hop, address,
                     return_frame[15:0]));
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(int hop, int address, logic [15:0] value);
    logic [15:0] unused;
    ring_access(1'b1, hop, address, value, unused);
    if (hop >= 1 && hop <= TILES && address == 0) begin
      ctrl_ring[hop - 1] = value;
    end
  endtask

  // Frames sent back to back, each followed by one idle symbol. A write comes back
  // with its own data, a read with the register's value.
  localparam int BATCH_MAX = 64;
  localparam int UNCHECKED = -1;              // a read whose value the caller judges
  int batch_size = 0;
  bit batch_write [BATCH_MAX];
  int batch_hop [BATCH_MAX];
  int batch_address [BATCH_MAX];
  int batch_expected [BATCH_MAX];
  string batch_name [BATCH_MAX];
  logic [15:0] batch_value [BATCH_MAX];

  function automatic void batch_add(int hop, int address, int expected, string name);
    batch_write[batch_size] = 1'b0;
    batch_hop[batch_size] = hop;
    batch_address[batch_size] = address;
    batch_expected[batch_size] = expected;
    batch_name[batch_size] = name;
    batch_size++;
  endfunction

  function automatic void batch_add_write(int hop, int address, logic [15:0] value);
    batch_add(hop, address, int'(value), "write");
    batch_write[batch_size - 1] = 1'b1;
    if (hop >= 1 && hop <= TILES && address == 0) begin
      ctrl_ring[hop - 1] = value;
    end
  endfunction

  task automatic write_ctrl_from_case();
    for (int t = 0; t < TILES; t++) begin
      batch_add_write(t + 1, 0, meta_mem[9 + t][15:0]);
    end
    batch_check();
  endtask

  task automatic batch_check();
    int frames_before;
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1'b1;
    frames_before = returned;
    for (int i = 0; i < batch_size; i++) begin
      logic [15:0] data;
      data = batch_write[i] ? 16'(batch_expected[i]) : 16'h0000;
      @(negedge ring_clk);
      ring_in = {1'b1, batch_write[i], 4'(batch_hop[i]), 2'b00};
      @(negedge ring_clk);
      ring_in = 8'(batch_address[i]);
      @(negedge ring_clk);
      ring_in = data[15:8];
      @(negedge ring_clk);
      ring_in = data[7:0];
      @(negedge ring_clk);
      ring_in = 8'h00;
    end
    for (int i = 0; i < RING_TIMEOUT && returned < frames_before + batch_size; i++) begin
      @(posedge ring_clk);
      #1;
    end
    if (returned != frames_before + batch_size) begin
      fail($sformatf("ring: %0d of %0d frames came back", returned - frames_before, batch_size));
    end else begin
      for (int i = 0; i < batch_size; i++) begin
        logic [31:0] frame;
        string where;
        string operation;
        frame = return_log[(frames_before + i) % 256];
        batch_value[i] = frame[15:0];
        if (batch_hop[i] == 0) begin
          where = "the top";
        end else if (batch_hop[i] <= TILES) begin
          where = $sformatf("tile %0d", batch_hop[i] - 1);
        end else begin
          where = $sformatf("hop %0d", batch_hop[i]);
        end
        operation = batch_write[i] ? "write" : "read";
        if (frame[31:16] !== {returned_head(batch_write[i], batch_hop[i]), 8'(batch_address[i])}) begin
          fail($sformatf("ring %s %0d of %s address %0d came back as %08h", operation, i, where, batch_address[i], frame));
        end else if (batch_expected[i] != UNCHECKED && frame[15:0] !== 16'(batch_expected[i])) begin
          fail($sformatf("%s of %s: read %0d, expected %0d", batch_name[i], where, frame[15:0], batch_expected[i]));
        end
      end
    end
    batch_size = 0;
    ring_busy = 1'b0;
  endtask

  // Tile registers 0x00 to 0x05, top counters 0x00 to 0x03. CTRL and every tile counter
  // but ROUNDS_RETIRED are final once the tile has taken a round after its last events.
  function automatic void add_settled_reads();
    string tile_names [4] = '{"EARLY_RETIRE", "STALL_PAIRS", "BUCKET_OVERFLOW", "SEARCH_FAIL"};
    int tile_lines [4] = '{17, 25, 33, 41};
    for (int t = 0; t < TILES; t++) begin
      batch_add(t + 1, 0, int'(ctrl_ring[t]), "CTRL");
      for (int r = 0; r < 4; r++) begin
        batch_add(t + 1, r + 2, meta_counter(tile_lines[r], t), tile_names[r]);
      end
    end
  endfunction

  function automatic void add_final_reads();
    string top_names [4] = '{"ING_STALE", "ING_RANGE", "ING_MISSING", "FIRST_ROUND"};
    for (int t = 0; t < TILES; t++) begin
      batch_add(t + 1, 1, meta_counter(1, t), "ROUNDS_RETIRED");
    end
    for (int r = 0; r < 4; r++) begin
      batch_add(0, r, meta_counter(49, r), top_names[r]);
    end
  endfunction

  // Counters after a short feed, from the bench's own ingress rule
  task automatic check_ingress_counters();
    batch_add(0, 0, ingress_stale, "ING_STALE");
    batch_add(0, 1, ingress_range, "ING_RANGE");
    batch_add(0, 2, ingress_missing, "ING_MISSING");
    batch_add(0, 3, int'(ingress_first), "FIRST_ROUND");
    batch_check();
  endtask

  // RESETS
  // Reset seen by the monitor and the feeder: new case, clean counters
  task automatic restart(string name);
    if (name != case_name) begin
      load_case(name);
    end
    arm_monitor();
    ingress_clear();
  endtask

  task automatic power_up(bit ctrl_in_reset);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      ctrl_ring[t] = '0;
    end
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // The first access right after a ring reset is the ring run's own check
    repeat (4) @(negedge ring_clk);

    // With the core in reset, the config reaches it by the transfer after the reset
    if (ctrl_in_reset) begin
      write_ctrl_from_case();
    end
    repeat (3) @(negedge clk);
    arm_monitor();
    ingress_clear();
    rst_n = 1'b1;
    if (!ctrl_in_reset) begin
      write_ctrl_from_case();
      #1000;
    end
    @(negedge clk);
  endtask

  // WAITING
  // The status copy in the ring domain is at most this old
  localparam real STATUS_AGE_NS = 200.0;
  bit settled_started = 1'b0;
  bit settled_done = 1'b0;

  // Progress of the feed and the packets, for the hang check
  longint progress_cycle = 0;
  int progress_beats = 0;
  int progress_packets = 0;

  function automatic void progress_start();
    progress_cycle = cycle;
    progress_beats = accepted;
    progress_packets = total_packets;
  endfunction

  task automatic progress_check(string where);
    if (accepted != progress_beats || total_packets != progress_packets) begin
      progress_start();
    end else if (cycle - progress_cycle > STALL_CYCLES) begin
      report_progress();
      fatal($sformatf("%s: nothing moved for %0d cycles", where, STALL_CYCLES));
    end
  endtask

  // Returns when every beat is taken and every packet is out, fails on a hang.
  // The settled registers are read meanwhile, while the flush rounds retire.
  task automatic wait_case_done();
    bit early;
    progress_start();
    settled_started = 1'b0;
    settled_done = 1'b0;
    early = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      early &= settled[t] < exp_count[t];
    end
    forever begin
      bit packets_done;
      bit tiles_settled;
      @(negedge clk);
      packets_done = 1'b1;
      tiles_settled = early;
      for (int t = 0; t < TILES; t++) begin
        packets_done &= got[t] >= exp_count[t];
        tiles_settled &= got[t] > settled[t];
      end
      if (tiles_settled && !settled_started) begin
        settled_started = 1'b1;
        fork
          begin
            #(STATUS_AGE_NS);
            add_settled_reads();
            batch_check();
            settled_done = 1'b1;
          end
        join_none
      end
      if (feed_next >= feed_stop && packets_done) begin
        break;
      end
      progress_check($sformatf("case %s", case_name));
    end
  endtask

  // A stretch ends when its beats are taken and its packets are out. No more may
  // follow, and ROUNDS_RETIRED must agree, before the next stretch starts.
  task automatic wait_drained(int stretch);
    bit drained;
    string where;
    where = $sformatf("case %s before stretch %0d", case_name, stretch + 1);
    progress_start();
    drained = 1'b0;
    while (!drained) begin
      @(negedge clk);
      drained = feed_next >= feed_stop;
      for (int t = 0; t < TILES; t++) begin
        drained &= got[t] >= stretch_packets[stretch][t];
      end
      progress_check(where);
    end

    repeat (QUIET_CYCLES) @(negedge clk);
    #(STATUS_AGE_NS);
    for (int t = 0; t < TILES; t++) begin
      if (got[t] != stretch_packets[stretch][t]) begin
        fail($sformatf("%s: tile %0d sent %0d packets, expected %0d", where, t, got[t],
                       stretch_packets[stretch][t]));
      end
      batch_add(t + 1, 1, stretch_packets[stretch][t], $sformatf("ROUNDS_RETIRED before stretch %0d", stretch + 1));
    end
    batch_check();
  endtask

  // The next stretch's CTRL goes in while the input is idle and the decoder drained
  task automatic write_stretch_ctrl(int stretch);
    bit changed;
    changed = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (stretch_ctrl[stretch][t] != ctrl_ring[t]) begin
        batch_add_write(t + 1, 0, stretch_ctrl[stretch][t]);
        changed = 1'b1;
      end
    end
    if (changed) begin
      batch_check();
      repeat (CONFIG_CYCLES) @(negedge clk);
    end
  endtask

  task automatic report_progress();
    $display("case %s: %0d of %0d beats taken, packets %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
             case_name, feed_next, feed_stop,
             got[0], exp_count[0], got[1], exp_count[1], got[2], exp_count[2], got[3], exp_count[3],
             got[4], exp_count[4], got[5], exp_count[5], got[6], exp_count[6], got[7], exp_count[7]);
  endtask

  task automatic wait_fed(int limit);
    longint start;
    start = cycle;
    while (feed_next < feed_stop) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report_progress();
        fatal($sformatf("case %s: beats not taken within %0d cycles", case_name, limit));
      end
    end
  endtask

  // Nothing more may come out once every expected packet is in
  task automatic finish_case();
    int packets_before;
    packets_before = total_packets;
    repeat (QUIET_CYCLES) @(negedge clk);
    if (settled_started) begin
      wait (settled_done);
    end else begin
      add_settled_reads();
    end
    add_final_reads();
    batch_check();
    if (total_packets != packets_before) begin
      fail($sformatf("case %s: %0d packets after the last expected one", case_name, total_packets - packets_before));
    end
    $display("case %s: %0d packets checked", case_name, total_packets);
  endtask

  task automatic expect_no_packets(string where);
    if (total_packets != 0) begin
      fail($sformatf("%s: %0d packets came out of a feed too short to retire a round", where, total_packets));
    end
  endtask

  // RUNS
  task automatic run_case(string name, int mode, bit ctrl_in_reset = 1'b1);
    int first;
    load_case(name);
    power_up(ctrl_in_reset);
    first = 0;
    for (int i = 0; i < stretch_count; i++) begin
      start_feed(first, stretch_first[i], mode);
      wait_drained(i);
      write_stretch_ctrl(i);
      @(negedge clk);
      first = stretch_first[i];
    end
    start_feed(first, syn_count, mode);
    wait_case_done();
    finish_case();
  endtask

  // Mean cycles between packets of the slowest tile, without the first 30 and the flush
  task automatic print_round_cycles();
    real slowest;
    slowest = 0.0;
    for (int t = 0; t < TILES; t++) begin
      int first;
      int last;
      real mean;
      first = 30;
      last = got[t] - 1 - flush_rounds[t];
      if (last - first < 8) begin
        first = 0;
        last = got[t] - 1;
      end
      if (last > first) begin
        mean = real'(packet_cycle[t][last] - packet_cycle[t][first]) / real'(last - first);
        $display("tile %0d: %0.1f cycles a round over packets %0d to %0d", t, mean, first, last);
        if (mean > slowest) begin
          slowest = mean;
        end
      end
    end
    $display("FIGURE round_cycles %0.1f", slowest);
  endtask

  task automatic run_workload();
    run_case("workload", FEED_FAST);
    print_round_cycles();
  endtask

  // PEAK BURST
  // The burst runs from the first beat taken to the first packet that a flush round's
  // intake retires, at the first tile to get there. Power is read over this window.
  bit  burst_on = 1'b0;
  real burst_start_ns = 0.0;
  real burst_end_ns = 0.0;

  task automatic run_peak();
    int end_packet [TILES];
    bit ended;
    load_case("peak");
    for (int t = 0; t < TILES; t++) begin
      end_packet[t] = exp_count[t] - flush_rounds[t] + 1;
      if (flush_rounds[t] < WINDOW || meta_counter(17, t) != 0) begin
        fatal($sformatf("case peak: tile %0d has no burst followed by a flush", t));
      end
    end
    power_up(1'b1);
    start_feed(0, syn_count, FEED_FAST);
    while (accepted == 0) begin
      @(posedge clk);
      #0.01;
    end
    burst_start_ns = $realtime - 0.01;
    burst_on = 1'b1;
    ended = 1'b0;
    while (!ended) begin
      @(posedge clk);
      #0.01;
      for (int t = 0; t < TILES; t++) begin
        ended |= got[t] >= end_packet[t];
      end
    end
    burst_end_ns = $realtime - 0.01;
    burst_on = 1'b0;
    wait_case_done();
    finish_case();
    $display("FIGURE burst_start_ns %0.1f", burst_start_ns);
    $display("FIGURE burst_end_ns %0.1f", burst_end_ns);
  endtask

  // After the case, a long run of dropped beats, checked by the bench's own ingress rule.
  // Then the lost rounds of merged groups: a whole row, runs of one patch, late beats,
  // and a beat far ahead of a tile that waits with its FIFO full.
  task automatic run_malformed();
    int packets_before;
    run_case("malformed", FEED_FAST);
    packets_before = total_packets;
    @(negedge clk);
    start_feed(0, FLOOD_BEATS, FEED_FLOOD);
    wait_fed(2 * FLOOD_BEATS);
    stop_feed();
    repeat (IDLE_CYCLES) @(negedge clk);
    if (total_packets != packets_before) begin
      fail($sformatf("%0d packets came out of dropped beats", total_packets - packets_before));
    end
    $display("after %0d dropped beats: ING_STALE %0d, ING_RANGE %0d", FLOOD_BEATS, ingress_stale, ingress_range);
    check_ingress_counters();
    run_case("merge_gap", FEED_FAST);
    run_case("merge_late", FEED_FAST);
    run_case("merge_behind", FEED_FAST);
    run_case("merge_ahead", FEED_FAST);
  endtask

  task automatic run_backpressure();
    cor_random = 1'b1;
    run_case("stream2", FEED_GAPS);
    cor_random = 1'b0;
    cor_tready = 1'b1;
  endtask

  // Traffic with ring accesses, and a ring reset alone in the middle of it
  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] last_retired [TILES];
    load_case("stream");
    power_up(1'b1);
    start_feed(0, syn_count, FEED_FAST);
    for (int t = 0; t < TILES; t++) begin
      last_retired[t] = '0;
    end

    // Accesses while rounds are decoded. The end seams have no neighbour, so
    // their merge bits can be set without changing the decoding.
    batch_add_write(1, 0, ctrl_ring[0] | 16'h0001);
    batch_add_write(8, 0, ctrl_ring[7] | 16'h0002);

    // Writes to read-only and unused registers leave CTRL and the counters as the reads
    // below expect, and frames past the last tile come back unacknowledged and unchanged.
    batch_add_write(0, 0, 16'hA5A5);
    batch_add_write(2, 1, 16'h5A5A);
    batch_add_write(5, 7, 16'h0003);
    batch_add(8, 6, UNCHECKED, "unused register");
    batch_add(1, 8'hFF, UNCHECKED, "unused register");
    batch_add(TILES + 1, 0, 0, "read past the last tile");
    batch_add_write(15, 1, 16'h1234);
    batch_check();

    // Each pass reads, then rewrites the inner tiles' CTRL with the value it holds
    for (int pass = 0; pass < 3; pass++) begin
      for (int t = 0; t < TILES; t++) begin
        batch_add(t + 1, 1, UNCHECKED, "ROUNDS_RETIRED");
        batch_add(t + 1, 0, int'(ctrl_ring[t]), "CTRL");
      end
      batch_add(0, 3, int'(syn_mem[0][99:84]), "FIRST_ROUND during traffic");
      for (int t = 1; t < TILES - 1; t++) begin
        batch_add_write(t + 1, 0, ctrl_ring[t]);
      end
      batch_check();
      for (int t = 0; t < TILES; t++) begin
        value = batch_value[2 * t];
        if (value < last_retired[t] || value > exp_count[t]) begin
          fail($sformatf("tile %0d: ROUNDS_RETIRED read %0d after %0d", t, value, last_retired[t]));
        end
        last_retired[t] = value;
      end
      repeat (200) @(negedge clk);
    end

    // Ring reset of minimum length halfway, then a read in the first ring cycle after it
    while (accepted < syn_count / 2) begin
      @(negedge clk);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_ends();
    ring_access(1'b0, 1, 0, 16'h0000, value, 1'b1);
    if (value !== 16'h0000) begin
      fail($sformatf("CTRL of tile 0 read %04h in the first ring cycle after the ring reset", value));
    end
    for (int t = 0; t < TILES; t++) begin
      ctrl_ring[t] = '0;
    end
    for (int t = 0; t < TILES; t++) begin
      batch_add(t + 1, 0, 0, "CTRL after the ring reset");
    end
    batch_check();

    wait_case_done();
    finish_case();
  endtask

  // Core reset alone in mid-traffic, then stream2 from the first cycle after it.
  // Last, a core reset of the idle decoder with a merged pair, whose beats follow
  // from the first cycle after it.
  task automatic run_reset_core();
    logic [15:0] kept [TILES];
    load_case("stream2");
    for (int t = 0; t < TILES; t++) begin
      kept[t] = meta_mem[9 + t][15:0];
    end
    load_case("stream");
    for (int t = 0; t < TILES; t++) begin
      if (meta_mem[9 + t][15:0] != kept[t]) begin
        fatal($sformatf("cases stream and stream2 differ in CTRL of tile %0d", t));
      end
    end
    power_up(1'b1);
    start_feed(0, syn_count, FEED_FAST);
    while (accepted < (syn_count * 3) / 5) begin
      @(negedge clk);
    end
    report_progress();

    @(negedge clk);
    rst_n = 1'b0;
    stop_feed();
    restart("stream2");
    #(4.0 * clk_period);
    rst_n = 1'b1;
    start_feed(0, syn_count, FEED_FAST, 1'b1);

    // The ring keeps the config, and the core gets it again by itself
    for (int t = 0; t < TILES; t++) begin
      batch_add(t + 1, 0, int'(ctrl_ring[t]), "CTRL after the core reset");
    end
    batch_check();
    wait_case_done();
    finish_case();

    // Merged pair after the core reset
    stop_feed();
    load_case("merge_reset");
    write_ctrl_from_case();
    repeat (CONFIG_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    restart("merge_reset");
    #(4.0 * clk_period);
    rst_n = 1'b1;
    start_feed(0, syn_count, FEED_FAST, 1'b1);
    wait_case_done();
    finish_case();
  endtask

  // Both resets at a random point, then resets swept over a CTRL transfer
  task automatic run_reset_both();
    int threshold;
    int target;
    real offset;
    bit merged;
    logic [15:0] value;
    string final_case = "retired";

    load_case("stream");
    power_up(1'b1);
    start_feed(0, syn_count, FEED_FAST);
    threshold = pick(random_main, syn_count / 5, (syn_count * 4) / 5);
    while (accepted < threshold) begin
      @(negedge clk);
    end
    repeat (pick(random_main, 0, 63)) @(negedge clk);
    offset = real'(pick(random_main, 0, 99)) * clk_period / 100.0;
    #(offset);
    $display("both resets at %0.3f ns after beat %0d", $realtime, accepted);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      ctrl_ring[t] = '0;
    end
    #(4.0 * clk_period);
    stop_feed();
    restart("single_round");
    merged = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      merged |= meta_mem[9 + t] != 0;
    end

    // Rounds wait for the config, which waits for the ring reset to end
    rst_n = 1'b1;
    if (!merged) begin
      start_feed(0, syn_count, FEED_FAST, 1'b1);
    end
    #(4.0 * RING_PERIOD - 4.0 * clk_period);
    ring_rst_n = 1'b1;
    ring_reset_ends();
    ring_access(1'b0, 1, 0, 16'h0000, value, 1'b1);
    if (value !== 16'h0000) begin
      fail($sformatf("CTRL of tile 0 read %04h in the first ring cycle after both resets", value));
    end
    for (int t = 1; t < TILES; t++) begin
      batch_add(t + 1, 0, 0, "CTRL after both resets");
    end
    batch_check();
    if (merged) begin
      write_ctrl_from_case();
      #1000;
      @(negedge clk);
      start_feed(0, syn_count, FEED_FAST);
    end
    wait_case_done();
    finish_case();

    // Merged config in the ring, then a core reset in each ring cycle around a rewrite of it
    stop_feed();
    load_case(final_case);
    write_ctrl_from_case();
    target = 0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (ctrl_ring[t] != 0) begin
        target = t;
      end
    end
    for (int k = CONFIG_FIRST; k <= CONFIG_LAST; k++) begin
      bit last_point;
      last_point = k == CONFIG_LAST;
      @(negedge clk);
      fork
        begin
          repeat (-CONFIG_FIRST) @(posedge ring_clk);
          ring_write(target + 1, 0, ctrl_ring[target]);
        end
        begin
          @(posedge ring_clk);
          repeat (k - CONFIG_FIRST) @(posedge ring_clk);
          #(real'(k + 3) * 0.37);
          rst_n = 1'b0;
          #(4.0 * clk_period);
          stop_feed();
          restart(final_case);
          rst_n = 1'b1;
        end
      join
      @(negedge clk);
      if (last_point) begin
        start_feed(0, syn_count, FEED_FAST);
        wait_case_done();
        finish_case();
      end else begin
        start_feed(0, SHORT_BEATS, FEED_FAST);
        wait_fed(STALL_CYCLES);
        repeat (IDLE_CYCLES) @(negedge clk);
        batch_add(target + 1, 0, int'(ctrl_ring[target]), "CTRL");
        batch_add(target + 1, 1, 0, "ROUNDS_RETIRED");
        check_ingress_counters();
        expect_no_packets($sformatf("reset %0d ring cycles into a CTRL write", k));
      end
    end
  endtask

  // Core resets in each cycle of a syndrome beat and a correction packet,
  // released at each beat of a round, then a whole case in test mode
  task automatic run_reset_beat();
    load_case("single_round");
    power_up(1'b1);

    // Syndrome beat: round one of patch 0 offered to an idle decoder
    for (int k = 0; k <= BEAT_SWEEP; k++) begin
      start_feed(0, TILES, FEED_FAST);
      wait_fed(STALL_CYCLES);
      repeat (IDLE_CYCLES) @(negedge clk);
      check_ingress_counters();
      start_feed(TILES, TILES + 1, FEED_FAST, 1'b1);
      #(real'(k) * clk_period + clk_period / 4.0);
      rst_n = 1'b0;
      #(4.0 * clk_period);
      stop_feed();
      restart("single_round");
      rst_n = 1'b1;
    end

    // Correction packet: the first one held at the port, then taken while the reset falls
    for (int k = 0; k <= PACKET_SWEEP; k++) begin
      longint start;
      start = cycle;
      cor_tready = 1'b0;
      start_feed(0, syn_count, FEED_FAST, 1'b1);
      while (first_valid_cycle < 0) begin
        @(negedge clk);
        if (cycle - start > 100 * STALL_CYCLES) begin
          fatal($sformatf("no correction packet from %s", case_name));
        end
      end
      @(negedge clk);
      cor_tready = 1'b1;
      #(real'(k) * clk_period + clk_period / 4.0);
      rst_n = 1'b0;
      $display("reset %0d cycles into the first packet, after %0d packets", k, total_packets);
      #(4.0 * clk_period);
      stop_feed();
      restart("single_round");
      rst_n = 1'b1;
    end

    // Release at each beat of the first round
    for (int p = 0; p < TILES; p++) begin
      @(negedge clk);
      rst_n = 1'b0;
      restart("single_round");
      start_feed(p, p + 3 * TILES, FEED_FAST, 1'b1);
      #(4.0 * clk_period);
      rst_n = 1'b1;
      wait_fed(STALL_CYCLES);
      repeat (IDLE_CYCLES) @(negedge clk);
      check_ingress_counters();
      expect_no_packets($sformatf("release at beat %0d", p));
    end

    // Then the whole case in test mode, where rst_n bypasses the synchronizers.
    // Reset is released at a falling edge with the first beat already offered,
    // so every link leaves reset at the same edge as the ingress.
    @(negedge clk);
    rst_n = 1'b0;
    test_mode = 1'b1;
    restart("single_round");
    #(4.0 * clk_period);
    @(negedge clk);
    start_feed(0, syn_count, FEED_FAST, 1'b1);
    rst_n = 1'b1;
    wait_case_done();
    finish_case();
  endtask

  // Seam rows, then merged seams after an unmerged stretch: the first message of the
  // neighbour, and a tile that takes its round before its neighbour
  task automatic run_seams();
    run_case("seams", FEED_FAST, 1'b0);
    run_case("seam_gate", FEED_FAST);
    run_case("seam_wait", FEED_FAST);
  endtask

  // Window edges, then the tube case with phases of up to 209 claims
  task automatic run_window();
    run_case("window", FEED_FAST);
    run_case("bucket", FEED_FAST);
  endtask

  // SEQUENCE
  initial begin : main
    string test;
    string single_case;
    real watchdog_us;
    for (int t = 0; t < TILES; t++) begin
      got[t] = 0;
      exp_count[t] = 0;
      exp_base[t] = 0;
      ctrl_ring[t] = '0;
    end
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", single_case));
    random_main ^= seed * 32'h9E37_79B9;
    random_feed ^= seed * 32'h85EB_CA6B;
    random_cor ^= seed * 32'hC2B2_AE35;
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("run %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test, seed, clk_period, RING_PERIOD);

    fork
      begin
        #(watchdog_us * 1000.0);
        report_progress();
        fatal($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
      end
    join_none

    case (test)
      "workload": run_workload();
      "peak": run_peak();
      "cadence": run_case("stream2", FEED_CADENCE);
      "backpressure": run_backpressure();
      "seams": run_seams();
      "ring": run_ring();
      "malformed": run_malformed();
      "reset_core": run_reset_core();
      "reset_both": run_reset_both();
      "reset_beat": run_reset_beat();
      "window": run_window();
      "stale": run_case("stale", FEED_FAST);
      "case": run_case(single_case, FEED_FAST);   // one case alone, by +case=NAME
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
