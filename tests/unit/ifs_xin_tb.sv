// Directed unit test of the exchange input and the incidence table.
module ifs_xin_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] VOLTAGE   = 2'd0;
  localparam logic [1:0] IMPEDANCE = 2'd1;
  localparam logic [1:0] RESERVED  = 2'd3;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  enable = 1'b0;
  logic                  step_start = 1'b0;
  logic                  step_parity = 1'b0;
  logic                  xin_valid = 1'b0;
  logic [77:0]           xin_data = '0;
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
  logic                  step_open = 1'b0;
  logic                  solve_started = 1'b0;
  logic                  step_begin;
  logic                  parity;
  logic                  collect_done;
  logic                  tiles_complete;
  logic                  imp_stored;
  logic [3:0]            vin_we;
  logic [3:0][4:0]       vin_addr;
  logic [3:0][31:0]      vin_data;
  logic [3:0]            tin_we;
  logic [3:0][7:0]       tin_addr;
  logic [3:0][31:0]      tin_data;
  logic                  drop_late;
  logic                  drop_odd;
  logic                  drop_reserved;
  logic [1:0]            drop_unmapped;
  logic [1:0]            drop_repeat;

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

  ifs_xin u_xin (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .step_start     (step_start),
    .step_parity    (step_parity),
    .xin_valid      (xin_valid),
    .xin_data       (xin_data),
    .link_count     (link_count),
    .entry_valid    (entry_valid),
    .entry_link     (entry_link),
    .inc_we         (inc_we),
    .inc_index      (inc_index),
    .step_open      (step_open),
    .solve_started  (solve_started),
    .step_begin     (step_begin),
    .parity         (parity),
    .collect_done   (collect_done),
    .tiles_complete (tiles_complete),
    .imp_stored     (imp_stored),
    .vin_we         (vin_we),
    .vin_addr       (vin_addr),
    .vin_data       (vin_data),
    .tin_we         (tin_we),
    .tin_addr       (tin_addr),
    .tin_data       (tin_data),
    .drop_late      (drop_late),
    .drop_odd       (drop_odd),
    .drop_reserved  (drop_reserved),
    .drop_unmapped  (drop_unmapped),
    .drop_repeat    (drop_repeat)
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

  // The phase opens one cycle after step_begin and samples the collect
  // results from the third cycle on, as the solver does.
  int   since_begin = 0;
  logic start_seen_complete;
  int   solve_starts = 0;

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      step_open     <= 1'b0;
      solve_started <= 1'b0;
    end else if (step_begin) begin
      step_open     <= 1'b1;
      solve_started <= 1'b0;
      since_begin   <= 0;
    end else if (step_open) begin
      since_begin <= since_begin + 1;
      if (since_begin >= 2 && !solve_started && collect_done) begin
        solve_started       <= 1'b1;
        start_seen_complete <= tiles_complete;
        solve_starts        <= solve_starts + 1;
      end
    end
  end

  // BANKS AND COUNTERS

  logic [31:0] vector_bank [4][32];
  logic [31:0] tile_bank [4][256];
  int late_count = 0;
  int odd_count = 0;
  int reserved_count = 0;
  int unmapped_count = 0;
  int repeat_count = 0;
  int stored_impedance = 0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (vin_we[b])
        vector_bank[b][vin_addr[b]] <= vin_data[b];
      if (tin_we[b])
        tile_bank[b][tin_addr[b]] <= tin_data[b];
    end
    if (!rst) begin
      late_count       <= late_count + int'(drop_late);
      odd_count        <= odd_count + int'(drop_odd);
      reserved_count   <= reserved_count + int'(drop_reserved);
      unmapped_count   <= unmapped_count + int'(drop_unmapped);
      repeat_count     <= repeat_count + int'(drop_repeat);
      stored_impedance <= stored_impedance + int'(imp_stored);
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

  task automatic step(input bit step_parity_value);
    step_start  = 1'b1;
    step_parity = step_parity_value;
    tick();
    step_start = 1'b0;
  endtask

  function automatic logic [77:0] make_beat(input logic [1:0] kind, input int tile, input int port, input int pair,
                                            input bit beat_parity, input logic [1:0] present,
                                            input logic [31:0] value_high, input logic [31:0] value_low);
    return {kind, 4'(tile), 3'(port), 2'(pair), beat_parity, present, value_high, value_low};
  endfunction

  task automatic beat(input logic [77:0] data);
    xin_valid = 1'b1;
    xin_data  = data;
    tick();
    xin_valid = 1'b0;
    xin_data  = '0;
  endtask

  task automatic drain_pipeline();
    tick(6);
  endtask

  function automatic logic [31:0] z(input int tile, input int row, input int column);
    return 32'h4000_0000 | 32'(tile << 8) | 32'(row << 4) | 32'(column);
  endfunction

  task automatic send_block(input int tile, input int rows[$], input bit beat_parity);
    foreach (rows[r])
      for (int pair = 0; pair < 4; pair++)
        beat(make_beat(IMPEDANCE, tile, rows[r], pair, beat_parity, 2'b11,
                       z(tile, rows[r], 2 * pair + 1), z(tile, rows[r], 2 * pair)));
  endtask

  task automatic expect_counts(input int late, input int odd, input int reserved, input int unmapped,
                               input int repeated, input string where);
    check(late_count == late, $sformatf("%s: late %0d, expected %0d", where, late_count, late));
    check(odd_count == odd, $sformatf("%s: odd %0d, expected %0d", where, odd_count, odd));
    check(reserved_count == reserved, $sformatf("%s: reserved %0d, expected %0d", where, reserved_count, reserved));
    check(unmapped_count == unmapped, $sformatf("%s: unmapped %0d, expected %0d", where, unmapped_count, unmapped));
    check(repeat_count == repeated, $sformatf("%s: repeat %0d, expected %0d", where, repeat_count, repeated));
  endtask

  // Collect results from the third cycle after step_begin on
  task automatic step_checked(input bit step_parity_value, input bit expect_done, input string where);
    step_start  = 1'b1;
    step_parity = step_parity_value;
    @(posedge clk);
    #0.1;
    check(step_begin, {where, ": step_begin"});
    @(negedge clk);
    step_start = 1'b0;
    tick(3);
    for (int c = 0; c < 3; c++) begin
      check(collect_done == expect_done, $sformatf("%s: collect_done %0b in cycle %0d after step_begin",
                                                   where, collect_done, c + 3));
      tick();
    end
  endtask

  initial begin
    int rows_all[$];
    int rows_tile1[$];
    int rows_first[$];

    rows_all   = '{0, 1, 2, 3, 4, 5, 6, 7};
    rows_tile1 = '{2, 3};
    rows_first = '{0};

    tick(4);
    rst = 1'b0;
    tick(2);

    // INCIDENCE TABLE

    // Links 0 and 1 join tiles 0 and 1, link 2 has one end on tile 0, and
    // tile 5 port 6 sits on link 7, which the link count leaves unmapped.
    write_entry(1, 2, 1'b1, 0, 1'b1);
    write_entry(0, 0, 1'b1, 0, 1'b0);
    write_entry(0, 1, 1'b1, 1, 1'b0);
    write_entry(1, 3, 1'b1, 1, 1'b1);
    write_entry(0, 4, 1'b1, 2, 1'b0);
    write_entry(5, 6, 1'b1, 7, 1'b0);

    check(end_valid[0] == 2'b11 && end_index[0][0] == 7'd0 && end_index[0][1] == 7'd10,
          "link 0 ends sorted as 0 and 10");
    check(end_valid[1] == 2'b11 && end_index[1][0] == 7'd1 && end_index[1][1] == 7'd11, "link 1 ends");
    check(end_valid[2] == 2'b01 && end_index[2][0] == 7'd4, "link 2 has one end");

    inc_index = 7'd9;
    inc_wdata = {1'b0, 5'd0, 1'b1};
    #0.1;
    check(inc_refuse, "third end of link 0 refused");
    inc_index = 7'd10;
    #0.1;
    check(!inc_refuse, "rewriting an end of link 0 accepted");
    check(inc_rdata == {1'b1, 5'd0, 1'b1}, "entry 10 reads back");
    tick();

    // Moving entry 4 from link 2 to link 1 leaves link 2 empty; link 1 then refuses it
    inc_index = 7'd4;
    inc_wdata = {1'b0, 5'd1, 1'b1};
    #0.1;
    check(inc_refuse, "entry 4 onto full link 1 refused");
    write_entry(0, 4, 1'b1, 3, 1'b0);
    check(end_valid[2] == 2'b00 && end_valid[3] == 2'b01 && end_index[3][0] == 7'd4, "entry 4 moved to link 3");
    write_entry(0, 4, 1'b0, 0, 1'b0);
    check(end_valid[3] == 2'b00, "entry 4 cleared");

    link_count = 6'd4;
    tick(4);

    // BEATS BEFORE ANY STEP

    enable = 1'b1;
    tick();
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h2));
    beat(make_beat(RESERVED, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h2));
    drain_pipeline();
    expect_counts(0, 0, 0, 0, 0, "before the first step");
    check(vin_we == 4'b0, "no write before the first step");

    // STEP 1: DROP RULES

    step_checked(1'b1, 1'b0, "step 1");
    beat(make_beat(RESERVED, 0, 0, 0, 1'b1, 2'b11, 32'h1, 32'h2));
    beat(make_beat(2'd2, 0, 0, 0, 1'b1, 2'b11, 32'h1, 32'h2));
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h2));
    beat(make_beat(VOLTAGE, 0, 1, 0, 1'b1, 2'b11, 32'h1, 32'h2));
    beat(make_beat(RESERVED, 0, 1, 0, 1'b0, 2'b11, 32'h1, 32'h2));
    drain_pipeline();
    expect_counts(1, 1, 3, 0, 0, "step 1 rules 1 to 3");

    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b1, 2'b11, 32'h3f80_0001, 32'h3f80_0000));
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b1, 2'b11, 32'hdead_0001, 32'hdead_0000));
    beat(make_beat(VOLTAGE, 5, 6, 0, 1'b1, 2'b11, 32'hdead_0003, 32'hdead_0002));
    beat(make_beat(VOLTAGE, 0, 2, 0, 1'b1, 2'b01, 32'hdead_0005, 32'hdead_0004));
    beat(make_beat(VOLTAGE, 0, 4, 0, 1'b1, 2'b00, 32'hdead_0007, 32'hdead_0006));
    drain_pipeline();
    expect_counts(1, 1, 3, 3, 2, "step 1 values");
    check(vector_bank[0][0] == 32'h3f80_0000 && vector_bank[1][0] == 32'h3f80_0001, "tile 0 voltages stored");
    check(!collect_done, "step 1 waits for tile 1");

    // Blocks: tile 0 rows 0 and 1, tile 1 rows 2 and 3; the columns that are
    // not mapped count as unmapped values.
    send_block(0, '{0, 1}, 1'b1);
    send_block(1, rows_tile1, 1'b1);
    drain_pipeline();
    expect_counts(1, 1, 3, 3 + 12 + 12, 2, "step 1 blocks");
    check(stored_impedance == 4, "four impedance beats stored a value");
    check(tile_bank[0][0] == z(0, 0, 0) && tile_bank[1][0] == z(0, 0, 1), "Z_0(0, 0..1) stored");
    check(tile_bank[0][4] == z(0, 1, 0) && tile_bank[1][4] == z(0, 1, 1), "Z_0(1, 0..1) stored");
    check(tile_bank[2][9] == z(1, 2, 2) && tile_bank[3][9] == z(1, 2, 3), "Z_1(2, 2..3) stored");
    check(tile_bank[2][13] == z(1, 3, 2) && tile_bank[3][13] == z(1, 3, 3), "Z_1(3, 2..3) stored");
    check(tiles_complete, "blocks of tiles 0 and 1 complete");
    check(solve_starts == 0, "no solve before the last voltage");

    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b1, 2'b01, 32'hdead_0009, 32'h3f80_0002));
    drain_pipeline();
    check(!collect_done, "one voltage of tile 1 missing");
    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b1, 2'b10, 32'h3f80_0003, 32'hdead_000a));
    beat(make_beat(IMPEDANCE, 0, 0, 0, 1'b1, 2'b11, 32'hdead_000c, 32'hdead_000b));
    drain_pipeline();
    check(collect_done, "step 1 collected");
    check(solve_starts == 1 && start_seen_complete, "step 1 solved with complete blocks");
    check(vector_bank[2][1] == 32'h3f80_0002 && vector_bank[3][1] == 32'h3f80_0003, "tile 1 voltages stored");
    expect_counts(2, 1, 3, 27, 2, "impedance after the solve start");
    check(tile_bank[0][0] == z(0, 0, 0), "late impedance not stored");
    check(!tiles_complete, "late impedance clears tile 0");

    // STEP 2: A LATE BEAT LEFT TILE 0 INCOMPLETE

    step_checked(1'b0, 1'b0, "step 2");
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h0));
    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b0, 2'b11, 32'h3, 32'h2));
    drain_pipeline();
    check(solve_starts == 2 && !start_seen_complete, "step 2 has no solution");
    expect_counts(2, 1, 3, 27, 2, "step 2");

    // STEP 3: A PARTLY RESENT BLOCK IS NOT USED

    step_checked(1'b1, 1'b0, "step 3");
    send_block(0, '{0, 1}, 1'b1);
    drain_pipeline();
    check(tiles_complete, "tile 0 complete again");
    step_checked(1'b0, 1'b0, "step 4");
    send_block(0, rows_first, 1'b0);
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h0));
    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b0, 2'b11, 32'h3, 32'h2));
    drain_pipeline();
    check(solve_starts == 3 && !start_seen_complete, "step 4 with a partial block has no solution");

    // STEP 5: A BEAT TOGETHER WITH STEP_START BELONGS TO THE NEW STEP

    step_start  = 1'b1;
    step_parity = 1'b1;
    xin_valid   = 1'b1;
    xin_data    = make_beat(IMPEDANCE, 0, 1, 0, 1'b1, 2'b11, z(0, 1, 1), z(0, 1, 0));
    tick();
    step_start = 1'b0;
    xin_valid  = 1'b0;
    send_block(0, rows_first, 1'b1);
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b1, 2'b11, 32'h1, 32'h0));
    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b1, 2'b11, 32'h3, 32'h2));
    drain_pipeline();
    check(solve_starts == 4 && start_seen_complete, "step 5 complete with the beat at step_start");
    expect_counts(2, 1, 3, 51, 2, "step 5");

    // INCIDENCE WRITE CLEARS ITS TILE

    enable = 1'b0;
    tick(2);
    write_entry(1, 3, 1'b1, 1, 1'b1);
    tick(4);
    enable = 1'b1;
    step_checked(1'b0, 1'b0, "step 6");
    check(!tiles_complete, "tile 1 cleared by its incidence write");
    send_block(1, rows_tile1, 1'b0);
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h0));
    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b0, 2'b11, 32'h3, 32'h2));
    drain_pipeline();
    check(solve_starts == 5 && start_seen_complete, "step 6 complete after tile 1 resent");

    // LAST ENTRY OF A BLOCK RIGHT BEFORE THE LAST VOLTAGE

    step_checked(1'b1, 1'b0, "step 7");
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b1, 2'b11, 32'h1, 32'h0));
    beat(make_beat(IMPEDANCE, 1, 2, 1, 1'b1, 2'b11, z(1, 2, 3), z(1, 2, 2)));
    beat(make_beat(IMPEDANCE, 1, 3, 1, 1'b1, 2'b11, z(1, 3, 3), z(1, 3, 2)));
    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b1, 2'b11, 32'h3, 32'h2));
    drain_pipeline();
    check(solve_starts == 6 && start_seen_complete, "step 7 sees the entry before its last voltage");
    step_checked(1'b0, 1'b0, "step 8");
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h0));
    beat(make_beat(IMPEDANCE, 1, 2, 1, 1'b0, 2'b11, z(1, 2, 3), z(1, 2, 2)));
    beat(make_beat(VOLTAGE, 1, 2, 0, 1'b0, 2'b11, 32'h3, 32'h2));
    beat(make_beat(IMPEDANCE, 1, 3, 1, 1'b0, 2'b11, z(1, 3, 3), z(1, 3, 2)));
    drain_pipeline();
    check(solve_starts == 7 && !start_seen_complete, "step 8 misses the entry after its last voltage");
    expect_counts(3, 1, 3, 63, 2, "entry after the last voltage is late");

    // OVERRUN IN COLLECT

    step_checked(1'b1, 1'b0, "step 9");
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b1, 2'b11, 32'h1, 32'h0));
    step_checked(1'b0, 1'b0, "step 10");
    beat(make_beat(VOLTAGE, 0, 0, 0, 1'b0, 2'b11, 32'h1, 32'h0));
    drain_pipeline();
    expect_counts(3, 1, 3, 63, 2, "voltage after an overrun is not a repeat");

    // NO PORT MAPPED

    enable = 1'b0;
    tick(2);
    link_count = 6'd1;
    write_entry(0, 0, 1'b0, 0, 1'b0);
    write_entry(1, 2, 1'b0, 0, 1'b0);
    tick(4);
    enable = 1'b1;
    step_checked(1'b1, 1'b1, "step 11 with no mapped port");
    check(solve_starts == 8 && start_seen_complete, "step 11 solves at once");
    beat(make_beat(IMPEDANCE, 0, 1, 0, 1'b1, 2'b11, 32'h1, 32'h0));
    drain_pipeline();
    expect_counts(4, 1, 3, 63, 2, "impedance in a step that solved at once");

    // RESET

    rst = 1'b1;
    tick();
    rst = 1'b0;
    tick(4);
    check(entry_valid == '0 && end_valid == '0, "reset clears the table");
    check(!step_open, "reset closes the step");

    if (errors == 0)
      $display("PASS ifs_xin");
    else
      $display("FAIL ifs_xin: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL ifs_xin: watchdog");
    $finish;
  end

endmodule
