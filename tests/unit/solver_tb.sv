// Engine bench: loads a case, runs its steps on ifs_solver and compares x bit for bit.
module solver_tb;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int HEADER = 4 + 64 + 4 + 1024;
  localparam int STEP   = 4 + 128 + 1024 + 32;
  localparam int WORDS  = HEADER + 8 * STEP;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT

  logic                  enable;
  logic [5:0]            link_count;
  logic                  config_write;
  logic                  win_req;
  logic                  win_we;
  logic                  win_tile;
  logic [9:0]            win_index;
  logic [31:0]           win_wdata;
  logic                  win_ack;
  logic [31:0]           win_rdata;
  logic                  step_begin;
  logic                  collect_done;
  logic                  tiles_complete;
  logic                  imp_stored;
  logic                  step_open;
  logic                  solve_started;
  logic [3:0]            vin_we;
  logic [3:0][4:0]       vin_addr;
  logic [3:0][31:0]      vin_data;
  logic [3:0]            tin_we;
  logic [3:0][7:0]       tin_addr;
  logic [3:0][31:0]      tin_data;
  logic [31:0][1:0]      end_valid;
  logic [31:0][1:0][6:0] end_index;
  logic [127:0]          entry_negative;
  logic                  drain_go;
  logic                  drain_empty;
  logic                  drain_done;
  logic                  abandon;
  logic                  x_rd;
  logic [4:0]            x_link;
  logic [31:0]           x_value;
  logic                  busy;
  logic                  factor_valid;
  logic                  factor_current;
  logic                  ev_pivot_error;
  logic [4:0]            pivot_row;
  logic                  ev_no_solution;
  logic                  ev_overrun;

  ifs_solver #(
    .LANES (4)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .enable         (enable),
    .link_count     (link_count),
    .config_write   (config_write),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_tile       (win_tile),
    .win_index      (win_index),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .step_begin     (step_begin),
    .collect_done   (collect_done),
    .tiles_complete (tiles_complete),
    .imp_stored     (imp_stored),
    .step_open      (step_open),
    .solve_started  (solve_started),
    .vin_we         (vin_we),
    .vin_addr       (vin_addr),
    .vin_data       (vin_data),
    .tin_we         (tin_we),
    .tin_addr       (tin_addr),
    .tin_data       (tin_data),
    .end_valid      (end_valid),
    .end_index      (end_index),
    .entry_negative (entry_negative),
    .drain_go       (drain_go),
    .drain_empty    (drain_empty),
    .drain_done     (drain_done),
    .drain_ended    (drain_done),
    .abandon        (abandon),
    .x_rd           (x_rd),
    .x_link         (x_link),
    .x_value        (x_value),
    .busy           (busy),
    .factor_valid   (factor_valid),
    .factor_current (factor_current),
    .ev_pivot_error (ev_pivot_error),
    .pivot_row      (pivot_row),
    .ev_no_solution (ev_no_solution),
    .ev_overrun     (ev_overrun)
  );

  // CASE

  logic [31:0] data [WORDS];
  int          n;
  int          steps;
  int          errors = 0;
  int          cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic window_write(input logic tile, input int index, input logic [31:0] value);
    win_req   = 1'b1;
    win_we    = 1'b1;
    win_tile  = tile;
    win_index = 10'(index);
    win_wdata = value;
    tick();
    win_req = 1'b0;
    while (!win_ack)
      tick();
    tick();
  endtask

  task automatic window_read(input logic tile, input int index, output logic [31:0] value);
    win_req   = 1'b1;
    win_we    = 1'b0;
    win_tile  = tile;
    win_index = 10'(index);
    tick();
    win_req = 1'b0;
    while (!win_ack)
      tick();
    value = win_rdata;
    tick();
  endtask

  // tile blocks through the exchange input's ports, one per bank and cycle
  task automatic write_blocks(input int base);
    for (int t = 0; t < 16; t++)
      for (int p = 0; p < 8; p++)
        for (int qh = 0; qh < 4; qh++) begin
          tin_we = '0;
          for (int parity = 0; parity < 2; parity++) begin
            int q;
            int bank;
            q    = 2 * qh + parity;
            bank = 2 * (t % 2) + parity;
            tin_we[bank]   = 1'b1;
            tin_addr[bank] = 8'(32 * (t / 2) + 4 * p + qh);
            tin_data[bank] = data[base + 64 * t + 8 * p + q];
          end
          tick();
        end
    tin_we = '0;
  endtask

  // As the exchange input does, both ports of a parity carry the value.
  task automatic write_voltages(input int base);
    for (int t = 0; t < 16; t++)
      for (int ph = 0; ph < 4; ph++) begin
        vin_we = '0;
        for (int parity = 0; parity < 2; parity++) begin
          int bank;
          bank = 2 * (t % 2) + parity;
          vin_we[bank]       = 1'b1;
          vin_addr[bank]     = 5'(4 * (t / 2) + ph);
          vin_data[bank]     = data[base + 8 * t + 2 * ph + parity];
          vin_data[bank ^ 2] = data[base + 8 * t + 2 * ph + parity];
        end
        tick();
      end
    vin_we = '0;
  endtask

  // RUN

  string path;
  int    solve_most = 0;
  int    switch_most = 0;

  initial begin
    enable         = 1'b0;
    config_write   = 1'b0;
    win_req        = 1'b0;
    win_we         = 1'b0;
    win_tile       = 1'b0;
    win_index      = '0;
    win_wdata      = '0;
    step_begin     = 1'b0;
    collect_done   = 1'b0;
    tiles_complete = 1'b0;
    imp_stored     = 1'b0;
    vin_we         = '0;
    vin_addr       = '0;
    vin_data       = '0;
    tin_we         = '0;
    tin_addr       = '0;
    tin_data       = '0;
    drain_done     = 1'b0;
    x_rd           = 1'b0;
    x_link         = '0;
    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL no +case=FILE");
      $finish;
    end
    $readmemh(path, data);
    n     = int'(data[0]);
    steps = int'(data[1]);
    link_count = 6'(n);
    for (int l = 0; l < 32; l++)
      for (int e = 0; e < 2; e++) begin
        end_valid[l][e] = data[4 + 2 * l + e][7];
        end_index[l][e] = data[4 + 2 * l + e][6:0];
      end
    entry_negative = {data[71], data[70], data[69], data[68]};

    tick(4);
    rst = 1'b0;
    tick(12);

    // base matrix through the window, and a check of one entry read back
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 32; j++)
        if (i < n && j < n)
          window_write(1'b0, 32 * i + j, data[72 + 32 * i + j]);
    begin
      logic [31:0] back;
      window_read(1'b0, 32 * (n - 1), back);
      if (back !== data[72 + 32 * (n - 1)]) begin
        $display("FAIL window read back %08x, wrote %08x", back, data[72 + 32 * (n - 1)]);
        errors++;
      end
    end
    config_write = 1'b1;
    tick();
    config_write = 1'b0;
    enable = 1'b1;
    tick(2);

    for (int s = 0; s < steps; s++) begin
      int  base;
      int  start;
      int  cycles;
      logic switching;
      logic pivot_seen;
      int   pivot_at;
      base      = HEADER + s * STEP;
      switching = data[base][0];

      step_begin = 1'b1;
      tick();
      step_begin   = 1'b0;
      collect_done = 1'b0;
      if (switching) begin
        write_blocks(base + 4 + 128);
        imp_stored = 1'b1;
        tick();
        imp_stored = 1'b0;
      end
      write_voltages(base + 4);
      collect_done   = 1'b1;
      tiles_complete = 1'b1;

      pivot_seen = 1'b0;
      pivot_at   = 0;
      while (!solve_started)
        tick();
      start = cycle;
      while (!drain_go) begin
        if (ev_pivot_error) begin
          pivot_seen = 1'b1;
          pivot_at   = int'(pivot_row);
        end
        tick();
        if (cycle - start > 20000) begin
          $display("FAIL step %0d: no drain after %0d cycles", s, cycle - start);
          $finish;
        end
      end
      cycles = cycle - start;

      if (data[base + 2] != 32'hFFFF_FFFF) begin
        if (!pivot_seen || pivot_at != int'(data[base + 2])) begin
          $display("FAIL step %0d: pivot error %0d at row %0d, expected row %0d", s, pivot_seen, pivot_at,
                   data[base + 2]);
          errors++;
        end
      end else if (pivot_seen) begin
        $display("FAIL step %0d: unexpected pivot error at row %0d", s, pivot_at);
        errors++;
      end

      if (data[base + 1] == 32'd1) begin
        if (!drain_empty) begin
          $display("FAIL step %0d: expected no solution", s);
          errors++;
        end
      end else begin
        if (drain_empty) begin
          $display("FAIL step %0d: no solution", s);
          errors++;
        end
        tick();
        for (int i = 0; i < n; i++) begin
          x_rd   = 1'b1;
          x_link = 5'(i);
          tick();
          x_rd = 1'b0;
          tick();
          if (x_value !== data[base + 4 + 128 + 1024 + i]) begin
            $display("FAIL step %0d: x(%0d) = %08x, expected %08x", s, i, x_value,
                     data[base + 4 + 128 + 1024 + i]);
            errors++;
          end
        end
        if (switching || data[base + 2] != 32'hFFFF_FFFF) begin
          if (cycles > switch_most)
            switch_most = cycles;
        end else if (cycles > solve_most) begin
          solve_most = cycles;
        end
      end
      $display("step %0d: %s, %0d engine cycles from solve start to x written",
               s, data[base + 1] == 32'd1 ? "no solution" : data[base + 2] != 32'hFFFF_FFFF ? "aborted factor"
                  : switching ? "switching" : "no switching", cycles);

      drain_done = 1'b1;
      tick();
      drain_done = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 16 && busy; wait_cycles++)
        tick();
      if (busy) begin
        $display("FAIL step %0d: busy after the drain", s);
        errors++;
      end
    end

    $display("ENGINE n=%0d: largest no-switching %0d, largest switching %0d", n, solve_most, switch_most);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
