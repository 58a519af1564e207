// Sticky 16-bit event counter that saturates at 0xFFFF.
module scd_count16 (
  input  logic        clk,
  input  logic        rst_n,       // synchronized reset
  input  logic        scan_en,
  input  logic        increment,
  output logic [15:0] count
);

  logic step;

  assign step = increment & ~(&count);

  scd_reg #(
    .WIDTH (16)
  ) u_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (step),
    .d       (count + 16'd1),
    .q       (count)
  );

endmodule
