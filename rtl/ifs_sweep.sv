// Operation sequence of one lane for the right-hand side, the forward pass, z and the backward pass.
module ifs_sweep #(
  parameter int LANES = 4,
  parameter int LANE  = 0,
  parameter int QUEUE = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  input  logic [5:0]        link_count,
  input  logic [3:0]        own_rows,            // rows of this lane below the link count
  input  logic              rhs_start,           // collect e
  input  logic              solve_start,         // substitute once e is complete

  // ends of this lane's rows: valid, vector bank, word and port index
  input  logic [7:0][1:0]       end_valid,
  input  logic [7:0][1:0][1:0]  end_bank,
  input  logic [7:0][1:0][4:0]  end_address,
  input  logic [7:0][1:0][6:0]  end_port,

  output logic              done,
  output logic [6:0]        step_code,           // position in the broadcast order, 127 when done

  // next operation
  output logic              op_valid,
  output logic [1:0]        op_a,                // 0 vector register, 1 sign, 2 -queue
  output logic [1:0]        op_b,                // 0 queue, 1 broadcast, 2 one
  output logic              op_c,                // addend from the vector register, else -0
  output logic              op_write,
  output logic              op_pop,
  output logic              op_broadcast,
  output logic [2:0]        op_row,
  output logic              op_queue_row,        // the row comes with the queue's word
  output logic [6:0]        op_need,             // broadcast value consumed
  output logic [6:0]        op_give,             // broadcast value produced
  input  logic              issue,

  // reads of the next cycle
  input  logic [1:0]        vector_bank_next,
  output logic              read_want,
  output logic              read_vector,         // a voltage, else a factor word of the own bank
  output logic [7:0]        read_address,
  input  logic              read_grant,
  output logic              tag_valid,           // read data of this cycle is a voltage
  output logic [2:0]        tag_row,
  output logic [6:0]        tag_port
);

  localparam int COLS = (32 + LANES - 1) / LANES;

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

  // block of row k + 1
  function automatic logic [63:0][3:0] next_block_table();
    logic [63:0][3:0] entries;
    for (int k = 0; k < 64; k++)
      entries[k] = 4'((k + 1) / LANES);
    return entries;
  endfunction

  localparam logic [63:0][2:0] LANE_OF    = lane_table();
  localparam logic [63:0][3:0] NEXT_BLOCK = next_block_table();

  function automatic logic [2:0] lane_of(input logic [5:0] x);
    return LANE_OF[x];
  endfunction

  function automatic logic [15:0][5:0] row_table();
    logic [15:0][5:0] entries;
    for (int b = 0; b < 16; b++)
      entries[b] = 6'(LANES * b + (b % 2 == 1 ? LANES - 1 - LANE : LANE));
    return entries;
  endfunction

  localparam logic [15:0][5:0] ROW_OF = row_table();

  function automatic logic [5:0] row_of(input logic [3:0] b);
    return ROW_OF[b];
  endfunction

  // first own row below row k, as an index
  function automatic logic [63:0][3:0] below_table();
    logic [63:0][3:0] entries;
    for (int k = 0; k < 64; k++) begin
      logic [3:0] b;
      b        = 4'(k / LANES);
      entries[k] = 32'(ROW_OF[b]) > k ? b : b + 1'b1;
    end
    return entries;
  endfunction

  localparam logic [63:0][3:0] FIRST_BELOW = below_table();

  function automatic logic [3:0] first_below(input logic [5:0] k);
    return FIRST_BELOW[k];
  endfunction

  // WALK

  // The forward pass takes the rows of a step from the diagonal down, the
  // backward pass from the diagonal up, because the row nearest the diagonal is
  // the next to be broadcast.
  typedef enum logic [2:0] {W_IDLE, W_Y, W_Z0, W_F, W_Z, W_B, W_END} walk_t;

  typedef struct packed {
    walk_t      part;
    logic [5:0] k;
    logic [3:0] b;
  } place_t;

  logic [5:0] last;                              // n - 1

  assign last = link_count - 1'b1;

  function automatic place_t forward_from(input logic [5:0] k);
    place_t p;
    p.k = k;
    p.b = first_below(k);
    if (k < last && p.b < own_rows) begin
      p.part = W_F;
    end else begin
      // no row of this lane below the diagonal from here on
      p.part = W_END;
      p.k    = last;
      p.b    = first_below(last - 1'b1);
      if (last != 0 && first_below(last - 1'b1) != 0) begin
        p.part = W_B;
        p.b    = first_below(last - 1'b1) - 1'b1;
      end
    end
    return p;
  endfunction

  function automatic place_t backward_from(input logic [5:0] k);
    place_t p;
    p.k    = k;
    p.b    = '0;
    p.part = W_END;
    if (k != 0 && first_below(k - 1'b1) != 0) begin
      p.part = W_B;
      p.b    = first_below(k - 1'b1) - 1'b1;
    end
    return p;
  endfunction

  function automatic place_t advance(input place_t p);
    place_t q;
    q = p;
    unique case (p.part)
      W_Y:
        q.part = W_Z0;
      W_Z0:
        q = forward_from(6'd0);
      W_F:
        if (p.b + 1'b1 < own_rows)
          q.b = p.b + 1'b1;
        else if (lane_of(p.k + 1'b1) == 3'(LANE)) begin
          q.part = W_Z;
          q.b    = NEXT_BLOCK[p.k];
        end
        else
          q = forward_from(p.k + 1'b1);
      W_Z:
        q = forward_from(p.k + 1'b1);
      W_B:
        if (p.b != 0)
          q.b = p.b - 1'b1;
        else
          q = backward_from(p.k - 1'b1);
      default: ;
    endcase
    return q;
  endfunction

  function automatic place_t begin_walk();
    place_t p;
    p.k    = '0;
    p.b    = '0;
    p.part = W_Y;
    if (LANE != 0)
      p = forward_from(6'd0);
    return p;
  endfunction

  // PHASES

  typedef enum logic [1:0] {IDLE, RHS, WAIT, SOLVE} phase_t;

  phase_t     phase;
  logic       solve_asked;
  place_t     op_place;
  place_t     read_place;
  logic [2:0] held;
  logic       rhs_empty;

  logic [7:0] pending0;                          // first ends still to read
  logic [7:0] pending1;

  assign done     = phase == SOLVE && op_place.part == W_END;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      phase       <= IDLE;
      solve_asked <= 1'b0;
    end else if (rhs_start) begin
      phase       <= RHS;
      solve_asked <= solve_start;
    end else begin
      if (solve_start)
        solve_asked <= 1'b1;
      unique case (phase)
        RHS:
          if (rhs_empty)
            phase <= WAIT;
        WAIT:
          if (solve_asked) begin
            phase       <= SOLVE;
            solve_asked <= 1'b0;
          end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == WAIT) begin
      op_place   <= begin_walk();
      read_place <= begin_walk();
    end else if (phase == SOLVE) begin
      if (issue)
        op_place <= advance(op_place);
      if (read_grant && !read_vector)
        read_place <= advance(read_place);
      else if (read_place.part == W_Y)
        read_place <= advance(read_place);
    end
  end

  // RIGHT-HAND SIDE READS

  // Both vector banks of a port's parity hold its voltage, the bank of the
  // other tile parity at word 32 + w, so an end can be read in every second
  // cycle. Any first end that can be read next cycle is, and the second ends
  // only after every first end, so that each row's two updates are well apart.
  logic [7:0] match0;
  logic [7:0] match1;
  logic [7:0] pick;
  logic [2:0] pick_row;
  logic       pick_end;
  logic       pick_any;

  always_comb begin
    for (int b = 0; b < COLS; b++) begin
      match0[b] = pending0[b] && end_bank[b][0][0] == vector_bank_next[0];
      match1[b] = pending1[b] && end_bank[b][1][0] == vector_bank_next[0];
    end
    for (int b = COLS; b < 8; b++) begin
      match0[b] = 1'b0;
      match1[b] = 1'b0;
    end
    pick_end = pending0 == '0;
    pick     = pick_end ? match1 : match0;
    pick_any = |pick;
    pick_row = '0;
    for (int b = 7; b >= 0; b--)
      if (pick[b])
        pick_row = 3'(b);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending0 <= '0;
      pending1 <= '0;
    end else if (rhs_start) begin
      for (int b = 0; b < 8; b++) begin
        pending0[b] <= 4'(b) < own_rows && end_valid[b][0];
        pending1[b] <= 4'(b) < own_rows && end_valid[b][1];
      end
    end else if (read_grant && read_vector) begin
      if (pick_end)
        pending1[pick_row] <= 1'b0;
      else
        pending0[pick_row] <= 1'b0;
    end
  end

  logic [2:0][10:0] rhs_pipe;                    // valid, row, port of reads in flight

  always_ff @(posedge clk) begin
    if (rst || clear)
      rhs_pipe <= '0;
    else
      rhs_pipe <= {rhs_pipe[1:0], {read_grant && read_vector, pick_row, end_port[pick_row][pick_end]}};
  end

  assign tag_valid = rhs_pipe[2][10];
  assign tag_row   = rhs_pipe[2][9:7];
  assign tag_port  = rhs_pipe[2][6:0];

  assign rhs_empty = phase == RHS && pending0 == '0 && pending1 == '0 && held == '0;

  // READ REQUESTS

  logic [3:0] rb;
  logic [4:0] rk;

  assign rb = read_place.b;
  assign rk = read_place.k[4:0];

  always_comb begin
    read_want    = 1'b0;
    read_vector  = 1'b0;
    read_address = '0;
    if (phase == RHS && pick_any && held < 3'(QUEUE)) begin
      read_want    = 1'b1;
      read_vector  = 1'b1;
      read_address = {2'd0, end_bank[pick_row][pick_end][1] ^ vector_bank_next[1],
                      end_address[pick_row][pick_end]};
    end else if (phase == SOLVE && held < 3'(QUEUE)) begin
      unique case (read_place.part)
        W_Z0, W_Z: begin
          read_want    = 1'b1;
          read_address = {rb[2:0], 5'(row_of(rb))};
        end
        W_F, W_B: begin
          read_want    = 1'b1;
          read_address = {rb[2:0], rk[4:0]};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || rhs_start)
      held <= '0;
    else
      held <= held + 3'(read_grant) - 3'(issue && op_pop);
  end

  // NEXT OPERATION

  logic [3:0] ob;
  logic [5:0] ok;

  assign ob = op_place.b;
  assign ok = op_place.k;

  always_comb begin
    op_valid     = 1'b0;
    op_a         = 2'd0;
    op_b         = 2'd0;
    op_c         = 1'b0;
    op_write     = 1'b1;
    op_pop       = 1'b1;
    op_broadcast = 1'b0;
    op_row       = ob[2:0];
    op_queue_row = 1'b0;
    op_need      = '0;
    op_give      = '0;
    step_code    = 7'd0;
    if (phase == RHS) begin
      // e(i) = fma(sign, v, e(i))
      op_valid     = 1'b1;
      op_a         = 2'd1;
      op_c         = 1'b1;
      op_queue_row = 1'b1;
    end else if (phase == SOLVE) begin
      unique case (op_place.part)
        W_Y: begin                               // pass y(0) = e(0) to the bus
          op_valid     = 1'b1;
          op_b         = 2'd2;
          op_write     = 1'b0;
          op_pop       = 1'b0;
          op_broadcast = 1'b1;
          step_code    = 7'd0;
        end
        W_Z0, W_Z: begin                         // z(i) = y(i) r(i)
          op_valid     = 1'b1;
          op_broadcast = row_of(ob) == last;
          op_give      = 7'(link_count);
          step_code    = op_place.part == W_Z0 ? 7'd1 : 7'(ok + 2'd2);
        end
        W_F: begin                               // y(i) -= L(i, k) y(k)
          op_valid     = 1'b1;
          op_a         = 2'd2;
          op_b         = 2'd1;
          op_c         = 1'b1;
          op_broadcast = row_of(ob) == ok + 1'b1;
          op_need      = 7'(ok);
          op_give      = 7'(ok + 1'b1);
          step_code    = 7'(ok + 1'b1);
        end
        W_B: begin                               // x(i) -= U(i, k) x(k)
          op_valid     = 1'b1;
          op_a         = 2'd2;
          op_b         = 2'd1;
          op_c         = 1'b1;
          op_broadcast = row_of(ob) + 1'b1 == ok;
          op_need      = 7'({last, 1'b1}) - 7'(ok);
          op_give      = 7'({last, 1'b1}) - 7'(ok) + 1'b1;
          step_code    = 7'({last, 1'b1}) - 7'(ok) + 1'b1;
        end
        default:
          step_code = 7'd127;
      endcase
    end else if (phase == IDLE) begin
      step_code = 7'd127;
    end
  end

endmodule
