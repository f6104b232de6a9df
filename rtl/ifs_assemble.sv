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

  localparam int COLS = (32 + LANES - 1) / LANES;
  localparam int RB   = $clog2(LANES);
  localparam int WB   = $clog2(LANES * COLS);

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
  // in (t, p, q) order. Each row is sent in groups of eight links, the four
  // pairs of ends in turn within a group, so that the row follows its base
  // load, which runs through the columns upward. The rows of the block take
  // turns, one a cycle and the row in the lowest group first, so that a row
  // held up by its lane does not hold up the others and the rows end close
  // together.
  typedef enum logic [1:0] {IDLE, SCAN, DRAIN} state_t;

  state_t                state;
  logic [3:0]            blocks;
  logic [RB-1:0]         r;
  logic [1:0]            group;                  // links 8 group to 8 group + 7
  logic [31:0]           hits;                   // bit 8 {ei, ej} + k for link 8 group + k
  logic [1:0][3:0]       tile;                   // by end of row r
  logic [1:0][2:0]       port;
  logic [1:0]            negative;
  logic [5:0]            row;
  logic [3:0]            rows;
  logic [LANES-1:0]      done;                   // rows wholly sent
  logic [LANES-1:0][1:0] row_group;
  logic [LANES-1:0][4:0] resume;                 // first bit of hits of each row not yet sent

  logic [5:0] links;

  always_ff @(posedge clk) begin
    links  <= link_count;
    blocks <= 4'((32'(link_count) + LANES - 1) / LANES);
  end

  assign rows = links - 6'(LANES * current) >= 6'(LANES) ? 4'(LANES) : 4'(links - 6'(LANES * current));

  // next row with hits left, other than the current one if there is one
  logic [RB-1:0] turn;
  logic          turn_other;
  logic          last_hit;                       // at most one hit left in the visit

  always_comb begin
    turn       = r;
    turn_other = 1'b0;
    for (int k = LANES - 1; k >= 1; k--) begin
      logic [RB-1:0] candidate;
      candidate = RB'((32'(r) + k) % LANES);
      if (!done[candidate] && 4'(candidate) < rows && (!turn_other || row_group[candidate] <= row_group[turn])) begin
        turn       = candidate;
        turn_other = 1'b1;
      end
    end

    // The first row keeps the turn through its last hit and its empty groups,
    // because the block starts its factor once that row is complete.
    if (r == '0 && group != 2'd3 && last_hit) begin
      turn       = r;
      turn_other = 1'b0;
    end
  end

  // The visit after the current one is set up while the current one is sent,
  // so that a turn costs no cycle.
  logic [3:0]    next_block;
  logic [RB-1:0] next_r;
  logic [1:0]    next_group;
  logic [4:0]    from;

  always_comb begin
    next_block = current;
    next_r     = turn;
    next_group = row_group[turn];
    from       = resume[turn];
    if (state == IDLE) begin
      next_block = '0;
      next_r     = '0;
      next_group = '0;
      from       = '0;
    end else if (state == DRAIN) begin
      next_block = current + 1'b1;
      next_r     = '0;
      next_group = '0;
      from       = '0;
    end else if (!turn_other) begin
      next_r     = r;
      next_group = group + 1'b1;
      from       = '0;
    end
  end

  assign row = 6'(LANES * next_block) + 6'(next_r);

  logic [31:0] hit_next;

  always_comb begin
    for (int pair = 0; pair < 4; pair++)
      for (int k = 0; k < 8; k++) begin
        logic [4:0] link;
        logic       ei;
        logic       ej;
        link = {next_group, 3'(k)};
        ei   = pair[1];
        ej   = pair[0];
        hit_next[8 * pair + k] = end_valid[row % 32][ei] && 6'(link) < links && 5'(8 * pair + k) >= from
                                 && end_valid[link][ej] && end_index[link][ej][6:3] == end_index[row % 32][ei][6:3];
      end
  end

  // lowest hit
  logic [4:0]  position;
  logic [31:0] lowest;
  logic [1:0]  pair;                             // {ei, ej}
  logic [4:0]  j;
  logic [6:0]  end_j;
  logic [2:0]  q;

  always_comb begin
    position = '0;
    for (int b = 31; b >= 0; b--)
      if (hits[b])
        position = 5'(b);
  end

  assign lowest   = hits & -hits;
  assign last_hit = hits == lowest;
  assign pair     = position[4:3];
  assign j        = {group, position[2:0]};
  assign end_j    = end_index[j][pair[0]];
  assign q        = end_j[2:0];

  // The lane issues a contribution in the cycle it arrives, four cycles after
  // the send, and its result is written seven cycles later. A word is free
  // for a send when its base has been read from the bank and none of the last
  // seven sends went to it. The lane reads a row's base words in column order.
  typedef struct packed {
    logic          valid;
    logic [RB-1:0] row;
    logic [4:0]    column;
    logic          negative;
  } sent_t;

  sent_t [6:0]  pipe;                            // pipe[2] is at the lanes
  logic  [7:0]  recent;                          // links of the group lately sent for row r
  logic  [7:0]  free;
  logic         send;
  logic  [31:0] hits_left;

  always_comb begin
    recent = '0;
    for (int s = 0; s < 7; s++)
      if (pipe[s].valid && pipe[s].row == r && pipe[s].column[4:3] == group)
        recent[pipe[s].column[2:0]] = 1'b1;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0]    column;
      logic [RB-1:0] lane;
      column  = {group, 3'(k)};
      lane    = RB'(lane_of(6'(column)));
      free[k] = lane_ready[lane] && 32'(lane_loaded[lane][r]) > 32'(column) / LANES && !recent[k];
    end
  end

  // A hit whose word is not free is set aside in one held slot, and the row
  // goes on. The held contribution goes first once its word is free, and
  // until then no later hit of its element is sent.
  typedef struct packed {
    logic          valid;
    logic [RB-1:0] row;
    logic [4:0]    column;
    logic [3:0]    tile;
    logic [2:0]    port;
    logic [2:0]    q;
    logic          negative;
  } held_t;

  held_t held;
  logic  held_ready;
  logic  held_busy;
  logic  held_element;
  logic  send_held;
  logic  send_hit;
  logic  set_aside;

  always_comb begin
    logic [RB-1:0] lane;
    lane      = RB'(lane_of(6'(held.column)));
    held_busy = !lane_ready[lane] || 32'(lane_loaded[lane][held.row]) <= 32'(held.column) / LANES;
    for (int s = 0; s < 7; s++)
      if (pipe[s].valid && pipe[s].row == held.row && pipe[s].column == held.column)
        held_busy = 1'b1;
  end

  assign held_ready   = held.valid && !held_busy;
  assign held_element = held.valid && held.row == r && held.column == j;
  assign send_held    = state == SCAN && held_ready;
  assign send_hit     = state == SCAN && !held_ready && !held_element && (lowest & {4{free}}) != '0;
  assign set_aside    = state == SCAN && !held.valid && hits != '0 && (lowest & {4{free}}) == '0;
  assign send         = send_held || send_hit;
  assign hits_left    = send_hit || set_aside ? hits & ~lowest : hits;

  always_ff @(posedge clk) begin
    if (rst || clear || state != SCAN) begin
      held.valid <= 1'b0;
    end else if (set_aside) begin
      held.valid    <= 1'b1;
      held.row      <= r;
      held.column   <= j;
      held.tile     <= tile[pair[1]];
      held.port     <= port[pair[1]];
      held.q        <= q;
      held.negative <= negative[pair[1]] ^ entry_negative[end_j];
    end else if (send_held) begin
      held.valid <= 1'b0;
    end
  end

  logic drained;

  assign drained = !pipe[0].valid && !pipe[1].valid && !pipe[2].valid && &lane_idle;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state    <= IDLE;
      current  <= '0;
      finished <= '0;
    end else begin
      unique case (state)
        IDLE:
          if (start) begin
            state    <= SCAN;
            current  <= '0;
            finished <= '0;
          end
        SCAN:
          if (!turn_other && hits_left == '0 && group == 2'd3 && !set_aside && (!held.valid || send_held)) begin
            state <= DRAIN;
          end
        DRAIN:
          if (drained) begin
            finished <= current + 1'b1;
            current  <= current + 1'b1;
            state    <= current + 1'b1 < blocks ? SCAN : IDLE;
          end
        default: ;
      endcase
    end
  end

  // the next row in turn, or the next group of the row left alone
  logic advance;

  assign advance = (state == IDLE && start) || (state == SCAN && (turn_other || (hits_left == '0 && group != 2'd3)))
                   || (state == DRAIN && current + 1'b1 < blocks && drained);

  always_ff @(posedge clk) begin
    if (advance) begin
      hits  <= hit_next;
      r     <= next_r;
      group <= next_group;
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
      done      <= '0;
      row_group <= '0;
      resume    <= '0;
    end else if (hits_left == '0) begin
      resume[r] <= '0;
      if (group == 2'd3)
        done[r] <= 1'b1;
      else
        row_group[r] <= group + 1'b1;
    end else if (send_hit || set_aside) begin
      resume[r] <= position + 1'b1;
    end
  end

  // rows whose contributions have all issued in the lanes
  always_ff @(posedge clk) begin
    if (rst || clear || state == IDLE || (state == DRAIN && drained)) begin
      rows_complete <= '0;
    end else begin
      for (int rr = 0; rr < LANES; rr++) begin
        logic issued;
        issued = state == DRAIN || done[rr] || 4'(rr) >= rows;
        if (held.valid && held.row == RB'(rr))
          issued = 1'b0;
        for (int s = 0; s < 3; s++)
          if (pipe[s].valid && pipe[s].row == RB'(rr))
            issued = 1'b0;
        rows_complete[rr] <= issued;
      end
    end
  end

  // TILE READ

  // Z_t(p, q) in bank 2 (t mod 2) + (q mod 2), word 32 (t div 2) + 4 p + (q div 2)
  always_ff @(posedge clk) begin
    if (rst || clear)
      tile_ce <= 1'b0;
    else
      tile_ce <= send;
    tile_bank <= {tile[pair[1]][0], q[0]};
    tile_addr <= {tile[pair[1]][3:1], port[pair[1]], q[2:1]};
    if (send_held) begin
      tile_bank <= {held.tile[0], held.q[0]};
      tile_addr <= {held.tile[3:1], held.port, held.q[2:1]};
    end
  end

  sent_t sent;

  assign sent.valid    = send;
  assign sent.row      = send_held ? held.row : r;
  assign sent.column   = send_held ? held.column : j;
  assign sent.negative = send_held ? held.negative : negative[pair[1]] ^ entry_negative[end_j];

  always_ff @(posedge clk) begin
    if (rst || clear)
      pipe <= '0;
    else
      pipe <= {pipe[5:0], sent};
  end

  always_comb begin
    deliver = '0;
    if (pipe[2].valid)
      deliver[RB'(lane_of(6'(pipe[2].column)))] = 1'b1;
  end

  assign deliver_word     = WB'(32'(pipe[2].row) * COLS + 32'(pipe[2].column) / LANES);
  assign deliver_negative = pipe[2].negative;
  assign deliver_value    = tile_rdata;

endmodule
