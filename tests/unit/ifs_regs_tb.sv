// Unit testbench of the AXI slave, the register file and the reset block.
`timescale 1ps/1ps

module ifs_regs_tb #(
  parameter int REVISION = 1
);

  localparam int CLK_HIGH = 521;
  localparam int CLK_LOW = 520;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {24'h49_4653, 8'(REVISION)};

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_EVENTS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_LINK_COUNT = 16'h0014;
  localparam logic [15:0] A_STEP_COUNT = 16'h0018;
  localparam logic [15:0] A_PIVOT_ROW = 16'h001C;
  localparam logic [15:0] A_LATE = 16'h0020;
  localparam logic [15:0] A_UNMAPPED = 16'h0024;
  localparam logic [15:0] A_REPEAT = 16'h0028;
  localparam logic [15:0] A_ODD = 16'h002C;
  localparam logic [15:0] A_RESERVED = 16'h0030;
  localparam logic [15:0] A_INCIDENCE = 16'h0100;
  localparam logic [15:0] A_BASE = 16'h1000;
  localparam logic [15:0] A_TILE = 16'h2000;

  // CLOCKS
  // aclk toggles on every rising clk edge, so its rising edges fall on every
  // second clk edge in the same time step.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic core_rst;
  logic axi_rst;
  logic core_reset_pending;

  logic        awvalid = 1'b0;
  logic [15:0] awaddr = '0;
  logic        awready;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        bready = 1'b1;
  logic        arvalid = 1'b0;
  logic [15:0] araddr = '0;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rready = 1'b1;
  logic        irq;

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        irq_pending;

  logic        enable;
  logic [5:0]  link_count;
  logic        config_write;
  logic        inc_we;
  logic [6:0]  inc_index;
  logic [6:0]  inc_wdata;
  logic [6:0]  inc_rdata;
  logic        inc_refuse;
  logic        win_req;
  logic        win_we;
  logic        win_tile;
  logic [9:0]  win_index;
  logic [31:0] win_wdata;
  logic        win_ack = 1'b0;
  logic [31:0] win_rdata = '0;

  logic        busy = 1'b0;
  logic        factor_valid = 1'b0;
  logic        factor_current = 1'b0;
  logic        ev_pivot_error = 1'b0;
  logic [4:0]  pivot_row = '0;
  logic        ev_no_solution = 1'b0;
  logic        ev_overrun = 1'b0;
  logic        step_sent = 1'b0;
  logic        drop_late = 1'b0;
  logic        drop_odd = 1'b0;
  logic        drop_reserved = 1'b0;
  logic [1:0]  drop_unmapped = '0;
  logic [1:0]  drop_repeat = '0;

  ifs_reset u_reset (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .core_rst           (core_rst),
    .axi_rst            (axi_rst),
    .core_reset_pending (core_reset_pending)
  );

  ifs_axi u_axi (
    .aclk               (aclk),
    .axi_rst            (axi_rst),
    .core_reset_pending (core_reset_pending),
    .s_axi_awvalid      (awvalid),
    .s_axi_awaddr       (awaddr),
    .s_axi_awprot       (3'b000),
    .s_axi_awready      (awready),
    .s_axi_wvalid       (wvalid),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (wstrb),
    .s_axi_wready       (wready),
    .s_axi_bvalid       (bvalid),
    .s_axi_bresp        (bresp),
    .s_axi_bready       (bready),
    .s_axi_arvalid      (arvalid),
    .s_axi_araddr       (araddr),
    .s_axi_arprot       (3'b000),
    .s_axi_arready      (arready),
    .s_axi_rvalid       (rvalid),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .s_axi_rready       (rready),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .ack                (ack),
    .ack_error          (ack_error),
    .ack_rdata          (ack_rdata),
    .irq_pending        (irq_pending),
    .irq                (irq)
  );

  ifs_regs #(
    .REVISION (REVISION)
  ) u_regs (
    .clk            (clk),
    .rst            (core_rst),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .enable         (enable),
    .link_count     (link_count),
    .config_write   (config_write),
    .inc_we         (inc_we),
    .inc_index      (inc_index),
    .inc_wdata      (inc_wdata),
    .inc_rdata      (inc_rdata),
    .inc_refuse     (inc_refuse),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_tile       (win_tile),
    .win_index      (win_index),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .busy           (busy),
    .factor_valid   (factor_valid),
    .factor_current (factor_current),
    .ev_pivot_error (ev_pivot_error),
    .pivot_row      (pivot_row),
    .ev_no_solution (ev_no_solution),
    .ev_overrun     (ev_overrun),
    .step_sent      (step_sent),
    .drop_late      (drop_late),
    .drop_odd       (drop_odd),
    .drop_reserved  (drop_reserved),
    .drop_unmapped  (drop_unmapped),
    .drop_repeat    (drop_repeat),
    .irq_pending    (irq_pending)
  );

  // RESULTS
  int passes = 0;
  int failures = 0;
  logic monitors_on = 1'b0;

  function automatic void fail(string what);
    failures++;
    $display("FAIL %0t ps: %s", $time, what);
  endfunction

  function automatic void check(logic condition, string what);
    if (condition) begin
      passes++;
    end else begin
      fail(what);
    end
  endfunction

  // INCIDENCE TABLE MODEL
  logic [6:0] incidence [128];
  int inc_writes = 0;
  int config_writes = 0;

  always_comb begin
    int ends;
    ends = 0;
    for (int i = 0; i < 128; i++) begin
      if (i != int'(inc_index) && incidence[i][0] && incidence[i][5:1] == inc_wdata[5:1]) begin
        ends++;
      end
    end
    inc_rdata = incidence[inc_index];
    inc_refuse = inc_wdata[0] && ends >= 2;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int i = 0; i < 128; i++) begin
        incidence[i] <= '0;
      end
    end else if (inc_we) begin
      incidence[inc_index] <= inc_wdata;
      inc_writes <= inc_writes + (monitors_on ? 1 : 0);
    end
    if (monitors_on && !core_rst && config_write) begin
      config_writes <= config_writes + 1;
    end
  end

  // BASE AND TILE WINDOW MODEL
  // The solver answers win_req after win_delay cycles and forgets it on reset.
  logic [31:0] base_memory [1024];
  logic [31:0] tile_memory [1024];
  int win_delay = 3;
  int win_requests = 0;
  int win_timer = 0;
  logic win_pending = 1'b0;
  logic win_pending_we;
  logic win_pending_tile;
  logic [9:0] win_pending_index;
  logic [31:0] win_pending_data;

  always_ff @(posedge clk) begin
    win_ack <= 1'b0;
    if (core_rst) begin
      win_pending <= 1'b0;
    end else if (win_pending) begin
      if (win_timer == 0) begin
        win_pending <= 1'b0;
        win_ack <= 1'b1;
        win_rdata <= win_pending_tile ? tile_memory[win_pending_index] : base_memory[win_pending_index];
        if (win_pending_we) begin
          base_memory[win_pending_index] <= win_pending_data;
        end
      end else begin
        win_timer <= win_timer - 1;
      end
    end else if (win_req) begin
      win_pending <= 1'b1;
      win_timer <= win_delay;
      win_pending_we <= win_we;
      win_pending_tile <= win_tile;
      win_pending_index <= win_index;
      win_pending_data <= win_wdata;
      win_requests <= win_requests + (monitors_on ? 1 : 0);
    end
  end

  logic req_before_window = 1'b0;

  always @(negedge clk) begin
    if (monitors_on && win_req && (enable || busy)) begin
      fail("window access while enabled or busy");
    end
    if (monitors_on && win_req && win_pending) begin
      fail("second window request before the first was answered");
    end
    if (monitors_on && win_req && !req_before_window) begin
      fail("window request after the AXI request had fallen");
    end
    if (monitors_on && win_req && win_we && win_tile) begin
      fail("tile window written");
    end
    req_before_window = req;
  end

  // AXI MONITOR
  logic prev_pending = 1'b0;
  logic prev_axi_rst = 1'b0;
  logic prev_bvalid = 1'b0;
  logic prev_bready = 1'b0;
  logic [1:0] prev_bresp;
  logic prev_rvalid = 1'b0;
  logic prev_rready = 1'b0;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;
  int taken_addr = 0;
  int taken_data = 0;
  int taken_reads = 0;
  int write_responses = 0;
  int read_responses = 0;
  logic pending_seen = 1'b0;
  int axi_resets = 0;

  always @(negedge aclk) begin
    int outstanding;
    if (monitors_on && (awready || wready || arready) && (prev_pending || prev_axi_rst)) begin
      fail("ready offered while a reset was seen");
    end
    if (monitors_on && prev_bvalid && !prev_bready && !prev_axi_rst && (!bvalid || bresp != prev_bresp)) begin
      fail("write response changed before it was taken");
    end
    if (monitors_on && prev_rvalid && !prev_rready && !prev_axi_rst && (!rvalid || rresp != prev_rresp || rdata != prev_rdata)) begin
      fail("read response changed before it was taken");
    end
    if (axi_rst || !monitors_on) begin
      taken_addr = 0;
      taken_data = 0;
      taken_reads = 0;
      write_responses = 0;
      read_responses = 0;
    end else begin
      if (awvalid && awready) taken_addr++;
      if (wvalid && wready) taken_data++;
      if (arvalid && arready) taken_reads++;
      if (bvalid && bready) write_responses++;
      if (rvalid && rready) read_responses++;
      outstanding = (taken_addr < taken_data ? taken_addr : taken_data) + taken_reads - write_responses - read_responses;
      if (outstanding < 0 || outstanding > 1) begin
        fail($sformatf("%0d accesses outstanding", outstanding));
      end
    end
    if (axi_rst && !prev_axi_rst) begin
      axi_resets++;
    end
    if (core_reset_pending) begin
      pending_seen = 1'b1;
    end
    prev_pending = core_reset_pending;
    prev_axi_rst = axi_rst;
    prev_bvalid = bvalid;
    prev_bready = bready;
    prev_bresp = bresp;
    prev_rvalid = rvalid;
    prev_rready = rready;
    prev_rresp = rresp;
    prev_rdata = rdata;
  end

  // RESET ORDER AND REQUEST MONITOR
  // Every aclk output is stable at the falling clk edge, so both domains are
  // sampled there.
  logic prev_core_rst = 1'b0;
  logic prev_req = 1'b0;
  logic prev_ack = 1'b0;
  logic prev_req_write;
  logic [15:0] prev_req_addr;
  logic [31:0] prev_req_wdata;
  time last_ready = 0;
  int core_resets = 0;
  int ack_falls = 0;
  logic reset_in_pending = 1'b0;
  logic prev_pending_clk = 1'b0;

  always @(negedge clk) begin
    if (awready || wready || arready) begin
      last_ready = $time;
    end
    // The slave sees every core reset, from before it is applied until after
    // it is released, and sees no reset that the core does not get.
    if (monitors_on && core_rst && !core_reset_pending) begin
      fail("core reset outside core_reset_pending");
    end
    if (monitors_on && core_rst && (awready || wready || arready)) begin
      fail("ready offered during the core reset");
    end
    if (core_rst) begin
      reset_in_pending = 1'b1;
    end
    if (monitors_on && !core_reset_pending && prev_pending_clk && !reset_in_pending) begin
      fail("core_reset_pending without a core reset");
    end
    if (!core_reset_pending) begin
      reset_in_pending = 1'b0;
    end
    prev_pending_clk = core_reset_pending;
    if (monitors_on && core_rst && !prev_core_rst) begin
      core_resets++;
      // The first reset edge is CLK_LOW ahead. Ready must have been low for the
      // whole aclk cycle before it.
      if ($time + CLK_LOW - last_ready < 2500) begin
        fail("core reset applied less than one aclk cycle after a ready");
      end
    end
    if (monitors_on) begin
      if (req && !prev_req && ack) begin
        fail("request raised while ack was high");
      end
      if (!req && prev_req && !prev_ack && !core_reset_pending) begin
        fail("request dropped before ack without a core reset");
      end
      if (req && prev_req && (req_write != prev_req_write || req_addr != prev_req_addr || req_wdata != prev_req_wdata)) begin
        fail("request fields changed while req was high");
      end
    end
    if (!ack && prev_ack) begin
      ack_falls++;
    end
    prev_core_rst = core_rst;
    prev_req = req;
    prev_ack = ack;
    prev_req_write = req_write;
    prev_req_addr = req_addr;
    prev_req_wdata = req_wdata;
  end

  // COUNTER REFERENCE
  // Mirrors each drop counter cycle by cycle from the registered drop inputs
  // and the clearing write seen inside the register file.
  logic [15:0] counter_model [5];
  logic counter_model_valid = 1'b0;

  always @(negedge clk) begin
    logic [1:0] add [5];
    logic clear [5];
    add[0] = u_regs.late_q;
    add[1] = u_regs.unmapped_q;
    add[2] = u_regs.repeat_q;
    add[3] = u_regs.odd_q;
    add[4] = u_regs.reserved_q;
    for (int c = 0; c < 5; c++) begin
      clear[c] = u_regs.write_word[8 + c];
    end
    if (counter_model_valid) begin
      for (int c = 0; c < 5; c++) begin
        if (u_regs.counter_q[c] != counter_model[c]) begin
          fail($sformatf("counter %0d is %h, expected %h", c, u_regs.counter_q[c], counter_model[c]));
        end
      end
    end
    for (int c = 0; c < 5; c++) begin
      if (core_rst) begin
        counter_model[c] = '0;
      end else if (clear[c]) begin
        counter_model[c] = {14'b0, add[c]};
      end else if (int'(counter_model[c]) + int'(add[c]) > 16'hFFFF) begin
        counter_model[c] = 16'hFFFF;
      end else begin
        counter_model[c] = counter_model[c] + 16'(add[c]);
      end
    end
    if (core_rst) begin
      counter_model_valid = 1'b1;
    end
  end

  // AXI MASTER
  // Inputs change at the falling aclk edge. A task returns at a falling edge
  // after its last handshake, or at once when abort_axi is set.
  logic abort_axi = 1'b0;

  task automatic send_address(input logic [15:0] addr, input int delay);
    repeat (delay) @(negedge aclk);
    awaddr = addr;
    awvalid = 1'b1;
    while (!awready && !abort_axi) @(negedge aclk);
    @(negedge aclk);
    awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge aclk);
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    while (!wready && !abort_axi) @(negedge aclk);
    @(negedge aclk);
    wvalid = 1'b0;
  endtask

  task automatic wait_write_response(output logic [1:0] resp);
    while (!(bvalid && bready) && !abort_axi) @(negedge aclk);
    resp = bresp;
    @(negedge aclk);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, output logic [1:0] resp);
    fork
      send_address(addr, address_delay);
      send_data(data, strobe, data_delay);
    join
    wait_write_response(resp);
  endtask

  task automatic axi_read(input logic [15:0] addr, input int delay, output logic [31:0] data, output logic [1:0] resp);
    repeat (delay) @(negedge aclk);
    araddr = addr;
    arvalid = 1'b1;
    while (!arready && !abort_axi) @(negedge aclk);
    @(negedge aclk);
    arvalid = 1'b0;
    while (!(rvalid && rready) && !abort_axi) @(negedge aclk);
    data = rdata;
    resp = rresp;
    @(negedge aclk);
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, 0, resp);
    check(resp == expected, $sformatf("write %h = %h answered %0d, expected %0d", addr, data, resp, expected));
  endtask

  task automatic strobe_check(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, strobe, 0, 0, resp);
    check(resp == expected, $sformatf("write %h strobe %h answered %0d", addr, strobe, resp));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, 0, data, resp);
    check(resp == expected && data == expected_data,
          $sformatf("read %h gave %h/%0d, expected %h/%0d", addr, data, resp, expected_data, expected));
  endtask

  // CORE-SIDE STIMULUS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_event(input int which, input logic [4:0] row);
    @(negedge clk);
    case (which)
      0: begin ev_pivot_error = 1'b1; pivot_row = row; end
      1: ev_no_solution = 1'b1;
      2: ev_overrun = 1'b1;
      3: step_sent = 1'b1;
      4: drop_late = 1'b1;
      5: drop_unmapped = 2'd2;
      6: drop_repeat = 2'd1;
      7: drop_odd = 1'b1;
      default: drop_reserved = 1'b1;
    endcase
    @(negedge clk);
    ev_pivot_error = 1'b0;
    ev_no_solution = 1'b0;
    ev_overrun = 1'b0;
    step_sent = 1'b0;
    drop_late = 1'b0;
    drop_unmapped = '0;
    drop_repeat = '0;
    drop_odd = 1'b0;
    drop_reserved = 1'b0;
  endtask

  task automatic drops(input int cycles, input logic late, input logic [1:0] unmapped, input logic [1:0] repeated,
                       input logic odd, input logic reserved);
    repeat (cycles) begin
      @(negedge clk);
      drop_late = late;
      drop_unmapped = unmapped;
      drop_repeat = repeated;
      drop_odd = odd;
      drop_reserved = reserved;
    end
    @(negedge clk);
    drop_late = 1'b0;
    drop_unmapped = '0;
    drop_repeat = '0;
    drop_odd = 1'b0;
    drop_reserved = 1'b0;
  endtask

  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    core_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_reset_pending || core_rst) @(negedge aclk);
    @(negedge aclk);
  endtask

  // TESTS
  task automatic test_reset_values();
    read_check(A_ID, ID_VALUE, OKAY);
    read_check(A_CONTROL, 0, OKAY);
    read_check(A_STATUS, 0, OKAY);
    read_check(A_EVENTS, 0, OKAY);
    read_check(A_IRQ_ENABLE, 0, OKAY);
    read_check(A_LINK_COUNT, 32, OKAY);
    read_check(A_STEP_COUNT, 0, OKAY);
    read_check(A_PIVOT_ROW, 0, OKAY);
    read_check(A_LATE, 0, OKAY);
    read_check(A_UNMAPPED, 0, OKAY);
    read_check(A_REPEAT, 0, OKAY);
    read_check(A_ODD, 0, OKAY);
    read_check(A_RESERVED, 0, OKAY);
    read_check(A_INCIDENCE + 4 * 77, 0, OKAY);
    check(irq == 1'b0 && enable == 1'b0 && link_count == 6'd32, "outputs after reset");
    check(!$isunknown({awready, wready, arready, bvalid, rvalid, irq, req, ack, enable, link_count, config_write,
                       inc_we, win_req, irq_pending, core_rst, axi_rst, core_reset_pending}),
          "no unknown control output after reset");
  endtask

  task automatic test_read_write();
    write_check(A_CONTROL, 32'hFFFF_FFFF, OKAY);
    read_check(A_CONTROL, 1, OKAY);
    check(enable == 1'b1, "enable output follows CONTROL");
    write_check(A_CONTROL, 32'h0000_0002, OKAY);
    read_check(A_CONTROL, 0, OKAY);
    check(enable == 1'b0, "enable output cleared");
    write_check(A_IRQ_ENABLE, 32'hFFFF_FFF5, OKAY);
    read_check(A_IRQ_ENABLE, 5, OKAY);
    write_check(A_IRQ_ENABLE, 0, OKAY);
    write_check(A_LINK_COUNT, 1, OKAY);
    read_check(A_LINK_COUNT, 1, OKAY);
    write_check(A_LINK_COUNT, 32, OKAY);
    read_check(A_LINK_COUNT, 32, OKAY);
    write_check(A_LINK_COUNT, 17, OKAY);
    check(link_count == 6'd17, "link_count output");
    write_check(A_LINK_COUNT, 0, SLVERR);
    write_check(A_LINK_COUNT, 33, SLVERR);
    write_check(A_LINK_COUNT, 32'h40, SLVERR);
    write_check(A_LINK_COUNT, 32'h105, SLVERR);
    read_check(A_LINK_COUNT, 17, OKAY);
    read_check(A_LINK_COUNT + 3, 0, SLVERR);
  endtask

  task automatic test_address_map();
    logic [15:0] holes [10] = '{16'h0034, 16'h0038, 16'h00FC, 16'h0300, 16'h0FFC,
                                16'h3000, 16'h4000, 16'h8000, 16'hFFFC, 16'h00C0};
    int config_count;
    for (int i = 0; i < 10; i++) begin
      read_check(holes[i], 0, SLVERR);
      write_check(holes[i], 32'hFFFF_FFFF, SLVERR);
    end
    config_count = config_writes;
    write_check(A_ID, 1, SLVERR);
    write_check(A_STATUS, 1, SLVERR);
    write_check(A_STEP_COUNT, 1, SLVERR);
    write_check(A_PIVOT_ROW, 1, SLVERR);
    write_check(A_TILE, 1, SLVERR);
    write_check(A_TILE + 16'h0FFC, 1, SLVERR);
    read_check(A_ID, ID_VALUE, OKAY);
    read_check(A_STEP_COUNT, 0, OKAY);
    strobe_check(A_CONTROL, 1, 4'h7, SLVERR);
    strobe_check(A_CONTROL, 1, 4'h0, SLVERR);
    strobe_check(A_IRQ_ENABLE, 1, 4'hE, SLVERR);
    strobe_check(A_LATE, 0, 4'h1, SLVERR);
    strobe_check(A_BASE, 1, 4'h3, SLVERR);
    read_check(A_CONTROL, 0, OKAY);
    read_check(A_IRQ_ENABLE, 0, OKAY);
    check(config_writes == config_count && win_requests == 0, "refused writes had no effect");
    read_check(A_INCIDENCE + 4 * 127, 0, OKAY);
    read_check(16'h0300, 0, SLVERR);
    read_check(16'h00FC, 0, SLVERR);
  endtask

  task automatic test_incidence();
    int writes;
    int configs;
    configs = config_writes;
    write_check(A_INCIDENCE + 4 * 5, {25'b0, 1'b1, 5'd3, 1'b1}, OKAY);
    write_check(A_INCIDENCE + 4 * 9, {25'b0, 1'b0, 5'd3, 1'b1}, OKAY);
    read_check(A_INCIDENCE + 4 * 5, {25'b0, 1'b1, 5'd3, 1'b1}, OKAY);
    read_check(A_INCIDENCE + 4 * 9, 7'b0000111, OKAY);
    check(inc_writes == 2 && config_writes == configs + 2, $sformatf("incidence writes pulse inc_we and config_write (%0d, %0d)", inc_writes, config_writes - configs));
    writes = inc_writes;
    configs = config_writes;
    write_check(A_INCIDENCE + 4 * 100, {25'b0, 1'b0, 5'd3, 1'b1}, SLVERR);
    read_check(A_INCIDENCE + 4 * 100, 0, OKAY);
    check(inc_writes == writes && config_writes == configs, "refused incidence write had no effect");
    // Rewriting one of the two ends, or writing an invalid entry, is allowed
    write_check(A_INCIDENCE + 4 * 9, {25'b0, 1'b1, 5'd3, 1'b1}, OKAY);
    write_check(A_INCIDENCE + 4 * 100, {25'b0, 1'b0, 5'd3, 1'b0}, OKAY);
    write_check(A_INCIDENCE + 4 * 127, 32'hFFFF_FF80 | 32'h0000_0041, OKAY);
    read_check(A_INCIDENCE + 4 * 127, 32'h41, OKAY);
    read_check(A_INCIDENCE + 4 * 64, 0, OKAY);
    check(incidence[127] == 7'h41 && incidence[9] == 7'h47, "incidence entries reach the table");
  endtask

  task automatic test_windows();
    int configs;
    logic [31:0] data;
    logic [1:0] resp;
    for (int i = 0; i < 1024; i++) begin
      tile_memory[i] = 32'hA500_0000 | i;
    end
    configs = config_writes;
    win_delay = 0;
    write_check(A_BASE + 4 * (32 * 0 + 0), 32'h3F80_0000, OKAY);
    win_delay = 17;
    write_check(A_BASE + 4 * (32 * 31 + 31), 32'h4000_0000, OKAY);
    write_check(A_BASE + 4 * (32 * 5 + 7), 32'hC040_0000, OKAY);
    check(config_writes == configs + 3, "base writes pulse config_write");
    check(base_memory[0] == 32'h3F80_0000 && base_memory[1023] == 32'h4000_0000 && base_memory[167] == 32'hC040_0000,
          "base writes reach the window at the right index");
    read_check(A_BASE + 4 * 167, 32'hC040_0000, OKAY);
    win_delay = 1;
    read_check(A_TILE + 4 * (64 * 15 + 8 * 7 + 7), 32'hA500_03FF, OKAY);
    read_check(A_TILE + 4 * (64 * 2 + 8 * 3 + 1), 32'hA500_0099, OKAY);
    check(win_requests == 6, "one window request per access");

    // Refused while enabled or busy
    write_check(A_CONTROL, 1, OKAY);
    write_check(A_LINK_COUNT, 8, SLVERR);
    write_check(A_INCIDENCE + 4 * 3, 3, SLVERR);
    write_check(A_BASE + 4 * 167, 0, SLVERR);
    read_check(A_BASE + 4 * 167, 0, SLVERR);
    read_check(A_TILE, 0, SLVERR);
    read_check(A_INCIDENCE + 4 * 5, 7'h47, OKAY);
    write_check(A_IRQ_ENABLE, 2, OKAY);
    write_check(A_LATE, 0, OKAY);
    write_check(A_CONTROL, 0, OKAY);
    @(negedge clk);
    busy = 1'b1;
    factor_valid = 1'b1;
    write_check(A_LINK_COUNT, 8, SLVERR);
    write_check(A_INCIDENCE + 4 * 3, 3, SLVERR);
    write_check(A_BASE + 4 * 167, 0, SLVERR);
    read_check(A_TILE, 0, SLVERR);
    read_check(A_STATUS, 3, OKAY);
    @(negedge clk);
    busy = 1'b0;
    factor_current = 1'b1;
    read_check(A_STATUS, 6, OKAY);
    write_check(A_LINK_COUNT, 8, OKAY);
    read_check(A_LINK_COUNT, 8, OKAY);
    check(win_requests == 6 && base_memory[167] == 32'hC040_0000, "refused window accesses had no effect");
    factor_valid = 1'b0;
    factor_current = 1'b0;

    // A window read that is still waiting on the solver is not cut short
    win_delay = 40;
    axi_read(A_BASE + 4 * 1023, 0, data, resp);
    check(resp == OKAY && data == 32'h4000_0000, "slow window read");
    win_delay = 3;
  endtask

  // Unaligned addresses are refused with no effect, for every kind of target
  task automatic test_unaligned();
    int configs;
    int writes;
    int requests;
    write_check(A_IRQ_ENABLE, 5, OKAY);
    write_check(A_LATE, 0, OKAY);
    write_check(A_EVENTS, 15, OKAY);
    pulse_event(2, 0);
    pulse_event(4, 0);
    write_check(A_BASE + 4 * 7, 32'h5A5A_0007, OKAY);
    configs = config_writes;
    writes = inc_writes;
    requests = win_requests;
    for (int offset = 1; offset < 4; offset++) begin
      write_check(A_CONTROL + 16'(offset), 1, SLVERR);
      write_check(A_EVENTS + 16'(offset), 15, SLVERR);
      write_check(A_IRQ_ENABLE + 16'(offset), 0, SLVERR);
      write_check(A_LINK_COUNT + 16'(offset), 3, SLVERR);
      write_check(A_LATE + 16'(offset), 0, SLVERR);
      write_check(A_RESERVED + 16'(offset), 0, SLVERR);
      write_check(A_INCIDENCE + 16'(4 * 20 + offset), 3, SLVERR);
      write_check(A_BASE + 16'(4 * 7 + offset), 1, SLVERR);
      write_check(A_TILE + 16'(offset), 1, SLVERR);
      read_check(A_ID + 16'(offset), 0, SLVERR);
      read_check(A_CONTROL + 16'(offset), 0, SLVERR);
      read_check(A_EVENTS + 16'(offset), 0, SLVERR);
      read_check(A_IRQ_ENABLE + 16'(offset), 0, SLVERR);
      read_check(A_LINK_COUNT + 16'(offset), 0, SLVERR);
      read_check(A_LATE + 16'(offset), 0, SLVERR);
      read_check(A_INCIDENCE + 16'(4 * 5 + offset), 0, SLVERR);
      read_check(A_BASE + 16'(4 * 7 + offset), 0, SLVERR);
      read_check(A_TILE + 16'(4 * 9 + offset), 0, SLVERR);
    end
    check(enable == 1'b0 && link_count == 6'd8 && incidence[20] == 0 && base_memory[7] == 32'h5A5A_0007,
          "unaligned writes had no effect");
    check(config_writes == configs && inc_writes == writes && win_requests == requests,
          "unaligned accesses reached no table or window");
    read_check(A_IRQ_ENABLE, 5, OKAY);
    read_check(A_EVENTS, 12, OKAY);
    read_check(A_LATE, 1, OKAY);
    // The aligned words still work
    read_check(A_INCIDENCE + 4 * 5, 7'h47, OKAY);
    read_check(A_BASE + 4 * 7, 32'h5A5A_0007, OKAY);
    write_check(A_LATE, 0, OKAY);
    write_check(A_EVENTS, 15, OKAY);
    write_check(A_IRQ_ENABLE, 0, OKAY);
    read_check(A_EVENTS, 0, OKAY);
  endtask

  task automatic test_events();
    // Each event sets its own bit
    pulse_event(0, 5'd13);
    read_check(A_EVENTS, 1, OKAY);
    read_check(A_PIVOT_ROW, 13, OKAY);
    check(irq == 1'b0, "irq stays low with IRQ_ENABLE clear");
    write_check(A_IRQ_ENABLE, 1, OKAY);
    core_cycles(8);
    check(irq == 1'b1, "irq follows EVENTS and IRQ_ENABLE");
    write_check(A_EVENTS, 0, OKAY);
    read_check(A_EVENTS, 1, OKAY);
    write_check(A_EVENTS, 1, OKAY);
    read_check(A_EVENTS, 0, OKAY);
    core_cycles(8);
    check(irq == 1'b0, "irq falls after the event is cleared");
    pulse_event(1, 0);
    pulse_event(2, 0);
    read_check(A_EVENTS, 6, OKAY);
    check(irq == 1'b0, "irq ignores disabled events");
    write_check(A_IRQ_ENABLE, 4, OKAY);
    core_cycles(8);
    check(irq == 1'b1, "irq on OVERRUN");
    write_check(A_EVENTS, 32'hFFFF_FFFF, OKAY);
    read_check(A_EVENTS, 0, OKAY);
    for (int kind = 4; kind <= 8; kind++) begin
      pulse_event(kind, 0);
      read_check(A_EVENTS, 8, OKAY);
      write_check(A_EVENTS, 8, OKAY);
      read_check(A_EVENTS, 0, OKAY);
    end
    pulse_event(0, 5'd31);
    pulse_event(0, 5'd2);
    read_check(A_PIVOT_ROW, REVISION == 1 ? 2 : 31, OKAY);

    // An event in the cycle of its clearing write stays set. The event is
    // driven one cycle ahead because the register file registers its inputs.
    fork
      write_check(A_EVENTS, 4, OKAY);
      begin
        @(negedge clk iff (u_regs.state == 3'd1 && u_regs.write_q && u_regs.select_q[3]));
        ev_overrun = 1'b1;
        @(negedge clk);
        ev_overrun = 1'b0;
        check(u_regs.write_word[3] && u_regs.overrun_q, "event meets its clearing write");
      end
    join
    read_check(A_EVENTS, 5, OKAY);
    write_check(A_EVENTS, 15, OKAY);
    write_check(A_IRQ_ENABLE, 0, OKAY);
    read_check(A_EVENTS, 0, OKAY);

    // STEP_COUNT counts step_sent and wraps
    for (int i = 0; i < 5; i++) begin
      pulse_event(3, 0);
    end
    read_check(A_STEP_COUNT, 5, OKAY);
    @(negedge clk);
    force u_regs.step_low = 16'hFFFE;
    force u_regs.step_high = 16'hFFFF;
    force u_regs.step_carry = 1'b0;
    @(negedge clk);
    release u_regs.step_low;
    release u_regs.step_high;
    release u_regs.step_carry;
    pulse_event(3, 0);
    read_check(A_STEP_COUNT, 32'hFFFF_FFFF, OKAY);
    pulse_event(3, 0);
    read_check(A_STEP_COUNT, 0, OKAY);
  endtask

  // Drives an abort so that the register file samples it offset cycles after
  // the cycle in which a write to EVENTS takes effect (write_word), and checks
  // that relation.
  task automatic abort_near_clear(input logic [3:0] clear, input int offset, input logic [4:0] row);
    logic meeting [3];
    fork
      write_check(A_EVENTS, 32'(clear), OKAY);
      begin
        @(negedge clk iff (u_regs.state == 3'd0 && req && req_write && req_addr == A_EVENTS));
        repeat (offset + 1) @(negedge clk);
        ev_pivot_error = 1'b1;
        pivot_row = row;
        for (int i = 0; i < 3; i++) begin
          meeting[i] = u_regs.write_word[3];
          @(negedge clk);
          if (i == 0) begin
            ev_pivot_error = 1'b0;
          end
        end
        check(meeting[1 - offset] && (offset == 0 || !meeting[1]),
              $sformatf("abort sampled %0d cycles from the EVENTS write", offset));
      end
    join
  endtask

  task automatic check_pivot(input logic pivot_error, input logic [4:0] row, input string what);
    logic [31:0] events;
    logic [31:0] pivot;
    logic [1:0] resp;
    axi_read(A_EVENTS, 0, events, resp);
    axi_read(A_PIVOT_ROW, 0, pivot, resp);
    check(events[0] == pivot_error && pivot == 32'(row),
          $sformatf("%s: PIVOT_ERROR %0d PIVOT_ROW %0d, expected %0d and %0d", what, events[0], pivot,
                    pivot_error, row));
  endtask

  task automatic test_pivot_row();
    logic first;
    first = REVISION != 1;

    // Aborts without a clear, and a clear with no abort after it
    write_check(A_EVENTS, 15, OKAY);
    pulse_event(0, 5'd5);
    pulse_event(0, 5'd9);
    check_pivot(1'b1, first ? 5'd5 : 5'd9, "aborts at 5 and 9");
    pulse_event(0, 5'd1);
    check_pivot(1'b1, first ? 5'd5 : 5'd1, "third abort");
    write_check(A_EVENTS, 1, OKAY);
    check_pivot(1'b0, first ? 5'd5 : 5'd1, "clear alone");
    pulse_event(0, 5'd9);
    check_pivot(1'b1, 5'd9, "abort after the clear");

    // Clears of the other bits leave PIVOT_ERROR set
    write_check(A_EVENTS, 14, OKAY);
    pulse_event(0, 5'd12);
    check_pivot(1'b1, first ? 5'd9 : 5'd12, "abort after a clear of other bits");

    // An abort sampled in the cycle in which the clear takes effect is the
    // first after it, one sampled a cycle earlier is cleared with the rest
    for (int offset = -1; offset <= 1; offset++) begin
      write_check(A_EVENTS, 15, OKAY);
      pulse_event(0, 5'd6);
      abort_near_clear(4'h1, offset, 5'd20);
      if (offset < 0) begin
        check_pivot(1'b0, first ? 5'd6 : 5'd20, "abort a cycle before the clear");
      end else begin
        check_pivot(1'b1, 5'd20, $sformatf("abort %0d cycles after the clear", offset));
      end
    end
    write_check(A_EVENTS, 15, OKAY);
    pulse_event(0, 5'd6);
    abort_near_clear(4'hE, 0, 5'd20);
    check_pivot(1'b1, first ? 5'd6 : 5'd20, "abort with a clear of other bits");
    write_check(A_EVENTS, 15, OKAY);
    abort_near_clear(4'h1, 0, 5'd17);
    check_pivot(1'b1, 5'd17, "abort with a clear, PIVOT_ERROR clear before");

    // Core reset alone clears both
    write_check(A_EVENTS, 15, OKAY);
    pulse_event(0, 5'd5);
    reset_core(16);
    wait_core_ready();
    check_pivot(1'b0, 5'd0, "after the core reset");
    pulse_event(0, 5'd9);
    check_pivot(1'b1, 5'd9, "abort after the core reset");

    // AXI reset alone changes neither
    write_check(A_EVENTS, 15, OKAY);
    pulse_event(0, 5'd5);
    aresetn = 1'b0;
    repeat (8) @(negedge aclk);
    aresetn = 1'b1;
    @(negedge aclk iff !axi_rst);
    check_pivot(1'b1, 5'd5, "after the AXI reset");
    pulse_event(0, 5'd9);
    check_pivot(1'b1, first ? 5'd5 : 5'd9, "abort after the AXI reset");
    write_check(A_EVENTS, 15, OKAY);
  endtask

  task automatic test_counters();
    for (int c = 0; c < 5; c++) begin
      write_check(A_LATE + 16'(4 * c), 0, OKAY);
    end
    write_check(A_EVENTS, 15, OKAY);
    drops(100, 1'b1, 2'd2, 2'd1, 1'b1, 1'b0);
    drops(7, 1'b0, 2'd1, 2'd2, 1'b0, 1'b1);
    read_check(A_LATE, 100, OKAY);
    read_check(A_UNMAPPED, 207, OKAY);
    read_check(A_REPEAT, 114, OKAY);
    read_check(A_ODD, 100, OKAY);
    read_check(A_RESERVED, 7, OKAY);
    read_check(A_EVENTS, 8, OKAY);
    write_check(A_UNMAPPED, 32'h1234, OKAY);
    read_check(A_UNMAPPED, 0, OKAY);
    read_check(A_LATE, 100, OKAY);

    // Saturation at two drops a cycle and at one
    drops(32800, 1'b1, 2'd2, 2'd0, 1'b0, 1'b0);
    read_check(A_UNMAPPED, 16'hFFFF, OKAY);
    read_check(A_LATE, 32900, OKAY);
    drops(32700, 1'b1, 2'd1, 2'd0, 1'b0, 1'b0);
    read_check(A_LATE, 16'hFFFF, OKAY);
    read_check(A_UNMAPPED, 16'hFFFF, OKAY);

    // Clearing writes while drops keep arriving
    fork
      begin
        write_check(A_REPEAT, 0, OKAY);
        write_check(A_LATE, 0, OKAY);
        write_check(A_UNMAPPED, 0, OKAY);
        write_check(A_ODD, 0, OKAY);
        write_check(A_RESERVED, 0, OKAY);
      end
      drops(400, 1'b1, 2'd2, 2'd2, 1'b1, 1'b1);
    join
    check(u_regs.counter_q[2] != 0 && u_regs.counter_q[2] < 800, "cleared counter kept counting");
    for (int c = 0; c < 5; c++) begin
      write_check(A_LATE + 16'(4 * c), 0, OKAY);
    end
    read_check(A_REPEAT, 0, OKAY);
    write_check(A_EVENTS, 15, OKAY);
  endtask

  task automatic test_ordering();
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    time write_done;
    time read_done;

    // Write served ahead of a read offered with it
    fork
      begin
        axi_write(A_IRQ_ENABLE, 9, 4'hF, 0, 0, write_resp);
        write_done = $time;
      end
      begin
        axi_read(A_IRQ_ENABLE, 0, data, read_resp);
        read_done = $time;
      end
    join
    check(write_resp == OKAY && read_resp == OKAY && data == 9 && write_done < read_done,
          "write served before a read offered in the same cycle");

    // Address first, data first
    axi_write(A_IRQ_ENABLE, 3, 4'hF, 0, 6, write_resp);
    read_check(A_IRQ_ENABLE, 3, OKAY);
    axi_write(A_IRQ_ENABLE, 6, 4'hF, 5, 0, write_resp);
    read_check(A_IRQ_ENABLE, 6, OKAY);
    check(write_resp == OKAY, "write with data ahead of address");

    // A read passes a write whose data has not come
    fork
      begin
        axi_write(A_IRQ_ENABLE, 12, 4'hF, 0, 25, write_resp);
        write_done = $time;
      end
      begin
        axi_read(A_IRQ_ENABLE, 2, data, read_resp);
        read_done = $time;
      end
    join
    check(data == 6 && read_done < write_done && write_resp == OKAY, "read served while write data is missing");
    read_check(A_IRQ_ENABLE, 12, OKAY);

    // Slow response ready
    fork
      begin
        repeat (40) begin
          @(negedge aclk);
          bready = ($urandom_range(0, 2) == 0);
          rready = ($urandom_range(0, 2) == 0);
        end
        @(negedge aclk);
        bready = 1'b1;
        rready = 1'b1;
      end
      begin
        write_check(A_IRQ_ENABLE, 1, OKAY);
        read_check(A_IRQ_ENABLE, 1, OKAY);
        write_check(A_IRQ_ENABLE, 2, OKAY);
        read_check(A_ID, ID_VALUE, OKAY);
        read_check(A_IRQ_ENABLE, 2, OKAY);
      end
    join
    write_check(A_IRQ_ENABLE, 0, OKAY);
  endtask

  task automatic test_core_reset();
    logic [1:0] resp;
    logic [31:0] data;
    int requests;
    int resets;
    int caught;
    int missed;

    // An access outstanding at the core ends with SLVERR and is not repeated
    write_check(A_IRQ_ENABLE, 15, OKAY);
    write_check(A_LINK_COUNT, 20, OKAY);
    win_delay = 60;
    requests = win_requests;
    base_memory[40] = 32'h1111_1111;
    fork
      axi_write(A_BASE + 4 * 40, 32'h2222_2222, 4'hF, 0, 0, resp);
      begin
        wait (win_req);
        core_cycles(3);
        reset_core(12);
      end
    join
    check(resp == SLVERR, "access cut by a core reset answers SLVERR");
    wait_core_ready();
    core_cycles(200);
    check(win_requests == requests + 1 && base_memory[40] == 32'h1111_1111, "cut access never repeated");
    read_check(A_IRQ_ENABLE, 0, OKAY);
    read_check(A_LINK_COUNT, 32, OKAY);
    win_delay = 3;

    // A request that falls before the register file carries it out has no
    // effect, which the window model would show by a late win_req
    win_delay = 0;
    for (int offset = 0; offset < 40; offset++) begin
      fork
        begin
          #10000;
          @(negedge aclk);
          axi_write(A_BASE + 4 * 41, offset, 4'hF, 0, 0, resp);
        end
        begin
          #(offset * 263);
          rst_n = 1'b0;
          core_cycles(16);
          rst_n = 1'b1;
        end
      join
      wait_core_ready();
    end
    win_delay = 3;

    // An access offered during the reset waits and completes after it, also
    // when it is offered in the first cycle after the reset ends
    for (int start = 0; start < 4; start++) begin
      rst_n = 1'b0;
      core_cycles(20);
      fork
        begin
          case (start)
            0: write_check(A_IRQ_ENABLE, 7, OKAY);
            1: begin
              wait (!core_reset_pending);
              write_check(A_IRQ_ENABLE, 7, OKAY);
            end
            2: begin
              @(negedge aclk iff !core_reset_pending);
              read_check(A_LINK_COUNT, 32, OKAY);
              write_check(A_IRQ_ENABLE, 7, OKAY);
            end
            default: begin
              wait (!core_rst);
              write_check(A_IRQ_ENABLE, 7, OKAY);
            end
          endcase
        end
        begin
          core_cycles(30);
          rst_n = 1'b1;
        end
      join
      read_check(A_IRQ_ENABLE, 7, OKAY);
    end

    // Short resets at every phase of the clocks
    resets = core_resets;
    for (int phase = 0; phase < 16; phase++) begin
      write_check(A_IRQ_ENABLE, 5, OKAY);
      #(phase * 131);
      rst_n = 1'b0;
      #(4 * 1041 + phase * 37);
      rst_n = 1'b1;
      wait_core_ready();
      read_check(A_IRQ_ENABLE, 0, OKAY);
    end
    check(core_resets == resets + 16, "every short reset reached the core");

    // Pulses shorter than the specified four cycles may be missed, but never
    // by the slave or the core alone: an access with the core ends in SLVERR
    // exactly when the core is reset.
    caught = 0;
    missed = 0;
    win_delay = 24;
    for (int width = 1; width <= 20; width++) begin
      for (int phase = 0; phase < 4; phase++) begin
        logic reset_seen;
        write_check(A_IRQ_ENABLE, 5, OKAY);
        resets = core_resets;
        fork
          axi_write(A_BASE + 4 * 50, 32'(width), 4'hF, 0, 0, resp);
          begin
            wait (win_req);
            #(phase * 523 + 97);
            rst_n = 1'b0;
            #(width * 263);
            rst_n = 1'b1;
          end
        join
        wait_core_ready();
        reset_seen = core_resets != resets;
        if (reset_seen) caught++; else missed++;
        check(resp == (reset_seen ? SLVERR : OKAY),
              $sformatf("pulse of %0d ps: response %0d with core reset %0d", width * 263, resp, reset_seen));
        read_check(A_IRQ_ENABLE, reset_seen ? 0 : 5, OKAY);
      end
    end
    check(caught > 0 && missed > 0, $sformatf("short pulses both caught (%0d) and missed (%0d)", caught, missed));
    win_delay = 3;
    write_check(A_IRQ_ENABLE, 0, OKAY);
  endtask

  // Random traffic on IRQ_ENABLE with core resets at random times. A read
  // returns the last value answered OKAY, or 0 when a core reset came since.
  task automatic test_core_reset_traffic();
    logic [3:0] expected;
    int mark;
    int refused;
    logic stop;
    write_check(A_IRQ_ENABLE, 0, OKAY);
    expected = 0;
    mark = core_resets;
    stop = 1'b0;
    refused = 0;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          logic [31:0] data;
          logic [1:0] resp;
          logic [3:0] value;
          value = 4'($urandom);
          pending_seen = 1'b0;
          if ($urandom_range(0, 1) == 0) begin
            axi_write(A_IRQ_ENABLE, {28'b0, value}, 4'hF, $urandom_range(0, 3), $urandom_range(0, 3), resp);
            if (resp == OKAY) begin
              expected = value;
              mark = core_resets;
            end else begin
              refused++;
              check(pending_seen, "write SLVERR without a core reset");
            end
          end else begin
            axi_read(A_IRQ_ENABLE, $urandom_range(0, 3), data, resp);
            if (resp == OKAY) begin
              if (core_resets != mark) begin
                expected = 0;
              end
              check(data == {28'b0, expected}, $sformatf("read %h amid core resets, expected %h", data, expected));
              expected = data[3:0];
              mark = core_resets;
            end else begin
              refused++;
              check(pending_seen && data == 0, "read SLVERR without a core reset");
            end
          end
        end
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          #($urandom_range(20000, 400000));
          if (!stop) begin
            rst_n = 1'b0;
            #($urandom_range(4 * 1041, 40000));
            rst_n = 1'b1;
          end
        end
      end
    join
    check(refused > 0, "traffic met at least one core reset");
    wait_core_ready();
  endtask

  task automatic test_axi_reset();
    logic [1:0] resp;
    logic [31:0] data;
    int requests;
    int falls;

    // A request already with the core completes there, and its response is dropped
    write_check(A_IRQ_ENABLE, 1, OKAY);
    pulse_event(2, 0);
    write_check(A_IRQ_ENABLE, 4, OKAY);
    core_cycles(8);
    check(irq == 1'b1, "irq set before the AXI reset");
    win_delay = 80;
    requests = win_requests;
    fork
      axi_write(A_BASE + 4 * 300, 32'h3333_3333, 4'hF, 0, 0, resp);
      begin
        wait (win_req);
        core_cycles(4);
        @(negedge aclk);
        abort_axi = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        aresetn = 1'b0;
      end
    join
    repeat (4) @(negedge aclk);
    check(irq == 1'b0, "irq held low during the AXI reset");
    falls = ack_falls;
    aresetn = 1'b1;
    abort_axi = 1'b0;
    @(negedge aclk);
    // Offered in the first cycle after aresetn rises
    read_check(A_ID, ID_VALUE, OKAY);
    check(ack_falls == falls + 2 && base_memory[300] == 32'h3333_3333 && win_requests == requests + 1,
          "orphaned request completed in the core before the next one");
    check(irq == 1'b1, "irq back after the AXI reset");
    check(bvalid == 1'b0, "no response for the orphaned write");
    win_delay = 3;

    // Offered in the first cycle after axi_rst falls
    aresetn = 1'b0;
    repeat (5) @(negedge aclk);
    aresetn = 1'b1;
    @(negedge aclk iff !axi_rst);
    read_check(A_IRQ_ENABLE, 4, OKAY);

    // Resets at random times during traffic, then a normal access
    for (int i = 0; i < 30; i++) begin
      fork
        begin
          for (int j = 0; j < 20 && !abort_axi; j++) begin
            axi_write(A_LATE, 0, 4'hF, $urandom_range(0, 2), $urandom_range(0, 2), resp);
            if (!abort_axi) begin
              check(resp == OKAY, "write during AXI reset traffic");
            end
            axi_read(A_IRQ_ENABLE, $urandom_range(0, 2), data, resp);
            if (!abort_axi) begin
              check(resp == OKAY && data == 4, "read during AXI reset traffic");
            end
          end
        end
        begin
          #($urandom_range(1000, 30000));
          @(negedge aclk);
          abort_axi = 1'b1;
          awvalid = 1'b0;
          wvalid = 1'b0;
          arvalid = 1'b0;
          aresetn = 1'b0;
        end
      join
      @(negedge aclk);
      #($urandom_range(0, 9000));
      aresetn = 1'b1;
      @(negedge aclk);
      abort_axi = 1'b0;
      read_check(A_IRQ_ENABLE, 4, OKAY);
    end

    // Both resets at once, then an access in the first cycle
    write_check(A_EVENTS, 15, OKAY);
    rst_n = 1'b0;
    aresetn = 1'b0;
    core_cycles(30);
    rst_n = 1'b1;
    aresetn = 1'b1;
    read_check(A_IRQ_ENABLE, 0, OKAY);
    check(irq == 1'b0, "irq clear after both resets");
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        #1ms;
        fail("watchdog");
        $display("regs: %0d passed, %0d failed", passes, failures);
        $finish;
      end
    join_none

    core_cycles(30);
    monitors_on = 1'b1;
    rst_n = 1'b1;
    aresetn = 1'b1;

    test_reset_values();
    test_read_write();
    test_address_map();
    test_incidence();
    test_windows();
    test_unaligned();
    test_events();
    test_pivot_row();
    test_counters();
    test_ordering();
    test_core_reset();
    test_core_reset_traffic();
    test_axi_reset();

    $display("core resets %0d, AXI resets %0d", core_resets, axi_resets);
    $display("regs: %0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
