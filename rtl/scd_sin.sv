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

  // ROUNDS TO THE DISPATCHER
  output logic [7:0]   push_valid,             // one-hot tile
  output logic [15:0]  push_number,
  output logic [83:0]  push_events,
  input  logic [7:0]   pop,                    // a round left a FIFO

  // STATUS
  output logic [15:0]  ing_stale,
  output logic [15:0]  ing_range,
  output logic [15:0]  ing_missing,
  output logic [15:0]  first_round
);

  localparam int CREDIT_W = $clog2(DEPTH + 1);
  localparam int HEAD_W   = 105;
  localparam int MAX_GAP  = 64;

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
  logic [15:0]        expected_next;
  logic [15:0]        gap;
  logic               tile_full;
  logic               first_beat;
  logic               checked;
  logic               malformed;
  logic               stale;
  logic               too_far;
  logic               missing;
  logic               on_time;
  logic               send;
  logic               insert;
  logic               drop_stale;
  logic               drop_range;
  logic [7:0]         tile_select;
  logic [7:0]         push_next;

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
  assign expected_next  = expected_round + 16'd1;
  assign gap            = head_round - expected_round;
  assign tile_full      = credit_empty[head_patch[2:0]];

  assign malformed  = head_patch[3] | ~head_last;
  assign first_beat = head_valid & ~started & ~malformed;
  assign checked    = head_valid & started & ~malformed;
  assign stale      = gap[15];
  assign too_far    = ~gap[15] & (gap > 16'(MAX_GAP));
  assign missing    = ~gap[15] & ~too_far & (gap != 16'd0);
  assign on_time    = (gap == 16'd0);

  assign drop_range = (head_valid & malformed) | (checked & too_far);
  assign drop_stale = checked & stale;
  assign insert     = checked & missing & ~tile_full;
  assign send       = checked & on_time & ~tile_full;
  assign head_ready = drop_range | drop_stale | send;

  always_comb begin
    tile_select = '0;
    tile_select[head_patch[2:0]] = 1'b1;
  end

  assign push_next = tile_select & {8{insert | send}};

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
  // An inserted round carries the expected number and no events.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= push_next;
    end
  end

  scd_reg #(
    .WIDTH (100)
  ) u_push_round (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (insert | send),
    .d       ({expected_round, head_events & {84{on_time}}}),
    .q       ({push_number, push_events})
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

  scd_count16 u_missing (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (insert),
    .count     (ing_missing)
  );

endmodule
