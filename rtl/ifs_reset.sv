// Reset synchronizers and the ordering of the core and AXI resets.
module ifs_reset (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  output logic core_rst,
  output logic axi_rst,
  output logic core_reset_pending
);

  localparam int CORE_DELAY = 8;

  // CORE RESET
  logic core_sync_n;
  logic [CORE_DELAY-1:0] core_delay;

  ifs_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // The delay line lets the AXI slave close its ready outputs before the core
  // resets. Counted in clk cycles from the edge c at which the core synchronizer
  // first takes rst_n low, the aclk synchronizer takes it by c + 2 at the latest
  // (c even, its first stage resolving late), core_reset_pending rises after
  // c + 6 and the ready flops fall after c + 8. core_rst rises after c + 9, so
  // the first edge that resets the core is c + 10, one aclk cycle after the
  // last edge at which an AXI transfer can be taken. rst_n must therefore stay
  // low for at least three aclk cycles.
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[CORE_DELAY-2:0], ~core_sync_n};
  end

  assign core_rst = core_delay[CORE_DELAY-1];

  // AXI RESET
  logic axi_sync_n;

  ifs_sync u_axi_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (axi_sync_n)
  );

  assign axi_rst = ~axi_sync_n;

  // CORE RESET SEEN FROM ACLK
  logic pending_sync_n;
  logic core_rst_seen;

  ifs_sync u_pending_sync (
    .clk (aclk),
    .d   (rst_n),
    .q   (pending_sync_n)
  );

  // core_reset_pending falls only once an aclk flop has seen core_rst low, at
  // most two aclk cycles after the core leaves reset.
  always_ff @(posedge aclk) begin
    core_rst_seen <= core_rst;
    core_reset_pending <= ~pending_sync_n | core_rst_seen;
  end

endmodule
