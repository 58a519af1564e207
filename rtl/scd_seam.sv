// Seam port: claim and mark exchange with the west and east neighbours.
module scd_seam
  import scd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // PINS, [0] west and [1] east
  input  logic [127:0]  rx_data,
  input  logic [1:0]    rx_valid,
  output logic [1:0]    rx_credit,
  output logic [127:0]  tx_data,
  output logic [1:0]    tx_valid,
  input  logic [1:0]    tx_credit,

  // ROUND AND PHASE CONTROL
  input  logic [1:0]    merge,
  input  logic          round_start,
  input  logic          phase_start,
  input  logic [4:0]    phase_number,
  input  logic          exchange_start,
  input  logic          busy_flag,
  output logic          idle,
  input  logic [23:0]   held,

  // REACHED KEYS FROM THE LANES
  input  logic          mark_valid,
  input  logic          mark_side,
  input  logic [2:0]    mark_row,
  input  logic [4:0]    mark_slot,
  input  logic          mark_eligible,

  // BANK ACCESS
  output logic          seq_en,
  output logic          seq_we,
  output logic [10:0]   seq_addr,
  output logic [31:0]   seq_wdata,
  input  logic [255:0]  seq_rdata,

  // SEAM PAIRS
  input  logic [511:0]  region_state,
  input  logic          cres_ready,
  output logic          pair_valid,
  output logic [7:0]    pair_id,
  output logic [3:0]    pair_key
);

  typedef enum logic [3:0] {
    E_IDLE,
    E_EXCHANGE,
    E_SETTLE_PICK,
    E_SETTLE_WAIT,
    E_SETTLE_DATA,
    E_SETTLE_PAIR,
    E_SETTLE_HOLD,
    E_REMOTE_PICK,
    E_REMOTE_WAIT,
    E_REMOTE_DATA
  } seam_state_t;

  seam_state_t  state;

  // KEY BITMAPS, index {row, window slot}
  logic [1:0][6:0][23:0] reached;
  logic [1:0][6:0][23:0] remote;
  logic [511:0]          work;

  // PIN REGISTERS
  logic              idle_exchange;
  logic [1:0]        in_round;            // neighbour still in the round
  logic [1:0][63:0]  rx_data_q;
  logic [1:0]        rx_valid_q;
  logic [1:0]        tx_credit_q;
  logic [1:0][63:0]  tx_data_q;
  logic [1:0]        tx_valid_q;
  logic [1:0]        rx_credit_q;

  // RECEIVE FIFOS
  logic [1:0][3:0][63:0] fifo;
  logic [1:0][1:0]       fifo_head;
  logic [1:0][1:0]       fifo_tail;
  logic [1:0][2:0]       fifo_count;
  logic [1:0]            absorb;
  logic [1:0]            mark_seen;
  logic                  phase_open;
  logic [1:0]            mark_busy;
  logic [1:0][63:0]      head;

  // TRANSMIT
  logic [1:0][2:0]       credits;
  logic [1:0]            mark_pending;
  logic [1:0]            send;
  logic [1:0][63:0]      send_data;
  logic [1:0][7:0]       send_index;
  logic [1:0]            send_any;
  logic [1:0]            sending;
  logic [1:0][8:0]       send_cursor;
  logic [1:0][255:0]     send_keys;
  logic [1:0][511:0]     send_mask;
  logic                  busy_q;

  logic [255:0] held_mask;
  always_comb begin
    held_mask = '0;
    for (int r = 0; r < 7; r++) begin
      held_mask[r*32 +: 24] = held;
    end
  end

  // Bits at and above a cursor
  function automatic logic [511:0] from_cursor(input logic [9:0] cursor);
    logic [511:0] v;
    for (int i = 0; i < 512; i++) begin
      v[i] = (10'(i) >= cursor);
    end
    return v;
  endfunction

  function automatic logic [255:0] flatten(input logic [6:0][23:0] keys);
    logic [255:0] v;
    v = '0;
    for (int r = 0; r < 7; r++) begin
      v[r*32 +: 24] = keys[r];
    end
    return v;
  endfunction

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      head[side]       = fifo[side][fifo_head[side]];
      send_mask[side]  = from_cursor({1'b0, send_cursor[side]});
      send_keys[side]  = flatten(reached[side]) & send_mask[side][255:0] & {256{sending[side]}};
      send_index[side] = first256(send_keys[side]);
      send_any[side]   = |send_keys[side];
      send[side]       = (credits[side] != 3'd0) && (send_any[side] || mark_pending[side]);
      if (send_any[side]) begin
        send_data[side] = {MSG_CLAIM, 49'd0, send_index[side][4:0], 5'd0, send_index[side][7:5]};
      end else begin
        send_data[side] = {MSG_MARK, 45'd0, busy_q, 11'd0, phase_number};
      end
      absorb[side] = (fifo_count[side] != 3'd0) && phase_open && !mark_seen[side]
                     && merge[side] && in_round[side];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q   <= '0;
      tx_credit_q  <= '0;
      tx_valid_q   <= '0;
      rx_credit_q  <= '0;
      fifo_head    <= '0;
      fifo_tail    <= '0;
      fifo_count   <= '0;
      credits      <= {3'd4, 3'd4};
      mark_pending <= '0;
      mark_seen    <= '0;
      phase_open   <= 1'b0;
      mark_busy    <= '0;
      in_round     <= '0;
      busy_q       <= 1'b0;
    end else begin
      rx_valid_q  <= rx_valid;
      tx_credit_q <= tx_credit;
      tx_valid_q  <= send;
      rx_credit_q <= absorb;
      for (int side = 0; side < 2; side++) begin
        if (rx_valid_q[side]) begin
          fifo_tail[side] <= fifo_tail[side] + 2'd1;
        end
        if (absorb[side]) begin
          fifo_head[side] <= fifo_head[side] + 2'd1;
          if (head[side][63:62] == MSG_MARK) begin
            mark_seen[side] <= 1'b1;
            mark_busy[side] <= head[side][16];
          end
        end
        fifo_count[side] <= fifo_count[side] + 3'(rx_valid_q[side]) - 3'(absorb[side]);
        credits[side]    <= credits[side] + 3'(tx_credit_q[side]) - 3'(send[side]);
        if (send[side] && !send_any[side]) begin
          mark_pending[side] <= 1'b0;
        end
      end
      if (round_start) begin
        in_round <= merge;
      end
      // Messages of the next phase or round stay queued until its phase opens. Only an
      // exchange closes the gate, so a phase without one leaves it shut.
      if (phase_start) begin
        mark_seen  <= '0;
        phase_open <= |merge;
      end
      if (exchange_start) begin
        busy_q       <= busy_flag;
        mark_pending <= merge & in_round;
      end
      if (state == E_EXCHANGE && idle_exchange) begin
        in_round   <= in_round & mark_busy;
        phase_open <= 1'b0;
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_tx
    logic        tx_clk;
    logic [63:0] data_q;

    scd_cg u_tx_cg (
      .clk        (clk),
      .enable     (send[side] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (tx_clk)
    );

    always_ff @(posedge tx_clk) begin
      data_q <= send_data[side];
    end

    assign tx_data_q[side] = data_q;
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      rx_data_q[side] <= rx_data[side*64 +: 64];
      if (rx_valid_q[side]) begin
        fifo[side][fifo_tail[side]] <= rx_data_q[side];
      end
    end
  end

  assign idle_exchange = !(|mark_pending) && !(|tx_valid_q)
                         && ((mark_seen | ~(merge & in_round)) == 2'b11);

  // KEY BITMAPS
  // Reached keys hold still from the exchange to the next phase, so claims are sent in
  // ascending order by a cursor over them rather than from a copy.
  always_ff @(posedge clk) begin
    if (!rst_n || phase_start) begin
      reached  <= '0;
      remote   <= '0;
      sending  <= '0;
    end else begin
      if (mark_valid) begin
        reached[mark_side][mark_row][mark_slot] <= 1'b1;
        // A key eligible at growth already has its remote bit in the boundary word, so keeping
        // it with this phase's claims only rewrites that bit.
        if (mark_eligible) begin
          remote[mark_side][mark_row][mark_slot] <= 1'b1;
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (absorb[side] && head[side][63:62] == MSG_CLAIM && head[side][12:8] < 5'd24) begin
          remote[side][head[side][2:0]][head[side][12:8]] <= 1'b1;
        end
        if (send[side] && send_any[side]) begin
          send_cursor[side] <= 9'(send_index[side]) + 9'd1;
        end
      end
      if (exchange_start) begin
        sending     <= merge & in_round;
        send_cursor <= '0;
      end
    end
  end

  // SETTLE AND REMOTE CLAIM WRITES
  logic [8:0]   work_index;
  logic [4:0]   work_slot;
  logic [2:0]   work_row;
  logic         work_side;
  logic [10:0]  key_addr;
  logic [10:0]  bdy_addr;
  logic [31:0]  word;
  logic [7:0]   owner;
  logic [7:0]   owner_q;
  logic         owner_grows;
  logic         work_any;
  logic [1:0]   work_age;                  // cycles since the cursor or pass last changed
  logic         work_ready;
  logic         remote_pass;
  logic [9:0]   work_cursor;

  // Settle walks reached and remote keys, then the remote claims of held rounds. Both
  // sets hold still while the port walks them, so a cursor marks the keys done.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      if (remote_pass) begin
        work[side*256 +: 256] = flatten(remote[side]) & held_mask;
      end else begin
        work[side*256 +: 256] = flatten(reached[side]) & flatten(remote[side]);
      end
    end
    work = work & from_cursor(work_cursor);
  end

  // The lowest work key and its addresses are registered in two steps, so a pick waits
  // two cycles after every change of the cursor.
  always_ff @(posedge clk) begin
    work_index <= first512(work);
    work_any   <= |work;
    key_addr   <= vertex_addr(work_slot, key_slot(work_side, work_row));
    bdy_addr   <= vertex_addr(work_slot, 7'(BOUNDARY_SLOT));
  end

  assign work_side  = work_index[8];
  assign work_row   = work_index[7:5];
  assign work_slot  = work_index[4:0];
  assign work_ready = (work_age == 2'd2);

  logic [10:0] access_addr;
  always_ff @(posedge clk) begin
    if (seq_en) begin
      access_addr <= seq_addr;
    end
  end
  assign word  = seq_rdata[access_addr[10:8]*32 +: 32];
  assign owner = word[29:22];

  always_comb begin
    seq_en     = 1'b0;
    seq_we     = 1'b0;
    seq_addr   = key_addr;
    seq_wdata  = '0;
    pair_valid = 1'b0;
    pair_id    = owner_q;
    pair_key   = {work_side, work_row};
    case (state)
      E_SETTLE_PICK: begin
        seq_en = work_ready && work_any;
      end
      E_SETTLE_PAIR: begin
        pair_valid = cres_ready && owner_grows;
      end
      E_REMOTE_PICK: begin
        seq_en   = work_ready && work_any;
        seq_addr = bdy_addr;
      end
      E_REMOTE_DATA: begin
        seq_en    = 1'b1;
        seq_we    = 1'b1;
        seq_addr  = access_addr;
        seq_wdata = word;
        seq_wdata[work_side ? 7 + 32'(work_row) : 32'(work_row)] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The owner's state is sampled with the word, because the resolver is idle during settle
  always_ff @(posedge clk) begin
    if (state == E_SETTLE_DATA) begin
      owner_q     <= owner;
      owner_grows <= (region_state[owner*2 +: 2] == ST_GROW);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= E_IDLE;
      remote_pass <= 1'b0;
      work_cursor <= '0;
      work_age    <= '0;
    end else begin
      if (!work_ready) begin
        work_age <= work_age + 2'd1;
      end
      case (state)
        E_IDLE: begin
          if (exchange_start) begin
            state <= E_EXCHANGE;
          end
        end
        E_EXCHANGE: begin
          if (idle_exchange) begin
            remote_pass <= 1'b0;
            work_cursor <= '0;
            work_age    <= '0;
            state       <= E_SETTLE_PICK;
          end
        end
        E_SETTLE_PICK: begin
          if (work_ready && work_any) begin
            state <= E_SETTLE_WAIT;
          end else if (work_ready) begin
            remote_pass <= 1'b1;
            work_cursor <= '0;
            work_age    <= '0;
            state       <= E_REMOTE_PICK;
          end
        end
        E_SETTLE_WAIT: begin
          state <= E_SETTLE_DATA;
        end
        E_SETTLE_DATA: begin
          state <= E_SETTLE_PAIR;
        end
        E_SETTLE_PAIR: begin
          if (cres_ready) begin
            work_cursor <= 10'(work_index) + 10'd1;
            work_age    <= '0;
            state       <= E_SETTLE_HOLD;
          end
        end
        E_SETTLE_HOLD: begin
          if (cres_ready) begin
            state <= E_SETTLE_PICK;
          end
        end
        E_REMOTE_PICK: begin
          if (work_ready && work_any) begin
            state <= E_REMOTE_WAIT;
          end else if (work_ready) begin
            state <= E_IDLE;
          end
        end
        E_REMOTE_WAIT: begin
          state <= E_REMOTE_DATA;
        end
        E_REMOTE_DATA: begin
          work_cursor <= 10'(work_index) + 10'd1;
          work_age    <= '0;
          state       <= E_REMOTE_PICK;
        end
        default: begin
          state <= E_IDLE;
        end
      endcase
    end
  end

  assign idle = (state == E_IDLE) && !exchange_start;

  // OUTPUTS
  assign tx_data   = tx_data_q;
  assign tx_valid  = tx_valid_q;
  assign rx_credit = rx_credit_q;

endmodule
