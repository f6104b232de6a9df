// Tile contributions to the interface matrix, read from the tile banks and handed to the column's lane.
module ifs_assemble #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,
  input  logic                      start,
  input  logic [5:0]                link_count,   // held while the solver runs
  input  logic [31:0][1:0]          end_valid,
  input  logic [31:0][1:0][6:0]     end_index,
  input  logic [127:0]              entry_negative,

  // lanes
  input  logic [LANES-1:0]          lane_ready,   // the lane holds the current block, loaded
  input  logic [LANES-1:0]          lane_idle,    // no delivery waits in the lane
  input  logic [LANES-1:0][LANES-1:0][3:0] lane_loaded, // base words read so far, by row
  output logic [LANES-1:0]          deliver,
  output logic [$clog2(LANES*((32+LANES-1)/LANES))-1:0] deliver_word,
  output logic                      deliver_negative,
  output logic [31:0]               deliver_value,
  output logic [3:0]                current,
  output logic [3:0]                finished,     // blocks wholly delivered
  output logic [LANES-1:0]          rows_complete, // rows of the current block whose contributions have all issued

  // tile banks
  output logic                      tile_ce,
  output logic [1:0]                tile_bank,
  output logic [7:0]                tile_addr,
  input  logic [31:0]               tile_rdata
);

  localparam int COLS    = (32 + LANES - 1) / LANES;
  localparam int RB      = $clog2(LANES);
  localparam int WB      = $clog2(LANES * COLS);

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

  localparam logic [63:0][2:0] LANE_OF = lane_table();

  function automatic logic [2:0] lane_of(input logic [5:0] x);
    return LANE_OF[x];
  endfunction

  // For row i and the ends ei of link i and ej of link j, the contribution
  // Z_t(p, q) exists when both ends are in tile t. Taking the pairs of ends in
  // the order (ei, ej) = 00, 01, 10, 11 gives every element its contributions
  // in (t, p, q) order. Each row is sent in four passes, one for each pair of
  // ends, through the links upward, so that the first pass follows the row's
  // base load and the contributions to one element are a whole pass apart.
  typedef enum logic [1:0] {IDLE, SCAN, DRAIN} state_t;

  typedef struct packed {
    logic          valid;
    logic [RB-1:0] row;
    logic [4:0]    column;
    logic          negative;
  } sent_t;

  state_t     state;
  logic [3:0] blocks;
  logic [5:0] links;
  logic [3:0] rows;                              // rows of the block being sent
  logic [3:0] rows_next;                         // of the block after it
  logic [3:0] rows_first;                        // of block 0

  function automatic logic [3:0] rows_of(input logic [5:0] count, input logic [3:0] block);
    logic [5:0] left;
    left = count - 6'(LANES * block);
    return left >= 6'(LANES) ? 4'(LANES) : 4'(left);
  endfunction

  // The sizes are registered ahead of the block, to keep them off the
  // paths into the next visit.
  always_ff @(posedge clk) begin
    links      <= link_count;
    blocks     <= 4'((32'(link_count) + LANES - 1) / LANES);
    rows_first <= rows_of(links, '0);
    rows_next  <= rows_of(links, current + 1'b1);
  end

  // The lanes' state is taken a cycle late, and as nothing outside a block's
  // scan, so that a new block never sees the last one's loads.
  logic [LANES-1:0]             ready_seen;
  logic [LANES-1:0][LANES-1:0][3:0] loaded_seen;

  always_ff @(posedge clk) begin
    if (state != SCAN) begin
      ready_seen  <= '0;
      loaded_seen <= '0;
    end else begin
      ready_seen  <= lane_ready;
      loaded_seen <= lane_loaded;
    end
  end

  logic [RB-1:0]         r;
  logic [1:0]            pair;                   // {ei, ej} of the pass
  logic [31:0]           hits;                   // by link
  logic [1:0][3:0]       tile;                   // by end of row r
  logic [1:0][2:0]       port;
  logic [1:0]            negative;
  logic [5:0]            row;
  logic [LANES-1:0]      present;                // rows in the block
  logic [LANES-1:0]      done;                   // rows wholly sent
  logic [LANES-1:0][1:0] row_pair;
  logic [LANES-1:0][31:0] pending;               // links of each row's pass not yet sent
  logic [LANES-1:0]      held_rows;              // held or not yet issued
  logic                  idle;                   // every row sent, nothing held
  logic                  drained;

  always_comb begin
    for (int k = 0; k < LANES; k++)
      present[k] = 4'(k) < rows;
  end

  // next row with hits left, other than the current one if there is one
  logic [RB-1:0] turn;
  logic          turn_other;
  logic          last_hit;                       // at most one hit left in the visit
  logic          first;                          // no earlier row has hits left
  logic [RB-1:0] leader;

  always_comb begin
    leader = '0;
    for (int k = LANES - 1; k >= 0; k--)
      if (present[k] && !done[k])
        leader = RB'(k);
  end

  assign first = leader == r;

  always_comb begin
    turn       = r;
    turn_other = 1'b0;
    for (int k = LANES - 1; k >= 1; k--) begin
      logic [RB-1:0] candidate;
      candidate = RB'((32'(r) + k) % LANES);
      if (present[candidate] && !done[candidate] && (!turn_other || row_pair[candidate] <= row_pair[turn])) begin
        turn       = candidate;
        turn_other = 1'b1;
      end
    end

    // The first row keeps the turn through its last hit and its empty
    // passes, because the factor needs the rows in order.
    if (first && pair != 2'd3 && last_hit) begin
      turn       = r;
      turn_other = 1'b0;
    end
  end

  // The visit after the current one is set up while the current one is
  // sent, so that a turn costs no cycle.
  logic [RB-1:0] next_r;
  logic [1:0]    next_pair;
  logic [31:0]   unsent;
  logic [3:0]    next_block;

  always_comb begin
    next_block = current;
    next_r     = turn;
    next_pair  = row_pair[turn];
    unsent     = pending[turn];
    if (state == IDLE) begin
      next_block = '0;
      next_r     = '0;
      next_pair  = '0;
      unsent     = '1;
    end else if (state == DRAIN) begin
      next_block = current + 1'b1;
      next_r     = '0;
      next_pair  = '0;
      unsent     = '1;
    end else if (!turn_other) begin
      next_r     = r;
      next_pair  = pair + 1'b1;
      unsent     = '1;
    end
  end

  assign row = 6'(LANES * next_block) + 6'(next_r);

  logic        row_exists;
  logic [31:0] hit_next;

  always_comb begin
    if (state == IDLE)
      row_exists = rows_first != '0;
    else if (state == DRAIN)
      row_exists = rows_next != '0;
    else
      row_exists = 4'(next_r) < rows;
  end

  always_comb begin
    for (int link = 0; link < 32; link++) begin
      logic ei;
      logic ej;
      ei = next_pair[1];
      ej = next_pair[0];
      hit_next[link] = end_valid[row % 32][ei] && row_exists && 6'(link) < links && unsent[link]
                       && end_valid[link][ej] && end_index[link][ej][6:3] == end_index[row % 32][ei][6:3];
    end
  end

  // A contribution is first proposed, and sent from the proposal register a
  // cycle later. The lane issues it to its adder in the cycle it arrives,
  // four cycles after the proposal, and its result is written seven cycles
  // later. A word is free for a proposal when its base has been read from
  // the bank and neither the proposal nor the last six sends went to it. The
  // lane reads a row's base words in column order.
  typedef struct packed {
    logic          valid;
    logic [RB-1:0] row;
    logic [4:0]    column;
    logic [1:0]    bank;
    logic [7:0]    address;
    logic          negative;                     // of the row's end
    logic [6:0]    end_j;                        // entry of link j's end
  } proposal_t;

  proposal_t    proposal;
  sent_t [6:0]  pipe;                            // pipe[2] is at the lanes
  logic  [31:0] recent;                          // links lately proposed or sent for row r
  logic  [31:0] free;

  always_comb begin
    recent = '0;
    if (proposal.valid && proposal.row == r)
      recent[proposal.column] = 1'b1;
    for (int p = 0; p < 6; p++)
      if (pipe[p].valid && pipe[p].row == r)
        recent[pipe[p].column] = 1'b1;
  end

  // The last hit of a pass, if its word is not free, is set aside in one
  // held slot, and the row goes on to its next pass. The held contribution
  // goes first once its word is free, and until then no later hit of its
  // element is sent.
  typedef struct packed {
    logic          valid;
    logic [RB-1:0] row;
    logic [4:0]    column;
    logic [3:0]    tile;
    logic [2:0]    port;
    logic          negative;                     // of the row's end
    logic [6:0]    end_j;                        // entry of link j's end, q in its low bits
  } held_t;

  held_t held;

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      logic [RB-1:0] lane;
      lane         = RB'(lane_of(6'(column)));
      free[column] = ready_seen[lane] && 32'(loaded_seen[lane][r]) > 32'(column) / LANES && !recent[column]
                     && !(held.valid && held.row == r && held.column == 5'(column));
    end
  end

  // The hits of one pass go to different elements, so they may be sent in
  // any order. The lowest free one is proposed, else the lowest is set aside.
  logic [31:0] ready;
  logic [31:0] lowest;
  logic [31:0] chosen;
  logic [4:0]  j;
  logic [6:0]  end_j;
  logic [2:0]  q;

  assign ready = hits & free;

  always_comb begin
    j = '0;
    for (int b = 31; b >= 0; b--)
      if (ready != '0 ? ready[b] : hits[b])
        j = 5'(b);
  end

  assign lowest = hits & -hits;
  assign chosen = 32'(1) << j;

  assign last_hit = hits == lowest;
  assign end_j    = end_index[j][pair[0]];
  assign q        = end_j[2:0];

  logic held_busy;
  logic held_ready;
  logic take_held;
  logic take_hit;
  logic set_aside;
  logic send;
  logic [31:0] hits_left;

  always_comb begin
    logic [RB-1:0] lane;
    lane      = RB'(lane_of(6'(held.column)));
    held_busy = !ready_seen[lane] || 32'(loaded_seen[lane][held.row]) <= 32'(held.column) / LANES;
    if (proposal.valid && proposal.row == held.row && proposal.column == held.column)
      held_busy = 1'b1;
    for (int p = 0; p < 6; p++)
      if (pipe[p].valid && pipe[p].row == held.row && pipe[p].column == held.column)
        held_busy = 1'b1;
  end

  assign held_ready = held.valid && !held_busy;

  assign send      = proposal.valid;
  assign take_held = state == SCAN && held_ready;
  assign take_hit  = state == SCAN && !held_ready && ready != '0;
  assign set_aside = state == SCAN && !held.valid && hits != '0 && last_hit && !take_hit;
  assign hits_left = take_hit || set_aside ? hits & ~chosen : hits;

  // Z_t(p, q) in bank 2 (t mod 2) + (q mod 2), word 32 (t div 2) + 4 p + (q div 2)
  always_ff @(posedge clk) begin
    if (rst || clear || state == IDLE) begin
      proposal.valid <= 1'b0;
    end else if (take_held) begin
      proposal.valid    <= 1'b1;
      proposal.row      <= held.row;
      proposal.column   <= held.column;
      proposal.bank     <= {held.tile[0], held.end_j[0]};
      proposal.address  <= {held.tile[3:1], held.port, held.end_j[2:1]};
      proposal.negative <= held.negative;
      proposal.end_j    <= held.end_j;
    end else if (take_hit) begin
      proposal.valid    <= 1'b1;
      proposal.row      <= r;
      proposal.column   <= j;
      proposal.bank     <= {tile[pair[1]][0], q[0]};
      proposal.address  <= {tile[pair[1]][3:1], port[pair[1]], q[2:1]};
      proposal.negative <= negative[pair[1]];
      proposal.end_j    <= end_j;
    end else begin
      proposal.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || state != SCAN) begin
      held.valid <= 1'b0;
    end else if (set_aside) begin
      held.valid    <= 1'b1;
      held.row      <= r;
      held.column   <= j;
      held.tile     <= tile[pair[1]];
      held.port     <= port[pair[1]];
      held.negative <= negative[pair[1]];
      held.end_j    <= end_j;
    end else if (take_held) begin
      held.valid <= 1'b0;
    end
  end

  // the next row in turn, or the next pass of the row left alone
  // The first row keeps the turn while it has a free hit, because the factor
  // needs it first. A pass is over once its last hit can go or be set aside.
  logic stay;
  logic advance;
  logic pass_over;

  assign pass_over = hits == '0 || (last_hit && !held.valid);
  assign stay      = first && !last_hit && ready != '0;
  assign advance   = (state == IDLE && start) || (state == SCAN && ((turn_other && !stay) || (pass_over && pair != 2'd3)))
                   || (state == DRAIN && current + 1'b1 < blocks && drained);

  always_ff @(posedge clk) begin
    if (advance) begin
      hits <= hit_next;
      r    <= next_r;
      pair <= next_pair;
      for (int e = 0; e < 2; e++) begin
        tile[e]     <= end_index[row % 32][e][6:3];
        port[e]     <= end_index[row % 32][e][2:0];
        negative[e] <= entry_negative[end_index[row % 32][e]];
      end
    end else if (state == SCAN) begin
      hits <= hits_left;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SCAN) begin
      done     <= '0;
      row_pair <= '0;
      pending  <= '1;
    end else if (hits_left == '0) begin
      pending[r] <= '1;
      if (pair == 2'd3)
        done[r] <= 1'b1;
      else
        row_pair[r] <= pair + 1'b1;
    end else begin
      pending[r] <= hits_left;
    end
  end

  assign idle = (present & ~done) == '0 && !held.valid && !proposal.valid;

  always_comb begin
    held_rows = '0;
    if (held.valid)
      held_rows[held.row] = 1'b1;
    if (proposal.valid)
      held_rows[proposal.row] = 1'b1;
    for (int p = 0; p < 3; p++)
      if (pipe[p].valid)
        held_rows[pipe[p].row] = 1'b1;
  end

  // TILE READ

  always_ff @(posedge clk) begin
    if (rst || clear)
      tile_ce <= 1'b0;
    else
      tile_ce <= send;
    tile_bank <= proposal.bank;
    tile_addr <= proposal.address;
  end

  sent_t sent;

  assign sent.valid    = send;
  assign sent.row      = proposal.row;
  assign sent.column   = proposal.column;
  assign sent.negative = proposal.negative ^ entry_negative[proposal.end_j];

  always_ff @(posedge clk) begin
    if (rst || clear)
      pipe <= '0;
    else
      pipe <= {pipe[5:0], sent};
  end

  // BLOCKS

  assign drained = !pipe[0].valid && !pipe[1].valid && !pipe[2].valid && &lane_idle;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state    <= IDLE;
      current  <= '0;
      finished <= '0;
      rows     <= '0;
    end else begin
      unique case (state)
        IDLE:
          if (start) begin
            state    <= SCAN;
            current  <= '0;
            finished <= '0;
            rows     <= rows_first;
          end
        SCAN:
          if (idle)
            state <= DRAIN;
        DRAIN:
          if (drained) begin
            finished <= current + 1'b1;
            current  <= current + 1'b1;
            rows     <= rows_next;
            state    <= current + 1'b1 < blocks ? SCAN : IDLE;
          end
        default: ;
      endcase
    end
  end

  // rows whose contributions have all issued in the lanes
  always_ff @(posedge clk) begin
    if (rst || clear || state == IDLE || (state == DRAIN && drained)) begin
      rows_complete <= '0;
    end else begin
      for (int k = 0; k < LANES; k++)
        rows_complete[k] <= (state == DRAIN || !present[k] || done[k]) && !held_rows[k];
    end
  end

  // DELIVERY

  always_comb begin
    deliver          = '0;
    deliver[RB'(lane_of(6'(pipe[2].column)))] = pipe[2].valid;
    deliver_word     = WB'(32'(pipe[2].row) * COLS + 32'(pipe[2].column) / LANES);
    deliver_negative = pipe[2].negative;
    deliver_value    = tile_rdata;
  end

endmodule
