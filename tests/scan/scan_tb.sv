// Scan shift through every chain of the layout netlist.
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int CHECKED_BITS = 512;      // bits checked at each output once its chain is full
  localparam int REPORTED_ERRORS = 4;     // mismatches printed for each chain

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        step_start = 1'b0;
  logic        step_parity = 1'b0;
  logic        step_done;
  logic        xin_valid = 1'b0;
  logic [77:0] xin_data = '0;
  logic        xout_valid;
  logic [77:0] xout_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ifs dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .step_start    (step_start),
    .step_parity   (step_parity),
    .step_done     (step_done),
    .xin_valid     (xin_valid),
    .xin_data      (xin_data),
    .xout_valid    (xout_valid),
    .xout_data     (xout_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // In shift mode the tester drives both clocks at 100 MHz in phase, so every chain, on clk or
  // aclk, moves one flop for each cycle.
  always #5 begin
    clk = ~clk;
    aclk = ~aclk;
  end

  // PATTERN
  // Each 32-bit block holds 16 alternating bits, the chain number and its complement, and the
  // block number. A chain that is one flop short or long, crossed with another or stuck fails.
  function automatic bit stream_bit(int chain, int cycle);
    logic [31:0] word;
    word = {8'(cycle / 32), 4'(chain), ~4'(chain), 16'hAAAA};
    return word[cycle % 32];
  endfunction

  // SHIFT AND CHECK
  // The expected polarity comes from the netlist: every scan flop inverts (its only output is
  // QN), and so does every inverter on a link. A pattern that comes out with the other polarity
  // fails, as a wrong count of inversions means a changed chain.
  int longest;
  int checked [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int failed;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && checked[chain] < CHECKED_BITS) begin
          expected = stream_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED_ERRORS) begin
              $display("scan_out[%0d] cycle %0d: %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
      @(negedge clk);
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d length %4d output %s checked %0d bits: %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "true", checked[chain],
               (errors[chain] == 0 && checked[chain] == CHECKED_BITS) ? "pass" : "FAIL");
      if (errors[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("SCAN PASS %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
