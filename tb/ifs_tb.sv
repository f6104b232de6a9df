module ifs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int POWER_ON_RESET = 20;     // clk cycles of both resets before the first command
  localparam int RESET_SETTLE = 12;       // two synchronizer flops, eight applying flops, output flop, one spare
  localparam int AXI_RESET_SETTLE = 4;    // aclk cycles from aresetn low until bvalid and rvalid must be 0
  localparam int READY_LOW_FROM = 8;      // clk cycles of rst_n low after which the AXI readies must be 0
  localparam int READY_LOW_UNTIL = 10;    // clk cycles after rst_n rises in which the readies stay 0
  localparam int TAIL_CYCLES = 32;        // idle cycles after end that must stay free of output
  localparam int AXI_TIMEOUT = 2048;      // aclk cycles for any one handshake or response
  localparam longint SOLVE_BUDGET = 600;  // last voltage to last current, factor current
  localparam longint SWITCH_BUDGET = 3800;  // last input beat to last current, switching step
  localparam longint DEFAULT_WATCHDOG = 400000;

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

  // SHARED STATE
  typedef enum int {MEASURE_NONE, MEASURE_SOLVE, MEASURE_SWITCH} measure_t;

  typedef struct {
    string       op;
    int          line;
    logic [79:0] a;
    logic [79:0] b;
    logic [79:0] c;
    logic [79:0] d;
  } command_t;

  typedef struct {
    bit          done;
    logic [77:0] beat;
    int          line;
  } expectation_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    int          address_lead;          // aclk cycles that awvalid rises before wvalid
    int          data_lead;             // aclk cycles that wvalid rises before awvalid
    int          line;
    realtime     queued_at;
  } write_t;

  string        case_name;
  command_t     script[$];
  expectation_t expected[$];
  write_t       writes[$];
  int           writes_queued = 0;
  int           writes_finished = 0;
  bit           axi_reset_command = 1'b0;
  realtime      axi_reset_end = 0.0;
  int           current_line = 0;
  longint       cycle = 0;
  longint       watchdog = DEFAULT_WATCHDOG;
  bit           finished = 1'b0;
  bit           verbose = 1'b0;
  bit           noise = 1'b0;           // random xin_data and step_parity while they are not sampled

  // exchange checker
  bit           armed = 1'b0;
  bit           core_quiet = 1'b0;
  bit           enable_requested = 1'b0;
  bit           last_popped_beat = 1'b0;
  longint       last_beat_cycle = 0;
  int           reset_low_cycles = 0;
  longint       reset_fall_cycle = 0;
  longint       quiet_from = -1;
  longint       reset_rise_cycle = -100;
  bit           reset_long = 1'b0;

  // latency
  measure_t     step_mark = MEASURE_NONE;
  measure_t     measuring = MEASURE_NONE;
  int           measured_line = 0;
  int           step_line = 0;
  longint       last_voltage_cycle = -1;
  longint       last_input_cycle = -1;
  longint       last_current_cycle = -1;
  longint       solve_latency = -1;
  longint       switch_latency = -1;

  // irq shadow of IRQ_ENABLE
  logic [3:0]   irq_mask = 4'h0;
  bit           irq_mask_known = 1'b1;
  int           irq_mask_writes = 0;
  longint       irq_quiet_from = 64'h7fff_ffff_ffff_ffff;

  // AXI checker
  bit           write_waiting = 1'b0;
  bit           read_waiting = 1'b0;
  int           axi_low_cycles = 0;
  int           axi_quiet_countdown = 0;
  bit           axi_armed = 1'b0;
  bit           in_flight = 1'b0;       // an access was handed over and waits for its reset
  bit           stale_watch = 1'b0;     // from that access until the next handshake
  bit           stale_armed = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // The fields go on a line of their own, so the failure line stays short.
  function automatic string describe(input string label, input logic [77:0] beat);
    $display("%s: type %0d tile %0d port %0d b %0d parity %0d present %b value1 %08h value0 %08h", label,
             beat[77:76], beat[75:72], beat[71:69], beat[68:67], beat[66], beat[65:64], beat[63:32], beat[31:0]);
    return $sformatf("%020h", beat);
  endfunction

  // CLOCKS
  real    period_ns = 1.041;
  longint period_ps;
  longint high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      aclk = !aclk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // CASE FILE
  function automatic bit parse_number(input string token, input int base, input int digits,
                                      output logic [79:0] value);
    value = '0;
    if (token.len() == 0 || token.len() > digits)
      return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      int character = int'(token.getc(i));
      int digit;
      if (character >= "0" && character <= "9")
        digit = character - "0";
      else if (base == 16 && character >= "a" && character <= "f")
        digit = character - "a" + 10;
      else if (base == 16 && character >= "A" && character <= "F")
        digit = character - "A" + 10;
      else
        return 1'b0;
      value = (base == 16) ? {value[75:0], digit[3:0]} : value * 10 + 80'(digit);
    end
    return 1'b1;
  endfunction

  // Each letter of a form is one argument: h hex of up to 20 digits, a address,
  // d data or mask, s write strobe, r response, p parity, n decimal count,
  // k measurement kind.
  function automatic bit parse_argument(input string token, input byte form, output logic [79:0] value);
    value = '0;
    case (form)
      "h": return parse_number(token, 16, 20, value) && value[79:78] == 2'b00;
      "a": return parse_number(token, 16, 4, value);
      "d": return parse_number(token, 16, 8, value);
      "s": return parse_number(token, 16, 1, value);
      "r": return parse_number(token, 16, 1, value) && (value == 0 || value == 2);
      "p": return parse_number(token, 16, 1, value) && value <= 1;
      "n": return parse_number(token, 10, 9, value);
      "k": begin
        value = (token == "solve") ? 80'(MEASURE_SOLVE) : 80'(MEASURE_SWITCH);
        return token == "solve" || token == "switch";
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic string form_of(input string op);
    case (op)
      "reset_core", "reset_axi", "reset_both", "idle", "wait_done": return "n";
      "reset_overlap": return "nnn";
      "r_inflight": return "a";
      "w_inflight": return "ad";
      "step": return "p";
      "beat", "expect": return "h";
      "w", "r", "wnb": return "adr";
      "rm": return "addr";
      "ws": return "adsr";
      "poll": return "addn";
      "mark": return "k";
      "join", "expect_done", "end": return "";
      default: return "?";
    endcase
  endfunction

  function automatic string word_list(input string token [$]);
    string text;
    text = "";
    foreach (token[i])
      text = (i == 0) ? token[i] : {text, " ", token[i]};
    return text;
  endfunction

  task automatic load_case(input string path);
    int       file;
    int       line_number = 0;
    string    text;
    string    token [$];
    string    word;
    string    form;
    command_t command;
    logic [79:0] value;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));

    while ($fgets(text, file) != 0) begin
      line_number++;
      token.delete();
      word = "";
      for (int i = 0; i <= text.len(); i++) begin
        byte character = (i < text.len()) ? text.getc(i) : " ";
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          if (word.len() != 0)
            token.push_back(word);
          word = "";
        end else begin
          word = {word, string'(character)};
        end
      end
      if (token.size() == 0 || token[0].getc(0) == "#")
        continue;

      form = form_of(token[0]);
      if (form == "?" || token.size() != form.len() + 1)
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, word_list(token)));
      command.op = token[0];
      command.line = line_number;
      command.a = '0;
      command.b = '0;
      command.c = '0;
      command.d = '0;
      for (int i = 0; i < form.len(); i++) begin
        if (!parse_argument(token[i + 1], form.getc(i), value))
          fail($sformatf("%s line %0d: bad argument '%s'", path, line_number, token[i + 1]));
        case (i)
          0: command.a = value;
          1: command.b = value;
          2: command.c = value;
          default: command.d = value;
        endcase
      end
      script.push_back(command);
    end
    $fclose(file);

    if (script.size() == 0 || script[script.size() - 1].op != "end")
      fail($sformatf("%s does not finish with end", path));
  endtask

  // INPUT DRIVE
  // Inputs change on the falling edge of clk, which never meets a rising edge of either clock.
  task automatic drive_cycle(input bit core_reset, input bit axi_reset, input bit start, input bit parity,
                             input bit valid, input logic [77:0] data, input measure_t mark);
    @(negedge clk);
    rst_n = !core_reset;
    aresetn = !axi_reset;
    step_start = start;
    step_mark = mark;
    if (start)
      step_parity = parity;
    else if (noise)
      step_parity = 1'($urandom);
    xin_valid = valid;
    if (valid)
      xin_data = data;
    else if (noise)
      xin_data = {14'($urandom), $urandom, $urandom};
    if (axi_reset) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
  endtask

  task automatic drive_axi_reset(input bit core_reset, input int cycles);
    axi_reset_command = 1'b1;
    repeat (cycles)
      drive_cycle(core_reset, 1'b1, 1'b0, 1'b0, 1'b0, '0, MEASURE_NONE);
    axi_reset_command = 1'b0;
    axi_reset_end = $realtime;
    if (core_reset)
      clear_irq_mask();
  endtask

  task automatic drive_core_reset(input int cycles);
    repeat (cycles)
      drive_cycle(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, '0, MEASURE_NONE);
    clear_irq_mask();
  endtask

  // aresetn falls on the first falling edge of clk, half a clk cycle after the
  // handshake of the access in flight, and rst_n falls lead cycles later.
  task automatic drive_overlap(input int lead, input int core_cycles, input int axi_cycles);
    int total;
    total = (lead + core_cycles > axi_cycles) ? lead + core_cycles : axi_cycles;
    axi_reset_command = 1'b1;
    for (int i = 0; i < total; i++) begin
      drive_cycle(i >= lead && i < lead + core_cycles, i < axi_cycles, 1'b0, 1'b0, 1'b0, '0, MEASURE_NONE);
      if (i == axi_cycles - 1) begin
        axi_reset_command = 1'b0;
        axi_reset_end = $realtime;
      end
    end
    in_flight = 1'b0;
    clear_irq_mask();
  endtask

  // A write still outstanding at a core reset may land on either side of it.
  function automatic void clear_irq_mask();
    irq_mask = 4'h0;
    irq_mask_known = (writes_finished == writes_queued);
    irq_quiet_from = cycle + 16;
  endfunction

  task automatic drive_quiet();
    drive_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, '0, MEASURE_NONE);
  endtask

  // AXI MASTER
  task automatic check_timeout(inout int waited, input string phase, input int line);
    waited++;
    if (waited > AXI_TIMEOUT)
      fail($sformatf("line %0d: no AXI %s after %0d aclk cycles", line, phase, AXI_TIMEOUT));
  endtask

  // A reset of the AXI domain resets the master too, so its outstanding
  // accesses are dropped unchecked. A queued write starts on the first falling
  // edge strictly after it was queued and after any AXI reset command, so the
  // order of processes within one time step never decides the outcome.
  initial begin : write_master
    write_t request;
    bit     address_done;
    bit     data_done;
    bit     dropped;
    int     waited;
    int     address_wait;
    int     data_wait;
    forever begin
      @(negedge clk);
      if (writes.size() != 0 && writes[0].queued_at < $realtime && !axi_reset_command &&
          axi_reset_end < $realtime) begin
        request = writes.pop_front();
        s_axi_awaddr = request.address;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
        address_wait = request.data_lead;
        data_wait = request.address_lead;
        s_axi_awvalid = address_wait == 0;
        s_axi_wvalid = data_wait == 0;
        address_done = 1'b0;
        data_done = 1'b0;
        dropped = 1'b0;
        if (request.address == 16'h0010)
          irq_mask_writes++;

        waited = 0;
        while (!(address_done && data_done) && !dropped) begin
          @(posedge aclk);
          check_timeout(waited, "write address or data", request.line);
          if (!aresetn) begin
            dropped = 1'b1;
          end else begin
            if (s_axi_awvalid && s_axi_awready)
              address_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready)
              data_done = 1'b1;
          end
          @(negedge clk);
          if (address_done || dropped)
            s_axi_awvalid = 1'b0;
          if (data_done || dropped)
            s_axi_wvalid = 1'b0;

          // the lagging half rises a fixed number of aclk cycles after the leading one
          if (address_wait != 0) begin
            address_wait--;
            if (address_wait == 0 && !dropped)
              s_axi_awvalid = 1'b1;
          end
          if (data_wait != 0) begin
            data_wait--;
            if (data_wait == 0 && !dropped)
              s_axi_wvalid = 1'b1;
          end
        end

        if (!dropped) begin
          if (request.address == 16'h0004 && request.data[0])
            enable_requested = 1'b1;
          stale_watch = 1'b0;
          stale_armed = 1'b0;
          write_waiting = 1'b1;
          waited = 0;
          do begin
            @(posedge aclk);
            check_timeout(waited, "write response", request.line);
            if (!aresetn)
              dropped = 1'b1;
          end while (!dropped && !s_axi_bvalid);
          if (verbose)
            $display("cycle %0d line %0d: write %04h %08h strobe %h answered %0d", cycle, request.line,
                     request.address, request.data, request.strobe, s_axi_bresp);
          if (!dropped && s_axi_bresp !== request.response)
            fail($sformatf("line %0d: write %04h %08h answered %0d, expected %0d",
                           request.line, request.address, request.data, s_axi_bresp, request.response));
          @(negedge clk);
          write_waiting = 1'b0;
        end
        if (dropped)
          $display("note: write at line %0d dropped by the AXI reset", request.line);
        if (request.address == 16'h0010) begin
          irq_mask_writes--;
          if (dropped) begin
            irq_mask_known = 1'b0;
          end else if (request.response == 2'd0) begin
            irq_mask = request.data[3:0];
            irq_mask_known = 1'b1;
            irq_quiet_from = cycle + 16;
          end
        end
        writes_finished++;
      end
    end
  end

  // The access is driven up to its handshake and left there, without waiting
  // for a response, because the reset that follows resets the master too.
  // It returns on that aclk edge, so that the reset falls half a clk cycle later.
  task automatic hand_over(input bit write, input logic [15:0] address, input logic [31:0] data, input int line);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge clk);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    address_done = 1'b0;
    data_done = !write;
    waited = 0;
    forever begin
      @(posedge aclk);
      check_timeout(waited, "handshake of the access left in flight", line);
      if (write) begin
        if (s_axi_awvalid && s_axi_awready)
          address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_done = 1'b1;
      end else if (s_axi_arready) begin
        address_done = 1'b1;
      end
      if (address_done && data_done)
        break;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    if (verbose)
      $display("cycle %0d line %0d: %0s %04h handed over, resets follow", cycle, line, write ? "write" : "read",
               address);
    in_flight = 1'b1;
    stale_watch = 1'b1;
    stale_armed = 1'b0;
  endtask

  task automatic queue_write(input command_t command, input logic [3:0] strobe);
    write_t request;
    request.address = command.a[15:0];
    request.data = command.b[31:0];
    request.strobe = strobe;
    request.response = command.c[1:0];

    // address and data offsets in a cycle of seven writes
    request.address_lead = 0;
    request.data_lead = 0;
    case (writes_queued % 7)
      1: request.address_lead = 1;
      2: request.data_lead = 1;
      3: request.address_lead = 2;
      4: request.data_lead = 2;
      5: request.address_lead = 3;
      6: request.data_lead = 3;
      default: ;
    endcase
    request.line = command.line;
    request.queued_at = $realtime;
    writes.push_back(request);
    writes_queued++;
  endtask

  task automatic wait_writes(input int count);
    while (writes_finished < count)
      @(negedge clk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    int waited;
    dropped = 1'b0;
    data = '0;
    response = '0;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      check_timeout(waited, "read address", current_line);
      if (!aresetn)
        dropped = 1'b1;
    end while (!dropped && !s_axi_arready);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (dropped)
      return;

    stale_watch = 1'b0;
    stale_armed = 1'b0;
    read_waiting = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      check_timeout(waited, "read data", current_line);
      if (!aresetn)
        dropped = 1'b1;
    end while (!dropped && !s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    read_waiting = 1'b0;
  endtask

  task automatic check_read(input command_t command, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    axi_read(command.a[15:0], data, response, dropped);
    if (verbose)
      $display("cycle %0d line %0d: read %04h gave %08h resp %0d", cycle, command.line, command.a[15:0], data,
               response);
    if (dropped)
      fail($sformatf("line %0d: read dropped by the AXI reset", command.line));
    if (response !== command.c[1:0] || (data & mask) !== (command.b[31:0] & mask))
      fail($sformatf("line %0d: read %04h gave %08h resp %0d, expected %08h resp %0d (mask %08h)",
                     command.line, command.a[15:0], data, response, command.b[31:0], command.c[1:0], mask));
    if (response == 2'd0 && command.a[15:0] == 16'h0010 && irq_mask_writes == 0) begin
      irq_mask = data[3:0];
      irq_mask_known = 1'b1;
    end

    // EVENTS bits stay set until written or reset, and neither can happen
    // while no write is outstanding, so irq must follow within two aclk cycles.
    // Cases read EVENTS only once the step has settled, so no new event can
    // raise irq in that time either.
    if (response == 2'd0 && command.a[15:0] == 16'h000c && irq_mask_known && irq_mask_writes == 0 &&
        writes_finished == writes_queued) begin
      repeat (2)
        @(posedge aclk);
      if (irq !== ((data[3:0] & irq_mask) != 4'h0))
        fail($sformatf("line %0d: EVENTS %08h with IRQ_ENABLE %h, but irq is %b", command.line, data, irq_mask,
                       irq));
    end
  endtask

  task automatic poll(input command_t command);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    longint      limit;
    limit = cycle + longint'(command.d);
    forever begin
      axi_read(command.a[15:0], data, response, dropped);
      if (verbose)
        $display("cycle %0d line %0d: poll %04h gave %08h resp %0d", cycle, command.line, command.a[15:0], data,
                 response);
      if (dropped || response !== 2'd0)
        fail($sformatf("line %0d: poll of %04h answered resp %0d", command.line, command.a[15:0], response));
      if ((data & command.b[31:0]) == command.c[31:0])
        break;
      if (cycle > limit)
        fail($sformatf("line %0d: %04h still reads %08h after %0d cycles", command.line, command.a[15:0],
                       data, command.d));
    end
  endtask

  // INTERPRETER
  task automatic run_case();
    measure_t mark_next = MEASURE_NONE;
    longint   limit;

    void'($value$plusargs("watchdog=%d", watchdog));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case given");
    load_case({"tests/cases/", case_name, ".txt"});

    // Idle exchange inputs carry random bits, except in the workload, whose
    // activity gives the power figure and stays that of a quiet network.
    noise = case_name != "workload";

    drive_axi_reset(1'b1, POWER_ON_RESET);

    foreach (script[index]) begin
      command_t command;
      command = script[index];
      current_line = command.line;
      if (in_flight && command.op != "reset_overlap")
        fail($sformatf("line %0d: an access is left in flight with no reset after it", command.line));
      case (command.op)
        "reset_core":
          drive_core_reset(int'(command.a));
        "reset_axi":
          drive_axi_reset(1'b0, 2 * int'(command.a));
        "reset_both":
          drive_axi_reset(1'b1, int'(command.a));
        "r_inflight", "w_inflight": begin
          drive_quiet();
          wait_writes(writes_queued);
          hand_over(command.op == "w_inflight", command.a[15:0], command.b[31:0], command.line);
        end
        "reset_overlap": begin
          if (!in_flight)
            fail($sformatf("line %0d: reset_overlap with no access in flight", command.line));
          drive_overlap(int'(command.a), int'(command.b), int'(command.c));
        end
        "idle":
          repeat (int'(command.a))
            drive_quiet();
        "step": begin
          step_line = command.line;
          drive_cycle(1'b0, 1'b0, 1'b1, command.a[0], 1'b0, '0, mark_next);
          mark_next = MEASURE_NONE;
        end
        "beat":
          drive_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, command.a[77:0], MEASURE_NONE);
        "mark":
          mark_next = measure_t'(command.a);
        "expect": begin
          expectation_t entry;
          entry.done = 1'b0;
          entry.beat = command.a[77:0];
          entry.line = command.line;
          expected.push_back(entry);
        end
        "expect_done": begin
          expectation_t entry;
          entry.done = 1'b1;
          entry.beat = '0;
          entry.line = command.line;
          expected.push_back(entry);
        end
        "wnb":
          queue_write(command, 4'hf);
        "w": begin
          drive_quiet();
          queue_write(command, 4'hf);
          wait_writes(writes_queued);
        end
        "ws": begin
          logic [3:0] strobe;
          strobe = command.c[3:0];
          command.c = command.d;
          drive_quiet();
          queue_write(command, strobe);
          wait_writes(writes_queued);
        end
        "join": begin
          drive_quiet();
          wait_writes(writes_queued);
        end
        "r": begin
          drive_quiet();
          check_read(command, 32'hffffffff);
        end
        "rm": begin
          logic [31:0] mask;
          mask = command.c[31:0];
          command.c = command.d;
          drive_quiet();
          check_read(command, mask);
        end
        "poll": begin
          drive_quiet();
          poll(command);
        end
        "wait_done": begin
          drive_quiet();
          limit = cycle + longint'(command.a);
          while (expected.size() != 0) begin
            if (cycle > limit)
              fail($sformatf("line %0d: %0d expectations left after %0d cycles, next from line %0d",
                             command.line, expected.size(), command.a, expected[0].line));
            @(negedge clk);
          end
        end
        "end": begin
          drive_quiet();
          wait_writes(writes_queued);
          if (expected.size() != 0)
            fail($sformatf("line %0d: %0d expectations left, next from line %0d", command.line,
                           expected.size(), expected[0].line));
          repeat (TAIL_CYCLES)
            drive_quiet();
          if (!armed)
            fail("outputs were never checked");
          if (mark_next != MEASURE_NONE || measuring != MEASURE_NONE)
            fail($sformatf("marked step at line %0d did not finish", measuring != MEASURE_NONE ?
                           measured_line : step_line));
          if (solve_latency >= 0)
            $display("FIGURE solve_latency_cycles %0d", solve_latency);
          if (switch_latency >= 0)
            $display("FIGURE switch_latency_cycles %0d", switch_latency);
          finished = 1'b1;
          $display("case %s ran %0d cycles", case_name, cycle);
          $display("BENCH PASS");
          $finish;
        end
        default:
          fail($sformatf("line %0d: unknown command %s", command.line, command.op));
      endcase
    end
  endtask

  initial
    run_case();

  // OUTPUT MONITOR
  // Outputs are sampled on the rising edge of clk, before the design updates them.
  always @(posedge clk) begin
    cycle++;

    if (cycle > watchdog)
      fail($sformatf("watchdog: %0d cycles, at line %0d", watchdog, current_line));

    // core reset window
    // A pulse of three cycles or more passes the synchronizer, so the core is
    // in reset from RESET_SETTLE cycles after the fall, however short the pulse.
    if (!rst_n) begin
      if (reset_low_cycles == 0)
        reset_fall_cycle = cycle;
      reset_low_cycles++;
      if (reset_low_cycles == 3)
        quiet_from = reset_fall_cycle + longint'(RESET_SETTLE);
      if (reset_low_cycles >= RESET_SETTLE)
        reset_long = 1'b1;
    end else begin
      if (reset_long)
        reset_rise_cycle = cycle;
      reset_low_cycles = 0;
      reset_long = 1'b0;
    end
    if (cycle == quiet_from) begin
      core_quiet = 1'b1;
      armed = 1'b1;
    end
    if (enable_requested) begin
      enable_requested = 1'b0;
      core_quiet = 1'b0;
    end

    // input side of a marked step
    if (step_start && rst_n) begin
      if (measuring != MEASURE_NONE)
        fail($sformatf("marked step at line %0d was overrun", measured_line));
      measuring = step_mark;
      measured_line = step_line;
      last_voltage_cycle = -1;
      last_input_cycle = -1;
      last_current_cycle = -1;
    end
    if (xin_valid && measuring != MEASURE_NONE) begin
      last_input_cycle = cycle;
      if (xin_data[77:76] == 2'd0)
        last_voltage_cycle = cycle;
    end

    if (armed) begin
      if ($isunknown({xout_valid, step_done}))
        fail($sformatf("cycle %0d: xout_valid or step_done unknown", cycle));
      if (core_quiet && (xout_valid || step_done))
        fail($sformatf("cycle %0d: output during or after core reset, before ENABLE was written", cycle));
      if (!xout_valid && xout_data !== '0)
        fail($sformatf("cycle %0d: xout_data %020h while xout_valid is 0", cycle, xout_data));

      if (verbose && (xout_valid || step_done))
        $display("cycle %0d: xout_valid %b xout_data %020h step_done %b", cycle, xout_valid, xout_data, step_done);
      if (xout_valid) begin
        if (xout_data[77:76] != 2'd2 || xout_data[69] || xout_data[68:67] != 2'd0)
          fail($sformatf("cycle %0d: malformed current beat %s", cycle, describe("got", xout_data)));
        if (expected.size() == 0)
          fail($sformatf("cycle %0d: unexpected beat %s", cycle, describe("got", xout_data)));
        if (expected[0].done)
          fail($sformatf("cycle %0d: beat %s where line %0d expects step_done", cycle, describe("got", xout_data),
                         expected[0].line));
        if (xout_data !== expected[0].beat)
          fail($sformatf("cycle %0d: beat %s, line %0d expects %s", cycle, describe("got", xout_data),
                         expected[0].line, describe("expected", expected[0].beat)));
        void'(expected.pop_front());
        last_popped_beat = 1'b1;
        last_beat_cycle = cycle;
        if (measuring != MEASURE_NONE)
          last_current_cycle = cycle;
      end

      if (step_done) begin
        if (expected.size() == 0)
          fail($sformatf("cycle %0d: unexpected step_done", cycle));
        if (!expected[0].done)
          fail($sformatf("cycle %0d: step_done where line %0d expects %s", cycle, expected[0].line,
                         describe("expected", expected[0].beat)));
        if (last_popped_beat && last_beat_cycle != cycle - 1)
          fail($sformatf("cycle %0d: step_done %0d cycles after the last beat", cycle, cycle - last_beat_cycle));
        void'(expected.pop_front());
        last_popped_beat = 1'b0;
        if (measuring != MEASURE_NONE) begin
          longint start;
          longint latency;
          start = (measuring == MEASURE_SOLVE) ? last_voltage_cycle : last_input_cycle;
          if (last_current_cycle < 0 || start < 0)
            fail($sformatf("marked step at line %0d sent no currents or took no input", measured_line));
          latency = last_current_cycle - start;
          $display("step at line %0d: %0s latency %0d cycles", measured_line,
                   measuring == MEASURE_SOLVE ? "solve" : "switch", latency);
          if (measuring == MEASURE_SOLVE && latency > SOLVE_BUDGET)
            fail($sformatf("step at line %0d: solve latency %0d cycles, over %0d", measured_line, latency,
                           SOLVE_BUDGET));
          if (measuring == MEASURE_SWITCH && latency > SWITCH_BUDGET)
            fail($sformatf("step at line %0d: switch latency %0d cycles, over %0d", measured_line, latency,
                           SWITCH_BUDGET));
          if (measuring == MEASURE_SOLVE && latency > solve_latency)
            solve_latency = latency;
          if (measuring == MEASURE_SWITCH && latency > switch_latency)
            switch_latency = latency;
          measuring = MEASURE_NONE;
        end
      end
    end

    // AXI checks on the rising edges of aclk
    if (aclk) begin
      if (!aresetn) begin
        axi_low_cycles++;
        axi_quiet_countdown = AXI_RESET_SETTLE;
        if (axi_low_cycles >= AXI_RESET_SETTLE)
          axi_armed = 1'b1;
      end else begin
        axi_low_cycles = 0;
        if (axi_quiet_countdown != 0)
          axi_quiet_countdown--;
      end

      // A response to the access left in flight may still leave before the
      // slave sees aresetn, and never after.
      if (stale_watch && axi_low_cycles >= AXI_RESET_SETTLE)
        stale_armed = 1'b1;
      if (stale_armed && (s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("cycle %0d: bvalid %b rvalid %b rdata %08h for the access lost in the resets", cycle,
                       s_axi_bvalid, s_axi_rvalid, s_axi_rdata));

      if (axi_armed) begin
        if (axi_low_cycles >= AXI_RESET_SETTLE && (s_axi_bvalid || s_axi_rvalid))
          fail($sformatf("cycle %0d: bvalid or rvalid during the AXI reset", cycle));
        if (axi_quiet_countdown == 0 && s_axi_bvalid && !write_waiting)
          fail($sformatf("cycle %0d: bvalid with no write outstanding", cycle));
        if (axi_quiet_countdown == 0 && s_axi_rvalid && !read_waiting)
          fail($sformatf("cycle %0d: rvalid with no read outstanding", cycle));
      end

      if ((reset_low_cycles > READY_LOW_FROM || cycle < reset_rise_cycle + READY_LOW_UNTIL) &&
          (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("cycle %0d: AXI ready while the core is in reset", cycle));
      if (armed && irq_mask_known && irq_mask == 4'h0 && irq_mask_writes == 0 && cycle >= irq_quiet_from && irq)
        fail($sformatf("cycle %0d: irq while IRQ_ENABLE is 0", cycle));
    end
  end

endmodule
