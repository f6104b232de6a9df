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
  input  logic [LANES-1:0][LANES*((32+LANES-1)/LANES)-1:0] lane_busy, // words not free for a contribution
  output logic [LANES-1:0]          deliver,
  output logic [$clog2(LANES*((32+LANES-1)/LANES))-1:0] deliver_word,
  output logic                      deliver_negative,
  output logic [31:0]               deliver_value,
  output logic [3:0]                current,
  output logic [3:0]                finished,     // blocks wholly delivered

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
  // Z_t(p, q) exists when both ends are in tile t. Taking the passes in the
  // order (ei, ej) = 00, 01, 10, 11 and the links j upward within a pass gives
  // every element its contributions in (t, p, q) order. Within a pass the rows
  // of the block take turns, one a cycle, so that a row whose lane is loading
  // or busy does not hold up the others.
  typedef enum logic [1:0] {IDLE, SCAN, DRAIN} state_t;

  state_t                state;
  logic [3:0]            blocks;
  logic [RB-1:0]         r;
  logic [1:0]            pass;                   // {ei, ej}
  logic [31:0]           hits;                   // links of row r left in the pass
  logic [3:0]            tile;
  logic [2:0]            port;
  logic                  negative;
  logic [5:0]            row;
  logic [3:0]            rows;
  logic [LANES-1:0]      spent;                  // rows with no hit left in the pass
  logic [LANES-1:0][5:0] resume;                 // first link of each row not yet sent

  logic [5:0] links;

  always_ff @(posedge clk) begin
    links  <= link_count;
    blocks <= 4'((32'(link_count) + LANES - 1) / LANES);
  end

  assign rows = links - 6'(LANES * current) >= 6'(LANES) ? 4'(LANES) : 4'(links - 6'(LANES * current));

  // next row in turn with hits left
  logic [RB-1:0] turn;
  logic          turn_other;

  always_comb begin
    turn       = r;
    turn_other = 1'b0;
    for (int k = LANES - 1; k >= 1; k--) begin
      logic [RB-1:0] candidate;
      candidate = RB'((32'(r) + k) % LANES);
      if (!spent[candidate] && 4'(candidate) < rows) begin
        turn       = candidate;
        turn_other = 1'b1;
      end
    end
  end

  // The row after the current one is set up while the current one is sent,
  // so that a turn costs no cycle.
  logic [3:0]    next_block;
  logic [RB-1:0] next_r;
  logic [1:0]    next_pass;
  logic [5:0]    from;

  always_comb begin
    next_block = current;
    next_r     = turn;
    next_pass  = pass;
    from       = resume[turn];
    if (state == IDLE) begin
      next_block = '0;
      next_r     = '0;
      next_pass  = '0;
      from       = '0;
    end else if (state == DRAIN) begin
      next_block = current + 1'b1;
      next_r     = '0;
      next_pass  = '0;
      from       = '0;
    end else if (!turn_other) begin
      next_r    = '0;
      next_pass = pass + 1'b1;
      from      = '0;
    end
  end

  assign row = 6'(LANES * next_block) + 6'(next_r);

  logic [31:0] hit_next;
  logic [6:0]  end_i;

  assign end_i = end_index[row % 32][next_pass[1]];

  always_comb begin
    for (int jj = 0; jj < 32; jj++)
      hit_next[jj] = end_valid[row % 32][next_pass[1]] && 6'(jj) < links && 6'(jj) >= from
                     && end_valid[jj][next_pass[0]] && end_index[jj][next_pass[0]][6:3] == end_i[6:3];
  end

  // lowest hit
  logic [4:0]  j;
  logic [31:0] lowest;
  logic [6:0]  end_j;
  logic [2:0]  q;

  always_comb begin
    j = '0;
    for (int b = 31; b >= 0; b--)
      if (hits[b])
        j = 5'(b);
  end

  assign lowest = hits & -hits;
  assign end_j  = end_index[j][pass[0]];
  assign q      = end_j[2:0];

  // The lane issues a contribution in the cycle it arrives, four cycles after
  // the send. Its word must be free by then: the base is loaded or on its way,
  // no earlier contribution is in the FMA, and none is still in this pipeline.
  typedef struct packed {
    logic          valid;
    logic [RB-1:0] row;
    logic [4:0]    column;
    logic          negative;
  } sent_t;

  sent_t [3:0]  pipe;                            // pipe[2] is at the lanes, pipe[3] in their intake
  logic  [31:0] recent;
  logic  [31:0] free;
  logic         send;
  logic  [31:0] hits_left;

  always_comb begin
    recent = '0;
    for (int s = 0; s < 4; s++)
      if (pipe[s].valid && pipe[s].row == r)
        recent[pipe[s].column] = 1'b1;
  end

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      logic [RB-1:0] lane;
      lane         = RB'(lane_of(6'(column)));
      free[column] = lane_ready[lane] && !lane_busy[lane][WB'(32'(r) * COLS + column / LANES)] && !recent[column];
    end
  end

  assign send      = state == SCAN && (lowest & free) != '0;
  assign hits_left = send ? hits & ~lowest : hits;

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
          if (!turn_other && hits_left == '0 && pass == 2'd3) begin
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

  // the next row in turn, or the next pass once every row is spent
  logic advance;

  assign advance = (state == IDLE && start) || (state == SCAN && (turn_other || (hits_left == '0 && pass != 2'd3)))
                   || (state == DRAIN && current + 1'b1 < blocks && drained);

  always_ff @(posedge clk) begin
    if (advance) begin
      hits     <= hit_next;
      r        <= next_r;
      pass     <= next_pass;
      tile     <= end_i[6:3];
      port     <= end_i[2:0];
      negative <= entry_negative[end_i];
    end else if (state == SCAN) begin
      hits <= hits_left;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SCAN || (!turn_other && hits_left == '0)) begin
      spent  <= '0;
      resume <= '0;
    end else begin
      if (send)
        resume[r] <= 6'(j) + 1'b1;
      if (hits_left == '0)
        spent[r] <= 1'b1;
    end
  end

  // TILE READ

  // Z_t(p, q) in bank 2 (t mod 2) + (q mod 2), word 32 (t div 2) + 4 p + (q div 2)
  always_ff @(posedge clk) begin
    if (rst || clear)
      tile_ce <= 1'b0;
    else
      tile_ce <= send;
    tile_bank <= {tile[0], q[0]};
    tile_addr <= {tile[3:1], port, q[2:1]};
  end

  sent_t sent;

  assign sent.valid    = send;
  assign sent.row      = r;
  assign sent.column   = j;
  assign sent.negative = negative ^ entry_negative[end_j];

  always_ff @(posedge clk) begin
    if (rst || clear)
      pipe <= '0;
    else
      pipe <= {pipe[2:0], sent};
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
