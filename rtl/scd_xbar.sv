// Bank crossbar with one controller per vertex bank.
module scd_xbar
  import scd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [10:0]           stamp,
  input  logic                  lane_enable,

  // LANE PORTS
  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES*2-1:0]    lane_op,
  input  logic [LANES*11-1:0]   lane_addr,
  input  logic [LANES*32-1:0]   lane_wdata,
  input  logic [LANES*3-1:0]    lane_tag,
  output logic [LANES-1:0]      lane_gnt,
  output logic [LANES-1:0]      lane_rsp_valid,
  output logic [LANES*3-1:0]    lane_rsp_tag,
  output logic [LANES*32-1:0]   lane_rsp_word,

  // SEQUENCER PORT
  input  logic [7:0]            seq_en,
  input  logic [7:0]            seq_we,
  input  logic [63:0]           seq_row,
  input  logic [255:0]          seq_wdata,
  output logic [255:0]          seq_rdata,

  output logic                  idle
);

  localparam int LW = (LANES > 4) ? 3 : 2;    // lane index width for 3 to 5 lanes

  logic [7:0]          s1_valid;
  logic [7:0]          s2_valid;
  logic [7:0]          s1_rmw;
  logic [7:0]          s2_rmw;
  logic [7:0]          s1_lane;
  logic [7:0]          s2_lane;
  logic [7:0][1:0]     s1_op;
  logic [7:0][1:0]     s2_op;
  logic [7:0][7:0]     s1_row;
  logic [7:0][7:0]     s2_row;
  logic [7:0][18:0]    s1_wdata;              // claimer ID and event address, or OR bits
  logic [7:0][18:0]    s2_wdata;
  logic [7:0][2:0]     s1_tag;
  logic [7:0][2:0]     s2_tag;
  logic [7:0][LW-1:0]  s1_id;
  logic [7:0][LW-1:0]  s2_id;
  logic [7:0][31:0]    rdata_q;

  logic [7:0]          grant_any;
  logic [7:0][LW-1:0]  grant_id;
  logic [7:0]          ram_en;
  logic [7:0]          ram_we;
  logic [7:0][7:0]     ram_row;
  logic [7:0][31:0]    ram_wdata;
  logic [7:0][31:0]    ram_rdata;
  logic [7:0]          s2_write;
  logic [7:0][31:0]    s2_new;

  // ARBITRATION AND BANK PORTS
  // Lanes request only during growth, when the sequencer port is quiet. Grants follow the
  // registered growth state instead of the sequencer enables, which arrive late.
  always_comb begin
    lane_gnt = '0;
    for (int b = 0; b < 8; b++) begin
      grant_any[b] = 1'b0;
      grant_id[b]  = '0;
      if (lane_enable && !s1_rmw[b] && !s2_rmw[b]) begin
        for (int i = LANES - 1; i >= 0; i--) begin
          if (lane_req[i] && lane_addr[i*11+8 +: 3] == 3'(b)) begin
            grant_any[b] = 1'b1;
            grant_id[b]  = LW'(i);
          end
        end
      end
      if (grant_any[b]) begin
        lane_gnt[grant_id[b]] = 1'b1;
      end
    end
  end

  // Claim and OR decisions use the registered word of stage 2
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      s2_write[b] = 1'b0;
      s2_new[b]   = {2'b10, s2_wdata[b][18:11], stamp, s2_wdata[b][10:0]};
      if (s2_valid[b] && s2_op[b] == OP_CLAIM) begin
        if (rdata_q[b] == 32'd0) begin
          s2_write[b] = 1'b1;
        end else if (rdata_q[b][31:30] == 2'b10 && rdata_q[b][21:11] == stamp
                     && rdata_q[b][29:22] > s2_wdata[b][18:11]) begin
          s2_write[b] = 1'b1;
        end
      end
      if (s2_valid[b] && s2_op[b] == OP_OR) begin
        s2_write[b] = 1'b1;
        s2_new[b]   = rdata_q[b] | {13'd0, s2_wdata[b]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ram_en[b]    = 1'b0;
      ram_we[b]    = 1'b0;
      ram_row[b]   = '0;
      ram_wdata[b] = '0;
      if (s2_write[b]) begin
        ram_en[b]    = 1'b1;
        ram_we[b]    = 1'b1;
        ram_row[b]   = s2_row[b];
        ram_wdata[b] = s2_new[b];
      end else if (seq_en[b]) begin
        ram_en[b]    = 1'b1;
        ram_we[b]    = seq_we[b];
        ram_row[b]   = seq_row[b*8 +: 8];
        ram_wdata[b] = seq_wdata[b*32 +: 32];
      end else if (grant_any[b]) begin
        ram_en[b]    = 1'b1;
        ram_we[b]    = (lane_op[grant_id[b]*2 +: 2] == OP_WRITE);
        ram_row[b]   = lane_addr[grant_id[b]*11 +: 8];
        ram_wdata[b] = lane_wdata[grant_id[b]*32 +: 32];
      end
    end
  end

  // VERTEX BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    scd_sram_vtx u_bank (
      .clk   (clk),
      .enable(ram_en[b]),
      .write (ram_we[b]),
      .addr  (ram_row[b]),
      .wdata (ram_wdata[b]),
      .rdata (ram_rdata[b])
    );
  end

  // CONTROLLER PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s2_valid <= '0;
      s1_rmw   <= '0;
      s2_rmw   <= '0;
      s1_lane  <= '0;
      s2_lane  <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        s1_valid[b] <= ram_en[b] && !ram_we[b];
        s1_lane[b]  <= grant_any[b] && !seq_en[b] && !s2_write[b];
        s1_rmw[b]   <= grant_any[b] && !seq_en[b] && !s2_write[b]
                       && (lane_op[grant_id[b]*2 +: 2] == OP_CLAIM || lane_op[grant_id[b]*2 +: 2] == OP_OR);
        s2_valid[b] <= s1_valid[b] && s1_lane[b];
        s2_lane[b]  <= s1_lane[b];
        s2_rmw[b]   <= s1_rmw[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      s1_op[b]    <= lane_op[grant_id[b]*2 +: 2];
      s1_row[b]   <= ram_row[b];
      if (lane_op[grant_id[b]*2 +: 2] == OP_OR) begin
        s1_wdata[b] <= lane_wdata[grant_id[b]*32 +: 19];
      end else begin
        s1_wdata[b] <= {lane_wdata[grant_id[b]*32 + 22 +: 8], lane_wdata[grant_id[b]*32 +: 11]};
      end
      s1_tag[b]   <= lane_tag[grant_id[b]*3 +: 3];
      s1_id[b]    <= grant_id[b];
      s2_op[b]    <= s1_op[b];
      s2_row[b]   <= s1_row[b];
      s2_wdata[b] <= s1_wdata[b];
      s2_tag[b]   <= s1_tag[b];
      s2_id[b]    <= s1_id[b];
    end
  end

  // READ DATA BESIDE THE BANKS
  for (genvar b = 0; b < 8; b++) begin : g_rdata
    logic        rdata_clk;
    logic [31:0] word_q;

    scd_cg u_rdata_cg (
      .clk        (clk),
      .enable     (s1_valid[b] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= ram_rdata[b];
      end
    end

    assign rdata_q[b] = word_q;
  end

  // RESPONSES
  always_comb begin
    lane_rsp_valid = '0;
    lane_rsp_tag   = '0;
    lane_rsp_word  = '0;
    for (int b = 0; b < 8; b++) begin
      if (s2_valid[b] && s2_lane[b]) begin
        lane_rsp_valid[s2_id[b]]         = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          if (s2_id[b] == LW'(l)) begin
            lane_rsp_tag[l*3 +: 3] = s2_tag[b];
          end
        end
        for (int l = 0; l < LANES; l++) begin
          if (s2_id[b] == LW'(l)) begin
            lane_rsp_word[l*32 +: 32] = rdata_q[b];
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      seq_rdata[b*32 +: 32] = rdata_q[b];
    end
  end

  assign idle = ~|{s1_valid, s2_valid, s1_rmw, s2_rmw};

endmodule
