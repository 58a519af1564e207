// Correction merge: whole packets from the eight results links, round-robin.
module scd_cmg (
  input  logic         clk,
  input  logic         rst_n,                  // synchronized core reset of the merge
  input  logic [7:0]   link_rst_n,             // synchronized core reset at each tile
  input  logic         scan_en,

  // RESULTS LINKS, TILE t IN BITS [64 t +: 64]
  input  logic [511:0] res_data,
  input  logic [7:0]   res_valid,
  output logic [7:0]   res_ready,

  // CORRECTIONS
  output logic [63:0]  cor_tdata,
  output logic         cor_tvalid,
  output logic         cor_tlast,
  input  logic         cor_tready
);

  logic [511:0] link_data;
  logic [7:0]   link_valid;
  logic [7:0]   link_ready;
  logic         busy;
  logic [2:0]   grant;
  logic [2:0]   last_served;
  logic [1:0]   beat;
  logic         pick_found;
  logic [2:0]   pick;
  logic [63:0]  granted_data;
  logic [63:0]  merge_data;
  logic         merge_valid;
  logic         merge_ready;
  logic         merge_last;
  logic         transfer;

  // LINK SLICES AT THE TILES
  for (genvar tile = 0; tile < 8; tile++) begin : gen_link
    scd_slice #(
      .WIDTH (64)
    ) u_slice (
      .clk       (clk),
      .rst_n     (link_rst_n[tile]),
      .scan_en   (scan_en),
      .in_data   (res_data[64*tile +: 64]),
      .in_valid  (res_valid[tile]),
      .in_ready  (res_ready[tile]),
      .out_data  (link_data[64*tile +: 64]),
      .out_valid (link_valid[tile]),
      .out_ready (link_ready[tile])
    );

    assign link_ready[tile] = busy & (grant == 3'(tile)) & merge_ready;
  end

  // ROUND-ROBIN PICK
  // Search from the tile after the one served last.
  always_comb begin
    logic [2:0] candidate;
    pick_found = 1'b0;
    pick       = last_served;
    for (int step = 1; step <= 8; step++) begin
      candidate = last_served + 3'(step);
      if (!pick_found && link_valid[candidate]) begin
        pick_found = 1'b1;
        pick       = candidate;
      end
    end
  end

  // PACKET STATE
  assign granted_data = link_data[64*grant +: 64];
  assign merge_valid  = busy & link_valid[grant];
  assign merge_last   = (beat == 2'd3);
  assign transfer     = merge_valid & merge_ready;

  always_comb begin
    merge_data = granted_data;
    if (beat == 2'd0) begin
      merge_data[18:16] = grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      grant       <= 3'd0;
      last_served <= 3'd7;
      beat        <= 2'd0;
    end else begin
      if (!busy && pick_found) begin
        busy  <= 1'b1;
        grant <= pick;
      end
      if (transfer) begin
        beat <= beat + 2'd1;
      end
      if (transfer && merge_last) begin
        busy        <= 1'b0;
        last_served <= grant;
      end
    end
  end

  // OUTPUT SLICE
  scd_slice #(
    .WIDTH (65)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({merge_last, merge_data}),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .out_data  ({cor_tlast, cor_tdata}),
    .out_valid (cor_tvalid),
    .out_ready (cor_tready)
  );

endmodule
