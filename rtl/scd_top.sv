// Decoder top: ingress, dispatch, correction merge, ring ends and the eight tiles.
module scd_top (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // SYNDROME INPUT
  input  logic [127:0] syn_tdata,
  input  logic         syn_tvalid,
  input  logic         syn_tlast,
  output logic         syn_tready,

  // CORRECTIONS
  output logic [63:0]  cor_tdata,
  output logic         cor_tvalid,
  output logic         cor_tlast,
  input  logic         cor_tready,

  // REGISTER RING
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic              ingress_rst_sync;        // syndrome ingress
  logic              merge_rst_sync;          // correction merge
  logic [7:0]        link_rst_sync;           // links of u_tile<t>, beside the tile
  logic [7:0]        push_valid;
  logic [15:0]       push_first;
  logic [15:0]       push_number;
  logic [83:0]       push_events;
  logic [7:0]        pop;
  logic [15:0]       ing_stale;
  logic [15:0]       ing_range;
  logic [15:0]       ing_missing;
  logic [15:0]       first_round;
  logic [511:0]      disp_data;
  logic [7:0]        disp_valid;
  logic [7:0]        disp_ready;
  logic [511:0]      res_data;
  logic [7:0]        res_valid;
  logic [7:0]        res_ready;
  logic [8:0][7:0]   ring_link;                // ring_link[t] enters u_tile<t>
  logic [6:0][63:0]  seam_east_data;           // u_tile<k> east to u_tile<k+1> west
  logic [6:0]        seam_east_valid;
  logic [6:0]        seam_east_credit;
  logic [6:0][63:0]  seam_west_data;           // u_tile<k+1> west to u_tile<k> east
  logic [6:0]        seam_west_valid;
  logic [6:0]        seam_west_credit;
  logic [23:0]       inputs_unused;
  logic [63:0]       west_data_unused;
  logic              west_valid_unused;
  logic              west_credit_unused;
  logic [63:0]       east_data_unused;
  logic              east_valid_unused;
  logic              east_credit_unused;
  logic [7:0][3:0]   tile_scan_out;
  logic [7:0]        merge_west;               // u_tile<t>'s merge setting of each seam
  logic [7:0]        merge_east;
  logic [6:0]        seam_merge;
  logic              merge_ends_unused;

  // Each scan chain runs from scan_in through u_tile0 to u_tile7 and on to
  // scan_out; scan insertion adds the top's own flops between u_tile7 and
  // scan_out, so the tiles' scan inputs are the same here as in the layout.
  assign scan_out      = tile_scan_out[7];
  assign inputs_unused = syn_tdata[127:104];

  // A seam counts as merged when either tile merges it, because either one then
  // waits for the other's rounds.
  assign seam_merge        = merge_east[6:0] | merge_west[7:1];
  assign merge_ends_unused = merge_west[0] | merge_east[7];

  // CONTROL AND RING ENDS
  scd_tctl u_tctl (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_to_tiles   (ring_link[0]),
    .ring_from_tiles (ring_link[8]),
    .ring_out        (ring_out),
    .ing_stale       (ing_stale),
    .ing_range       (ing_range),
    .ing_missing     (ing_missing),
    .first_round     (first_round)
  );

  // CORE RESETS
  // The ingress, the merge and each tile's dispatch and results slices take
  // their reset from a synchronizer of their own, so that neither a
  // synchronized reset nor its clear runs along the strip. The synchronizers
  // are kept as cells of their own, because synthesis would otherwise merge
  // the identical flops into one. They may release one cycle apart, which is
  // harmless: the ingress pushes a round at the earliest three cycles after
  // its own release.
  (* keep_hierarchy *)
  scd_rst_sync u_ingress_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ingress_rst_sync)
  );

  (* keep_hierarchy *)
  scd_rst_sync u_merge_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (merge_rst_sync)
  );

  for (genvar tile = 0; tile < 8; tile++) begin : gen_link_reset
    (* keep_hierarchy *)
    scd_rst_sync u_rst_sync (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rst_n_sync (link_rst_sync[tile])
    );
  end

  // SYNDROME INGRESS
  scd_sin u_sin (
    .clk         (clk),
    .rst_n       (ingress_rst_sync),
    .scan_en     (scan_en),
    .syn_tdata   (syn_tdata[103:0]),
    .syn_tvalid  (syn_tvalid),
    .syn_tlast   (syn_tlast),
    .syn_tready  (syn_tready),
    .seam_merge  (seam_merge),
    .tile_ready  (disp_ready),
    .push_valid  (push_valid),
    .push_first  (push_first),
    .push_number (push_number),
    .push_events (push_events),
    .pop         (pop),
    .ing_stale   (ing_stale),
    .ing_range   (ing_range),
    .ing_missing (ing_missing),
    .first_round (first_round)
  );

  // DISPATCH
  scd_disp u_disp (
    .clk         (clk),
    .link_rst_n  (link_rst_sync),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_first  (push_first),
    .push_number (push_number),
    .push_events (push_events),
    .pop         (pop),
    .disp_data   (disp_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready)
  );

  // CORRECTION MERGE
  scd_cmg u_cmg (
    .clk        (clk),
    .rst_n      (merge_rst_sync),
    .link_rst_n (link_rst_sync),
    .scan_en    (scan_en),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .cor_tdata  (cor_tdata),
    .cor_tvalid (cor_tvalid),
    .cor_tlast  (cor_tlast),
    .cor_tready (cor_tready)
  );

  // TILES
  // The end seams are tied idle and the inner seams wired straight across.

  scd_tile u_tile0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[63:0]),
    .disp_valid       (disp_valid[0]),
    .disp_ready       (disp_ready[0]),
    .res_data         (res_data[63:0]),
    .res_valid        (res_valid[0]),
    .res_ready        (res_ready[0]),
    .ring_in          (ring_link[0]),
    .ring_out         (ring_link[1]),
    .seam_w_rx_data   (64'd0),
    .seam_w_rx_valid  (1'b0),
    .seam_w_rx_credit (west_credit_unused),
    .seam_w_tx_data   (west_data_unused),
    .seam_w_tx_valid  (west_valid_unused),
    .seam_w_tx_credit (1'b0),
    .seam_e_rx_data   (seam_west_data[0]),
    .seam_e_rx_valid  (seam_west_valid[0]),
    .seam_e_rx_credit (seam_west_credit[0]),
    .seam_e_tx_data   (seam_east_data[0]),
    .seam_e_tx_valid  (seam_east_valid[0]),
    .seam_e_tx_credit (seam_east_credit[0]),
    .seam_w_present   (1'b0),
    .seam_e_present   (1'b1),
    .seam_w_merge     (merge_west[0]),
    .seam_e_merge     (merge_east[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (tile_scan_out[0])
  );

  scd_tile u_tile1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[127:64]),
    .disp_valid       (disp_valid[1]),
    .disp_ready       (disp_ready[1]),
    .res_data         (res_data[127:64]),
    .res_valid        (res_valid[1]),
    .res_ready        (res_ready[1]),
    .ring_in          (ring_link[1]),
    .ring_out         (ring_link[2]),
    .seam_w_rx_data   (seam_east_data[0]),
    .seam_w_rx_valid  (seam_east_valid[0]),
    .seam_w_rx_credit (seam_east_credit[0]),
    .seam_w_tx_data   (seam_west_data[0]),
    .seam_w_tx_valid  (seam_west_valid[0]),
    .seam_w_tx_credit (seam_west_credit[0]),
    .seam_e_rx_data   (seam_west_data[1]),
    .seam_e_rx_valid  (seam_west_valid[1]),
    .seam_e_rx_credit (seam_west_credit[1]),
    .seam_e_tx_data   (seam_east_data[1]),
    .seam_e_tx_valid  (seam_east_valid[1]),
    .seam_e_tx_credit (seam_east_credit[1]),
    .seam_w_present   (1'b1),
    .seam_e_present   (1'b1),
    .seam_w_merge     (merge_west[1]),
    .seam_e_merge     (merge_east[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_out[0]),
    .scan_out         (tile_scan_out[1])
  );

  scd_tile u_tile2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[191:128]),
    .disp_valid       (disp_valid[2]),
    .disp_ready       (disp_ready[2]),
    .res_data         (res_data[191:128]),
    .res_valid        (res_valid[2]),
    .res_ready        (res_ready[2]),
    .ring_in          (ring_link[2]),
    .ring_out         (ring_link[3]),
    .seam_w_rx_data   (seam_east_data[1]),
    .seam_w_rx_valid  (seam_east_valid[1]),
    .seam_w_rx_credit (seam_east_credit[1]),
    .seam_w_tx_data   (seam_west_data[1]),
    .seam_w_tx_valid  (seam_west_valid[1]),
    .seam_w_tx_credit (seam_west_credit[1]),
    .seam_e_rx_data   (seam_west_data[2]),
    .seam_e_rx_valid  (seam_west_valid[2]),
    .seam_e_rx_credit (seam_west_credit[2]),
    .seam_e_tx_data   (seam_east_data[2]),
    .seam_e_tx_valid  (seam_east_valid[2]),
    .seam_e_tx_credit (seam_east_credit[2]),
    .seam_w_present   (1'b1),
    .seam_e_present   (1'b1),
    .seam_w_merge     (merge_west[2]),
    .seam_e_merge     (merge_east[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_out[1]),
    .scan_out         (tile_scan_out[2])
  );

  scd_tile u_tile3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[255:192]),
    .disp_valid       (disp_valid[3]),
    .disp_ready       (disp_ready[3]),
    .res_data         (res_data[255:192]),
    .res_valid        (res_valid[3]),
    .res_ready        (res_ready[3]),
    .ring_in          (ring_link[3]),
    .ring_out         (ring_link[4]),
    .seam_w_rx_data   (seam_east_data[2]),
    .seam_w_rx_valid  (seam_east_valid[2]),
    .seam_w_rx_credit (seam_east_credit[2]),
    .seam_w_tx_data   (seam_west_data[2]),
    .seam_w_tx_valid  (seam_west_valid[2]),
    .seam_w_tx_credit (seam_west_credit[2]),
    .seam_e_rx_data   (seam_west_data[3]),
    .seam_e_rx_valid  (seam_west_valid[3]),
    .seam_e_rx_credit (seam_west_credit[3]),
    .seam_e_tx_data   (seam_east_data[3]),
    .seam_e_tx_valid  (seam_east_valid[3]),
    .seam_e_tx_credit (seam_east_credit[3]),
    .seam_w_present   (1'b1),
    .seam_e_present   (1'b1),
    .seam_w_merge     (merge_west[3]),
    .seam_e_merge     (merge_east[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_out[2]),
    .scan_out         (tile_scan_out[3])
  );

  scd_tile u_tile4 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[319:256]),
    .disp_valid       (disp_valid[4]),
    .disp_ready       (disp_ready[4]),
    .res_data         (res_data[319:256]),
    .res_valid        (res_valid[4]),
    .res_ready        (res_ready[4]),
    .ring_in          (ring_link[4]),
    .ring_out         (ring_link[5]),
    .seam_w_rx_data   (seam_east_data[3]),
    .seam_w_rx_valid  (seam_east_valid[3]),
    .seam_w_rx_credit (seam_east_credit[3]),
    .seam_w_tx_data   (seam_west_data[3]),
    .seam_w_tx_valid  (seam_west_valid[3]),
    .seam_w_tx_credit (seam_west_credit[3]),
    .seam_e_rx_data   (seam_west_data[4]),
    .seam_e_rx_valid  (seam_west_valid[4]),
    .seam_e_rx_credit (seam_west_credit[4]),
    .seam_e_tx_data   (seam_east_data[4]),
    .seam_e_tx_valid  (seam_east_valid[4]),
    .seam_e_tx_credit (seam_east_credit[4]),
    .seam_w_present   (1'b1),
    .seam_e_present   (1'b1),
    .seam_w_merge     (merge_west[4]),
    .seam_e_merge     (merge_east[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_out[3]),
    .scan_out         (tile_scan_out[4])
  );

  scd_tile u_tile5 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[383:320]),
    .disp_valid       (disp_valid[5]),
    .disp_ready       (disp_ready[5]),
    .res_data         (res_data[383:320]),
    .res_valid        (res_valid[5]),
    .res_ready        (res_ready[5]),
    .ring_in          (ring_link[5]),
    .ring_out         (ring_link[6]),
    .seam_w_rx_data   (seam_east_data[4]),
    .seam_w_rx_valid  (seam_east_valid[4]),
    .seam_w_rx_credit (seam_east_credit[4]),
    .seam_w_tx_data   (seam_west_data[4]),
    .seam_w_tx_valid  (seam_west_valid[4]),
    .seam_w_tx_credit (seam_west_credit[4]),
    .seam_e_rx_data   (seam_west_data[5]),
    .seam_e_rx_valid  (seam_west_valid[5]),
    .seam_e_rx_credit (seam_west_credit[5]),
    .seam_e_tx_data   (seam_east_data[5]),
    .seam_e_tx_valid  (seam_east_valid[5]),
    .seam_e_tx_credit (seam_east_credit[5]),
    .seam_w_present   (1'b1),
    .seam_e_present   (1'b1),
    .seam_w_merge     (merge_west[5]),
    .seam_e_merge     (merge_east[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_out[4]),
    .scan_out         (tile_scan_out[5])
  );

  scd_tile u_tile6 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[447:384]),
    .disp_valid       (disp_valid[6]),
    .disp_ready       (disp_ready[6]),
    .res_data         (res_data[447:384]),
    .res_valid        (res_valid[6]),
    .res_ready        (res_ready[6]),
    .ring_in          (ring_link[6]),
    .ring_out         (ring_link[7]),
    .seam_w_rx_data   (seam_east_data[5]),
    .seam_w_rx_valid  (seam_east_valid[5]),
    .seam_w_rx_credit (seam_east_credit[5]),
    .seam_w_tx_data   (seam_west_data[5]),
    .seam_w_tx_valid  (seam_west_valid[5]),
    .seam_w_tx_credit (seam_west_credit[5]),
    .seam_e_rx_data   (seam_west_data[6]),
    .seam_e_rx_valid  (seam_west_valid[6]),
    .seam_e_rx_credit (seam_west_credit[6]),
    .seam_e_tx_data   (seam_east_data[6]),
    .seam_e_tx_valid  (seam_east_valid[6]),
    .seam_e_tx_credit (seam_east_credit[6]),
    .seam_w_present   (1'b1),
    .seam_e_present   (1'b1),
    .seam_w_merge     (merge_west[6]),
    .seam_e_merge     (merge_east[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_out[5]),
    .scan_out         (tile_scan_out[6])
  );

  scd_tile u_tile7 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (disp_data[511:448]),
    .disp_valid       (disp_valid[7]),
    .disp_ready       (disp_ready[7]),
    .res_data         (res_data[511:448]),
    .res_valid        (res_valid[7]),
    .res_ready        (res_ready[7]),
    .ring_in          (ring_link[7]),
    .ring_out         (ring_link[8]),
    .seam_w_rx_data   (seam_east_data[6]),
    .seam_w_rx_valid  (seam_east_valid[6]),
    .seam_w_rx_credit (seam_east_credit[6]),
    .seam_w_tx_data   (seam_west_data[6]),
    .seam_w_tx_valid  (seam_west_valid[6]),
    .seam_w_tx_credit (seam_west_credit[6]),
    .seam_e_rx_data   (64'd0),
    .seam_e_rx_valid  (1'b0),
    .seam_e_rx_credit (east_credit_unused),
    .seam_e_tx_data   (east_data_unused),
    .seam_e_tx_valid  (east_valid_unused),
    .seam_e_tx_credit (1'b0),
    .seam_w_present   (1'b1),
    .seam_e_present   (1'b0),
    .seam_w_merge     (merge_west[7]),
    .seam_e_merge     (merge_east[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (tile_scan_out[6]),
    .scan_out         (tile_scan_out[7])
  );

endmodule
