// Single-port 256x34 SRAM wrapper.
module scd_sram_bkt (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [33:0]   wdata,
  output logic [33:0]   rdata
);

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
