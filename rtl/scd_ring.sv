// Register ring node of a tile: CTRL and the status counters.
module scd_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,              // synchronized core reset of the tile
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic [1:0]  cfg_merge,
  output logic        cfg_valid,
  input  logic [15:0] stat_rounds_retired,
  input  logic [15:0] stat_early_retire,
  input  logic [15:0] stat_stall_pairs,
  input  logic [15:0] stat_bucket_overflow,
  input  logic [15:0] stat_search_fail
);

  localparam logic [7:0] ADDR_CTRL            = 8'h00;
  localparam logic [7:0] ADDR_ROUNDS_RETIRED  = 8'h01;
  localparam logic [7:0] ADDR_EARLY_RETIRE    = 8'h02;
  localparam logic [7:0] ADDR_STALL_PAIRS     = 8'h03;
  localparam logic [7:0] ADDR_BUCKET_OVERFLOW = 8'h04;
  localparam logic [7:0] ADDR_SEARCH_FAIL     = 8'h05;

  // The status word is held for 64 clk cycles after a core reset, longer than
  // the three ring_clk edges the ring side may take to see a cut-short request.
  localparam int STATUS_GUARD = 64;

  logic        ring_rst_sync;
  logic [7:0]  address;
  logic [15:0] read_data;
  logic        write;
  logic [13:0] write_unused;
  logic [1:0]  write_ctrl;
  logic        status_load_unused;
  logic        status_update_unused;
  logic [1:0]  ctrl;
  logic        ctrl_pending;
  logic        ctrl_load;
  logic        cfg_valid_sync;
  logic        cfg_update;
  logic [79:0] status;

  // RING RESET
  scd_rst_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_sync)
  );

  // FRAMES
  scd_ring_hop u_hop (
    .ring_clk   (ring_clk),
    .rst_n      (ring_rst_sync),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .address    (address),
    .read_data  (read_data),
    .write      (write),
    .write_data ({write_unused, write_ctrl})
  );

  always_comb begin
    case (address)
      ADDR_CTRL:            read_data = {14'd0, ctrl};
      ADDR_ROUNDS_RETIRED:  read_data = status[15:0];
      ADDR_EARLY_RETIRE:    read_data = status[31:16];
      ADDR_STALL_PAIRS:     read_data = status[47:32];
      ADDR_BUCKET_OVERFLOW: read_data = status[63:48];
      ADDR_SEARCH_FAIL:     read_data = status[79:64];
      default:              read_data = 16'd0;
    endcase
  end

  // CTRL
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync) begin
      ctrl         <= 2'd0;
      ctrl_pending <= 1'b0;
    end else begin
      if (write && address == ADDR_CTRL) begin
        ctrl <= write_ctrl;
      end
      if (write && address == ADDR_CTRL) begin
        ctrl_pending <= 1'b1;
      end else if (ctrl_load) begin
        ctrl_pending <= 1'b0;
      end
    end
  end

  // CONFIG COPY TO THE CORE
  // The core asks for config with cfg_valid low, which is how it leaves reset.
  scd_sync u_sync_cfg_valid (
    .clk (ring_clk),
    .d   (cfg_valid),
    .q   (cfg_valid_sync)
  );

  scd_handshake #(
    .WIDTH (2),
    .GUARD (1)
  ) u_config (
    .scan_en    (scan_en),
    .src_clk    (ring_clk),
    .src_rst_n  (ring_rst_sync),
    .src_start  (ctrl_pending | ~cfg_valid_sync),
    .src_data   (ctrl),
    .src_load   (ctrl_load),
    .dst_clk    (clk),
    .dst_rst_n  (core_rst_n),
    .dst_data   (cfg_merge),
    .dst_update (cfg_update)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_update) begin
      cfg_valid <= 1'b1;
    end
  end

  // STATUS COPY TO THE RING
  scd_handshake #(
    .WIDTH (80),
    .GUARD (STATUS_GUARD)
  ) u_status (
    .scan_en    (scan_en),
    .src_clk    (clk),
    .src_rst_n  (core_rst_n),
    .src_start  (1'b1),
    .src_data   ({stat_search_fail, stat_bucket_overflow, stat_stall_pairs,
                  stat_early_retire, stat_rounds_retired}),
    .src_load   (status_load_unused),
    .dst_clk    (ring_clk),
    .dst_rst_n  (ring_rst_sync),
    .dst_data   (status),
    .dst_update (status_update_unused)
  );

endmodule
