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
  input  logic [LANES-1:0]          lane_taken,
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
  // every element its contributions in (t, p, q) order. Each pass runs over all
  // rows of the block before the next, so that the contributions to one
  // element come far apart and seldom wait on each other in the lane.
  typedef enum logic [1:0] {IDLE, SCAN, DRAIN} state_t;

  state_t        state;
  logic [3:0]    blocks;
  logic [RB-1:0] r;
  logic [1:0]    pass;                           // {ei, ej}
  logic [31:0]   hits;
  logic [3:0]    tile;
  logic [2:0]    port;
  logic          negative;
  logic [5:0]    row;
  logic [3:0]    rows;

  logic [5:0] links;

  always_ff @(posedge clk) begin
    links  <= link_count;
    blocks <= 4'((32'(link_count) + LANES - 1) / LANES);
  end

  assign rows   = links - 6'(LANES * current) >= 6'(LANES) ? 4'(LANES) : 4'(links - 6'(LANES * current));

  // The pass after the current one is set up while the current one is sent,
  // so that a pass costs no cycle beyond its hits.
  logic [3:0]    next_block;
  logic [RB-1:0] next_r;
  logic [1:0]    next_pass;
  logic          next_in_block;

  always_comb begin
    next_block    = current;
    next_r        = r;
    next_pass     = pass + 1'b1;
    next_in_block = 1'b1;
    if (state == IDLE) begin
      next_block = '0;
      next_r     = '0;
      next_pass  = '0;
    end else if (state == DRAIN) begin
      next_block = current + 1'b1;
      next_r     = '0;
      next_pass  = '0;
    end else if (4'(r) + 1'b1 < rows) begin
      next_r    = r + 1'b1;
      next_pass = pass;
    end else begin
      next_r        = '0;
      next_in_block = pass != 2'd3;
    end
  end

  assign row = 6'(LANES * next_block) + 6'(next_r);

  logic [31:0] hit_next;
  logic [6:0]  end_i;

  assign end_i = end_index[row % 32][next_pass[1]];

  always_comb begin
    for (int j = 0; j < 32; j++)
      hit_next[j] = end_valid[row % 32][next_pass[1]] && 6'(j) < links && end_valid[j][next_pass[0]]
                    && end_index[j][next_pass[0]][6:3] == end_i[6:3];
  end

  // lowest hit
  logic [4:0] j;
  logic [6:0] end_j;
  logic [RB-1:0] target;
  logic [2:0] q;

  always_comb begin
    j = '0;
    for (int b = 31; b >= 0; b--)
      if (hits[b])
        j = 5'(b);
  end

  assign end_j  = end_index[j][pass[0]];
  assign q      = end_j[2:0];
  assign target = RB'(lane_of(6'(j)));

  // at most two deliveries in flight or waiting for each lane, as the lane holds two
  logic [LANES-1:0][1:0] credit;
  logic                  send;
  logic [2:0][RB+WB+1:0] pipe;                   // valid, lane, word, sign
  logic [31:0]           hits_left;

  assign send      = state == SCAN && hits != '0 && lane_ready[target] && credit[target] != 2'd2;
  assign hits_left = send ? hits & ~(32'd1 << j) : hits;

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
          if (hits_left == '0 && !next_in_block) begin
            state <= DRAIN;
          end
        DRAIN:
          if (!pipe[0][RB+WB+1] && !pipe[1][RB+WB+1] && !pipe[2][RB+WB+1] && &lane_idle && credit == '0) begin
            finished <= current + 1'b1;
            current  <= current + 1'b1;
            state    <= current + 1'b1 < blocks ? SCAN : IDLE;
          end
        default: ;
      endcase
    end
  end

  // the next pass takes over once the current one is spent
  always_ff @(posedge clk) begin
    if ((state == IDLE && start) || (state == SCAN && hits_left == '0 && next_in_block)
        || (state == DRAIN && current + 1'b1 < blocks && !pipe[0][RB+WB+1] && !pipe[1][RB+WB+1]
            && !pipe[2][RB+WB+1] && &lane_idle && credit == '0)) begin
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
    if (rst || clear) begin
      credit <= '0;
    end else begin
      for (int l = 0; l < LANES; l++)
        credit[l] <= credit[l] + 2'(send && 32'(target) == l) - 2'(lane_taken[l]);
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

  always_ff @(posedge clk) begin
    if (rst || clear)
      pipe <= '0;
    else
      pipe <= {pipe[1:0], {send, RB'(target), WB'(32'(r) * COLS + 32'(j) / LANES),
                           negative ^ entry_negative[end_j]}};
  end

  always_comb begin
    deliver = '0;
    if (pipe[2][RB+WB+1])
      deliver[pipe[2][RB+WB:WB+1]] = 1'b1;
  end

  assign deliver_word     = pipe[2][WB:1];
  assign deliver_negative = pipe[2][0];
  assign deliver_value    = tile_rdata;

endmodule
