// Top control: reset synchronizers, ring ends and the ingress status registers.
module scd_tctl (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // RING ENDS
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_to_tiles,
  input  logic [7:0]  ring_from_tiles,
  output logic [7:0]  ring_out,                // registered

  // INGRESS STATUS, CORE DOMAIN
  input  logic [15:0] ing_stale,
  input  logic [15:0] ing_range,
  input  logic [15:0] ing_missing,
  input  logic [15:0] first_round
);

  localparam logic [7:0] ADDR_ING_STALE   = 8'h00;
  localparam logic [7:0] ADDR_ING_RANGE   = 8'h01;
  localparam logic [7:0] ADDR_ING_MISSING = 8'h02;
  localparam logic [7:0] ADDR_FIRST_ROUND = 8'h03;

  // The status word is held for 64 clk cycles after a core reset, longer than
  // the three ring_clk edges the ring side may take to see a cut-short request.
  localparam int STATUS_GUARD = 64;

  logic        core_rst_sync;
  logic        ring_rst_sync;
  logic [7:0]  address;
  logic [15:0] read_data;
  logic [63:0] status;
  logic        write_unused;
  logic [15:0] write_data_unused;
  logic        status_load_unused;
  logic        status_update_unused;

  // RESET SYNCHRONIZERS
  scd_rst_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_sync)
  );

  scd_rst_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_sync)
  );

  // NODE AT HOP 0
  scd_ring_hop u_hop (
    .ring_clk   (ring_clk),
    .rst_n      (ring_rst_sync),
    .ring_in    (ring_in),
    .ring_out   (ring_to_tiles),
    .address    (address),
    .read_data  (read_data),
    .write      (write_unused),
    .write_data (write_data_unused)
  );

  always_comb begin
    case (address)
      ADDR_ING_STALE:   read_data = status[15:0];
      ADDR_ING_RANGE:   read_data = status[31:16];
      ADDR_ING_MISSING: read_data = status[47:32];
      ADDR_FIRST_ROUND: read_data = status[63:48];
      default:          read_data = 16'd0;
    endcase
  end

  // STATUS COPY TO THE RING
  scd_handshake #(
    .WIDTH (64),
    .GUARD (STATUS_GUARD)
  ) u_status (
    .scan_en    (scan_en),
    .src_clk    (clk),
    .src_rst_n  (core_rst_sync),
    .src_start  (1'b1),
    .src_data   ({first_round, ing_missing, ing_range, ing_stale}),
    .src_load   (status_load_unused),
    .dst_clk    (ring_clk),
    .dst_rst_n  (ring_rst_sync),
    .dst_data   (status),
    .dst_update (status_update_unused)
  );

  // RING OUTPUT PORT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync) begin
      ring_out <= 8'd0;
    end else begin
      ring_out <= ring_from_tiles;
    end
  end

endmodule
