// Operation sequence of one lane context: load, assembly wait, elimination steps and store of a block of rows.
module ifs_stream #(
  parameter int LANES = 4,
  parameter int LANE  = 0,
  parameter int QUEUE = 3                        // operand words held for this context
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,

  input  logic [5:0]                  link_count,
  input  logic [3:0]                  own_columns,   // columns of this lane below the link count
  input  logic                        start,
  input  logic [3:0]                  start_block,

  output logic                        active,
  output logic [3:0]                  block,
  output logic                        assembling,
  output logic                        running,
  output logic                        free,
  output logic [5:0]                  step_code,     // step + 1 of the next operation, 63 when past the last
  output logic [LANES-1:0]            row_stored,

  // assembly
  input  logic                        asm_open,      // the first row of the block, or all of it, is delivered

  // next operation
  output logic                        op_valid,
  output logic [1:0]                  op_a,          // 0 register, 1 multiplier, 2 reciprocal
  output logic [1:0]                  op_b,          // 0 queue, 1 reciprocal, 2 one
  output logic                        op_c,          // addend from the register, else -0
  output logic                        op_write,
  output logic                        op_pop,
  output logic                        op_push,
  output logic                        op_broadcast,  // result is a multiplier of the next step
  output logic                        op_diag,       // result is the next pivot
  output logic [$clog2(LANES)-1:0]    op_row,
  output logic [$clog2(LANES*((32+LANES-1)/LANES))-1:0] op_word,
  output logic [5:0]                  op_code,       // step + 1
  output logic [LANES-1:0]            op_users,      // rows whose multipliers this step uses
  input  logic                        issue,

  // bank accesses of the next cycle
  input  logic [2:0]                  bank_next,
  output logic                        load_want,
  output logic [7:0]                  load_address,
  input  logic                        load_grant,
  input  logic                        load_hold,     // a result reaches the register file when this load would
  output logic                        load_write,
  output logic [$clog2(LANES*((32+LANES-1)/LANES))-1:0] load_word,
  output logic [LANES-1:0][3:0]       load_count,    // base words read so far, by row
  output logic                        read_want,
  output logic [7:0]                  read_address,
  input  logic                        read_grant,
  input  logic                        read_stored,   // the row of the next read is in its bank
  output logic [4:0]                  read_row,
  output logic                        store_want,
  output logic [$clog2(LANES*((32+LANES-1)/LANES))-1:0] store_word,
  output logic [7:0]                  store_address,
  input  logic                        store_pending,
  input  logic                        store_grant
);

  localparam int COLS  = (32 + LANES - 1) / LANES;
  localparam int WORDS = LANES * COLS;
  localparam int RB    = $clog2(LANES);
  localparam int WB    = $clog2(WORDS);

  // MAPS

  // The index maps are tables built at elaboration, so that no reader builds
  // a divider or multiplier for them.
  function automatic logic [63:0][2:0] lane_table();
    logic [63:0][2:0] entries;
    for (int x = 0; x < 64; x++)
      entries[x] = (x / LANES) % 2 == 1 ? 3'(LANES - 1 - x % LANES) : 3'(x % LANES);
    return entries;
  endfunction

  function automatic logic [15:0][5:0] column_table();
    logic [15:0][5:0] entries;
    for (int m = 0; m < 16; m++)
      entries[m] = 6'(LANES * m + (m % 2 == 1 ? LANES - 1 - LANE : LANE));
    return entries;
  endfunction

  function automatic logic [63:0][3:0] block_table();
    logic [63:0][3:0] entries;
    for (int x = 0; x < 64; x++)
      entries[x] = 4'(x / LANES);
    return entries;
  endfunction

  localparam logic [63:0][2:0] LANE_OF  = lane_table();
  localparam logic [15:0][5:0] COLUMN   = column_table();
  localparam logic [63:0][3:0] BLOCK_OF = block_table();

  // first column of this lane right of the diagonal at step k
  function automatic logic [63:0][3:0] first_table();
    logic [63:0][3:0] entries;
    for (int k = 0; k < 64; k++) begin
      logic [3:0] m;
      m        = 4'(k / LANES);
      entries[k] = 32'(COLUMN[m]) > k ? m : m + 1'b1;
    end
    return entries;
  endfunction

  function automatic logic [2**(RB+4)-1:0][WB-1:0] word_table();
    logic [2**(RB+4)-1:0][WB-1:0] entries;
    for (int r = 0; r < 2**RB; r++)
      for (int m = 0; m < 16; m++)
        entries[r * 16 + m] = WB'(r * COLS + m);
    return entries;
  endfunction

  localparam logic [63:0][3:0]             FIRST_COLUMN = first_table();
  localparam logic [2**(RB+4)-1:0][WB-1:0] WORD_OF      = word_table();

  function automatic logic [2:0] lane_of(input logic [5:0] x);
    return LANE_OF[x];
  endfunction

  function automatic logic [5:0] column(input logic [3:0] m);
    return COLUMN[m];
  endfunction

  function automatic logic [3:0] first_column(input logic [5:0] k);
    return FIRST_COLUMN[k];
  endfunction

  function automatic logic [WB-1:0] word_of(input logic [RB-1:0] r, input logic [3:0] m);
    return WORD_OF[{r, m}];
  endfunction

  // STATE

  typedef enum logic [3:0] {
    IDLE, ASSEMBLE, MULT, SCALE_L, UPDATE, SCALE_U, DIAG, SCALE_COLUMN, TAIL, SCALE_NEXT, STORE
  } part_t;

  part_t         part;
  logic [3:0]    rows;                           // rows in the block
  logic signed [6:0] k;                          // step
  logic [3:0]    m;
  logic [RB-1:0] r;
  logic [3:0]    index;                          // tail: pipelined scaling index
  logic [3:0]    low;                            // first column right of the diagonal
  logic [3:0]    width;                          // columns right of the diagonal

  logic [5:0]    base_row;                       // first row of the block
  logic [5:0]    tail_first;                     // first step of the tail
  logic [RB-1:0] tail_row;                       // row of the tail's pivot

  assign base_row   = 6'(LANES * block);
  assign tail_first = base_row;
  assign tail_row   = RB'(k - signed'({1'b0, tail_first}));

  // a step k (row k as pivot) that this lane takes part in
  function automatic logic step_has(input logic [5:0] kk);
    return (kk < link_count) && ((lane_of(kk) == 3'(LANE)) || (first_column(kk) < own_columns));
  endfunction

  // OPERATION FIELDS

  logic [5:0] kp;
  logic       owns;

  assign kp   = 6'(k);
  assign owns = lane_of(kp) == 3'(LANE);

  typedef struct packed {
    part_t             part;
    logic [3:0]        block;
    logic [3:0]        rows;
    logic signed [6:0] k;
    logic [3:0]        m;
    logic [RB-1:0]     r;
    logic [3:0]        index;
    logic [3:0]        low;
    logic [3:0]        width;
  } state_t;

  typedef struct packed {
    logic             valid;
    logic [1:0]       a;
    logic [1:0]       b;
    logic             c;
    logic             write;
    logic             pop;
    logic             push;
    logic             broadcast;
    logic             diag;
    logic [RB-1:0]    row;
    logic [WB-1:0]    word;
    logic [5:0]       code;
    logic [LANES-1:0] users;
  } operation_t;

  // The fields of the operation that a state offers. They are registered from
  // the state that follows, so that the lane's issue logic starts at flops.
  function automatic operation_t operation(input state_t s);
    operation_t    o;
    logic [5:0]    sk;
    logic [5:0]    first;
    logic [3:0]    sm;
    logic [RB-1:0] pivot;
    sk        = 6'(s.k);
    first     = 6'(LANES * s.block);
    sm        = BLOCK_OF[sk];
    pivot = RB'(s.k - signed'({1'b0, first}));

    o.valid     = 1'b0;
    o.a         = 2'd0;
    o.b         = 2'd2;
    o.c         = 1'b0;
    o.write     = 1'b1;
    o.pop       = 1'b0;
    o.push      = 1'b0;
    o.broadcast = 1'b0;
    o.diag      = 1'b0;
    o.row       = s.r;
    o.word      = word_of(s.r, s.m);
    unique case (s.part)
      MULT: begin                                // pass column 0 to the multiplier bus
        o.valid     = 1'b1;
        o.write     = 1'b0;
        o.broadcast = 1'b1;
        o.diag      = s.block == 4'd0 && s.r == '0;
        o.word      = word_of(s.r, 4'd0);
      end
      SCALE_L: begin                             // L(i, k) = A(i, k) r(k)
        o.valid = 1'b1;
        o.b     = 2'd0;
        o.pop   = 4'(s.r) == s.rows - 1'b1;
        o.word  = word_of(s.r, sm);
      end
      UPDATE: begin                              // A(i, j) -= A(i, k) U(k, j)
        o.valid     = 1'b1;
        o.a         = 2'd1;
        o.b         = 2'd0;
        o.c         = 1'b1;
        o.pop       = 4'(s.r) == s.rows - 1'b1;
        o.broadcast = column(s.m) == sk + 1'b1;
        o.diag      = column(s.m) == sk + 1'b1 && 6'(s.r) + first == sk + 1'b1;
      end
      SCALE_U: begin                             // U(k, j) = A(k, j) r(k)
        o.valid = 1'b1;
        o.b     = 2'd1;
        o.push  = 4'(pivot) + 1'b1 < s.rows;
        o.row   = pivot;
        o.word  = word_of(pivot, s.low + s.index);
      end
      DIAG: begin                                // r(k) on the diagonal
        o.valid = 1'b1;
        o.a     = 2'd2;
        o.row   = pivot;
        o.word  = word_of(pivot, sm);
      end
      SCALE_COLUMN: begin                        // L(i, k) of the rows below the pivot
        o.valid = 1'b1;
        o.b     = 2'd1;
        o.word  = word_of(s.r, sm);
      end
      TAIL: begin                                // A(i, j) -= A(i, k) U(k, j), U from the queue
        o.valid     = 1'b1;
        o.a         = 2'd1;
        o.b         = 2'd0;
        o.c         = 1'b1;
        o.pop       = 4'(s.r) == s.rows - 1'b1;
        o.word      = word_of(s.r, s.low + s.index);
        o.broadcast = column(s.low + s.index) == sk + 1'b1;
        o.diag      = column(s.low + s.index) == sk + 1'b1 && 6'(s.r) + first == sk + 1'b1;
      end
      SCALE_NEXT: begin
        o.valid = 1'b1;
        o.b     = 2'd1;
        o.push  = 4'(pivot) + 1'b1 < s.rows;
        o.row   = pivot;
        o.word  = word_of(pivot, s.low + s.index + 3'd3);
      end
      default: ;
    endcase

    o.code = s.part == MULT ? 6'd0 : 6'(s.k + 1);

    // Every row of the block takes this step's multipliers, but in the tail only
    // the rows below the pivot.
    for (int row = 0; row < LANES; row++)
      o.users[row] = 4'(row) < s.rows && (s.part != TAIL || 4'(row) > 4'(pivot));
    return o;
  endfunction

  // NEXT OPERATION

  // Entry into step kk: the first part with work, or the store when none is left.
  logic [5:0] next_k;
  logic [3:0] next_low;
  logic [3:0] next_width;
  logic       next_tail;

  assign next_k     = 6'(k + 1);
  assign next_low   = first_column(next_k);
  assign next_width = next_low < own_columns ? own_columns - next_low : 4'd0;
  assign next_tail  = next_k >= tail_first;

  part_t         enter_part;

  always_comb begin
    enter_part = STORE;
    if (next_k < link_count && next_k < tail_first + 6'(rows)) begin
      if (!next_tail) begin
        if (lane_of(next_k) == 3'(LANE))
          enter_part = SCALE_L;
        else if (next_width != 0)
          enter_part = UPDATE;
      end else begin
        if (next_width != 0)
          enter_part = SCALE_U;
        else if (lane_of(next_k) == 3'(LANE))
          enter_part = DIAG;
      end
    end
  end

  logic          last_row;
  logic [RB-1:0] below;                          // first row below the tail's pivot

  logic          has_below;

  assign last_row  = 4'(r) == rows - 1'b1;
  assign below     = tail_row + 1'b1;
  assign has_below = 4'(tail_row) + 1'b1 < rows;

  // The part that follows the current operation when it issues.
  logic          next_step;                      // the step ends with this operation
  part_t         follow;
  logic [RB-1:0] follow_r;
  logic [3:0]    follow_m;
  logic [3:0]    follow_index;

  always_comb begin
    next_step    = 1'b0;
    follow       = part;
    follow_r     = r;
    follow_m     = m;
    follow_index = index;
    unique case (part)
      MULT: begin
        follow_r = r + 1'b1;
        if (last_row)
          next_step = 1'b1;
      end
      SCALE_L: begin
        follow_r = r + 1'b1;
        if (last_row) begin
          follow_r = '0;
          if (width != 0) begin
            follow   = UPDATE;
            follow_m = low;
          end else begin
            next_step = 1'b1;
          end
        end
      end
      UPDATE: begin
        follow_r = r + 1'b1;
        if (last_row) begin
          follow_r = '0;
          follow_m = m + 1'b1;
          if (m + 1'b1 == own_columns)
            next_step = 1'b1;
        end
      end
      SCALE_U: begin                             // the first three scalings of a tail step
        follow_index = index + 1'b1;
        if (index + 1'b1 == width || index == 4'd2) begin
          follow_index = '0;
          if (owns) begin
            follow = DIAG;
          end else if (has_below) begin
            follow   = TAIL;
            follow_r = below;
          end else if (width > 4'd3) begin
            follow = SCALE_NEXT;
          end else begin
            next_step = 1'b1;
          end
        end
      end
      DIAG: begin
        if (has_below) begin
          follow   = SCALE_COLUMN;
          follow_r = below;
        end else if (width > 4'd3) begin
          follow = SCALE_NEXT;
        end else begin
          next_step = 1'b1;
        end
      end
      SCALE_COLUMN: begin
        follow_r = r + 1'b1;
        if (last_row) begin
          follow_r = below;
          if (width != 0)
            follow = TAIL;
          else
            next_step = 1'b1;
        end
      end
      TAIL: begin
        follow_r = r + 1'b1;
        if (last_row) begin
          follow_r = below;
          if (index + 4'd3 < width)
            follow = SCALE_NEXT;
          else if (index + 1'b1 < width)
            follow_index = index + 1'b1;
          else
            next_step = 1'b1;
        end
      end
      SCALE_NEXT: begin                          // S(index + 3), then the next column's updates
        if (has_below) begin
          follow       = TAIL;
          follow_index = index + 1'b1;
          follow_r     = below;
        end else if (index + 4'd4 < width) begin
          follow_index = index + 1'b1;
        end else begin
          next_step = 1'b1;
        end
      end
      default: ;
    endcase
  end

  logic enter;                                   // the assembly wait of this block ends

  assign enter = part == ASSEMBLE && asm_open;

  // The state after this cycle, without and with an issue.
  state_t              now;
  state_t [1:0]        after;
  operation_t [1:0]    offer;
  operation_t          op;

  assign now = '{part, block, rows, k, m, r, index, low, width};

  always_comb begin
    for (int take = 0; take < 2; take++) begin
      after[take] = now;
      if (rst || clear) begin
        after[take].part = IDLE;
      end else if (start) begin
        after[take].part  = ASSEMBLE;
        after[take].block = start_block;
        after[take].rows  = link_count - 6'(LANES * start_block) >= 6'(LANES)
                            ? 4'(LANES) : 4'(link_count - 6'(LANES * start_block));
        after[take].k     = -7'sd1;
        after[take].r     = '0;
        after[take].m     = '0;
        after[take].index = '0;
        after[take].low   = '0;
        after[take].width = '0;
      end else if (part == STORE) begin
        if (store_done)
          after[take].part = IDLE;
      end else if (enter && LANE == 0) begin
        after[take].part = MULT;
        after[take].r    = '0;
      end else if ((enter && LANE != 0) || (take == 1 && next_step)) begin
        after[take].part  = enter_part;
        after[take].k     = k + 1'b1;
        after[take].low   = next_low;
        after[take].width = next_width;
        after[take].m     = next_low;
        after[take].r     = '0;
        after[take].index = '0;
      end else if (take == 1) begin
        after[take].part  = follow;
        after[take].r     = follow_r;
        after[take].m     = follow_m;
        after[take].index = follow_index;
      end
      offer[take] = operation(after[take]);
    end
  end

  always_ff @(posedge clk) begin
    {part, block, rows, k, m, r, index, low, width} <= after[issue];
    op                                              <= offer[issue];
  end

  assign op_valid     = op.valid;
  assign op_a         = op.a;
  assign op_b         = op.b;
  assign op_c         = op.c;
  assign op_write     = op.write;
  assign op_pop       = op.pop;
  assign op_push      = op.push;
  assign op_broadcast = op.broadcast;
  assign op_diag      = op.diag;
  assign op_row       = op.row;
  assign op_word      = op.word;
  assign op_code      = op.code;
  assign op_users     = op.users;

  assign active     = part != IDLE;
  assign assembling = part == ASSEMBLE;
  assign running    = active && !assembling && part != STORE;
  assign free       = part == IDLE;

  always_comb begin
    if (!active || part == STORE)
      step_code = 6'd63;
    else if (assembling)
      step_code = 6'd0;
    else
      step_code = op_code;
  end

  // LOAD

  // Zb(i, j) in base bank i mod 4. Each row has its own pointer, and the time
  // slot picks the row whose base bank the lane reaches next cycle. Loads go on
  // while the block runs, because every operation waits for its word's load.
  logic [LANES-1:0][3:0] load_pointer;
  logic [2:0][WB:0]      load_pipe;             // valid and word, three cycles to the data
  logic [RB-1:0]         load_row;

  always_comb begin
    load_want    = 1'b0;
    load_row     = '0;
    load_address = '0;
    for (int row = 0; row < LANES; row++) begin
      logic [5:0] i;
      i = base_row + 6'(row);
      if (part != IDLE && !load_hold && 4'(row) < rows && load_pointer[row] < own_columns
          && 3'(i % 6'd4) == bank_next) begin
        load_want    = 1'b1;
        load_row     = RB'(row);
        load_address = {i[4:2], 5'(column(load_pointer[row]))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_pointer <= '0;
    end else if (load_grant) begin
      load_pointer[load_row] <= load_pointer[load_row] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      load_pipe <= '0;
    else
      load_pipe <= {load_pipe[1:0], {load_grant, word_of(load_row, load_pointer[load_row])}};
  end

  assign load_write = load_pipe[2][WB];
  assign load_word  = load_pipe[2][WB-1:0];
  assign load_count = load_pointer;

  // OPERAND READS

  // The words of the elimination steps, in the order the operations use them,
  // from the bank of the pivot row.
  logic signed [6:0] read_k;
  logic [3:0]        read_m;
  logic              read_l;                     // the word of column k itself
  logic              reading;
  logic [2:0]        held;                       // words in flight and in the queue
  logic [5:0]        rk;
  logic [5:0]        read_next;

  assign rk        = 6'(read_k);
  assign read_next = rk + 1'b1;
  assign read_row  = rk[4:0];

  always_comb begin
    read_want    = 1'b0;
    read_address = {rk[4:2], 5'(column(read_l ? BLOCK_OF[rk] : read_m))};
    if (LANES != 4)
      read_address = 8'(32 * (32'(rk) / LANES) + 32'(column(read_l ? 4'(32'(rk) / LANES) : read_m)));
    if (reading && held < 3'(QUEUE) && read_stored && lane_of(rk) == bank_next)
      read_want = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      reading <= 1'b0;
    end else if (enter) begin
      read_k  <= '0;
      reading <= tail_first != 0 && step_has(6'd0);
      read_l  <= lane_of(6'd0) == 3'(LANE);
      read_m  <= first_column(6'd0);
    end else if (read_grant) begin
      if (read_l && first_column(rk) < own_columns) begin
        read_l <= 1'b0;
        read_m <= first_column(rk);
      end else if (!read_l && read_m + 1'b1 < own_columns) begin
        read_m <= read_m + 1'b1;
      end else begin
        read_k  <= read_k + 1'b1;
        read_l  <= lane_of(read_next) == 3'(LANE);
        read_m  <= first_column(read_next);
        reading <= read_next < tail_first && step_has(read_next);
      end
    end
  end

  // Scalings of the tail push into the same queue, so they count as held words.
  always_ff @(posedge clk) begin
    if (rst || clear || start)
      held <= '0;
    else
      held <= held + 3'(read_grant || (issue && op_push)) - 3'(issue && op_pop);
  end

  // STORE

  // Row i of the factor goes to bank lane(i), word (i div 4) 32 + j. Word j of
  // row i is stored once step min(i, j), its last writer, has passed.
  logic [LANES-1:0][3:0] store_pointer;
  logic [RB-1:0]         store_row;
  logic                  store_done;

  logic store_ready;

  assign store_want = store_ready && !store_pending;

  always_comb begin
    store_ready   = 1'b0;
    store_row     = '0;
    store_word    = '0;
    store_address = '0;
    for (int row = 0; row < LANES; row++) begin
      logic [5:0] i;
      logic       passed;
      i      = base_row + 6'(row);
      passed = part == STORE || (running && part != MULT
                                 && k > signed'({1'b0, column(store_pointer[row]) < i ? column(store_pointer[row]) : i}));
      if (4'(row) < rows && store_pointer[row] < own_columns && passed && lane_of(i) == bank_next) begin
        store_ready   = 1'b1;
        store_row     = RB'(row);
        store_word    = word_of(RB'(row), store_pointer[row]);
        store_address = 8'({block, 5'd0}) + 8'(column(store_pointer[row]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store_pointer <= '0;
    end else if (store_grant) begin
      store_pointer[store_row] <= store_pointer[store_row] + 1'b1;
    end
  end

  always_comb begin
    store_done = 1'b1;
    for (int row = 0; row < LANES; row++) begin
      row_stored[row] = 4'(row) >= rows || store_pointer[row] >= own_columns;
      if (!row_stored[row])
        store_done = 1'b0;
    end
  end

endmodule
