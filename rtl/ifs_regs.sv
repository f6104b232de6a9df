// Configuration and status registers of the interface solver, in the core clock domain.
module ifs_regs #(
  parameter int REVISION = 1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  output logic        enable,
  output logic [5:0]  link_count,
  output logic        config_write,

  output logic        inc_we,
  output logic [6:0]  inc_index,
  output logic [6:0]  inc_wdata,
  input  logic [6:0]  inc_rdata,
  input  logic        inc_refuse,

  output logic        win_req,
  output logic        win_we,
  output logic        win_tile,
  output logic [9:0]  win_index,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic [31:0] win_rdata,

  input  logic        busy,
  input  logic        factor_valid,
  input  logic        factor_current,
  input  logic        ev_pivot_error,
  input  logic [4:0]  pivot_row,
  input  logic        ev_no_solution,
  input  logic        ev_overrun,
  input  logic        step_sent,
  input  logic        drop_late,
  input  logic        drop_odd,
  input  logic        drop_reserved,
  input  logic [1:0]  drop_unmapped,
  input  logic [1:0]  drop_repeat,
  output logic        irq_pending
);

  // ID is 0x494653 and the revision. The revision's bits come from tie pairs, which a
  // metal-only fix can reconnect.
  localparam logic [23:0] DESIGN_ID = 24'h49_4653;
  localparam logic [7:0] REVISION_ID = 8'(REVISION);

  // Register words 0x0000 to 0x0030
  localparam int ID = 0;
  localparam int CONTROL = 1;
  localparam int STATUS = 2;
  localparam int EVENTS = 3;
  localparam int IRQ_ENABLE = 4;
  localparam int LINK_COUNT = 5;
  localparam int STEP_COUNT = 6;
  localparam int PIVOT_ROW = 7;
  localparam int LATE_COUNT = 8;
  localparam int UNMAPPED_COUNT = 9;
  localparam int REPEAT_COUNT = 10;
  localparam int ODD_PORT_COUNT = 11;
  localparam int RESERVED_COUNT = 12;
  localparam int WORDS = 13;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_CHECK = 3'd1;
  localparam logic [2:0] S_EXEC = 3'd2;
  localparam logic [2:0] S_WINDOW = 3'd3;
  localparam logic [2:0] S_ACK = 3'd4;

  // EVENT AND STATUS INPUTS
  logic       busy_q;
  logic       factor_valid_q;
  logic       factor_current_q;
  logic       pivot_error_q;
  logic [4:0] pivot_row_q;
  logic       no_solution_q;
  logic       overrun_q;
  logic       step_sent_q;
  logic [1:0] late_q;
  logic [1:0] unmapped_q;
  logic [1:0] repeat_q;
  logic [1:0] odd_q;
  logic [1:0] reserved_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      factor_valid_q <= 1'b0;
      factor_current_q <= 1'b0;
      pivot_error_q <= 1'b0;
      pivot_row_q <= '0;
      no_solution_q <= 1'b0;
      overrun_q <= 1'b0;
      step_sent_q <= 1'b0;
      late_q <= '0;
      unmapped_q <= '0;
      repeat_q <= '0;
      odd_q <= '0;
      reserved_q <= '0;
    end else begin
      busy_q <= busy;
      factor_valid_q <= factor_valid;
      factor_current_q <= factor_current;
      pivot_error_q <= ev_pivot_error;
      pivot_row_q <= pivot_row;
      no_solution_q <= ev_no_solution;
      overrun_q <= ev_overrun;
      step_sent_q <= step_sent;
      late_q <= {1'b0, drop_late};
      unmapped_q <= drop_unmapped;
      repeat_q <= drop_repeat;
      odd_q <= {1'b0, drop_odd};
      reserved_q <= {1'b0, drop_reserved};
    end
  end

  // ACCESS SEQUENCE
  logic [2:0]       state;
  logic             write_q;
  logic [31:0]      wdata_q;
  logic [10:0]      word_q;           // req_addr[13] and req_addr[11:2]
  logic [WORDS-1:0] select_q;         // one-hot register word
  logic             incidence_q;
  logic             base_q;
  logic             tile_q;
  logic             strobe_ok_q;
  logic             error_q;
  logic             refuse_q;
  logic [6:0]       inc_rdata_q;
  logic [31:0]      read_q;

  // Address decode
  // An unaligned address selects nothing, so it is refused like a hole.
  logic             aligned;
  logic [WORDS-1:0] select;
  logic             incidence;
  logic             base;
  logic             tile;

  assign aligned = req_addr[1:0] == 2'b00;

  always_comb begin
    select = '0;
    if (aligned && req_addr[15:6] == '0 && req_addr[5:2] < 4'(WORDS)) begin
      select[req_addr[5:2]] = 1'b1;
    end
  end

  assign incidence = aligned && req_addr[15:10] == '0 && (req_addr[9:8] == 2'b01 || req_addr[9:8] == 2'b10);
  assign base = aligned && req_addr[15:12] == 4'h1;
  assign tile = aligned && req_addr[15:12] == 4'h2;

  // Check rules that need no look-up
  logic read_only;
  logic config_target;
  logic link_value_ok;
  logic error;

  assign read_only = select_q[ID] | select_q[STATUS] | select_q[STEP_COUNT] | select_q[PIVOT_ROW] | tile_q;
  assign config_target = write_q ? (select_q[LINK_COUNT] | incidence_q | base_q) : (base_q | tile_q);
  assign link_value_ok = wdata_q[31:6] == '0 && wdata_q[5:0] != '0 && wdata_q[5:0] <= 6'd32;
  assign error = ~(|select_q | incidence_q | base_q | tile_q)
               | (write_q & ~strobe_ok_q)
               | (write_q & read_only)
               | (config_target & (enable | busy_q))
               | (write_q & select_q[LINK_COUNT] & ~link_value_ok);

  // Register read
  logic [31:0] read_word [WORDS];
  logic [31:0] read_mux;

  logic [3:0]  events_q;
  logic [3:0]  irq_enable_q;
  logic [31:0] step_count;
  logic [4:0]  last_pivot_row;
  logic [15:0] counter_q [5];

  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    ifs_tie_pair #(
      .VALUE (REVISION_ID[b])
    ) u_tie (
      .value (revision[b])
    );
  end

  assign read_word[ID] = {DESIGN_ID, revision};
  assign read_word[CONTROL] = {31'b0, enable};
  assign read_word[STATUS] = {29'b0, factor_current_q, factor_valid_q, busy_q};
  assign read_word[EVENTS] = {28'b0, events_q};
  assign read_word[IRQ_ENABLE] = {28'b0, irq_enable_q};
  assign read_word[LINK_COUNT] = {26'b0, link_count};
  assign read_word[STEP_COUNT] = step_count;
  assign read_word[PIVOT_ROW] = {27'b0, last_pivot_row};
  assign read_word[LATE_COUNT] = {16'b0, counter_q[0]};
  assign read_word[UNMAPPED_COUNT] = {16'b0, counter_q[1]};
  assign read_word[REPEAT_COUNT] = {16'b0, counter_q[2]};
  assign read_word[ODD_PORT_COUNT] = {16'b0, counter_q[3]};
  assign read_word[RESERVED_COUNT] = {16'b0, counter_q[4]};

  always_comb begin
    read_mux = '0;
    for (int i = 0; i < WORDS; i++) begin
      read_mux = read_mux | (read_word[i] & {32{select_q[i]}});
    end
  end

  // Sequence
  // The access is decoded in S_IDLE, checked and read in S_CHECK, and carried
  // out in S_EXEC, so the incidence look-up and the read mux each get a cycle.
  // A request that has fallen by S_EXEC was abandoned for a core reset and is
  // dropped without effect.
  logic refused;
  logic perform;

  assign refused = error_q | (write_q & incidence_q & refuse_q);
  assign perform = state == S_EXEC && req && !refused && !base_q && !tile_q;

  always_ff @(posedge clk) begin
    if (state == S_IDLE && req) begin
      write_q <= req_write;
      wdata_q <= req_wdata;
      word_q <= {req_addr[13], req_addr[11:2]};
      select_q <= select;
      incidence_q <= incidence;
      base_q <= base;
      tile_q <= tile;
      strobe_ok_q <= req_wstrb == 4'hF;
    end
    if (state == S_CHECK) begin
      error_q <= error;
      refuse_q <= inc_refuse;
      inc_rdata_q <= inc_rdata;
      read_q <= read_mux;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      ack <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
      win_req <= 1'b0;
      inc_we <= 1'b0;
      config_write <= 1'b0;
    end else begin
      win_req <= 1'b0;
      inc_we <= 1'b0;
      config_write <= 1'b0;
      case (state)
        S_IDLE: begin
          if (req) begin
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          state <= S_EXEC;
        end
        S_EXEC: begin
          if (!req) begin
            state <= S_IDLE;
          end else if (refused) begin
            state <= S_ACK;
            ack <= 1'b1;
            ack_error <= 1'b1;
            ack_rdata <= '0;
          end else if (base_q || tile_q) begin
            state <= S_WINDOW;
            win_req <= 1'b1;
            config_write <= write_q;
          end else begin
            state <= S_ACK;
            ack <= 1'b1;
            ack_error <= 1'b0;
            ack_rdata <= write_q ? '0 : incidence_q ? {25'b0, inc_rdata_q} : read_q;
            inc_we <= write_q & incidence_q;
            config_write <= write_q & (incidence_q | select_q[LINK_COUNT]);
          end
        end
        S_WINDOW: begin
          if (win_ack) begin
            state <= S_ACK;
            ack <= 1'b1;
            ack_error <= 1'b0;
            ack_rdata <= write_q ? '0 : win_rdata;
          end
        end
        default: begin
          if (!req) begin
            state <= S_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign inc_index = {word_q[7], word_q[5:0]};
  assign inc_wdata = wdata_q[6:0];
  assign win_we = write_q;
  assign win_tile = word_q[10];
  assign win_index = word_q[9:0];
  assign win_wdata = wdata_q;

  // WRITABLE REGISTERS
  logic write_word [WORDS];

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      write_word[i] = perform & write_q & select_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      irq_enable_q <= '0;
      link_count <= 6'd32;
    end else begin
      if (write_word[CONTROL]) begin
        enable <= wdata_q[0];
      end
      if (write_word[IRQ_ENABLE]) begin
        irq_enable_q <= wdata_q[3:0];
      end
      if (write_word[LINK_COUNT]) begin
        link_count <= wdata_q[5:0];
      end
    end
  end

  // EVENTS AND INTERRUPT
  // An event that arrives with a clearing write is kept.
  logic [3:0] event_set;
  logic [3:0] event_clear;

  assign event_set = {|{late_q, unmapped_q, repeat_q, odd_q, reserved_q}, overrun_q, no_solution_q, pivot_error_q};
  assign event_clear = write_word[EVENTS] ? wdata_q[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
      irq_pending <= 1'b0;
    end else begin
      events_q <= (events_q & ~event_clear) | event_set;
      irq_pending <= |(events_q & irq_enable_q);
    end
  end

  // PIVOT ROW CAPTURE
  // Revision 1 keeps the last aborted factor's row. Revision 2 keeps the first one since
  // PIVOT_ERROR was cleared, and an abort in the cycle of the clearing write is the first.
  logic pivot_capture;

  if (REVISION == 1) begin : g_last_abort
    assign pivot_capture = pivot_error_q;
  end else begin : g_first_abort
    assign pivot_capture = pivot_error_q & (~events_q[0] | event_clear[0]);
  end

  // STEP COUNT AND PIVOT ROW
  // STEP_COUNT is two 16-bit halves. step_carry is kept equal to &step_low, so
  // the upper half needs no carry chain from the lower one.
  logic [15:0] step_low;
  logic [15:0] step_high;
  logic        step_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_low <= '0;
      step_high <= '0;
      step_carry <= 1'b0;
      last_pivot_row <= '0;
    end else begin
      if (step_sent_q) begin
        step_low <= step_low + 16'd1;
        step_carry <= step_low == 16'hFFFE;
        if (step_carry) begin
          step_high <= step_high + 16'd1;
        end
      end
      if (pivot_capture) begin
        last_pivot_row <= pivot_row_q;
      end
    end
  end

  assign step_count = {step_high, step_low};

  // DROP COUNTERS
  // A clearing write keeps the drops of its own cycle, so that no drop is lost.
  logic [1:0] counter_add [5];

  assign counter_add[0] = late_q;
  assign counter_add[1] = unmapped_q;
  assign counter_add[2] = repeat_q;
  assign counter_add[3] = odd_q;
  assign counter_add[4] = reserved_q;

  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter_q[c]} + {15'b0, counter_add[c]};

    always_ff @(posedge clk) begin
      if (rst) begin
        counter_q[c] <= '0;
      end else if (write_word[LATE_COUNT + c]) begin
        counter_q[c] <= {14'b0, counter_add[c]};
      end else begin
        counter_q[c] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

endmodule
