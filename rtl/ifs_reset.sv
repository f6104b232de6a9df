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
  // rst_n has this one synchronizer. The AXI slave learns of the reset from
  // its request and delay line, so the slave and the core never disagree.
  logic request_n;
  logic request;
  logic [CORE_DELAY-1:0] core_delay;

  ifs_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (request_n)
  );

  assign request = ~request_n;

  always_ff @(posedge clk) begin
    core_delay <= {core_delay[CORE_DELAY-2:0], request};
  end

  assign core_rst = core_delay[CORE_DELAY-1];

  // CORE RESET SEEN FROM ACLK
  // A timed clk to aclk path. Counted in clk edges from the edge c at which the
  // synchronizer's first flop takes rst_n low (the first or second edge after
  // the fall): request rises after c + 1, core_reset_pending after c + 2 or
  // c + 3 (the next aclk edge), and the ready flops fall after c + 4 or c + 5,
  // the last edge at which an AXI transfer can be taken. core_rst rises after
  // c + 9, so c + 10 is the first edge that resets the core, at least two aclk
  // cycles later. With r the edge at which the first flop takes rst_n high,
  // core_rst falls after r + 9, the OR below after r + 9 too, so
  // core_reset_pending falls after r + 10 or r + 11 and the readies rise two
  // clk edges later. The OR stays high while any flop holds the request, so
  // even a one-cycle request reaches both the core and the slave.
  logic reset_seen;

  assign reset_seen = request | (|core_delay);

  always_ff @(posedge aclk) begin
    core_reset_pending <= reset_seen;
  end

  // AXI RESET
  logic axi_sync_n;

  ifs_sync u_axi_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (axi_sync_n)
  );

  assign axi_rst = ~axi_sync_n;

endmodule
