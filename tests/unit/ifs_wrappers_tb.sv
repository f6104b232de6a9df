// Unit testbench of the synchronizer, clock gate and SRAM wrappers.
`timescale 1ps/1ps

module ifs_wrappers_tb;

  logic clk = 1'b0;

  initial begin
    forever begin
      clk = 1'b1;
      #521;
      clk = 1'b0;
      #520;
    end
  end

  int passes = 0;
  int failures = 0;

  function automatic void check(logic condition, string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endfunction

  // SYNCHRONIZER
  logic sync_d = 1'b0;
  logic sync_q;
  logic [3:0] sync_history = '0;

  ifs_sync u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  // CLOCK GATE
  // A free-running counter on clk feeds a register on the gated clock, which
  // must take the value from before the edge.
  logic gate_enable = 1'b0;
  logic gate_force = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  logic [7:0] free_count = '0;
  logic [7:0] gated_copy = '0;
  int gated_edges = 0;

  ifs_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .force_on (gate_force),
    .test_en  (gate_test),
    .gclk     (gclk)
  );

  always_ff @(posedge clk) begin
    free_count <= free_count + 8'd1;
  end

  always_ff @(posedge gclk) begin
    gated_copy <= free_count;
    gated_edges <= gated_edges + 1;
  end

  // SRAM
  logic scan_en = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;

  ifs_sram u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  task automatic sram_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  initial begin
    int edges;

    // Two edges of delay
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (i >= 2) begin
        check(sync_q == sync_history[1], "synchronizer delays by two edges");
      end
      sync_d = 1'($urandom);
      sync_history = {sync_history[2:0], sync_d};
    end

    // Gate closed, then each way of opening it
    repeat (4) @(negedge clk);
    edges = gated_edges;
    repeat (10) @(negedge clk);
    check(gated_edges == edges, "gate closed");
    gate_enable = 1'b1;
    repeat (10) @(negedge clk);
    check(gated_edges == edges + 10, "enable opens the gate from the next edge");
    check(gated_copy == free_count - 8'd1, "gated register takes the value before the edge");
    gate_enable = 1'b0;
    gate_force = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == edges + 15, "force_on opens the gate");
    gate_force = 1'b0;
    gate_test = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == edges + 20, "test_en opens the gate");
    gate_test = 1'b0;
    repeat (5) @(negedge clk);
    check(gated_edges == edges + 20, "gate closed again");

    // An enable that rises while clk is high waits for the next low phase
    @(posedge clk);
    #100;
    gate_enable = 1'b1;
    #200;
    check(gclk == 1'b0, "no gated edge inside a high phase");
    @(negedge clk);
    gate_enable = 1'b0;

    // Write, read on the next cycle, and no write during scan shift
    sram_access(1'b1, 8'd7, 32'hDEAD_BEEF);
    sram_access(1'b1, 8'd255, 32'h0123_4567);
    sram_access(1'b0, 8'd7, '0);
    check(rdata == 32'hDEAD_BEEF, "read data in the cycle after the read");
    sram_access(1'b0, 8'd255, '0);
    check(rdata == 32'h0123_4567, "read of the last word");
    scan_en = 1'b1;
    sram_access(1'b1, 8'd7, 32'h0000_0000);
    scan_en = 1'b0;
    sram_access(1'b0, 8'd7, '0);
    check(rdata == 32'hDEAD_BEEF, "scan_en holds the macro idle");
    sram_access(1'b1, 8'd7, 32'h5555_AAAA);
    sram_access(1'b0, 8'd7, '0);
    check(rdata == 32'h5555_AAAA, "write replaces the word");

    $display("wrappers: %0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
