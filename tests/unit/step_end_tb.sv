// Testbench of a step_start or a disable met in the last cycles of a solve-only step.
`timescale 1ps/1ps

module step_end_tb;

  localparam int CLK_HIGH = 521;
  localparam int CLK_LOW = 520;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_EVENTS = 16'h000C;
  localparam logic [15:0] A_LINK_COUNT = 16'h0014;
  localparam logic [15:0] A_STEP_COUNT = 16'h0018;
  localparam logic [15:0] A_INCIDENCE = 16'h0100;
  localparam logic [15:0] A_BASE = 16'h1000;

  localparam logic [31:0] OVERRUN = 32'h4;
  localparam logic [31:0] BUSY = 32'h1;

  localparam int LINKS = 4;
  localparam int EARLIEST = -12;        // offsets of the step_start or W handshake from step_done
  localparam int LATEST = 2;
  localparam int FREE = 4;              // cycles before step_done in which either outcome is allowed
  localparam int FLUSH = 32;            // most cycles of BUSY after an abandon
  localparam int WATCH = 64;            // cycles after the trigger that the trial is observed
  localparam int TIMEOUT = 20000;

  // CLOCKS
  // The cycle count moves before the rising edge, so every process woken by
  // that edge reads its number. aclk rises on the odd cycles.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #CLK_LOW;
      cycle++;
      clk = 1'b1;
      aclk = ~aclk;
      #CLK_HIGH;
      clk = 1'b0;
    end
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        step_start = 1'b0;
  logic        step_parity = 1'b0;
  logic        step_done;
  logic        xin_valid = 1'b0;
  logic [77:0] xin_data = '0;
  logic        xout_valid;
  logic [77:0] xout_data;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hf;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr = '0;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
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
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (rvalid),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // OUTPUT MONITOR
  // Outputs are sampled on the rising edge, before the design updates them.
  int          done_cycles[$];
  int          beat_cycles[$];
  logic [77:0] beats[$];

  always @(posedge clk) begin
    if (step_done === 1'b1)
      done_cycles.push_back(cycle);
    if (xout_valid === 1'b1) begin
      beat_cycles.push_back(cycle);
      beats.push_back(xout_data);
    end
  end

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  string mixed = "";                    // offsets whose outcome was a mix

  task automatic fail(input string what);
    $display("FAIL %s", what);
    failed++;
  endtask

  // EXCHANGE DRIVE
  // Inputs change on the falling edge, half a cycle before they are sampled.
  // Switching steps have parity 0 and the steps under test parity 1, so that
  // their beats equal the reference bit for bit.
  logic parity = 1'b0;

  task automatic quiet(input int count);
    repeat (count) begin
      @(negedge clk);
      step_start = 1'b0;
      xin_valid = 1'b0;
    end
  endtask

  task automatic open_step();
    @(negedge clk);
    step_start = 1'b1;
    step_parity = parity;
    xin_valid = 1'b0;
    @(negedge clk);
    step_start = 1'b0;
  endtask

  function automatic logic [77:0] beat(input int kind, input int tile, input int port, input int pair,
                                       input logic [31:0] value0, input logic [31:0] value1);
    logic [77:0] bits;
    bits = '0;
    bits[31:0] = value0;
    bits[63:32] = value1;
    bits[65:64] = 2'b11;
    bits[66] = parity;
    bits[68:67] = 2'(pair);
    bits[71:69] = 3'(port);
    bits[75:72] = 4'(tile);
    bits[77:76] = 2'(kind);
    return bits;
  endfunction

  // Called right after open_step, so the step_start beat cycle is not wasted.
  task automatic send(input logic [77:0] bits);
    xin_valid = 1'b1;
    xin_data = bits;
    @(negedge clk);
    xin_valid = 1'b0;
  endtask

  // Links 0 to 3 from tile 0 port l to tile 1 port l, Z(p, p) = 4 and Z(p, q) = 0.5.
  task automatic send_blocks();
    for (int tile = 0; tile < 2; tile++)
      for (int port = 0; port < LINKS; port++)
        for (int pair = 0; pair < 2; pair++)
          send(beat(1, tile, port, pair, (2 * pair == port) ? 32'h4080_0000 : 32'h3f00_0000,
                    (2 * pair + 1 == port) ? 32'h4080_0000 : 32'h3f00_0000));
  endtask

  // The cycle in which the last voltage beat is sampled.
  task automatic send_voltages(output int last);
    send(beat(0, 0, 0, 0, 32'h4120_0000, 32'hc1a0_0000));
    send(beat(0, 0, 2, 0, 32'h41f0_0000, 32'h40a0_0000));
    send(beat(0, 1, 0, 0, 32'hc0e0_0000, 32'h4160_0000));
    last = cycle + 1;
    send(beat(0, 1, 2, 0, 32'h3f80_0000, 32'hc2c8_0000));
  endtask

  // AXI MASTER
  // A write presents both halves at once. The slave raises its readies on the
  // aclk edge that sees the valids and takes them on the next one.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           output int taken, output int answered);
    int waited = 0;
    @(negedge clk);
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (!(wready && awready) && waited < 1000);
    taken = cycle;
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      @(posedge aclk);
      waited++;
    end while (!bvalid && waited < 1000);
    answered = cycle;
    response = bvalid ? bresp : 2'b11;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int taken);
    int waited = 0;
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(posedge aclk);
      waited++;
    end while (!arready && waited < 1000);
    taken = cycle;
    @(negedge clk);
    arvalid = 1'b0;
    do begin
      @(posedge aclk);
      waited++;
    end while (!rvalid && waited < 1000);
    data = rvalid ? rdata : 32'hffff_ffff;
    response = rvalid ? rresp : 2'b11;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    int taken;
    int answered;
    axi_write(address, data, response, taken, answered);
    if (response !== OKAY)
      fail($sformatf("setup write %04h answered %0d", address, response));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    int taken;
    axi_read(address, data, response, taken);
    if (response !== OKAY)
      fail($sformatf("read %04h answered %0d", address, response));
  endtask

  task automatic wait_done(input int count);
    int limit;
    limit = cycle + TIMEOUT;
    while (done_cycles.size() < count && cycle < limit)
      @(negedge clk);
    if (done_cycles.size() < count)
      fail($sformatf("no step_done within %0d cycles", TIMEOUT));
  endtask

  // STEP SEQUENCE
  // Every trial and every reference runs the same sequence: a BASE write
  // while disabled, which clears the factor flags, a switching step, and then
  // the solve-only step under test. The lanes share a slot counter of four
  // cycles that runs from reset, so the solve-only step is opened at a fixed
  // cycle modulo four, moved by shift.
  task automatic prepare(input int shift, output int last_voltage);
    logic [1:0] response;
    int taken;
    int answered;
    int count;
    write_okay(A_CONTROL, 32'h0);
    do begin
      axi_write(A_BASE, 32'h3f80_0000, response, taken, answered);
    end while (response !== OKAY && cycle < TIMEOUT * 100);
    write_okay(A_CONTROL, 32'h1);
    write_okay(A_EVENTS, 32'hf);
    count = done_cycles.size();
    parity = 1'b0;
    open_step();
    send_voltages(last_voltage);
    wait_done(count + 1);
    quiet(20);
    while (cycle % 4 != 0)
      quiet(1);
    quiet(shift);
    done_cycles.delete();
    beat_cycles.delete();
    beats.delete();
    parity = 1'b1;
    open_step();
    send_voltages(last_voltage);
  endtask

  // REFERENCE
  int          latency[4];              // last voltage to step_done, by shift
  int          reference_cycles[4][$];  // from the last voltage
  logic [77:0] reference_beats[4][$];
  logic [31:0] step_count;

  // The first count beats, against the reference of a shift.
  function automatic bit same_beats(input int shift, input int last, input int count);
    if (beats.size() < count || reference_beats[shift].size() < count)
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (beats[i] !== reference_beats[shift][i] || beat_cycles[i] - last != reference_cycles[shift][i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic measure(input int shift);
    int last;
    logic [31:0] count;
    for (int round = 0; round < 2; round++) begin
      read_value(A_STEP_COUNT, step_count);
      prepare(shift, last);
      wait_done(1);
      quiet(WATCH);
      read_value(A_STEP_COUNT, count);
      if (count !== step_count + 2)
        fail($sformatf("reference shift %0d: STEP_COUNT %0d after %0d", shift, count, step_count));
      if (round == 0) begin
        latency[shift] = done_cycles[0] - last;
        reference_cycles[shift].delete();
        foreach (beat_cycles[i])
          reference_cycles[shift].push_back(beat_cycles[i] - last);
        reference_beats[shift] = beats;
        $display("reference shift %0d: step_done %0d cycles after the last voltage, %0d beats", shift,
                 latency[shift], beats.size());
      end else if (done_cycles[0] - last != latency[shift] || beats.size() != reference_beats[shift].size() ||
                   !same_beats(shift, last, beats.size())) begin
        fail($sformatf("reference shift %0d: step_done %0d cycles after the last voltage, then %0d", shift,
                       latency[shift], done_cycles[0] - last));
      end
    end
  endtask

  // TRIALS
  // A trial is judged on both outcomes. It passes when exactly one holds, and
  // when that one is allowed at its offset.
  typedef struct {
    int          last;                  // last voltage
    int          done;                  // expected step_done cycle
    int          trigger;               // step_start, or W handshake of the disable
    int          answered;              // bvalid of the disable
    logic [31:0] events;
    logic [31:0] counted;
    int          base_taken[$];
    logic [1:0]  base_response[$];
    int          status_taken[$];
    logic [31:0] status[$];
  } trial_t;

  function automatic bit busy_clear_from(input trial_t trial, input int from, output string why);
    bit seen_clear = 1'b0;
    why = "";
    foreach (trial.status_taken[i]) begin
      bit busy = (trial.status[i] & BUSY) != 0;
      if (busy && seen_clear && why == "")
        why = $sformatf("BUSY 1 again at %0d from step_done", trial.status_taken[i] - trial.done);
      if (!busy)
        seen_clear = 1'b1;
      if (busy && trial.status_taken[i] >= from && why == "")
        why = $sformatf("BUSY 1 at %0d from step_done", trial.status_taken[i] - trial.done);
    end
    foreach (trial.base_taken[i])
      if (trial.base_taken[i] >= from && trial.base_response[i] !== OKAY && why == "")
        why = $sformatf("BASE write at %0d from step_done answered %0d", trial.base_taken[i] - trial.done,
                        trial.base_response[i]);
    if (trial.base_response[trial.base_response.size() - 1] !== OKAY && why == "")
      why = "BASE write never answered OKAY";
    return why == "";
  endfunction

  function automatic void note(inout string list, input string reason);
    list = (list == "") ? reason : {list, ", ", reason};
  endfunction

  task automatic judge(input string label, input bit disable_write, input int shift, input trial_t trial,
                       input int offset);
    string ended_why;
    string abandoned_why;
    string busy_why;
    bit    ended;
    bit    abandoned;
    int    abandon_last;                // latest cycle at which the abandon takes effect
    string outcome;

    // ended
    ended_why = "";
    if (done_cycles.size() != 1 || done_cycles[0] != trial.done)
      note(ended_why, $sformatf("%0d step_done", done_cycles.size()));
    if (beats.size() != reference_beats[shift].size() || !same_beats(shift, trial.last, beats.size()))
      note(ended_why, $sformatf("%0d of %0d beats", beats.size(), reference_beats[shift].size()));
    if (trial.counted != 1)
      note(ended_why, $sformatf("STEP_COUNT moved by %0d", trial.counted));
    if ((trial.events & OVERRUN) != 0)
      note(ended_why, "OVERRUN 1");
    if (!busy_clear_from(trial, trial.done + 2, busy_why))
      note(ended_why, busy_why);
    ended = ended_why == "";

    // abandoned
    abandoned_why = "";
    abandon_last = disable_write ? trial.answered : trial.trigger;
    if (done_cycles.size() != 0)
      note(abandoned_why, $sformatf("step_done at %0d from step_done", done_cycles[0] - trial.done));
    if (trial.counted != 0)
      note(abandoned_why, $sformatf("STEP_COUNT moved by %0d", trial.counted));
    if (disable_write == ((trial.events & OVERRUN) != 0))
      note(abandoned_why, $sformatf("OVERRUN %0d", (trial.events & OVERRUN) != 0));
    if (!busy_clear_from(trial, abandon_last + FLUSH + 2, busy_why))
      note(abandoned_why, busy_why);
    if (!same_beats(shift, trial.last, beats.size()))
      note(abandoned_why, "a beat unlike the reference");
    else if (beats.size() != 0 && beat_cycles[beats.size() - 1] > abandon_last + FREE)
      note(abandoned_why, $sformatf("a beat at %0d from step_done", beat_cycles[beats.size() - 1] - trial.done));
    abandoned = abandoned_why == "";

    // A disable takes effect between its W handshake and its bvalid.
    outcome = ended ? "ended" : "abandoned";
    if (ended == abandoned) begin
      mixed = {mixed, (mixed == "") ? "" : ",", $sformatf(" %s %0d", label, offset)};
      fail($sformatf("%s offset %0d: mixed outcome, not ended (%s), not abandoned (%s)", label, offset,
                     ended_why, abandoned_why));
    end else if (ended && (disable_write ? trial.answered : trial.trigger) < trial.done - FREE) begin
      fail($sformatf("%s offset %0d: ended, though abandoned more than %0d cycles before step_done", label,
                     offset, FREE));
    end else if (abandoned && trial.trigger >= trial.done) begin
      fail($sformatf("%s offset %0d: abandoned, though the step had ended", label, offset));
    end else begin
      $display("%s offset %0d: %s", label, offset, outcome);
      passed++;
    end
  endtask

  task automatic read_status(inout trial_t trial, input int last_cycle);
    logic [31:0] data;
    logic [1:0]  response;
    int          taken;
    while (cycle < last_cycle) begin
      axi_read(A_STATUS, data, response, taken);
      trial.status_taken.push_back(taken);
      trial.status.push_back(data);
    end
  endtask

  task automatic write_base(inout trial_t trial);
    logic [1:0] response;
    int         taken;
    int         answered;
    axi_write(A_BASE, 32'h3f80_0000, response, taken, answered);
    trial.base_taken.push_back(taken);
    trial.base_response.push_back(response);
  endtask

  // After a step_start, STATUS is read first and the disable and BASE write
  // follow, or the other way round (status_first 0).
  task automatic trial_run(input bit disable_write, input bit status_first, input int offset, output bit placed);
    trial_t      trial;
    int          last;
    int          shift;
    int          taken;
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] count_before;
    string       label;

    if (disable_write)
      label = "disable";
    else if (status_first)
      label = "step_start (STATUS read first)";
    else
      label = "step_start";
    placed = 1'b1;
    read_value(A_STEP_COUNT, count_before);

    // The W handshake falls on an aclk edge, an odd cycle, so the shift is
    // chosen for the parity of step_done plus the offset.
    shift = 0;
    if (disable_write) begin
      shift = -1;
      for (int candidate = 0; candidate < 4 && shift < 0; candidate++)
        if (((candidate + latency[candidate] + offset) & 1) == 1)
          shift = candidate;
      placed = shift >= 0;
      if (!placed)
        return;
    end

    prepare(shift, last);
    trial.last = last;
    trial.done = last + latency[shift];
    trial.trigger = trial.done + offset;
    trial.answered = trial.trigger;

    // step_start is sampled in the trigger cycle. The write's valids are
    // sampled two cycles earlier, on the aclk edge before the handshake.
    if (disable_write) begin
      while (cycle < trial.trigger - 4)
        quiet(1);
      axi_write(A_CONTROL, 32'h0, response, taken, trial.answered);
      if (taken != trial.trigger) begin
        fail($sformatf("%s offset %0d: W handshake at %0d from step_done", label, offset, taken - trial.done));
        return;
      end
    end else begin
      while (cycle < trial.trigger - 2)
        quiet(1);
      parity = 1'b0;
      open_step();
      if (status_first)
        read_status(trial, trial.trigger + 24);
      write_okay(A_CONTROL, 32'h0);
    end

    // BASE write right after, then STATUS until the window ends
    write_base(trial);
    read_status(trial, trial.trigger + WATCH);
    if (trial.base_response[0] !== OKAY)
      write_base(trial);
    read_value(A_EVENTS, trial.events);
    read_value(A_STEP_COUNT, data);
    trial.counted = data - count_before - 1;
    judge(label, disable_write, shift, trial, offset);
  endtask

  // CORE START
  // The slot counter starts with the core's reset, and step_done keeps its
  // phase to it, so a W handshake on an aclk edge reaches only every second
  // offset. The core is therefore started twice, released on an even and
  // then an odd cycle, and the step_start trials read STATUS first in the
  // second start.
  task automatic start_core(input int phase);
    int last;
    @(negedge clk);
    rst_n = 1'b0;
    quiet(8);
    while ((cycle & 1) != phase)
      quiet(1);
    rst_n = 1'b1;
    quiet(40);
    done_cycles.delete();
    beat_cycles.delete();
    beats.delete();

    // four links from tile 0 to tile 1
    write_okay(A_LINK_COUNT, LINKS);
    for (int link = 0; link < LINKS; link++) begin
      write_okay(A_INCIDENCE + 16'(4 * link), 32'(1 | (link << 1)));
      write_okay(A_INCIDENCE + 16'(4 * (8 + link)), 32'(1 | (link << 1) | (1 << 6)));
    end
    for (int i = 0; i < LINKS; i++)
      for (int j = 0; j < LINKS; j++)
        write_okay(A_BASE + 16'(4 * (32 * i + j)), (i == j) ? 32'h3f80_0000 : 32'h0);
    write_okay(A_CONTROL, 32'h1);
    parity = 1'b0;
    open_step();
    send_blocks();
    send_voltages(last);
    wait_done(1);
    quiet(20);
    if (beats.size() != 4)
      fail($sformatf("first step sent %0d beats, not 4", beats.size()));

    for (int shift = 0; shift < 4; shift++)
      measure(shift);
  endtask

  // MAIN
  initial begin
    bit placed;
    bit reached[EARLIEST:LATEST];

    repeat (20)
      @(negedge clk);
    aresetn = 1'b1;
    foreach (reached[offset])
      reached[offset] = 1'b0;

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0)
        $display("core released on an even cycle");
      else
        $display("core released on an odd cycle");
      start_core(phase);
      for (int offset = EARLIEST; offset <= LATEST; offset++)
        trial_run(1'b0, 1'(phase), offset, placed);
      for (int offset = EARLIEST; offset <= LATEST; offset++)
        if (!reached[offset]) begin
          trial_run(1'b1, 1'b0, offset, placed);
          reached[offset] = placed;
        end
    end
    foreach (reached[offset])
      if (!reached[offset])
        fail($sformatf("disable offset %0d: no start puts the W handshake on an aclk edge", offset));

    if (mixed != "")
      $display("mixed outcomes at offsets:%s", mixed);
    $display("step_end: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL watchdog");
    $display("step_end: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
