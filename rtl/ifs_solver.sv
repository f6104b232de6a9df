// Solver engine of the block, whose x_value follows x_rd by X_LATENCY = 2 cycles.
module ifs_solver #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [5:0]            link_count,
  input  logic                  config_write,
  input  logic                  win_req,
  input  logic                  win_we,
  input  logic                  win_tile,
  input  logic [9:0]            win_index,
  input  logic [31:0]           win_wdata,
  output logic                  win_ack,
  output logic [31:0]           win_rdata,
  input  logic                  step_begin,
  input  logic                  collect_done,
  input  logic                  tiles_complete,
  input  logic                  imp_stored,
  output logic                  step_open,
  output logic                  solve_started,
  input  logic [3:0]            vin_we,
  input  logic [3:0][4:0]       vin_addr,
  input  logic [3:0][31:0]      vin_data,
  input  logic [3:0]            tin_we,
  input  logic [3:0][7:0]       tin_addr,
  input  logic [3:0][31:0]      tin_data,
  input  logic [31:0][1:0]      end_valid,
  input  logic [31:0][1:0][6:0] end_index,
  input  logic [127:0]          entry_negative,
  output logic                  drain_go,
  output logic                  drain_empty,
  input  logic                  drain_done,
  input  logic                  drain_ended,
  output logic                  abandon,
  input  logic                  x_rd,
  input  logic [4:0]            x_link,
  output logic [31:0]           x_value,
  output logic                  busy,
  output logic                  factor_valid,
  output logic                  factor_current,
  output logic                  ev_pivot_error,
  output logic [4:0]            pivot_row,
  output logic                  ev_no_solution,
  output logic                  ev_overrun
);

  localparam int X_LATENCY = 2;                  // the two drain read registers below
  localparam int COLS      = (32 + LANES - 1) / LANES;
  localparam int RB        = $clog2(LANES);
  localparam int WB        = $clog2(LANES * COLS);

  // SEQUENCER

  logic                       clear;
  logic                       factor_clear;
  logic                       factor_load;
  logic                       load_clear;
  logic                       factor_start;
  logic                       rhs_start;
  logic                       solve_start;
  logic [2:0]                 slot;
  logic                       own_bank;
  logic                       factor_set;
  logic [LANES-1:0][1:0]      step_active;
  logic [LANES-1:0][1:0][3:0] step_block;
  logic [LANES-1:0][1:0][5:0] step_code;
  logic [LANES-1:0][6:0]      sweep_code;
  logic [LANES-1:0][3:0]      blocks_done;
  logic [LANES-1:0]           sweep_done;
  logic [LANES-1:0]           quiet;
  logic [1:0][5:0]            step_min;
  logic [6:0]                 sweep_min;
  logic [3:0]                 blocks_min;
  logic                       diag_valid;
  logic [31:0]                diag_value;
  logic                       recip_in_valid;
  logic [31:0]                recip_in;
  logic                       recip_out_valid;
  logic [31:0]                recip_out;
  logic                       recip_valid;
  logic [4:0]                 recip_pivot;
  logic [31:0]                recip_value;

  ifs_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .link_count      (link_count),
    .config_write    (config_write),
    .step_begin      (step_begin),
    .collect_done    (collect_done),
    .tiles_complete  (tiles_complete),
    .imp_stored      (imp_stored),
    .step_open       (step_open),
    .solve_started   (solve_started),
    .drain_go        (drain_go),
    .drain_empty     (drain_empty),
    .drain_done      (drain_done),
    .drain_ended     (drain_ended),
    .abandon         (abandon),
    .busy            (busy),
    .factor_valid    (factor_valid),
    .factor_current  (factor_current),
    .ev_pivot_error  (ev_pivot_error),
    .pivot_row       (pivot_row),
    .ev_no_solution  (ev_no_solution),
    .ev_overrun      (ev_overrun),
    .clear           (clear),
    .factor_clear    (factor_clear),
    .factor_load     (factor_load),
    .load_clear      (load_clear),
    .factor_start    (factor_start),
    .rhs_start       (rhs_start),
    .solve_start     (solve_start),
    .slot            (slot),
    .own_bank        (own_bank),
    .factor_set      (factor_set),
    .step_active     (step_active),
    .step_block      (step_block),
    .step_code       (step_code),
    .sweep_code      (sweep_code),
    .blocks_done     (blocks_done),
    .sweep_done      (sweep_done),
    .quiet           (quiet),
    .step_min        (step_min),
    .sweep_min       (sweep_min),
    .blocks_min      (blocks_min),
    .diag_valid      (diag_valid),
    .diag_value      (diag_value),
    .recip_in_valid  (recip_in_valid),
    .recip_in        (recip_in),
    .recip_out_valid (recip_out_valid),
    .recip_out       (recip_out),
    .recip_valid     (recip_valid),
    .recip_pivot     (recip_pivot),
    .recip_value     (recip_value)
  );

  ifs_recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (recip_in_valid),
    .d         (recip_in),
    .out_valid (recip_out_valid),
    .r         (recip_out)
  );

  // ASSEMBLY

  logic [LANES-1:0]   asm_ready;
  logic [LANES-1:0]   asm_idle;
  logic [LANES-1:0][LANES-1:0][3:0] asm_loaded;
  logic [LANES-1:0]   asm_deliver;
  logic [WB-1:0]      asm_word;
  logic               asm_negative;
  logic [31:0]        asm_value;
  logic [3:0]         asm_current;
  logic [3:0]         asm_finished;
  logic [LANES-1:0]   asm_rows;
  logic               tile_ce;
  logic [1:0]         tile_bank;
  logic [7:0]         tile_addr;
  logic [31:0]        tile_rdata;

  ifs_assemble #(
    .LANES (LANES)
  ) u_assemble (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear || factor_clear || factor_load),
    .start            (factor_start),
    .link_count       (link_count),
    .end_valid        (end_valid),
    .end_index        (end_index),
    .entry_negative   (entry_negative),
    .lane_ready       (asm_ready),
    .lane_idle        (asm_idle),
    .lane_loaded      (asm_loaded),
    .deliver          (asm_deliver),
    .deliver_word     (asm_word),
    .deliver_negative (asm_negative),
    .deliver_value    (asm_value),
    .current          (asm_current),
    .finished         (asm_finished),
    .rows_complete    (asm_rows),
    .tile_ce          (tile_ce),
    .tile_bank        (tile_bank),
    .tile_addr        (tile_addr),
    .tile_rdata       (tile_rdata)
  );

  // LANES

  logic [LANES-1:0]         factor_ce;
  logic [LANES-1:0]         factor_we;
  logic [LANES-1:0][7:0]    factor_addr;
  logic [LANES-1:0][31:0]   factor_wdata;
  logic [LANES-1:0][31:0]   factor_rdata;
  logic [LANES-1:0]         base_ce;
  logic [LANES-1:0][7:0]    base_addr;
  logic [LANES-1:0][31:0]   base_rdata;
  logic [LANES-1:0]         vector_ce;
  logic [LANES-1:0][7:0]    vector_addr;
  logic [LANES-1:0][31:0]   vector_rdata;
  logic [LANES-1:0][31:0]   out_value;
  logic [LANES-1:0]         out_mult;
  logic [LANES-1:0]         out_context;
  logic [LANES-1:0][RB-1:0] out_row;
  logic [LANES-1:0][5:0]    out_step;
  logic [LANES-1:0]         out_diag;
  logic [LANES-1:0]         out_bus;
  logic [LANES-1:0][6:0]    out_index;
  logic [LANES-1:0][31:0]   x_data;
  logic [2:0]               x_row;

  logic [1:0]               mult_valid;
  logic [1:0][RB-1:0]       mult_row;
  logic [1:0][5:0]          mult_step;
  logic [1:0][31:0]         mult_value;
  logic                     bus_valid;
  logic [6:0]               bus_index;
  logic [31:0]              bus_value;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ifs_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .clear          (clear),
      .factor_clear   (factor_clear),
      .link_count     (link_count),
      .factor_load    (factor_load),
      .load_clear     (load_clear),
      .factor_start   (factor_start),
      .rhs_start      (rhs_start),
      .solve_start    (solve_start),
      .slot           (slot),
      .end_valid      (end_valid),
      .end_index      (end_index),
      .entry_negative (entry_negative),
      .step_min       (step_min),
      .sweep_min      (sweep_min),
      .blocks_min     (blocks_min),
      .step_active    (step_active[l]),
      .step_block     (step_block[l]),
      .step_code      (step_code[l]),
      .sweep_code     (sweep_code[l]),
      .blocks_done    (blocks_done[l]),
      .sweep_done     (sweep_done[l]),
      .quiet          (quiet[l]),
      .asm_valid      (asm_deliver[l]),
      .asm_word       (asm_word),
      .asm_negative   (asm_negative),
      .asm_value      (asm_value),
      .asm_finished   (asm_finished),
      .asm_current    (asm_current),
      .asm_rows       (asm_rows),
      .asm_ready      (asm_ready[l]),
      .asm_idle       (asm_idle[l]),
      .asm_loaded     (asm_loaded[l]),
      .mult_valid     (mult_valid),
      .mult_row       (mult_row),
      .mult_step      (mult_step),
      .mult_value     (mult_value),
      .recip_valid    (recip_valid),
      .recip_pivot    (recip_pivot),
      .recip_value    (recip_value),
      .bus_valid      (bus_valid),
      .bus_index      (bus_index),
      .bus_value      (bus_value),
      .out_value      (out_value[l]),
      .out_mult       (out_mult[l]),
      .out_context    (out_context[l]),
      .out_row        (out_row[l]),
      .out_step       (out_step[l]),
      .out_diag       (out_diag[l]),
      .out_bus        (out_bus[l]),
      .out_index      (out_index[l]),
      .factor_rdata   (factor_rdata[l]),
      .base_rdata     (base_rdata[l]),
      .vector_rdata   (vector_rdata[l]),
      .factor_ce      (factor_ce[l]),
      .factor_we      (factor_we[l]),
      .factor_addr    (factor_addr[l]),
      .factor_wdata   (factor_wdata[l]),
      .base_ce        (base_ce[l]),
      .base_addr      (base_addr[l]),
      .vector_ce      (vector_ce[l]),
      .vector_addr    (vector_addr[l]),
      .x_row          (x_row),
      .x_data         (x_data[l])
    );
  end

  // BROADCASTS

  // At most one lane drives each bus in a cycle: a multiplier bus per context,
  // the pivot bus and the substitution bus. The multiplier and pivot buses are
  // registered; the substitution bus reaches the lanes in the cycle its result
  // leaves the FMA, which gives the seven-cycle recurrence.
  always_comb begin
    bus_valid = 1'b0;
    bus_index = '0;
    bus_value = '0;
    for (int l = 0; l < LANES; l++)
      if (out_bus[l]) begin
        bus_valid = 1'b1;
        bus_index = bus_index | out_index[l];
        bus_value = bus_value | out_value[l];
      end
  end

  // A second driver would merge two values on a bus.
  always @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(out_mult & out_context));
      assert ($onehot0(out_mult & ~out_context));
      assert ($onehot0(out_diag));
      assert ($onehot0(out_bus));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mult_valid <= '0;
      diag_valid <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++)
        mult_valid[c] <= |(out_mult & (c == 1 ? out_context : ~out_context));
      diag_valid <= |out_diag;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [RB-1:0] row;
      logic [5:0]    step;
      logic [31:0]   value;
      row   = '0;
      step  = '0;
      value = '0;
      for (int l = 0; l < LANES; l++)
        if (out_mult[l] && out_context[l] == 1'(c)) begin
          row   = row | out_row[l];
          step  = step | out_step[l];
          value = value | out_value[l];
        end
      mult_row[c]   <= row;
      mult_step[c]  <= step;
      mult_value[c] <= value;
    end
    diag_value <= '0;
    for (int l = 0; l < LANES; l++)
      if (out_diag[l])
        diag_value <= out_value[l];
  end

  // BANKS

  ifs_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot         (slot),
    .own_bank     (own_bank),
    .factor_set   (factor_set),
    .factor_ce    (factor_ce),
    .factor_we    (factor_we),
    .factor_addr  (factor_addr),
    .factor_wdata (factor_wdata),
    .factor_rdata (factor_rdata),
    .base_ce      (base_ce),
    .base_addr    (base_addr),
    .base_rdata   (base_rdata),
    .vector_ce    (vector_ce),
    .vector_addr  (vector_addr),
    .vector_rdata (vector_rdata),
    .tile_ce      (tile_ce),
    .tile_bank    (tile_bank),
    .tile_addr    (tile_addr),
    .tile_rdata   (tile_rdata),
    .vin_we       (vin_we),
    .vin_addr     (vin_addr),
    .vin_data     (vin_data),
    .tin_we       (tin_we),
    .tin_addr     (tin_addr),
    .tin_data     (tin_data),
    .win_req      (win_req),
    .win_we       (win_we),
    .win_tile     (win_tile),
    .win_index    (win_index),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata)
  );

  // DRAIN READS

  // x(i) is element i div LANES of lane lane(i)'s vector registers. The link
  // is registered, then the value, which makes X_LATENCY; more stages delay
  // the link.
  logic [X_LATENCY-2:0][4:0] link_delay;
  logic [4:0]                read_link;
  logic [2:0]                read_lane;

  always_ff @(posedge clk) begin
    if (x_rd)
      link_delay[0] <= x_link;
    for (int s = 1; s < X_LATENCY - 1; s++)
      link_delay[s] <= link_delay[s - 1];
  end

  assign read_link = link_delay[X_LATENCY-2];

  always_comb begin
    logic [4:0] position;
    position  = 5'(read_link % LANES);
    read_lane = (32'(read_link) / LANES) % 2 == 1 ? 3'(LANES - 1 - position) : 3'(position);
    x_row     = 3'(32'(read_link) / LANES);
  end

  always_ff @(posedge clk) begin
    x_value <= x_data[read_lane];
  end

endmodule
