// Single-port 256 x 32 SRAM bank on the kit's fakeram7 macro.
module ifs_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic chip_enable;
  logic bank_clk;

  // Hold the macro idle during scan shift, so that shifted patterns never write it.
  assign chip_enable = ce & ~scan_en;

  // The macro draws its clock pin's energy at every edge, accessed or not, so its clock runs
  // only in access cycles. Its read data then stays until the next access.
  ifs_clock_gate u_gate (
    .clk      (clk),
    .enable   (ce),
    .force_on (1'b0),
    .test_en  (scan_en),
    .gclk     (bank_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (bank_clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
