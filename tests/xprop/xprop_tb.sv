// Four-state run of the layout netlist from an unknown start through both resets.
module xprop_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CLK_PERIOD = 1.041;
  localparam int RESET_CYCLES = 4;        // fewest cycles of its own clock that a reset stays low
  localparam int RESET_END_CYCLES = 12;   // core reset ends 10 or 11 clk cycles after rst_n rises
  localparam int AXI_RESET_END_CYCLES = 4;  // aclk cycles through the AXI synchronizer and readies
  localparam int IDLE_CYCLES = 400;       // clk cycles checked after both resets
  localparam int REPORTED_ERRORS = 8;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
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
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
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
  // aclk toggles at every clk rising edge in the same process, so its rising edges fall on every
  // second clk edge with no delta between them.
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // RESETS
  // Both start low. Each rises at a clk falling edge once it has been low for RESET_CYCLES of its
  // own clock.
  realtime rst_n_rise;
  realtime aresetn_rise;

  initial begin
    #(RESET_CYCLES * CLK_PERIOD + CLK_PERIOD / 4);
    @(negedge clk);
    rst_n = 1'b1;
    rst_n_rise = $realtime;
  end

  initial begin
    #(RESET_CYCLES * 2 * CLK_PERIOD + CLK_PERIOD / 4);
    @(negedge clk);
    aresetn = 1'b1;
    aresetn_rise = $realtime;
  end

  // CONTROL OUTPUTS
  function automatic logic [7:0] controls();
    return {step_done, xout_valid, irq, s_axi_awready, s_axi_wready, s_axi_arready,
            s_axi_bvalid, s_axi_rvalid};
  endfunction

  function automatic string unknown_names(logic [7:0] values);
    string names [8] = '{"s_axi_rvalid", "s_axi_bvalid", "s_axi_arready", "s_axi_wready",
                         "s_axi_awready", "irq", "xout_valid", "step_done"};
    string text = "";
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if ($isunknown(values[bit_index])) begin
        text = {text, " ", names[bit_index]};
      end
    end
    return text;
  endfunction

  // CHECK
  // Outputs are sampled at clk falling edges, half a cycle after they change.
  int checked = 0;
  int control_errors = 0;
  int data_errors = 0;
  int start_unknown;
  int cycle = 0;
  int first_known = -1;
  int check_from;
  logic [7:0] values;

  initial begin
    // The run must begin unknown, or the check proves nothing.
    #(CLK_PERIOD / 4);
    start_unknown = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      start_unknown += $isunknown(scan_out[bit_index]) ? 1 : 0;
    end
    $display("start: %0d of 16 scan outputs unknown, control outputs unknown:%s", start_unknown,
             unknown_names(controls()));

    wait (rst_n === 1'b1 && aresetn === 1'b1);
    check_from = -1;
    forever begin
      @(negedge clk);
      cycle++;
      values = controls();
      if (first_known < 0 && !$isunknown(values)) begin
        first_known = cycle;
      end
      if (check_from < 0 && $realtime >= rst_n_rise + RESET_END_CYCLES * CLK_PERIOD
          && $realtime >= aresetn_rise + AXI_RESET_END_CYCLES * 2 * CLK_PERIOD) begin
        check_from = cycle;
      end
      if (check_from >= 0) begin
        checked++;
        if ($isunknown(values)) begin
          if (control_errors < REPORTED_ERRORS) begin
            $display("%.3f ns: unknown control output:%s", $realtime, unknown_names(values));
          end
          control_errors++;
        end
        if (xout_valid === 1'b0 && xout_data !== '0) begin
          if (data_errors < REPORTED_ERRORS) begin
            $display("%.3f ns: xout_valid is 0 and xout_data is %h", $realtime, xout_data);
          end
          data_errors++;
        end
        if (checked == IDLE_CYCLES) begin
          break;
        end
      end
    end

    // REPORT
    $display("resets: rst_n rose at %.3f ns, aresetn at %.3f ns; checks from the %0dth clk cycle after both",
             rst_n_rise, aresetn_rise, check_from);
    $display("control outputs first all known %0d clk cycles after both resets rose", first_known);
    $display("checked %0d cycles: %0d with an unknown control output, %0d with xout_data not 0 while idle",
             checked, control_errors, data_errors);
    if (start_unknown != 16) begin
      $error("XPROP FAIL: the run did not start from unknown state");
    end else if (control_errors != 0 || data_errors != 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
