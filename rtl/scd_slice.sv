// Register slice with a skid buffer on a valid/ready link.
module scd_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,      // synchronized core reset
  input  logic             scan_en,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             take;
  logic             main_open;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  // HANDSHAKE
  assign in_ready  = ready_q & rst_n;
  assign out_valid = main_valid & rst_n;
  assign out_data  = main_data;

  // The state below takes the reset first, so the ungated terms serve it and
  // the reset reaches no register through the handshake.
  assign accept    = in_valid & ready_q;
  assign take      = main_valid & out_ready;
  assign main_open = take | ~main_valid;
  assign main_load = main_open & (skid_valid | accept);
  assign skid_load = accept & ~main_open;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      if (main_open) begin
        main_valid <= skid_valid | accept;
      end
      if (main_open) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      ready_q <= ~(skid_load | (skid_valid & ~main_open));
    end
  end

  // DATA
  scd_cg u_cg_main (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_data <= '0;
    end else if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= in_data;
    end
  end

  scd_cg u_cg_skid (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
