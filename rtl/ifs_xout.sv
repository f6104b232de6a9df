// Exchange output: drains the link currents to the tile ports in beat order.
module ifs_xout #(
  parameter int X_LATENCY = 2                    // x_rd to x_value, as the solver states it
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  parity,
  input  logic [5:0]            link_count,
  input  logic [127:0]          entry_valid,
  input  logic [127:0][4:0]     entry_link,
  input  logic [127:0]          entry_negative,
  input  logic                  drain_go,
  input  logic                  drain_empty,
  input  logic                  abandon,
  output logic                  drain_done,
  output logic                  drain_ended,  // the step's end is committed
  output logic                  x_rd,
  output logic [4:0]            x_link,
  input  logic [31:0]           x_value,
  output logic                  xout_valid,
  output logic [77:0]           xout_data,
  output logic                  step_done,
  output logic                  step_sent
);

  localparam logic [1:0] TYPE_CURRENT = 2'd2;

  // MAPPED PORTS

  logic [127:0] mapped;
  logic         mapped_any;

  always_comb begin
    for (int i = 0; i < 128; i++)
      mapped[i] = entry_valid[i] & ({1'b0, entry_link[i]} < link_count);
  end

  always_ff @(posedge clk) begin
    mapped_any <= |mapped;
  end

  // PORT ORDER

  // Every mapped port is read once, lowest tile and port first. The lowest
  // pending port is found in every tile at once and then in the lowest tile,
  // which keeps the pending loop short. A beat ends at an odd port, or at an
  // even port whose neighbour is not mapped.
  logic [127:0] pending;
  logic [127:0] first;                           // lowest pending port, one-hot
  logic [127:0] beat_end;
  logic [15:0]  tile_any;
  logic [15:0]  tile_first;
  logic [6:0]   first_index;
  logic         drain_parity;

  always_comb begin
    for (int t = 0; t < 16; t++)
      tile_any[t] = |pending[8 * t +: 8];

    for (int t = 0; t < 16; t++) begin
      tile_first[t] = tile_any[t];
      for (int u = 0; u < t; u++)
        tile_first[t] = tile_first[t] & ~tile_any[u];
    end

    for (int t = 0; t < 16; t++)
      for (int p = 0; p < 8; p++) begin
        first[8 * t + p] = tile_first[t] & pending[8 * t + p];
        for (int r = 0; r < p; r++)
          first[8 * t + p] = first[8 * t + p] & ~pending[8 * t + r];
      end

    for (int i = 0; i < 128; i++)
      beat_end[i] = (i % 2 == 1) || !pending[i | 1];

    first_index = 7'd0;
    for (int i = 0; i < 128; i++)
      first_index = first_index | ({7{first[i]}} & 7'(i));
  end

  logic       pick_valid;
  logic [6:0] pick_index;
  logic       pick_beat_end;
  logic       pick_last;

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      pending    <= '0;
      pick_valid <= 1'b0;
    end else if (drain_go) begin
      pending    <= drain_empty ? '0 : mapped;
      pick_valid <= 1'b0;
    end else begin
      pending    <= pending & ~first;
      pick_valid <= |tile_any;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go)
      drain_parity <= parity;
    pick_index    <= first_index;
    pick_beat_end <= |(first & beat_end);
    pick_last     <= ~|(pending & ~first);
  end

  // X READS

  typedef struct packed {
    logic [3:0] tile;
    logic [2:0] port;
    logic       negative;
    logic       beat_end;
    logic       last;
  } read_tag_t;

  logic [X_LATENCY:0]      read_valid;          // stage 0 goes with x_rd
  read_tag_t [X_LATENCY:0] read_tag;

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      x_rd       <= 1'b0;
      read_valid <= '0;
    end else begin
      x_rd       <= pick_valid;
      read_valid <= {read_valid[X_LATENCY - 1:0], pick_valid};
    end
  end

  always_ff @(posedge clk) begin
    x_link      <= entry_link[pick_index];
    read_tag[0] <= '{tile:     pick_index[6:3],
                     port:     pick_index[2:0],
                     negative: entry_negative[pick_index],
                     beat_end: pick_beat_end,
                     last:     pick_last};
    for (int s = 1; s <= X_LATENCY; s++)
      read_tag[s] <= read_tag[s - 1];
  end

  // BEATS

  logic        back_valid;
  read_tag_t   back;
  logic [31:0] current;
  logic [31:0] held_value;
  logic        held;
  logic        emit;
  logic [31:0] value_low;
  logic [31:0] value_high;
  logic [1:0]  present;

  assign back_valid = read_valid[X_LATENCY];
  assign back       = read_tag[X_LATENCY];
  assign current    = {x_value[31] ^ back.negative, x_value[30:0]};
  assign emit       = back_valid & back.beat_end & ~abandon;

  assign value_low  = back.port[0] ? (held ? held_value : 32'd0) : current;
  assign value_high = back.port[0] ? current : 32'd0;
  assign present    = back.port[0] ? {1'b1, held} : 2'b01;

  always_ff @(posedge clk) begin
    if (rst || abandon || emit)
      held <= 1'b0;
    else if (back_valid)
      held <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (back_valid)
      held_value <= current;
  end

  // OUTPUT REGISTERS

  logic out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      xout_valid <= 1'b0;
      xout_data  <= '0;
      out_last   <= 1'b0;
    end else begin
      xout_valid <= emit;
      xout_data  <= emit ? {TYPE_CURRENT, back.tile, back.port[2:1], 1'b0, 2'b00, drain_parity,
                            present, value_high, value_low}
                         : 78'd0;
      out_last   <= emit & back.last;
    end
  end

  // A drain with nothing to send ends one cycle after drain_go
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      step_done <= 1'b0;
      step_sent <= 1'b0;
    end else begin
      step_done <= out_last | (drain_go & (drain_empty | ~mapped_any));
      step_sent <= out_last;
    end
  end

  assign drain_done = step_done;

  // DRAIN END

  // Once the last beat, or the step_done of a drain with nothing to send, is
  // in the output registers, the step has ended and an abandon no longer
  // stops it, so the sequencer must treat a step_start or disable from then
  // on as coming after the step.
  logic drain_empty_now;
  logic last_now;
  logic ended;

  assign drain_empty_now = drain_go & (drain_empty | ~mapped_any);
  assign last_now        = emit & back.last;

  always_ff @(posedge clk) begin
    if (rst || abandon || drain_go)
      ended <= drain_empty_now;
    else if (last_now)
      ended <= 1'b1;
  end

  assign drain_ended = (ended & ~drain_go) | last_now | drain_empty_now;

endmodule
