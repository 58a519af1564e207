// Frame handling of one register ring node.
module scd_ring_hop (
  input  logic        ring_clk,
  input  logic        rst_n,                   // synchronized ring reset
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,                // registered
  output logic [7:0]  address,
  input  logic [15:0] read_data,               // register at address
  output logic        write,
  output logic [15:0] write_data
);

  logic       at_symbol1;
  logic       at_symbol2;
  logic       at_symbol3;
  logic       target;
  logic       is_write;
  logic [7:0] held;
  logic       start;
  logic       hit;
  logic       reading;
  logic [3:0] hop;
  logic [7:0] out_next;

  // SYMBOL DECODE
  assign start   = ring_in[7] & ~at_symbol1 & ~at_symbol2 & ~at_symbol3;
  assign hop     = ring_in[5:2];
  assign hit     = start & (hop == 4'd0) & ~ring_in[1];
  assign reading = target & ~is_write;

  assign write      = at_symbol3 & target & is_write;
  assign write_data = {held, ring_in};

  always_comb begin
    out_next = ring_in;
    if (hit) begin
      out_next[1] = 1'b1;
    end else if (start && hop != 4'd0) begin
      out_next[5:2] = hop - 4'd1;
    end
    if (at_symbol2 && reading) begin
      out_next = read_data[15:8];
    end else if (at_symbol3 && reading) begin
      out_next = held;
    end
  end

  // FRAME STATE
  // The low byte of a read is held from symbol 2, so that both halves come from
  // one value of the register.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out   <= 8'd0;
      at_symbol1 <= 1'b0;
      at_symbol2 <= 1'b0;
      at_symbol3 <= 1'b0;
      target     <= 1'b0;
      is_write   <= 1'b0;
    end else begin
      ring_out   <= out_next;
      at_symbol1 <= start;
      at_symbol2 <= at_symbol1;
      at_symbol3 <= at_symbol2;
      if (start) begin
        target   <= hit;
        is_write <= ring_in[6];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (at_symbol1) begin
      address <= ring_in;
    end
    if (at_symbol2) begin
      held <= is_write ? ring_in : read_data[7:0];
    end
  end

endmodule
