// Four-phase request/acknowledge crossing for a held data word.
module scd_handshake #(
  parameter int WIDTH = 16,
  parameter int GUARD = 1                      // source cycles after reset before the first load
) (
  input  logic             scan_en,

  // SOURCE DOMAIN
  input  logic             src_clk,
  input  logic             src_rst_n,          // synchronized reset of the source domain
  input  logic             src_start,          // send whenever idle
  input  logic [WIDTH-1:0] src_data,
  output logic             src_load,           // src_data taken this cycle

  // DESTINATION DOMAIN
  input  logic             dst_clk,
  input  logic             dst_rst_n,          // synchronized reset of the destination domain
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update          // dst_data loads this cycle
);

  localparam int GUARD_W = $clog2(GUARD + 1);

  logic               request;
  logic               loaded;
  logic               acknowledge;
  logic               request_sync;
  logic               acknowledge_sync;
  logic               armed;
  logic [GUARD_W-1:0] guard;
  logic               guard_done;
  logic [WIDTH-1:0]   hold;
  logic               hold_clk;

  // SOURCE SIDE
  scd_sync u_sync_acknowledge (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The request rises one cycle after the load, so the word has settled before
  // the destination can see it.
  assign guard_done = (guard == GUARD_W'(GUARD));
  assign src_load   = src_start & guard_done & ~loaded & ~request & ~acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      guard   <= '0;
      loaded  <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!guard_done) begin
        guard <= guard + 1'b1;
      end
      loaded <= src_load;
      if (loaded) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // The hold register has no reset and its gate ignores reset. A reset of the
  // source can then never change a word that the destination may be sampling
  // from a request cut short by that reset.
  scd_cg u_cg_hold (
    .clk         (src_clk),
    .enable      (src_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= src_data;
  end

  // DESTINATION SIDE
  scd_sync u_sync_request (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request already high when the destination leaves reset may predate a
  // reset of the source, so it is acknowledged without taking the data.
  assign dst_update = request_sync & ~acknowledge & armed;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      armed       <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (!request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  if (WIDTH >= 16) begin : gen_dst_gated
    scd_reg #(
      .WIDTH (WIDTH)
    ) u_dst_data (
      .clk     (dst_clk),
      .rst_n   (dst_rst_n),
      .scan_en (scan_en),
      .enable  (dst_update),
      .d       (hold),
      .q       (dst_data)
    );
  end else begin : gen_dst_plain
    always_ff @(posedge dst_clk) begin
      if (!dst_rst_n) begin
        dst_data <= '0;
      end else if (dst_update) begin
        dst_data <= hold;
      end
    end
  end

endmodule
