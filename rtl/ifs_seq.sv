// Step phases, factor flags and pivots of the solver, and the coordination of its lanes.
module ifs_seq #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        enable,
  input  logic [5:0]                  link_count,
  input  logic                        config_write,

  // step control
  input  logic                        step_begin,
  input  logic                        collect_done,
  input  logic                        tiles_complete,
  input  logic                        imp_stored,
  output logic                        step_open,
  output logic                        solve_started,
  output logic                        drain_go,
  output logic                        drain_empty,
  input  logic                        drain_done,
  input  logic                        drain_ended,
  output logic                        abandon,

  // status
  output logic                        busy,
  output logic                        factor_valid,
  output logic                        factor_current,
  output logic                        ev_pivot_error,
  output logic [4:0]                  pivot_row,
  output logic                        ev_no_solution,
  output logic                        ev_overrun,

  // lanes
  output logic                        clear,
  output logic                        factor_clear,
  output logic                        factor_load,  // lane contexts of a factor start
  output logic                        load_clear,   // and end without a factor
  output logic                        factor_start,
  output logic                        rhs_start,
  output logic                        solve_start,
  output logic [2:0]                  slot,
  output logic                        own_bank,
  output logic                        factor_set,
  input  logic [LANES-1:0][1:0]       step_active,
  input  logic [LANES-1:0][1:0][3:0]  step_block,
  input  logic [LANES-1:0][1:0][5:0]  step_code,
  input  logic [LANES-1:0][6:0]       sweep_code,
  input  logic [LANES-1:0][3:0]       blocks_done,
  input  logic [LANES-1:0]            sweep_done,
  input  logic [LANES-1:0]            quiet,
  output logic [1:0][5:0]             step_min,
  output logic [6:0]                  sweep_min,
  output logic [3:0]                  blocks_min,

  // pivots
  input  logic                        diag_valid,
  input  logic [31:0]                 diag_value,
  output logic                        recip_in_valid,
  output logic [31:0]                 recip_in,
  input  logic                        recip_out_valid,
  input  logic [31:0]                 recip_out,
  output logic                        recip_valid,
  output logic [4:0]                  recip_pivot,
  output logic [31:0]                 recip_value
);

  // TIME SLOT

  always_ff @(posedge clk) begin
    if (rst)
      slot <= '0;
    else
      slot <= slot == 3'(LANES - 1) ? '0 : slot + 1'b1;
  end

  // PHASES

  typedef enum logic [2:0] {IDLE, COLLECT, FACTOR, SOLVE, DRAIN, DONE} phase_t;

  phase_t     phase;
  logic [1:0] settle;                            // cycles since step_begin, up to 3
  logic [3:0] flush;                             // cycles until an abandoned step's pipelines are empty
  logic       drain_tail;                        // an ended drain's step_done is still to come
  logic       inuse;                             // factor set that holds the factor in use
  logic       lanes_done;
  logic       factor_done;
  logic       aborted;
  logic [3:0] blocks;
  logic       enable_seen;
  logic [1:0] factor_age;                        // the lanes' block counts lag the start by three cycles
  logic       start_solve;
  logic       prepared;                          // the collect phase has started lane contexts
  logic       prepare;

  always_ff @(posedge clk) begin
    if (rst || start_solve)
      factor_age <= '0;
    else if (factor_age != 2'd3)
      factor_age <= factor_age + 1'b1;
  end

  always_ff @(posedge clk) begin
    blocks <= 4'((32'(link_count) + LANES - 1) / LANES);
  end

  assign lanes_done  = &sweep_done && &quiet;
  assign factor_done = blocks_min == blocks && &quiet && factor_age == 2'd3;
  assign step_open   = phase != IDLE;
  assign busy        = phase == FACTOR || phase == SOLVE || phase == DRAIN || flush != '0 || drain_tail;
  assign own_bank    = phase == SOLVE;
  // A lane's bank request is registered, so a store granted in the cycle
  // before an abandon is presented in the cycle after it. The set being built
  // stays selected for that cycle to keep the store out of the set in use.
  logic factor_leaving;

  assign factor_set = phase == FACTOR || factor_leaving ? ~inuse : inuse;

  logic overrun;
  logic disable_now;
  logic running;
  logic ended;

  assign ended   = phase == DONE || (phase == DRAIN && drain_ended);
  assign running = phase == FACTOR || phase == SOLVE || (phase == DRAIN && !drain_ended);

  assign overrun     = step_begin && (phase == COLLECT || running);
  assign disable_now = enable_seen && !enable && phase != IDLE;
  // Every step starts the lanes' contexts on blocks 0 and 1 in its collect
  // phase, once an abandoned step's flush has ended, because a factor may
  // turn out to be needed as late as the last impedance beat. The base loads
  // then go on while the beats arrive. The solve starts a cycle after the
  // contexts at the earliest, so that the assembler's clear on factor_load
  // never meets its start.
  assign prepare     = phase == COLLECT && settle == 2'd3 && flush == '0 && !prepared;
  assign start_solve = phase == COLLECT && settle == 2'd3 && collect_done && flush == '0 && prepared;

  always_ff @(posedge clk) begin
    if (rst)
      enable_seen <= 1'b0;
    else
      enable_seen <= enable;
  end

  always_ff @(posedge clk) begin
    if (rst || drain_done)
      drain_tail <= 1'b0;
    else if ((step_begin || disable_now) && phase == DRAIN && drain_ended)
      drain_tail <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      factor_leaving <= 1'b0;
    else
      factor_leaving <= phase == FACTOR && (disable_now || step_begin);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= IDLE;
      settle         <= '0;
      flush          <= '0;
      solve_started  <= 1'b0;
      drain_go       <= 1'b0;
      drain_empty    <= 1'b0;
      abandon        <= 1'b0;
      clear          <= 1'b0;
      factor_load    <= 1'b0;
      load_clear     <= 1'b0;
      prepared       <= 1'b0;
      factor_start   <= 1'b0;
      rhs_start      <= 1'b0;
      solve_start    <= 1'b0;
      ev_overrun     <= 1'b0;
      ev_no_solution <= 1'b0;
    end else begin
      drain_go       <= 1'b0;
      drain_empty    <= 1'b0;
      abandon        <= 1'b0;
      clear          <= 1'b0;
      factor_load    <= 1'b0;
      load_clear     <= 1'b0;
      factor_start   <= 1'b0;
      rhs_start      <= 1'b0;
      solve_start    <= 1'b0;
      ev_overrun     <= 1'b0;
      ev_no_solution <= 1'b0;
      if (flush != '0)
        flush <= flush - 1'b1;
      if (settle != 2'd3)
        settle <= settle + 1'b1;

      // The contexts that a collect phase started have only read base words,
      // so they end without the flush.
      if (disable_now) begin
        phase         <= IDLE;
        solve_started <= 1'b0;
        abandon       <= !ended;
        prepared      <= 1'b0;
        load_clear    <= prepared;
        if (running) begin
          clear <= 1'b1;
          flush <= 4'd12;
        end
      end else if (step_begin) begin
        phase         <= COLLECT;
        settle        <= '0;
        solve_started <= 1'b0;
        prepared      <= 1'b0;
        load_clear    <= prepared;
        if (overrun) begin
          ev_overrun <= 1'b1;
          abandon    <= 1'b1;
        end
        if (running) begin
          clear <= 1'b1;
          flush <= 4'd12;
        end
      end else begin
        unique case (phase)
          COLLECT:
            if (start_solve) begin
              solve_started <= 1'b1;
              prepared      <= 1'b0;
              if (!tiles_complete) begin
                ev_no_solution <= 1'b1;
                drain_go       <= 1'b1;
                drain_empty    <= 1'b1;
                load_clear     <= 1'b1;
                phase          <= DRAIN;
              end else if (factor_current) begin
                rhs_start   <= 1'b1;
                solve_start <= 1'b1;
                load_clear  <= 1'b1;
                phase       <= SOLVE;
              end else begin
                rhs_start    <= 1'b1;
                factor_start <= 1'b1;
                phase        <= FACTOR;
              end
            end else if (prepare) begin
              factor_load <= 1'b1;
              prepared    <= 1'b1;
            end
          FACTOR:
            if (aborted) begin
              // the aborted factor's bank writes are over before the set changes
              if (factor_valid) begin
                if (flush == '0 && !factor_clear) begin
                  solve_start <= 1'b1;
                  phase       <= SOLVE;
                end
              end else begin
                ev_no_solution <= 1'b1;
                drain_go       <= 1'b1;
                drain_empty    <= 1'b1;
                phase          <= DRAIN;
              end
            end else if (factor_done) begin
              solve_start <= 1'b1;
              phase       <= SOLVE;
            end
          SOLVE:
            if (lanes_done && !solve_start) begin
              drain_go <= 1'b1;
              phase    <= DRAIN;
            end
          DRAIN:
            if (drain_done)
              phase <= DONE;
          default: ;
        endcase
      end
    end
  end

  // FACTOR FLAGS

  // A finished factor becomes the one in use; an aborted or discarded one
  // leaves it in place.
  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid   <= 1'b0;
      factor_current <= 1'b0;
      inuse          <= 1'b0;
    end else begin
      if (phase == FACTOR && !aborted && factor_done && !step_begin && !disable_now) begin
        factor_valid   <= 1'b1;
        factor_current <= 1'b1;
        inuse          <= ~inuse;
      end
      if (imp_stored)
        factor_current <= 1'b0;
      if (config_write) begin
        factor_valid   <= 1'b0;
        factor_current <= 1'b0;
      end
    end
  end

  // PIVOTS

  // Pivots reach the reciprocal unit in order, each after the last one's
  // reciprocal has been sent to the lanes. The pivot goes to the unit straight
  // from the registered diagonal bus, and its reciprocal to the lanes straight
  // from the unit's output, because this path is the factor's recurrence.
  logic [4:0]  pivot;
  logic [31:23] held_pivot;                      // sign and exponent
  logic        accepted;
  logic        taking;

  assign taking         = phase == FACTOR && !aborted;
  assign recip_in_valid = diag_valid && taking;
  assign recip_in       = diag_value;
  assign accepted       = !held_pivot[31] && held_pivot[30:23] >= 8'd1 && held_pivot[30:23] <= 8'd252;
  assign recip_valid    = recip_out_valid && taking && accepted;
  assign recip_pivot    = pivot;
  assign recip_value    = recip_out;

  always_ff @(posedge clk) begin
    if (diag_valid)
      held_pivot <= diag_value[31:23];
  end

  always_ff @(posedge clk) begin
    if (rst || clear || start_solve) begin
      pivot          <= '0;
      aborted        <= 1'b0;
      factor_clear   <= 1'b0;
      ev_pivot_error <= 1'b0;
    end else begin
      factor_clear   <= 1'b0;
      ev_pivot_error <= 1'b0;
      if (recip_out_valid && taking) begin
        if (accepted) begin
          pivot <= pivot + 1'b1;
        end else begin
          aborted        <= 1'b1;
          factor_clear   <= 1'b1;
          ev_pivot_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pivot_row <= '0;
    else if (recip_out_valid && phase == FACTOR && !aborted && !accepted)
      pivot_row <= pivot;
  end

  // LANE COORDINATION

  // Per context, the lowest step among the lanes that hold its oldest block.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [3:0] oldest;
      logic [5:0] low;
      oldest = 4'd15;
      for (int l = 0; l < LANES; l++)
        if (step_active[l][c] && step_block[l][c] < oldest)
          oldest = step_block[l][c];
      low = 6'd63;
      for (int l = 0; l < LANES; l++)
        if (step_active[l][c] && step_block[l][c] == oldest && step_code[l][c] < low)
          low = step_code[l][c];
      step_min[c] <= low;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] low;
    logic [3:0] done;
    low  = 7'd127;
    done = 4'd15;
    for (int l = 0; l < LANES; l++) begin
      if (sweep_code[l] < low)
        low = sweep_code[l];
      if (blocks_done[l] < done)
        done = blocks_done[l];
    end
    sweep_min  <= low;
    blocks_min <= done;
  end

endmodule
