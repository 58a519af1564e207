`timescale 1ns/1ps

module scd_top_xcheck_tb;

  localparam real CLK_PERIOD  = 1.25;
  localparam real RING_PERIOD = 20.0;
  localparam int  CHECK_CYCLES = 1200;
  localparam int  FEED_BEATS  = 600;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST
  logic         rst_n;
  logic         ring_rst_n;
  logic [127:0] syn_tdata  = '0;
  logic         syn_tvalid = 1'b0;
  logic         syn_tlast  = 1'b0;
  logic         syn_tready;
  logic [63:0]  cor_tdata;
  logic         cor_tvalid;
  logic         cor_tlast;
  logic         cor_tready = 1'b1;
  logic [7:0]   ring_in    = 8'h00;
  logic [7:0]   ring_out;
  logic [3:0]   scan_out;

  scd_top dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .syn_tdata  (syn_tdata),
    .syn_tvalid (syn_tvalid),
    .syn_tlast  (syn_tlast),
    .syn_tready (syn_tready),
    .cor_tdata  (cor_tdata),
    .cor_tvalid (cor_tvalid),
    .cor_tlast  (cor_tlast),
    .cor_tready (cor_tready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out)
  );

  // CHECKS
  int errors = 0;
  bit checking = 1'b0;
  bit ring_checking = 1'b0;
  bit feed_go = 1'b0;

  always @(posedge clk) begin
    if (checking && ($isunknown(syn_tready) || $isunknown(cor_tvalid) || $isunknown(cor_tlast))) begin
      errors++;
      if (errors <= 10) begin
        $display("X at %0.3f ns: syn_tready %b cor_tvalid %b cor_tlast %b", $realtime, syn_tready, cor_tvalid, cor_tlast);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking && $isunknown(ring_out)) begin
      errors++;
      if (errors <= 10) begin
        $display("X at %0.3f ns: ring_out %b", $realtime, ring_out);
      end
    end
  end

  // A few rounds after the memory clear, so that reads of memory behind reset are seen too
  logic [131:0] beats [FEED_BEATS];
  int fed = 0;

  always @(posedge clk) begin
    if (syn_tvalid && syn_tready === 1'b1) begin
      fed <= fed + 1;
      syn_tvalid <= 1'b0;
    end else if (checking && !syn_tvalid && fed < FEED_BEATS && feed_go) begin
      syn_tdata <= beats[fed][127:0];
      syn_tlast <= beats[fed][128];
      syn_tvalid <= 1'b1;
    end
  end

  // SEQUENCE
  initial begin
    $readmemh("tests/cases/stream/syn.hex", beats);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #7.1;

    // Both resets at their minimum lengths from the same instant
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * CLK_PERIOD);
    rst_n = 1'b1;
    checking = 1'b1;
    #(4.0 * RING_PERIOD - 4.0 * CLK_PERIOD);
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;

    repeat (CHECK_CYCLES / 2) @(posedge clk);
    feed_go = 1'b1;
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    $display("%0d beats taken", fed);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL with %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
