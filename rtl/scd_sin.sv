// Syndrome ingress: checks each beat against its patch's expected round.
module scd_sin #(
  parameter int DEPTH = 2                      // rounds a dispatch FIFO holds
) (
  input  logic         clk,
  input  logic         rst_n,                  // synchronized core reset
  input  logic         scan_en,

  // SYNDROME INPUT
  input  logic [103:0] syn_tdata,             // bits [127:104] are ignored
  input  logic         syn_tvalid,
  input  logic         syn_tlast,
  output logic         syn_tready,

  // MERGED SEAMS, SEAM k BETWEEN TILES k AND k + 1
  input  logic [6:0]   seam_merge,
  input  logic [7:0]   tile_ready,             // dispatch link ready at each tile

  // ROUNDS TO THE DISPATCHER
  output logic [7:0]   push_valid,             // one-hot tile
  output logic [15:0]  push_first,             // empty rounds from here to push_number - 1
  output logic [15:0]  push_number,
  output logic [83:0]  push_events,
  input  logic [7:0]   pop,                    // an entry left a FIFO

  // STATUS
  output logic [15:0]  ing_stale,
  output logic [15:0]  ing_range,
  output logic [15:0]  ing_missing,
  output logic [15:0]  first_round
);

  localparam int CREDIT_W = $clog2(DEPTH + 1);
  localparam int HEAD_W   = 105;
  localparam int MAX_GAP  = 64;
  localparam int SPAN     = DEPTH + 1;         // rounds a merged group's beats may be apart

  logic [HEAD_W-1:0]  head_data;
  logic               head_valid;
  logic               head_ready;
  logic [83:0]        head_events;
  logic [15:0]        head_round;
  logic [3:0]         head_patch;
  logic               head_last;

  logic               started;
  logic [15:0]        expected [8];
  logic [7:0]         credit_empty;
  logic [15:0]        expected_round;
  logic [15:0]        gap;
  logic               tile_full;
  logic               first_beat;
  logic               checked;
  logic               malformed;
  logic               stale;
  logic               too_far;
  logic               usable;
  logic               owed_q;
  logic [7:0]         own_owed;
  logic               own_fill;
  logic [7:0]         configured;
  logic               groups_known;
  logic               send;
  logic               fill;
  logic               drop_stale;
  logic               drop_range;
  logic [7:0]         tile_select;
  logic [7:0]         push_next;
  logic [7:0]         group;
  logic [7:0]         behind;
  logic [7:0]         lost;
  logic [7:0]         owed;
  logic [7:0]         fill_ready;
  logic [7:0]         fill_select;
  logic [15:0]        fill_first;
  logic [15:0]        first_next;
  logic [15:0]        number_next;
  logic [15:0]        expected_next;
  logic               push_fill;
  logic               changed_q;
  logic               stale_q;
  logic               too_far_q;
  logic [7:0]         behind_q;
  logic [7:0]         group_q;
  logic [16:0]        missing_sum;

  // INPUT SLICE
  scd_slice #(
    .WIDTH (HEAD_W)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({syn_tlast, syn_tdata}),
    .in_valid  (syn_tvalid),
    .in_ready  (syn_tready),
    .out_data  (head_data),
    .out_valid (head_valid),
    .out_ready (head_ready)
  );

  assign head_events = head_data[83:0];
  assign head_round  = head_data[99:84];
  assign head_patch  = head_data[103:100];
  assign head_last   = head_data[104];

  // ROUND CHECK
  assign expected_round = expected[head_patch[2:0]];
  assign gap            = head_round - expected_round;
  assign tile_full      = credit_empty[head_patch[2:0]];

  assign malformed  = head_patch[3] | ~head_last;
  assign first_beat = head_valid & ~started & ~malformed;
  assign stale      = gap[15];
  assign too_far    = ~gap[15] & (gap > 16'(MAX_GAP));

  always_comb begin
    tile_select = '0;
    tile_select[head_patch[2:0]] = 1'b1;
  end

  // MERGED GROUP
  // A tile of the head's group whose expected round is more than SPAN behind the
  // head has lost its rounds up to head - SPAN - 1. They are filled in as empty
  // rounds before the head is sent, because a merged tile waits for its
  // neighbours' rounds, and a tile left short would hold the input for good.
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      group[tile] = 1'b1;
      for (int seam = 0; seam < 7; seam++) begin
        if ((seam >= tile && 3'(seam) < head_patch[2:0])
            || (3'(seam) >= head_patch[2:0] && seam < tile)) begin
          group[tile] = group[tile] & seam_merge[seam];
        end
      end
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : gen_lag
    logic [15:0] lag;

    assign lag          = head_round - expected[tile];
    assign behind[tile] = ~lag[15] & (lag > 16'(SPAN));
  end

  // GROUPS AFTER RESET
  // A core reset clears each tile's copy of CTRL, and the merge settings read
  // as unmerged until the ring node has sent it again. A tile raises its
  // dispatch ready only with that copy in place, so beats are judged once
  // every tile has been ready since the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= '0;
    end else begin
      configured <= configured | tile_ready;
    end
  end

  assign groups_known = (configured == '1);

  // DECISION
  // The round checks are registered and used only once the head and the expected
  // rounds have held still for a cycle, so a beat takes at least two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_q <= 1'b1;
      stale_q   <= 1'b0;
      too_far_q <= 1'b0;
      owed_q    <= 1'b0;
      behind_q  <= '0;
      group_q   <= '0;
    end else begin
      changed_q <= ~head_valid | head_ready | first_beat | (push_next != '0) | ~groups_known;
      stale_q   <= stale;
      too_far_q <= too_far;
      owed_q    <= (gap != '0);
      behind_q  <= behind;
      group_q   <= group;
    end
  end

  assign checked     = head_valid & started & ~changed_q & ~malformed;
  assign usable      = checked & ~stale_q & ~too_far_q;
  assign lost        = group_q & behind_q & ~tile_select;

  // While another patch of the group is owed rounds, the head's own missing
  // rounds go out ahead of the beat as an entry of their own. A merged tile
  // that is owed rounds can be waiting for exactly those rounds, with its FIFO
  // full, and would otherwise hold the input for good.
  assign own_owed    = tile_select & {8{owed_q & (lost != '0)}};
  assign owed        = lost | own_owed;
  assign fill_ready  = owed & ~credit_empty;
  assign fill_select = fill_ready & (~fill_ready + 8'd1);
  assign own_fill    = (fill_select & tile_select) != '0;

  always_comb begin
    fill_first = '0;
    for (int tile = 0; tile < 8; tile++) begin
      if (fill_select[tile]) begin
        fill_first = expected[tile];
      end
    end
  end

  assign fill       = usable & (fill_ready != '0);
  assign send       = usable & (lost == '0) & ~tile_full;
  assign drop_range = (head_valid & malformed) | (checked & too_far_q);
  assign drop_stale = checked & stale_q;
  assign head_ready = drop_range | drop_stale | send;

  assign push_next     = send ? tile_select : (fill ? fill_select : '0);
  assign first_next    = send ? expected_round : fill_first;
  always_comb begin
    if (send) begin
      number_next   = head_round;
      expected_next = head_round + 16'd1;
    end else if (own_fill) begin
      number_next   = head_round - 16'd1;
      expected_next = head_round;
    end else begin
      number_next   = head_round - 16'(SPAN + 1);
      expected_next = head_round - 16'(SPAN);
    end
  end

  // FIRST ROUND
  // The first well-formed beat after reset only loads the expected rounds and
  // is checked like any other beat in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (first_beat) begin
      started <= 1'b1;
    end
  end

  scd_reg #(
    .WIDTH (16)
  ) u_first_round (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (first_beat),
    .d       (head_round),
    .q       (first_round)
  );

  // EXPECTED ROUND PER PATCH
  for (genvar tile = 0; tile < 8; tile++) begin : gen_patch
    logic [15:0]         expected_d;
    logic                expected_en;
    logic [CREDIT_W-1:0] credit;

    assign expected_en = first_beat | push_next[tile];
    assign expected_d  = first_beat ? head_round : expected_next;

    scd_reg #(
      .WIDTH (16)
    ) u_expected (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (expected_en),
      .d       (expected_d),
      .q       (expected[tile])
    );

    // Credits count free FIFO entries, so a push in flight is never lost.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= CREDIT_W'(DEPTH);
      end else if (push_next[tile] & ~pop[tile]) begin
        credit <= credit - 1'b1;
      end else if (pop[tile] & ~push_next[tile]) begin
        credit <= credit + 1'b1;
      end
    end

    assign credit_empty[tile] = (credit == '0);
  end

  // PUSH STAGE
  // One entry carries a run of rounds, empty up to the last, which has the
  // beat's events, or none when the run fills in lost rounds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= push_next;
    end
  end

  scd_reg #(
    .WIDTH (117)
  ) u_push_round (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (send | fill),
    .d       ({fill, first_next, number_next, head_events & {84{send}}}),
    .q       ({push_fill, push_first, push_number, push_events})
  );

  // STATUS COUNTERS
  scd_count16 u_stale (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (drop_stale),
    .count     (ing_stale)
  );

  scd_count16 u_range (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (drop_range),
    .count     (ing_range)
  );

  // Inserted rounds are counted from the pushed entry, and the count saturates
  assign missing_sum = {1'b0, ing_missing} + {1'b0, push_number - push_first} + 17'(push_fill);

  scd_reg #(
    .WIDTH (16)
  ) u_missing (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (push_valid != '0),
    .d       (missing_sum[16] ? 16'hFFFF : missing_sum[15:0]),
    .q       (ing_missing)
  );

endmodule
