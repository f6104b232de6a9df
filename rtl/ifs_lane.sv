// One FMA lane with two register-file contexts, its operand buffers and its share of the banks.
module ifs_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0,
  parameter int DEPTH = 3                        // multiplier and reciprocal buffers, in steps
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      clear,       // abandon the step
  input  logic                      factor_clear,

  input  logic [5:0]                link_count,
  input  logic                      factor_load,
  input  logic                      load_clear,  // end the contexts of a step without a factor
  input  logic                      factor_start,
  input  logic                      rhs_start,
  input  logic                      solve_start,
  input  logic [2:0]                slot,        // bank (slot + lane) mod LANES is this lane's
  input  logic [31:0][1:0]          end_valid,
  input  logic [31:0][1:0][6:0]     end_index,
  input  logic [127:0]              entry_negative,

  // coordination of the lanes
  input  logic [1:0][5:0]           step_min,    // per context, over the lanes on its oldest block
  input  logic [6:0]                sweep_min,
  input  logic [3:0]                blocks_min,  // blocks every lane has finished
  output logic [1:0]                step_active,
  output logic [1:0][3:0]           step_block,
  output logic [1:0][5:0]           step_code,
  output logic [6:0]                sweep_code,
  output logic [3:0]                blocks_done,
  output logic                      sweep_done,
  output logic                      quiet,

  // assembly contributions
  input  logic                      asm_valid,
  input  logic [$clog2(LANES*((32+LANES-1)/LANES))-1:0] asm_word,
  input  logic                      asm_negative,
  input  logic [31:0]               asm_value,
  input  logic [3:0]                asm_finished, // blocks whose contributions are all delivered
  input  logic [3:0]                asm_current,  // block being assembled
  input  logic [LANES-1:0]          asm_rows,     // rows of that block whose contributions have all issued
  output logic                      asm_ready,
  output logic                      asm_idle,
  output logic [LANES-1:0][3:0]     asm_loaded,   // base words read so far, by row of the block

  // broadcasts in
  input  logic [1:0]                mult_valid,  // one bus per context
  input  logic [1:0][$clog2(LANES)-1:0] mult_row,
  input  logic [1:0][5:0]           mult_step,   // step + 1 of its users
  input  logic [1:0][31:0]          mult_value,
  input  logic                      recip_valid,
  input  logic [4:0]                recip_pivot,
  input  logic [31:0]               recip_value,
  input  logic                      bus_valid,
  input  logic [6:0]                bus_index,
  input  logic [31:0]               bus_value,

  // broadcasts out, from the FMA output
  output logic [31:0]               out_value,
  output logic                      out_mult,
  output logic                      out_context,
  output logic [$clog2(LANES)-1:0]  out_row,
  output logic [5:0]                out_step,
  output logic                      out_diag,
  output logic                      out_bus,
  output logic [6:0]                out_index,

  // banks
  input  logic [31:0]               factor_rdata,
  input  logic [31:0]               base_rdata,
  input  logic [31:0]               vector_rdata,
  output logic                      factor_ce,
  output logic                      factor_we,
  output logic [7:0]                factor_addr,
  output logic [31:0]               factor_wdata,
  output logic                      base_ce,
  output logic [7:0]                base_addr,
  output logic                      vector_ce,
  output logic [7:0]                vector_addr,

  // drain
  input  logic [2:0]                x_row,
  output logic [31:0]               x_data
);

  localparam int COLS  = (32 + LANES - 1) / LANES;
  localparam int WORDS = LANES * COLS;
  localparam int RB    = $clog2(LANES);
  localparam int WB    = $clog2(WORDS);

  localparam logic [31:0] ONE       = 32'h3F80_0000;
  localparam logic [31:0] MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] NEG_ZERO  = 32'h8000_0000;

  // The index maps are tables built at elaboration, so that no reader builds
  // a divider or multiplier for them.
  function automatic logic [2:0] lane_rule(input logic [5:0] x);
    logic [5:0] position;
    logic       odd;
    position = 6'(x % LANES);
    odd      = 6'(x / LANES) % 2 == 1;
    return odd ? 3'(LANES - 1 - position) : 3'(position);
  endfunction

  function automatic logic [63:0][2:0] lane_table();
    logic [63:0][2:0] entries;
    for (int x = 0; x < 64; x++)
      entries[x] = lane_rule(6'(x));
    return entries;
  endfunction

  function automatic logic [31:0][3:0] row_block_table();
    logic [31:0][3:0] entries;
    for (int x = 0; x < 32; x++)
      entries[x] = 4'(x / LANES);
    return entries;
  endfunction

  function automatic logic [31:0][RB-1:0] row_slot_table();
    logic [31:0][RB-1:0] entries;
    for (int x = 0; x < 32; x++)
      entries[x] = RB'(x % LANES);
    return entries;
  endfunction

  localparam logic [63:0][2:0] LANE_OF   = lane_table();
  localparam logic [31:0][3:0] ROW_BLOCK = row_block_table();
  localparam logic [31:0][RB-1:0] ROW_SLOT = row_slot_table();

  function automatic logic [2:0] lane_of(input logic [5:0] x);
    return LANE_OF[x];
  endfunction

  function automatic logic [15:0][5:0] own_table();
    logic [15:0][5:0] entries;
    for (int b = 0; b < 16; b++)
      entries[b] = 6'(LANES * b + (b % 2 == 1 ? LANES - 1 - LANE : LANE));
    return entries;
  endfunction

  function automatic logic [63:0][1:0] depth_table();
    logic [63:0][1:0] entries;
    for (int x = 0; x < 64; x++)
      entries[x] = 2'(x % DEPTH);
    return entries;
  endfunction

  localparam logic [15:0][5:0] OWN   = own_table();
  localparam logic [63:0][1:0] SLOTS = depth_table();

  function automatic logic [5:0] own(input logic [3:0] b);
    return OWN[b];
  endfunction

  function automatic logic [1:0] depth_slot(input logic [5:0] x);
    return SLOTS[x];
  endfunction

  // OWN COLUMNS AND ROWS

  // The lane owns column j and row i where lane_of is its index; both sets
  // have the same count below n. The link count changes only while the solver
  // is idle, so its registered copy and count serve the whole step.
  logic [5:0] links;
  logic [3:0] owned;

  always_ff @(posedge clk) begin
    links <= link_count;
    owned <= '0;
    for (int b = 0; b < COLS; b++)
      if (own(4'(b)) < link_count)
        owned <= 4'(b + 1);
  end

  logic [2:0] bank_next;

  assign bank_next = 3'((32'(slot) + 1 + LANE) % LANES);

  // CONTEXT STREAMS

  logic [1:0]                stream_start;
  logic [3:0]                next_block;
  logic [3:0]                block_count;
  logic                      factoring;
  logic                      newer;              // context that holds the younger block

  logic [1:0]                s_active;
  logic [1:0][3:0]           s_block;
  logic [1:0]                s_assembling;
  logic [1:0]                s_running;
  logic [1:0]                s_free;
  logic [1:0][5:0]           s_code;
  logic [1:0][LANES-1:0]     s_row_stored;
  logic [1:0]                s_op_valid;
  logic [1:0][1:0]           s_op_a;
  logic [1:0][1:0]           s_op_b;
  logic [1:0]                s_op_c;
  logic [1:0]                s_op_write;
  logic [1:0]                s_op_pop;
  logic [1:0]                s_op_push;
  logic [1:0]                s_op_broadcast;
  logic [1:0]                s_op_diag;
  logic [1:0][RB-1:0]        s_op_row;
  logic [1:0][WB-1:0]        s_op_word;
  logic [1:0][5:0]           s_op_code;
  logic [1:0][LANES-1:0]     s_op_users;
  logic [1:0]                s_issue;
  logic [1:0]                s_load_want;
  logic [1:0][7:0]           s_load_address;
  logic [1:0]                s_load_grant;
  logic [1:0]                s_load_write;
  logic [1:0][WB-1:0]        s_load_word;
  logic [1:0][LANES-1:0][3:0] s_load_count;
  logic [1:0]                s_read_want;
  logic [1:0][7:0]           s_read_address;
  logic [1:0]                s_read_grant;
  logic [1:0]                s_read_stored;
  logic [1:0][4:0]           s_read_row;
  logic [1:0]                s_store_want;
  logic [1:0][WB-1:0]        s_store_word;
  logic [1:0][7:0]           s_store_address;
  logic [1:0]                s_store_pending;
  logic [1:0]                s_store_grant;
  logic [1:0]                asm_finished_block;
  logic [1:0]                asm_open;
  logic                      delivery_empty;

  for (genvar c = 0; c < 2; c++) begin : g_stream
    ifs_stream #(
      .LANES (LANES),
      .LANE  (LANE)
    ) u_stream (
      .clk           (clk),
      .rst           (rst),
      .clear         (clear || factor_clear || load_clear),
      .link_count    (links),
      .own_columns   (owned),
      .start         (stream_start[c]),
      .start_block   (next_block),
      .active        (s_active[c]),
      .block         (s_block[c]),
      .assembling    (s_assembling[c]),
      .running       (s_running[c]),
      .free          (s_free[c]),
      .step_code     (s_code[c]),
      .row_stored    (s_row_stored[c]),
      .asm_open      (asm_open[c]),
      .op_valid      (s_op_valid[c]),
      .op_a          (s_op_a[c]),
      .op_b          (s_op_b[c]),
      .op_c          (s_op_c[c]),
      .op_write      (s_op_write[c]),
      .op_pop        (s_op_pop[c]),
      .op_push       (s_op_push[c]),
      .op_broadcast  (s_op_broadcast[c]),
      .op_diag       (s_op_diag[c]),
      .op_row        (s_op_row[c]),
      .op_word       (s_op_word[c]),
      .op_code       (s_op_code[c]),
      .op_users      (s_op_users[c]),
      .issue         (s_issue[c]),
      .bank_next     (bank_next),
      .load_want     (s_load_want[c]),
      .load_address  (s_load_address[c]),
      .load_grant    (s_load_grant[c]),
      .load_hold     ((tags[3].valid && tags[3].to_context && tags[3].context_id == 1'(c))
                      || (add_tags[3].valid && add_tags[3].context_id == 1'(c))),
      .load_write    (s_load_write[c]),
      .load_word     (s_load_word[c]),
      .load_count    (s_load_count[c]),
      .read_want     (s_read_want[c]),
      .read_address  (s_read_address[c]),
      .read_grant    (s_read_grant[c]),
      .read_stored   (s_read_stored[c]),
      .read_row      (s_read_row[c]),
      .store_want    (s_store_want[c]),
      .store_word    (s_store_word[c]),
      .store_address (s_store_address[c]),
      .store_pending (s_store_pending[c]),
      .store_grant   (s_store_grant[c])
    );

    assign asm_finished_block[c] = asm_finished > s_block[c];
    assign asm_open[c]           = asm_finished_block[c] ? delivery_empty : s_block[c] == asm_current && asm_rows[0];

    // A row of the other context's block is readable once that block has
    // stored it, or has left the context.
    logic [3:0] row_block;

    assign row_block        = ROW_BLOCK[s_read_row[c]];
    assign s_read_stored[c] = row_block + 4'd2 <= s_block[c] || !s_active[1 - c]
                              || s_block[1 - c] != row_block
                              || s_row_stored[1 - c][ROW_SLOT[s_read_row[c]]];
  end

  assign step_active = s_active;
  assign step_block  = s_block;
  assign step_code   = s_code;

  // ALLOCATION

  logic [3:0] blocks;                            // blocks of the factor

  assign blocks = 4'((32'(links) + LANES - 1) / LANES);

  always_ff @(posedge clk) begin
    if (rst || clear || factor_clear || load_clear) begin
      factoring   <= 1'b0;
      next_block  <= '0;
      block_count <= '0;
      newer       <= 1'b0;
    end else begin
      if (factor_load) begin
        factoring   <= 1'b1;
        next_block  <= '0;
        block_count <= '0;
      end else if (|stream_start) begin
        next_block <= next_block + 1'b1;
        newer      <= stream_start[1];
      end
      if (retired != 2'b00)
        block_count <= block_count + 4'(retired[0]) + 4'(retired[1]);
      // A finished factor allocates nothing more, even if the link count changes.
      if (factoring && block_count == blocks && !factor_load)
        factoring <= 1'b0;
    end
  end

  // a context retires when its store ends
  logic [1:0] was_active;
  logic [1:0] retired;

  always_ff @(posedge clk) begin
    if (rst || clear || factor_clear || load_clear)
      was_active <= '0;
    else
      was_active <= s_active;
  end

  assign retired = was_active & ~s_active;

  always_comb begin
    stream_start = '0;
    if (factoring && !factor_load && next_block < blocks) begin
      if (s_free[0] && !was_active[0])
        stream_start[0] = 1'b1;
      else if (s_free[1] && !was_active[1])
        stream_start[1] = 1'b1;
    end
  end

  assign blocks_done = block_count;

  // SWEEP

  logic [7:0][1:0]      e_valid;
  logic [7:0][1:0][1:0] e_bank;
  logic [7:0][1:0][4:0] e_address;
  logic [7:0][1:0][6:0] e_port;

  always_comb begin
    for (int b = 0; b < 8; b++)
      for (int e = 0; e < 2; e++) begin
        logic [6:0] port;
        port            = b < COLS && own(4'(b)) < 32 ? end_index[own(4'(b)) % 32][e] : 7'd0;
        e_valid[b][e]   = b < COLS && own(4'(b)) < 32 ? end_valid[own(4'(b)) % 32][e] : 1'b0;
        e_bank[b][e]    = {port[3], port[0]};
        e_address[b][e] = {port[6:4], port[2:1]};
        e_port[b][e]    = port;
      end
  end

  logic       w_op_valid;
  logic [1:0] w_op_a;
  logic [1:0] w_op_b;
  logic       w_op_c;
  logic       w_op_write;
  logic       w_op_pop;
  logic       w_op_broadcast;
  logic [2:0] w_op_row;
  logic       w_op_queue_row;
  logic [6:0] w_op_need;
  logic [6:0] w_op_give;
  logic       w_issue;
  logic       w_read_want;
  logic       w_read_vector;
  logic [7:0] w_read_address;
  logic       w_read_grant;
  logic       w_tag_valid;
  logic [2:0] w_tag_row;
  logic [6:0] w_tag_port;

  ifs_sweep #(
    .LANES (LANES),
    .LANE  (LANE),
    .QUEUE (6)
  ) u_sweep (
    .clk              (clk),
    .rst              (rst),
    .clear            (clear),
    .link_count       (links),
    .own_rows         (owned),
    .rhs_start        (rhs_start),
    .solve_start      (solve_start),
    .end_valid        (e_valid),
    .end_bank         (e_bank),
    .end_address      (e_address),
    .end_port         (e_port),
    .done             (sweep_done),
    .step_code        (sweep_code),
    .op_valid         (w_op_valid),
    .op_a             (w_op_a),
    .op_b             (w_op_b),
    .op_c             (w_op_c),
    .op_write         (w_op_write),
    .op_pop           (w_op_pop),
    .op_broadcast     (w_op_broadcast),
    .op_row           (w_op_row),
    .op_queue_row     (w_op_queue_row),
    .op_need          (w_op_need),
    .op_give          (w_op_give),
    .issue            (w_issue),
    .vector_bank_next (bank_next[1:0]),
    .read_want        (w_read_want),
    .read_vector      (w_read_vector),
    .read_address     (w_read_address),
    .read_grant       (w_read_grant),
    .tag_valid        (w_tag_valid),
    .tag_row          (w_tag_row),
    .tag_port         (w_tag_port)
  );

  // OPERAND QUEUES

  logic [1:0]        q_push;
  logic [1:0][31:0]  q_push_data;
  logic [1:0]        q_pop;
  logic [1:0]        q_valid;
  logic [1:0][31:0]  q_head;

  for (genvar c = 0; c < 2; c++) begin : g_queue
    ifs_queue #(
      .DEPTH (3),
      .WIDTH (32)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .clear     (clear || factor_clear || stream_start[c]),
      .push      (q_push[c]),
      .push_data (q_push_data[c]),
      .pop       (q_pop[c]),
      .valid     (q_valid[c]),
      .head      (q_head[c])
    );
  end

  logic        v_push;
  logic [35:0] v_push_data;
  logic        v_pop;
  logic        v_valid;
  logic [35:0] v_head;                           // row, sign, word

  ifs_queue #(
    .DEPTH (6),
    .WIDTH (36)
  ) u_vector_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear || rhs_start),
    .push      (v_push),
    .push_data (v_push_data),
    .pop       (v_pop),
    .valid     (v_valid),
    .head      (v_head)
  );

  // CONTEXTS

  logic [1:0]           c_write;
  logic [1:0][WB-1:0]   c_write_word;
  logic [1:0][31:0]     c_write_data;
  logic [1:0][WB-1:0]   c_read_word;
  logic [1:0][31:0]     c_read_data;
  logic [1:0][WORDS-1:0][31:0] c_words;

  for (genvar c = 0; c < 2; c++) begin : g_context
    ifs_regfile #(
      .WORDS (WORDS),
      .WIDTH (32)
    ) u_context (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .write      (c_write[c]),
      .fill       (1'b0),
      .write_word (c_write_word[c]),
      .write_data (c_write_data[c]),
      .words      (c_words[c])
    );

    assign c_read_data[c] = c_words[c][c_read_word[c]];
  end

  // VECTOR REGISTERS

  // y and x of the lane's rows, element b for row own(b)
  logic [COLS-1:0][31:0] vector;
  logic [COLS-1:0]       vector_pending;

  ifs_regfile #(
    .WORDS (COLS),
    .WIDTH (32)
  ) u_vector (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (finish && done_tag.to_vector),
    .fill       (rhs_start),
    .write_word ($clog2(COLS)'(done_tag.row)),
    .write_data (rhs_start ? 32'd0 : fma_y),
    .words      (vector)
  );

  // BUFFERS OF BROADCAST VALUES

  logic [1:0][DEPTH*LANES-1:0][31:0]     mult_store;
  logic [1:0][DEPTH-1:0][LANES-1:0]       mult_have;
  logic [1:0][DEPTH-1:0][5:0]             mult_tag;
  logic [DEPTH-1:0][31:0]                 recip_store;
  logic [DEPTH-1:0]                       recip_have;
  logic [DEPTH-1:0][4:0]                  recip_tag;
  logic [3:0][31:0]                       bus_store;  // last values of the substitution bus
  logic [3:0]                             bus_have;
  logic [3:0][6:0]                        bus_tag;

  localparam int MW = $clog2(DEPTH * LANES);

  for (genvar c = 0; c < 2; c++) begin : g_mult
    ifs_regfile #(
      .WORDS (DEPTH * LANES),
      .WIDTH (32)
    ) u_mult (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .write      (mult_valid[c]),
      .fill       (1'b0),
      .write_word (MW'(depth_slot(mult_step[c]) * LANES + mult_row[c])),
      .write_data (mult_value[c]),
      .words      (mult_store[c])
    );
  end

  ifs_regfile #(
    .WORDS (DEPTH),
    .WIDTH (32)
  ) u_recip (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (recip_valid),
    .fill       (1'b0),
    .write_word ($clog2(DEPTH)'(depth_slot(6'(recip_pivot)))),
    .write_data (recip_value),
    .words      (recip_store)
  );

  ifs_regfile #(
    .WORDS (4),
    .WIDTH (32)
  ) u_bus (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (bus_valid),
    .fill       (1'b0),
    .write_word (bus_index[1:0]),
    .write_data (bus_value),
    .words      (bus_store)
  );

  // ASSEMBLY DELIVERIES

  // The assembler sends a contribution only to a word that will be free when
  // it arrives, so the intake holds one and issues it at once to the adder.
  logic           d_valid;
  logic [WB+32:0] d_entry;                       // word, sign, value
  logic           asm_context;

  // Deliveries are for the block that the assembler is working on.
  logic asm_here;

  assign delivery_empty = !d_valid;
  assign asm_context    = s_active[1] && s_block[1] == asm_current;
  assign asm_here       = (s_assembling[asm_context] || s_running[asm_context]) && s_block[asm_context] == asm_current;
  assign asm_ready      = asm_here;

  always_ff @(posedge clk) begin
    if (rst || clear || factor_clear)
      d_valid <= 1'b0;
    else
      d_valid <= asm_valid;
    if (asm_valid)
      d_entry <= {asm_word, asm_negative, asm_value};
  end

  logic [WB-1:0] d_word;

  assign d_word = d_entry[WB+32:33];

  assign asm_loaded = s_load_count[asm_context];

  // WRITEBACK TAGS

  typedef struct packed {
    logic          valid;
    logic          factor;                       // belongs to the factor being built
    logic          to_context;
    logic          context_id;
    logic [WB-1:0] word;
    logic          to_vector;
    logic [2:0]    row;
    logic          push;
    logic          mult;
    logic [RB-1:0] mult_row;
    logic [5:0]    step;
    logic          diag;
    logic          bus;
    logic [6:0]    index;
  } tag_t;

  tag_t       issue_tag;
  tag_t [6:0] tags;                              // tags[0] goes with the FMA's inputs
  tag_t       done_tag;
  logic [31:0] fma_y;
  logic        fma_valid;

  assign done_tag = tags[6];

  // ISSUE

  logic [1:0]    pick_stream;
  logic          pick_sweep;
  logic [1:0]    ready;
  logic          asm_ok;
  logic          sweep_ok;
  logic          older;

  assign older = ~newer;

  // readiness of each stream's next operation
  for (genvar c = 0; c < 2; c++) begin : g_ready
    logic [1:0] want_slot;
    logic [4:0] pivot;
    logic       mult_ok;
    logic       recip_ok;
    logic       guard_ok;

    assign want_slot = depth_slot(s_op_code[c]);
    assign pivot     = 5'(s_op_code[c] - 1'b1);
    assign mult_ok   = mult_tag[c][want_slot] == s_op_code[c] && mult_have[c][want_slot][s_op_row[c]];
    assign recip_ok  = (recip_have[depth_slot(6'(pivot))] && recip_tag[depth_slot(6'(pivot))] == pivot)
                       || (recip_valid && recip_pivot == pivot);

    // A multiplier may replace one of DEPTH steps back only when every lane is
    // past it. It also waits for the whole set of this step's multipliers, so
    // that the step before has left the context's bus.
    always_comb begin
      guard_ok = 1'b1;
      if (s_op_broadcast[c]) begin
        if (s_op_code[c] == 6'd0)
          guard_ok = s_block[c] < 4'd2 || blocks_min + 4'd1 >= s_block[c];
        else
          guard_ok = step_min[c] + 6'(DEPTH - 2) >= s_op_code[c]
                     && mult_tag[c][want_slot] == s_op_code[c]
                     && (s_op_users[c] & ~mult_have[c][want_slot]) == '0;
      end
    end

    // A block may run while its later rows are still being assembled, so an
    // operation waits until the row of its word has all its contributions.
    assign ready[c] = s_running[c] && s_op_valid[c] && !c_pending[c][s_op_word[c]]
                      && (asm_finished_block[c] || asm_rows[32'(s_op_word[c]) / COLS])
                      && (s_op_b[c] != 2'd0 || q_valid[c])
                      && (s_op_a[c] != 2'd1 || mult_ok)
                      && ((s_op_a[c] != 2'd2 && s_op_b[c] != 2'd1) || recip_ok)
                      && guard_ok;
  end

  logic [1:0][WORDS-1:0] c_pending;

  assign asm_ok   = d_valid && asm_here && !c_pending[asm_context][d_word];
  assign asm_idle = delivery_empty;

  // A delivery that does not issue at once is lost to the next one. The check
  // waits for the first reset, as the flops start unknown.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (!d_valid || asm_ok);
  end

  // vector operand of the sweep, with the result of this cycle passed on
  logic [2:0]  w_row;
  logic        w_row_ready;
  logic [31:0] w_row_value;
  logic        bus_now;
  logic        bus_ok;
  logic [31:0] bus_operand;
  logic        sweep_guard;

  assign w_row       = w_op_queue_row ? v_head[35:33] : w_op_row;
  assign w_row_ready = !vector_pending[32'(w_row) % COLS]
                       || (fma_valid && done_tag.valid && done_tag.to_vector && done_tag.row == w_row);
  assign w_row_value = fma_valid && done_tag.valid && done_tag.to_vector && done_tag.row == w_row
                       ? fma_y : vector[32'(w_row) % COLS];
  assign bus_now     = bus_valid && bus_index == w_op_need;
  assign bus_ok      = bus_now || (bus_have[w_op_need[1:0]] && bus_tag[w_op_need[1:0]] == w_op_need);
  assign bus_operand = bus_now ? bus_value : bus_store[w_op_need[1:0]];
  assign sweep_guard = !w_op_broadcast || sweep_min + 7'd2 >= sweep_code;

  assign sweep_ok = w_op_valid && w_row_ready
                    && (!w_op_pop || v_valid)
                    && (w_op_b != 2'd1 || bus_ok)
                    && sweep_guard;

  // A contribution takes its context's read port, so that context's stream
  // waits a cycle. It takes no FMA slot.
  logic [1:0] port_free;

  always_comb begin
    for (int c = 0; c < 2; c++)
      port_free[c] = !(asm_ok && asm_context == 1'(c));
    pick_stream = '0;
    pick_sweep  = 1'b0;
    if (ready[older] && port_free[older])
      pick_stream[older] = 1'b1;
    else if (ready[newer] && port_free[newer])
      pick_stream[newer] = 1'b1;
    else if (sweep_ok)
      pick_sweep = 1'b1;
  end

  assign s_issue = pick_stream;
  assign w_issue = pick_sweep;

  for (genvar c = 0; c < 2; c++) begin : g_pop
    assign q_pop[c] = pick_stream[c] && s_op_pop[c];
  end

  assign v_pop = pick_sweep && w_op_pop;

  // Context read ports: a ready operation first, the store otherwise. Readiness
  // rather than the pick steers the port, to keep the arbitration off the read.
  logic [1:0] port_busy;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      port_busy[c]   = ready[c] || (asm_context == 1'(c) && d_valid && asm_here);
      c_read_word[c] = ready[c] ? s_op_word[c] : s_store_word[c];
      if (asm_context == 1'(c) && asm_here && d_valid)
        c_read_word[c] = d_word;
    end
  end

  // OPERANDS

  logic [31:0] a_next;
  logic [31:0] b_next;
  logic [31:0] c_next;
  logic [31:0] a_operand;
  logic [31:0] b_operand;
  logic [31:0] c_operand;
  logic        x_valid;

  always_comb begin
    a_next    = ONE;
    b_next    = ONE;
    c_next    = NEG_ZERO;
    issue_tag = '0;
    for (int c = 0; c < 2; c++) begin
      if (pick_stream[c]) begin
        logic [1:0]  want_slot;
        logic [31:0] recip_operand;
        want_slot = depth_slot(s_op_code[c]);
        // a reciprocal is taken from the bus in the cycle it arrives
        recip_operand = recip_valid && recip_pivot == 5'(s_op_code[c] - 1'b1)
                        ? recip_value : recip_store[depth_slot(s_op_code[c] - 1'b1)];
        unique case (s_op_a[c])
          2'd1:    a_next = {~mult_store[c][32'(want_slot) * LANES + 32'(s_op_row[c])][31],
                             mult_store[c][32'(want_slot) * LANES + 32'(s_op_row[c])][30:0]};
          2'd2:    a_next = recip_operand;
          default: a_next = c_read_data[c];
        endcase
        unique case (s_op_b[c])
          2'd0:    b_next = q_head[c];
          2'd1:    b_next = recip_operand;
          default: b_next = ONE;
        endcase
        c_next               = s_op_c[c] ? c_read_data[c] : NEG_ZERO;
        issue_tag.valid      = 1'b1;
        issue_tag.factor     = 1'b1;
        issue_tag.to_context = s_op_write[c];
        issue_tag.context_id = 1'(c);
        issue_tag.word       = s_op_word[c];
        issue_tag.push       = s_op_push[c];
        issue_tag.mult       = s_op_broadcast[c];
        issue_tag.mult_row   = s_op_row[c];
        issue_tag.step       = s_op_code[c] + 1'b1;
        issue_tag.diag       = s_op_diag[c];
      end
    end
    if (pick_sweep) begin
      unique case (w_op_a)
        2'd1:    a_next = v_head[32] ? MINUS_ONE : ONE;
        2'd2:    a_next = {~v_head[31], v_head[30:0]};
        default: a_next = w_row_value;
      endcase
      unique case (w_op_b)
        2'd1:    b_next = bus_operand;
        2'd2:    b_next = ONE;
        default: b_next = v_head[31:0];
      endcase
      c_next              = w_op_c ? w_row_value : NEG_ZERO;
      issue_tag.valid     = 1'b1;
      issue_tag.to_vector = w_op_write;
      issue_tag.row       = w_row;
      issue_tag.bus       = w_op_broadcast;
      issue_tag.index     = w_op_give;
    end
  end

  always_ff @(posedge clk) begin
    a_operand <= a_next;
    b_operand <= b_next;
    c_operand <= c_next;
  end

  // An aborted factor's operations finish in the FMA but change nothing.
  tag_t [6:0] tags_next;

  always_comb begin
    tags_next = {tags[5:0], issue_tag};
    if (factor_clear)
      for (int s = 0; s < 7; s++)
        if (tags_next[s].factor)
          tags_next[s] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      x_valid <= 1'b0;
      tags    <= '0;
    end else begin
      x_valid <= issue_tag.valid;
      tags    <= tags_next;
    end
  end

  ifs_fma u_fma (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (x_valid),
    .a         (a_operand),
    .b         (b_operand),
    .c         (c_operand),
    .out_valid (fma_valid),
    .y         (fma_y)
  );

  logic finish;

  assign finish = fma_valid && done_tag.valid && !(factor_clear && done_tag.factor);

  // CONTRIBUTION ADDER

  // The adder's round trip equals the FMA's, and a context's read port serves
  // one of them in a cycle, so they never write one context together.
  typedef struct packed {
    logic          valid;
    logic          context_id;
    logic [WB-1:0] word;
  } add_tag_t;

  add_tag_t       add_issue;
  add_tag_t [6:0] add_tags;
  add_tag_t       add_done;
  logic           add_valid;
  logic [31:0]    add_x;
  logic [31:0]    add_c;
  logic           add_out_valid;
  logic [31:0]    add_y;
  logic           add_finish;

  assign add_issue = asm_ok ? '{valid: 1'b1, context_id: asm_context, word: d_word} : '0;
  assign add_done  = add_tags[6];

  always_ff @(posedge clk) begin
    add_x <= {d_entry[32] ^ d_entry[31], d_entry[30:0]};
    add_c <= c_read_data[asm_context];
  end

  always_ff @(posedge clk) begin
    if (rst || clear || factor_clear) begin
      add_valid <= 1'b0;
      add_tags  <= '0;
    end else begin
      add_valid <= asm_ok;
      add_tags  <= {add_tags[5:0], add_issue};
    end
  end

  ifs_add u_add (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (add_valid),
    .x         (add_x),
    .c         (add_c),
    .out_valid (add_out_valid),
    .y         (add_y)
  );

  assign add_finish = add_out_valid && add_done.valid && !factor_clear;

  // BROADCASTS OUT

  assign out_value   = fma_y;
  assign out_mult    = finish && done_tag.mult;
  assign out_context = done_tag.context_id;
  assign out_row     = done_tag.mult_row;
  assign out_step    = done_tag.step;
  assign out_diag    = finish && done_tag.diag;
  assign out_bus     = finish && done_tag.bus;
  assign out_index   = done_tag.index;

  // PENDING WORDS

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      c_pending      <= '0;
      vector_pending <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (stream_start[c])
          c_pending[c] <= '1;
        if (s_load_write[c])
          c_pending[c][s_load_word[c]] <= 1'b0;
      end
      if (factor_clear)
        c_pending <= '0;
      if (finish && done_tag.to_context)
        c_pending[done_tag.context_id][done_tag.word] <= 1'b0;
      if (add_finish)
        c_pending[add_done.context_id][add_done.word] <= 1'b0;
      if (issue_tag.valid && issue_tag.to_context && !(factor_clear && issue_tag.factor))
        c_pending[issue_tag.context_id][issue_tag.word] <= 1'b1;
      if (add_issue.valid && !factor_clear)
        c_pending[add_issue.context_id][add_issue.word] <= 1'b1;
      if (finish && done_tag.to_vector)
        vector_pending[32'(done_tag.row) % COLS] <= 1'b0;
      if (issue_tag.valid && issue_tag.to_vector)
        vector_pending[32'(issue_tag.row) % COLS] <= 1'b1;
    end
  end

  assign quiet = tags == '0 && !x_valid && add_tags == '0 && !add_valid;

  // CONTEXT WRITES

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      c_write[c]      = s_load_write[c];
      c_write_word[c] = s_load_word[c];
      c_write_data[c] = base_rdata;
      if (add_finish && add_done.context_id == 1'(c)) begin
        c_write[c]      = 1'b1;
        c_write_word[c] = add_done.word;
        c_write_data[c] = add_y;
      end
      if (finish && done_tag.to_context && done_tag.context_id == 1'(c)) begin
        c_write[c]      = 1'b1;
        c_write_word[c] = done_tag.word;
        c_write_data[c] = fma_y;
      end
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst)
      assert (!(add_finish && finish && done_tag.to_context && done_tag.context_id == add_done.context_id));
  end

  assign x_data = vector[32'(x_row) % COLS];

  // BROADCASTS IN

  always_ff @(posedge clk) begin
    if (rst || clear || factor_clear || factor_start) begin
      mult_have  <= '0;
      mult_tag   <= '1;
      recip_have <= '0;
    end else begin
      for (int c = 0; c < 2; c++)
        if (stream_start[c]) begin
          mult_have[c] <= '0;
          mult_tag[c]  <= '1;
        end
      for (int c = 0; c < 2; c++)
        if (mult_valid[c]) begin
          logic [1:0] s;
          s = depth_slot(mult_step[c]);
          if (mult_tag[c][s] != mult_step[c]) begin
            mult_tag[c][s]  <= mult_step[c];
            mult_have[c][s] <= LANES'(1) << mult_row[c];
          end else begin
            mult_have[c][s][mult_row[c]] <= 1'b1;
          end
        end
      if (recip_valid) begin
        recip_tag[depth_slot(6'(recip_pivot))]   <= recip_pivot;
        recip_have[depth_slot(6'(recip_pivot))]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || rhs_start) begin
      bus_have <= '0;
    end else if (bus_valid) begin
      bus_tag[bus_index[1:0]]   <= bus_index;
      bus_have[bus_index[1:0]]  <= 1'b1;
    end
  end

  // BANK REQUESTS FOR THE NEXT CYCLE

  always_comb begin
    s_read_grant  = '0;
    s_store_grant = '0;
    w_read_grant  = 1'b0;
    for (int c = 0; c < 2; c++)
      s_store_pending[c] = c_pending[c][s_store_word[c]];
    if (w_read_want && !w_read_vector)
      w_read_grant = 1'b1;
    else if (s_read_want[older])
      s_read_grant[older] = 1'b1;
    else if (s_read_want[newer])
      s_read_grant[newer] = 1'b1;
    else if (s_store_want[older] && !port_busy[older])
      s_store_grant[older] = 1'b1;
    else if (s_store_want[newer] && !port_busy[newer])
      s_store_grant[newer] = 1'b1;
    if (w_read_want && w_read_vector)
      w_read_grant = 1'b1;
  end

  // A factor being aborted makes no new bank access, so that none reaches the
  // set in use after the abort.
  always_ff @(posedge clk) begin
    if (rst || clear || factor_clear) begin
      factor_ce <= 1'b0;
      factor_we <= 1'b0;
      base_ce   <= 1'b0;
      vector_ce <= 1'b0;
    end else begin
      factor_ce <= (w_read_grant && !w_read_vector) || |s_read_grant || |s_store_grant;
      factor_we <= |s_store_grant;
      base_ce   <= |s_load_grant;
      vector_ce <= w_read_grant && w_read_vector;
    end
  end

  always_ff @(posedge clk) begin
    factor_addr  <= w_read_address;
    factor_wdata <= c_read_data[s_store_grant[1]];
    for (int c = 0; c < 2; c++) begin
      if (s_read_grant[c])
        factor_addr <= s_read_address[c];
      if (s_store_grant[c])
        factor_addr <= s_store_address[c];
    end
    base_addr   <= s_load_address[s_load_grant[1]];
    vector_addr <= w_read_address;
  end

  always_comb begin
    s_load_grant = '0;
    if (s_load_want[older])
      s_load_grant[older] = 1'b1;
    else if (s_load_want[newer])
      s_load_grant[newer] = 1'b1;
  end

  // READ RETURNS

  // Data of a read decided in cycle c is on the lane's input in cycle c + 3.
  logic [2:0][2:0] read_pipe;                    // factor read for context 0, 1, or the sweep

  always_ff @(posedge clk) begin
    if (rst || clear)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[1:0], {w_read_grant && !w_read_vector, s_read_grant}};
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      q_push[c]      = read_pipe[2][c] || (finish && done_tag.push && done_tag.context_id == 1'(c));
      q_push_data[c] = read_pipe[2][c] ? factor_rdata : fma_y;
    end
    v_push      = read_pipe[2][2] || w_tag_valid;
    v_push_data = w_tag_valid ? {w_tag_row, entry_negative[w_tag_port], vector_rdata}
                              : {3'd0, 1'b0, factor_rdata};
  end

endmodule
