// Directed unit test of the exchange output drain.
module ifs_xout_tb #(
  parameter int X_LATENCY = 2
);
  timeunit 1ns;
  timeprecision 1ps;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  parity = 1'b0;
  logic [5:0]            link_count = 6'd32;
  logic                  inc_we = 1'b0;
  logic [6:0]            inc_index = '0;
  logic [6:0]            inc_wdata = '0;
  logic [6:0]            inc_rdata;
  logic                  inc_refuse;
  logic [127:0]          entry_valid;
  logic [127:0][4:0]     entry_link;
  logic [127:0]          entry_negative;
  logic [31:0][1:0]      end_valid;
  logic [31:0][1:0][6:0] end_index;
  logic                  drain_go = 1'b0;
  logic                  drain_empty = 1'b0;
  logic                  abandon = 1'b0;
  logic                  drain_done;
  logic                  x_rd;
  logic [4:0]            x_link;
  logic [31:0]           x_value;
  logic                  xout_valid;
  logic [77:0]           xout_data;
  logic                  step_done;
  logic                  step_sent;

  ifs_incidence u_incidence (
    .clk            (clk),
    .rst            (rst),
    .inc_we         (inc_we),
    .inc_index      (inc_index),
    .inc_wdata      (inc_wdata),
    .inc_rdata      (inc_rdata),
    .inc_refuse     (inc_refuse),
    .entry_valid    (entry_valid),
    .entry_link     (entry_link),
    .entry_negative (entry_negative),
    .end_valid      (end_valid),
    .end_index      (end_index)
  );

  ifs_xout #(
    .X_LATENCY (X_LATENCY)
  ) u_xout (
    .clk            (clk),
    .rst            (rst),
    .parity         (parity),
    .link_count     (link_count),
    .entry_valid    (entry_valid),
    .entry_link     (entry_link),
    .entry_negative (entry_negative),
    .drain_go       (drain_go),
    .drain_empty    (drain_empty),
    .abandon        (abandon),
    .drain_done     (drain_done),
    .x_rd           (x_rd),
    .x_link         (x_link),
    .x_value        (x_value),
    .xout_valid     (xout_valid),
    .xout_data      (xout_data),
    .step_done      (step_done),
    .step_sent      (step_sent)
  );

  always #0.5205 clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  // SOLVER MODEL

  // x(k) is read from a table after exactly X_LATENCY cycles, and reads are
  // legal only between drain_go and drain_done.
  logic [31:0] x_table [32];
  logic [X_LATENCY:0][5:0] read_pipe;
  logic        draining = 1'b0;

  always_ff @(posedge clk) begin
    read_pipe[0] <= {x_rd, x_link};
    for (int s = 1; s <= X_LATENCY; s++)
      read_pipe[s] <= read_pipe[s - 1];
  end

  assign x_value = read_pipe[X_LATENCY - 1][5] ? x_table[read_pipe[X_LATENCY - 1][4:0]] : 32'hxxxx_xxxx;

  // MONITOR

  logic [77:0] beats [$];
  int          done_pulses = 0;
  int          sent_pulses = 0;
  int          last_beat_cycle = -10;
  int          done_cycle = -10;
  int          cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (xout_valid) begin
        beats.push_back(xout_data);
        last_beat_cycle <= cycle;
      end else
        check(xout_data == '0, "xout_data is 0 between beats");
      if (step_done) begin
        done_pulses <= done_pulses + 1;
        done_cycle  <= cycle;
      end
      check(drain_done == step_done, "drain_done pulses with step_done");
      if (step_sent) begin
        sent_pulses <= sent_pulses + 1;
        check(step_done, "step_sent only with step_done");
      end
      if (x_rd)
        check(draining, "x read outside the drain");
    end
  end

  // STIMULUS

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic write_entry(input int tile, input int port, input bit valid, input int link, input bit negative);
    inc_we    = 1'b1;
    inc_index = 7'(8 * tile + port);
    inc_wdata = {negative, 5'(link), valid};
    tick();
    inc_we = 1'b0;
  endtask

  task automatic start_drain(input bit empty);
    draining    = 1'b1;
    drain_go    = 1'b1;
    drain_empty = empty;
    tick();
    drain_go    = 1'b0;
    drain_empty = 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (!step_done && waited < limit) begin
      tick();
      waited++;
    end
    check(step_done, "step_done came");
    tick();
    draining = 1'b0;
  endtask

  function automatic logic [77:0] current_beat(input int tile, input int port, input bit beat_parity,
                                               input logic [1:0] present, input logic [31:0] value_high,
                                               input logic [31:0] value_low);
    return {2'd2, 4'(tile), 3'(port), 2'd0, beat_parity, present, value_high, value_low};
  endfunction

  function automatic logic [31:0] negated(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  task automatic expect_beats(input logic [77:0] expected[$], input string where);
    check(beats.size() == expected.size(), $sformatf("%s: %0d beats, expected %0d", where, beats.size(),
                                                     expected.size()));
    foreach (expected[i])
      if (i < beats.size())
        check(beats[i] == expected[i], $sformatf("%s: beat %0d is %h, expected %h", where, i, beats[i],
                                                 expected[i]));
    beats.delete();
  endtask

  initial begin
    logic [77:0] expected[$];

    for (int k = 0; k < 32; k++)
      x_table[k] = 32'h3f80_0000 + 32'(k * 32'h1_0001);
    x_table[2] = 32'hc040_0000;

    tick(4);
    rst = 1'b0;
    tick(2);

    // Link 0 joins tile 0 port 0 and tile 15 port 7, link 3 tile 0 port 1
    // (negative) and tile 7 port 4, link 1 ends at tile 2 port 5 alone, link 2
    // at tile 15 port 6 (negative), and link 5 lies beyond the link count.
    write_entry(0, 0, 1'b1, 0, 1'b0);
    write_entry(15, 7, 1'b1, 0, 1'b0);
    write_entry(0, 1, 1'b1, 3, 1'b1);
    write_entry(7, 4, 1'b1, 3, 1'b0);
    write_entry(2, 5, 1'b1, 1, 1'b0);
    write_entry(15, 6, 1'b1, 2, 1'b1);
    write_entry(9, 2, 1'b1, 5, 1'b0);
    link_count = 6'd4;
    tick(3);

    // FULL DRAIN

    parity = 1'b1;
    start_drain(1'b0);
    parity = 1'b0;
    wait_done(200);
    expected = '{
      current_beat(0, 0, 1'b1, 2'b11, negated(x_table[3]), x_table[0]),
      current_beat(2, 4, 1'b1, 2'b10, x_table[1], 32'd0),
      current_beat(7, 4, 1'b1, 2'b01, 32'd0, x_table[3]),
      current_beat(15, 6, 1'b1, 2'b11, x_table[0], negated(x_table[2]))
    };
    expect_beats(expected, "full drain");
    check(done_pulses == 1 && sent_pulses == 1, "one step_done and one step_sent");
    check(done_cycle == last_beat_cycle + 1, "step_done in the cycle after the last beat");

    // EMPTY DRAIN

    start_drain(1'b1);
    check(step_done && !step_sent, "empty drain ends one cycle after drain_go");
    wait_done(4);
    expect_beats('{}, "empty drain");
    check(done_pulses == 2 && sent_pulses == 1, "empty drain sends nothing");

    // ABANDON

    start_drain(1'b0);
    while (!xout_valid)
      tick();
    abandon = 1'b1;
    tick();
    abandon = 1'b0;
    tick(20);
    draining = 1'b0;
    expected = '{current_beat(0, 0, 1'b0, 2'b11, negated(x_table[3]), x_table[0])};
    expect_beats(expected, "abandoned drain");
    check(done_pulses == 2, "abandoned drain has no step_done");

    // A second drain after the abandon starts from the first port again
    start_drain(1'b0);
    wait_done(200);
    check(beats.size() == 4 && beats[0] == expected[0], "drain after abandon restarts");
    beats.delete();

    // NO PORT MAPPED

    link_count = 6'd0;
    tick(3);
    start_drain(1'b0);
    check(step_done && !step_sent, "drain with no mapped port ends at once");
    wait_done(4);
    expect_beats('{}, "no mapped port");

    // EVERY PORT OF A TILE

    link_count = 6'd32;
    for (int p = 0; p < 8; p++)
      write_entry(12, p, 1'b1, 16 + p, p[0]);
    tick(3);
    start_drain(1'b0);
    wait_done(200);
    check(beats.size() == 9, $sformatf("every port: %0d beats", beats.size()));
    for (int b = 0; b < 4; b++)
      if (beats.size() == 9)
        check(beats[4 + b] == current_beat(12, 2 * b, 1'b0, 2'b11, negated(x_table[16 + 2 * b + 1]),
                                           x_table[16 + 2 * b]), $sformatf("tile 12 beat %0d", b));
    check(beats.size() == 9 && beats[8][75:72] == 4'd15, "tile 15 last");
    beats.delete();

    if (errors == 0)
      $display("PASS ifs_xout X_LATENCY=%0d", X_LATENCY);
    else
      $display("FAIL ifs_xout X_LATENCY=%0d: %0d errors", X_LATENCY, errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL ifs_xout: watchdog");
    $finish;
  end

endmodule
