// Register with a load enable behind a clock gate.
module scd_reg #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,      // synchronized reset of the clock's domain
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  scd_cg u_cg (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
