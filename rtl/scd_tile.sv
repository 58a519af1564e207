// Matcher tile: decodes one patch over the sliding window.
module scd_tile (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  // DISPATCH LINK
  input  logic [63:0] disp_data,
  input  logic        disp_valid,
  output logic        disp_ready,

  // RESULTS LINK
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // REGISTER RING
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // WEST SEAM
  input  logic [63:0] seam_w_rx_data,
  input  logic        seam_w_rx_valid,
  output logic        seam_w_rx_credit,
  output logic [63:0] seam_w_tx_data,
  output logic        seam_w_tx_valid,
  input  logic        seam_w_tx_credit,

  // EAST SEAM
  input  logic [63:0] seam_e_rx_data,
  input  logic        seam_e_rx_valid,
  output logic        seam_e_rx_credit,
  output logic [63:0] seam_e_tx_data,
  output logic        seam_e_tx_valid,
  input  logic        seam_e_tx_credit,

  input  logic        seam_w_present,
  input  logic        seam_e_present,
  output logic        seam_w_merge,       // merge setting for the ingress
  output logic        seam_e_merge,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,            // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  import scd_pkg::*;

  // RESET
  logic rst_sync_n;

  scd_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(rst_sync_n)
  );

  // RING NODE
  logic [1:0]  cfg_merge;
  logic        cfg_valid;
  logic [15:0] stat_rounds_retired;
  logic [15:0] stat_early_retire;
  logic [15:0] stat_stall_pairs;
  logic [15:0] stat_bucket_overflow;
  logic [15:0] stat_search_fail;

  scd_ring u_ring (
    .ring_clk,
    .ring_rst_n,
    .clk,
    .core_rst_n (rst_sync_n),
    .test_mode,
    .scan_en,
    .ring_in,
    .ring_out,
    .cfg_merge  (cfg_merge),
    .cfg_valid  (cfg_valid),
    .stat_rounds_retired,
    .stat_early_retire,
    .stat_stall_pairs,
    .stat_bucket_overflow,
    .stat_search_fail
  );

  // MERGE SETTING
  // The ingress groups merged tiles by this copy of the setting.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      seam_w_merge <= 1'b0;
      seam_e_merge <= 1'b0;
    end else begin
      seam_w_merge <= cfg_merge[0] & seam_w_present & cfg_valid;
      seam_e_merge <= cfg_merge[1] & seam_e_present & cfg_valid;
    end
  end

  // Lane handshakes are packed into vectors, which the simulator sees as false loops
  /* verilator lint_off UNOPTFLAT */

  // SHARED STATE
  logic [511:0] region_state;
  logic [1:0]   merge;
  logic [4:0]   oldest_slot;
  logic [4:0]   newest_slot;
  logic [23:0]  held;
  logic [4:0]   phase_number;
  logic [10:0]  stamp;

  // WINDOW MANAGER
  logic         wm_disp_ready;
  logic         phase_start;
  logic         growing;
  logic         intake_start;
  logic         intake_push;
  logic [11:0]  intake_entry;
  logic         bucket_drained;
  logic         claimed_none;
  logic         overflow;
  logic         lanes_idle;
  logic         xbar_idle;
  logic         clear_en;
  logic [7:0]   clear_addr;
  logic         alloc_valid;
  logic [7:0]   alloc_id;
  logic [63:0]  alloc_entry;
  logic [7:0]   free_id;
  logic [8:0]   free_count;
  logic         any_grow;
  logic         cres_idle;
  logic         cres_ready;
  logic         resolve_start;
  logic         stall_start;
  logic         stall_counted;
  logic         round_start;
  logic         exchange_start;
  logic         busy_flag;
  logic         seam_idle;
  logic         seam_owns_banks;
  logic         commit_valid;
  logic [7:0]   commit_id;
  logic [4:0]   commit_slot;
  logic         commit_ready;
  logic         packet_start;
  logic [15:0]  round_number;
  logic         pwb_idle;
  logic [7:0]   wm_seq_en;
  logic [7:0]   wm_seq_we;
  logic [63:0]  wm_seq_row;
  logic [255:0] wm_seq_wdata;
  logic [255:0] seq_rdata;

  scd_wm u_wm (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .disp_data           (disp_data),
    .disp_valid          (disp_valid),
    .disp_ready          (wm_disp_ready),
    .cfg_merge           (cfg_merge),
    .cfg_valid           (cfg_valid),
    .seam_present        ({seam_e_present, seam_w_present}),
    .merge               (merge),
    .oldest_slot         (oldest_slot),
    .newest_slot         (newest_slot),
    .held                (held),
    .phase_number        (phase_number),
    .phase_start         (phase_start),
    .growing             (growing),
    .intake_start        (intake_start),
    .intake_push         (intake_push),
    .intake_entry        (intake_entry),
    .bucket_drained      (bucket_drained),
    .claimed_none        (claimed_none),
    .overflow            (overflow),
    .lanes_idle          (lanes_idle),
    .xbar_idle           (xbar_idle),
    .clear_en            (clear_en),
    .clear_addr          (clear_addr),
    .alloc_valid         (alloc_valid),
    .alloc_id            (alloc_id),
    .alloc_entry         (alloc_entry),
    .free_id             (free_id),
    .free_count          (free_count),
    .any_grow            (any_grow),
    .cres_idle           (cres_idle),
    .resolve_start       (resolve_start),
    .stall_start         (stall_start),
    .stall_counted       (stall_counted),
    .round_start         (round_start),
    .exchange_start      (exchange_start),
    .busy_flag           (busy_flag),
    .seam_idle           (seam_idle),
    .seam_owns_banks     (seam_owns_banks),
    .commit_valid        (commit_valid),
    .commit_id           (commit_id),
    .commit_slot         (commit_slot),
    .commit_ready        (commit_ready),
    .packet_start        (packet_start),
    .round_number        (round_number),
    .pwb_idle            (pwb_idle),
    .seq_en              (wm_seq_en),
    .seq_we              (wm_seq_we),
    .seq_row             (wm_seq_row),
    .seq_wdata           (wm_seq_wdata),
    .seq_rdata           (seq_rdata),
    .stat_rounds_retired (stat_rounds_retired),
    .stat_early_retire   (stat_early_retire),
    .stat_bucket_overflow(stat_bucket_overflow)
  );

  assign disp_ready = wm_disp_ready & rst_sync_n;

  // BUCKET SCHEDULER
  logic                pop_valid;
  logic [11:0]         pop_entry;
  logic                pop_take;
  logic [LANES-1:0]    lane_pop_valid;
  logic [LANES-1:0]    lane_pop_ready;
  logic [LANES-1:0]    push_valid;
  logic [LANES*12-1:0] push_entry;
  logic [LANES-1:0]    push_ready;

  scd_bsch u_bsch (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .phase_start (phase_start),
    .stamp       (stamp),
    .pop_valid   (pop_valid),
    .pop_entry   (pop_entry),
    .pop_take    (pop_take),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .push_ready  (push_ready),
    .intake_start(intake_start),
    .intake_push (intake_push),
    .intake_entry(intake_entry),
    .drained     (bucket_drained),
    .claimed_none(claimed_none),
    .overflow    (overflow)
  );

  // Hand the next event to the lowest idle lane
  always_comb begin
    lane_pop_valid = '0;
    pop_take       = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (pop_valid && lane_pop_ready[i] && !pop_take) begin
        lane_pop_valid[i] = 1'b1;
        pop_take          = 1'b1;
      end
    end
  end

  // LANES
  logic [LANES-1:0]    lane_req;
  logic [LANES*2-1:0]  lane_op;
  logic [LANES*11-1:0] lane_addr;
  logic [LANES*32-1:0] lane_wdata;
  logic [LANES*3-1:0]  lane_tag;
  logic [LANES-1:0]    lane_gnt;
  logic [LANES-1:0]    lane_rsp_valid;
  logic [LANES*3-1:0]  lane_rsp_tag;
  logic [LANES*32-1:0] lane_rsp_word;
  logic [LANES-1:0]    touch_valid;
  logic [LANES*2-1:0]  touch_kind;
  logic [LANES*8-1:0]  touch_region;
  logic [LANES*8-1:0]  touch_other;
  logic [LANES*11-1:0] touch_vertex;
  logic [LANES-1:0]    touch_grant;
  logic [LANES-1:0]    mark_valid;
  logic [LANES-1:0]    mark_side;
  logic [LANES*3-1:0]  mark_row;
  logic [LANES*5-1:0]  mark_slot;
  logic [LANES-1:0]    mark_eligible;
  logic [LANES-1:0]    mark_grant;
  logic [LANES-1:0]    lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    scd_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .pop_valid    (lane_pop_valid[i]),
      .pop_entry    (pop_entry),
      .pop_ready    (lane_pop_ready[i]),
      .stamp        (stamp),
      .merge        (merge),
      .oldest_slot  (oldest_slot),
      .newest_slot  (newest_slot),
      .region_state (region_state),
      .req          (lane_req[i]),
      .req_op       (lane_op[i*2 +: 2]),
      .req_addr     (lane_addr[i*11 +: 11]),
      .req_wdata    (lane_wdata[i*32 +: 32]),
      .req_tag      (lane_tag[i*3 +: 3]),
      .gnt          (lane_gnt[i]),
      .rsp_valid    (lane_rsp_valid[i]),
      .rsp_tag      (lane_rsp_tag[i*3 +: 3]),
      .rsp_word     (lane_rsp_word[i*32 +: 32]),
      .push_valid   (push_valid[i]),
      .push_entry   (push_entry[i*12 +: 12]),
      .push_ready   (push_ready[i]),
      .touch_valid  (touch_valid[i]),
      .touch_kind   (touch_kind[i*2 +: 2]),
      .touch_region (touch_region[i*8 +: 8]),
      .touch_other  (touch_other[i*8 +: 8]),
      .touch_vertex (touch_vertex[i*11 +: 11]),
      .touch_ready  (touch_grant[i]),
      .mark_valid   (mark_valid[i]),
      .mark_side    (mark_side[i]),
      .mark_row     (mark_row[i*3 +: 3]),
      .mark_slot    (mark_slot[i*5 +: 5]),
      .mark_eligible(mark_eligible[i]),
      .mark_ready   (mark_grant[i]),
      .busy         (lane_busy[i])
    );
  end

  assign lanes_idle = ~|lane_busy;

  // Touch records and seam marks, one lane a cycle
  logic       touch_any;
  logic [1:0] touch_kind_sel;
  logic [7:0] touch_region_sel;
  logic [7:0] touch_other_sel;
  logic [10:0] touch_vertex_sel;
  logic       cres_touch_ready;
  logic [LANES-1:0] touch_first;
  logic       mark_any;
  logic       mark_side_sel;
  logic [2:0] mark_row_sel;
  logic [4:0] mark_slot_sel;
  logic       mark_eligible_sel;

  always_comb begin
    touch_any        = 1'b0;
    touch_kind_sel   = '0;
    touch_region_sel = '0;
    touch_other_sel  = '0;
    touch_vertex_sel = '0;
    touch_first      = '0;
    mark_any          = 1'b0;
    mark_side_sel     = 1'b0;
    mark_row_sel      = '0;
    mark_slot_sel     = '0;
    mark_eligible_sel = 1'b0;
    mark_grant        = '0;
    for (int i = 0; i < LANES; i++) begin
      if (touch_valid[i] && !touch_any) begin
        touch_any        = 1'b1;
        touch_kind_sel   = touch_kind[i*2 +: 2];
        touch_region_sel = touch_region[i*8 +: 8];
        touch_other_sel  = touch_other[i*8 +: 8];
        touch_vertex_sel = touch_vertex[i*11 +: 11];
        touch_first[i]   = 1'b1;
      end
      if (mark_valid[i] && !mark_any) begin
        mark_any          = 1'b1;
        mark_side_sel     = mark_side[i];
        mark_row_sel      = mark_row[i*3 +: 3];
        mark_slot_sel     = mark_slot[i*5 +: 5];
        mark_eligible_sel = mark_eligible[i];
        mark_grant[i]     = 1'b1;
      end
    end
  end

  assign touch_grant = touch_first & {LANES{cres_touch_ready}};

  // CROSSBAR AND VERTEX BANKS
  logic [7:0]   seq_en;
  logic [7:0]   seq_we;
  logic [63:0]  seq_row;
  logic [255:0] seq_wdata;
  logic         cres_bank_read;
  logic [10:0]  cres_bank_addr;
  logic         seam_seq_en;
  logic         seam_seq_we;
  logic [10:0]  seam_seq_addr;
  logic [31:0]  seam_seq_wdata;

  always_comb begin
    seq_en    = wm_seq_en;
    seq_we    = wm_seq_we;
    seq_row   = wm_seq_row;
    seq_wdata = wm_seq_wdata;
    if (seam_owns_banks) begin
      seq_en    = '0;
      seq_we    = '0;
      seq_row   = '0;
      seq_wdata = '0;
      seq_en[seam_seq_addr[10:8]]             = seam_seq_en;
      seq_we[seam_seq_addr[10:8]]             = seam_seq_we;
      for (int k = 0; k < 8; k++) begin
        if (seam_seq_addr[10:8] == 3'(k)) begin
          seq_row[k*8 +: 8] = seam_seq_addr[7:0];
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (seam_seq_addr[10:8] == 3'(k)) begin
          seq_wdata[k*32 +: 32] = seam_seq_wdata;
        end
      end
    end
    if (cres_bank_read) begin
      seq_en[cres_bank_addr[10:8]]         = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (cres_bank_addr[10:8] == 3'(k)) begin
          seq_row[k*8 +: 8] = cres_bank_addr[7:0];
        end
      end
    end
  end

  scd_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .stamp         (stamp),
    .lane_enable   (growing),
    .lane_req      (lane_req),
    .lane_op       (lane_op),
    .lane_addr     (lane_addr),
    .lane_wdata    (lane_wdata),
    .lane_tag      (lane_tag),
    .lane_gnt      (lane_gnt),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_tag  (lane_rsp_tag),
    .lane_rsp_word (lane_rsp_word),
    .seq_en        (seq_en),
    .seq_we        (seq_we),
    .seq_row       (seq_row),
    .seq_wdata     (seq_wdata),
    .seq_rdata     (seq_rdata),
    .idle          (xbar_idle)
  );

  // COLLISION RESOLVER
  logic         seam_pair_valid;
  logic [7:0]   seam_pair_id;
  logic [3:0]   seam_pair_key;
  logic         pwb_read;
  logic [7:0]   pwb_read_id;
  logic [63:0]  pwb_rdata;
  logic         pwb_state_write;
  logic [7:0]   pwb_state_id;
  logic [1:0]   pwb_state_value;

  scd_cres u_cres (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .region_state    (region_state),
    .any_grow        (any_grow),
    .free_id         (free_id),
    .free_count      (free_count),
    .idle            (cres_idle),
    .ready           (cres_ready),
    .clear_en        (clear_en),
    .clear_addr      (clear_addr),
    .alloc_valid     (alloc_valid),
    .alloc_id        (alloc_id),
    .alloc_entry     (alloc_entry),
    .touch_valid     (touch_any),
    .touch_enable    (growing),
    .touch_kind      (touch_kind_sel),
    .touch_region    (touch_region_sel),
    .touch_other     (touch_other_sel),
    .touch_vertex    (touch_vertex_sel),
    .touch_ready     (cres_touch_ready),
    .phase_start     (phase_start),
    .resolve_start   (resolve_start),
    .stall_start     (stall_start),
    .stall_counted   (stall_counted),
    .seam_pair_valid (seam_pair_valid),
    .seam_pair_id    (seam_pair_id),
    .seam_pair_key   (seam_pair_key),
    .bank_read       (cres_bank_read),
    .bank_addr       (cres_bank_addr),
    .bank_rdata      (seq_rdata),
    .pwb_read        (pwb_read),
    .pwb_read_id     (pwb_read_id),
    .pwb_rdata       (pwb_rdata),
    .pwb_state_write (pwb_state_write),
    .pwb_state_id    (pwb_state_id),
    .pwb_state_value (pwb_state_value),
    .stat_stall_pairs(stat_stall_pairs),
    .stat_search_fail(stat_search_fail)
  );

  // PAIRING WRITEBACK
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_ready;
  logic        res_valid_q;
  logic [63:0] res_data_q;

  scd_pwb u_pwb (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .commit_valid (commit_valid),
    .commit_id    (commit_id),
    .commit_slot  (commit_slot),
    .commit_ready (commit_ready),
    .packet_start (packet_start),
    .round_number (round_number),
    .idle         (pwb_idle),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .rt_read      (pwb_read),
    .rt_read_id   (pwb_read_id),
    .rt_rdata     (pwb_rdata),
    .state_write  (pwb_state_write),
    .state_id     (pwb_state_id),
    .state_value  (pwb_state_value),
    .region_state (region_state)
  );

  // RESULTS PORT REGISTER
  assign beat_ready = !res_valid_q || res_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      res_valid_q <= 1'b0;
    end else if (beat_ready) begin
      res_valid_q <= beat_valid;
    end
  end

  logic res_clk;

  scd_cg u_res_cg (
    .clk        (clk),
    .enable     ((beat_ready & beat_valid) | ~rst_sync_n),
    .test_enable(scan_en),
    .gated_clk  (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data_q <= beat_data;
  end

  assign res_valid = res_valid_q & rst_sync_n;
  assign res_data  = res_data_q;

  // SEAM PORT
  logic [1:0] seam_rx_credit;
  logic [1:0] seam_tx_valid;

  scd_seam u_seam (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .rx_data       ({seam_e_rx_data, seam_w_rx_data}),
    .rx_valid      ({seam_e_rx_valid, seam_w_rx_valid}),
    .rx_credit     (seam_rx_credit),
    .tx_data       ({seam_e_tx_data, seam_w_tx_data}),
    .tx_valid      (seam_tx_valid),
    .tx_credit     ({seam_e_tx_credit, seam_w_tx_credit}),
    .merge         (merge),
    .round_start   (round_start),
    .phase_start   (phase_start),
    .phase_number  (phase_number),
    .exchange_start(exchange_start),
    .busy_flag     (busy_flag),
    .idle          (seam_idle),
    .held          (held),
    .mark_valid    (mark_any),
    .mark_side     (mark_side_sel),
    .mark_row      (mark_row_sel),
    .mark_slot     (mark_slot_sel),
    .mark_eligible (mark_eligible_sel),
    .seq_en        (seam_seq_en),
    .seq_we        (seam_seq_we),
    .seq_addr      (seam_seq_addr),
    .seq_wdata     (seam_seq_wdata),
    .seq_rdata     (seq_rdata),
    .region_state  (region_state),
    .cres_ready    (cres_ready),
    .pair_valid    (seam_pair_valid),
    .pair_id       (seam_pair_id),
    .pair_key      (seam_pair_key)
  );

  assign seam_w_rx_credit = seam_rx_credit[0] & rst_sync_n;
  assign seam_e_rx_credit = seam_rx_credit[1] & rst_sync_n;
  assign seam_w_tx_valid  = seam_tx_valid[0] & rst_sync_n;
  assign seam_e_tx_valid  = seam_tx_valid[1] & rst_sync_n;

  /* verilator lint_on UNOPTFLAT */

  // TEST
  assign scan_out = 4'd0;

endmodule
