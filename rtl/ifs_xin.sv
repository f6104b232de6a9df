// Exchange input: pin registers, beat rules, received masks and bank writes.
module ifs_xin (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,
  input  logic                  step_start,
  input  logic                  step_parity,
  input  logic                  xin_valid,
  input  logic [77:0]           xin_data,
  input  logic [5:0]            link_count,
  input  logic [127:0]          entry_valid,
  input  logic [127:0][4:0]     entry_link,
  input  logic                  inc_we,
  input  logic [6:0]            inc_index,
  input  logic                  step_open,
  input  logic                  solve_started,
  output logic                  step_begin,
  output logic                  parity,
  output logic                  collect_done,
  output logic                  tiles_complete,
  output logic                  imp_stored,
  output logic [3:0]            vin_we,
  output logic [3:0][4:0]       vin_addr,
  output logic [3:0][31:0]      vin_data,
  output logic [3:0]            tin_we,
  output logic [3:0][7:0]       tin_addr,
  output logic [3:0][31:0]      tin_data,
  output logic                  drop_late,
  output logic                  drop_odd,
  output logic                  drop_reserved,
  output logic [1:0]            drop_unmapped,
  output logic [1:0]            drop_repeat
);

  localparam logic [1:0] TYPE_VOLTAGE   = 2'd0;
  localparam logic [1:0] TYPE_IMPEDANCE = 2'd1;

  // PIN REGISTERS

  // These flops take the pins directly and carry no reset, because the
  // exchange budget leaves no room for a gate in front of them.
  logic        start_pin;
  logic        parity_pin;
  logic        valid_pin;
  logic [77:0] data_pin;

  always_ff @(posedge clk) begin
    start_pin  <= step_start;
    parity_pin <= step_parity;
    valid_pin  <= xin_valid;
    data_pin   <= xin_data;
  end

  // STEP

  assign step_begin = start_pin & enable & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      parity <= 1'b0;
    else if (start_pin)
      parity <= parity_pin;
  end

  // The judge stage sees the step boundary one cycle after step_begin, in
  // line with the beat that arrived together with step_start.
  logic judge_step;

  always_ff @(posedge clk) begin
    if (rst)
      judge_step <= 1'b0;
    else
      judge_step <= step_begin;
  end

  // MAPPED PORTS

  // The mapped set follows a configuration write within two cycles. It is
  // steady during a step because such writes are refused while enabled.
  logic [127:0] mapped;
  logic         mapped_none;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++)
      mapped[i] <= entry_valid[i] & ({1'b0, entry_link[i]} < link_count);
    mapped_none <= ~|mapped;
  end

  // DECODE STAGE

  logic [1:0] pin_type;
  logic [3:0] pin_tile;
  logic [2:0] pin_port;
  logic [1:0] pin_pair;
  logic [7:0] pin_tile_mapped;
  logic [1:0] pin_voltage_mapped;
  logic [1:0] pin_impedance_mapped;

  assign pin_type = data_pin[77:76];
  assign pin_tile = data_pin[75:72];
  assign pin_port = data_pin[71:69];
  assign pin_pair = data_pin[68:67];

  assign pin_tile_mapped      = mapped[8 * pin_tile +: 8];
  assign pin_voltage_mapped   = pin_tile_mapped[2 * pin_port[2:1] +: 2];
  assign pin_impedance_mapped = {2{pin_tile_mapped[pin_port]}} & pin_tile_mapped[2 * pin_pair +: 2];

  logic        judge_valid;
  logic [1:0]  judge_type;
  logic [3:0]  judge_tile;
  logic [2:0]  judge_port;
  logic [1:0]  judge_pair;
  logic        judge_parity;
  logic [1:0]  judge_present;
  logic [1:0]  judge_mapped;        // per value: its port, or its row and column
  logic [63:0] judge_value;

  always_ff @(posedge clk) begin
    if (rst)
      judge_valid <= 1'b0;
    else
      judge_valid <= valid_pin;
  end

  always_ff @(posedge clk) begin
    judge_type    <= pin_type;
    judge_tile    <= pin_tile;
    judge_port    <= pin_port;
    judge_pair    <= pin_pair;
    judge_parity  <= data_pin[66];
    judge_present <= data_pin[65:64];
    judge_mapped  <= (pin_type == TYPE_VOLTAGE) ? pin_voltage_mapped : pin_impedance_mapped;
    judge_value   <= data_pin[63:0];
  end

  // JUDGE STAGE

  logic [15:0]      voltage_group;      // every mapped voltage of a tile has arrived
  logic [127:0]     received;           // voltage flags
  logic [15:0]      impedance_seen;
  logic [15:0][63:0] mask;              // received entries by tile, bit 8p+q

  logic             taken;
  logic             is_voltage;
  logic             is_impedance;
  logic             reserved;
  logic             late;
  logic             odd;
  logic             judged;
  logic             voltages_done;
  logic             voltages_in;
  logic [127:0]     received_in;
  logic [127:0]     received_next;
  logic [15:0]      impedance_seen_in;
  logic [1:0]       received_pair;
  logic [1:0]       offered;
  logic [1:0]       unmapped;
  logic [1:0]       repeated;
  logic [1:0]       store_voltage;
  logic [1:0]       store_impedance;

  assign taken        = judge_valid & step_open & enable;
  assign is_voltage   = judge_type == TYPE_VOLTAGE;
  assign is_impedance = judge_type == TYPE_IMPEDANCE;
  assign reserved     = judge_type[1];

  assign voltages_done     = &voltage_group;
  assign voltages_in       = judge_step ? mapped_none : voltages_done;
  assign received_in       = judge_step ? '0 : received;
  assign impedance_seen_in = judge_step ? '0 : impedance_seen;

  assign late   = (judge_parity != parity) | (is_impedance & (voltages_in | solve_started));
  assign odd    = is_voltage & judge_port[0];
  assign judged = taken & ~reserved & ~late & ~odd;

  assign received_pair = received_in[{judge_tile, judge_port[2:1], 1'b0} +: 2];

  assign offered         = {2{judged}} & judge_present;
  assign unmapped        = offered & ~judge_mapped;
  assign repeated        = offered & judge_mapped & {2{is_voltage}} & received_pair;
  assign store_voltage   = offered & judge_mapped & {2{is_voltage}} & ~received_pair;
  assign store_impedance = offered & judge_mapped & {2{is_impedance}};

  // Voltage flags and their reduction by tile
  assign received_next = received_in | (128'(store_voltage) << {judge_tile, judge_port[2:1], 1'b0});

  always_ff @(posedge clk) begin
    if (rst)
      received <= '0;
    else
      received <= received_next;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++)
      voltage_group[t] <= &(received_next[8 * t +: 8] | ~mapped[8 * t +: 8]);
  end

  // Tile masks
  logic [15:0] mask_clear;

  always_comb begin
    for (int t = 0; t < 16; t++)
      mask_clear[t] = rst
                    | (inc_we & inc_index[6:3] == 4'(t))
                    | (taken & is_impedance & judge_tile == 4'(t) & (late | ~impedance_seen_in[t]));
  end

  always_ff @(posedge clk) begin
    if (rst)
      impedance_seen <= '0;
    else begin
      impedance_seen <= impedance_seen_in;
      if (judged & is_impedance)
        impedance_seen[judge_tile] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      if (mask_clear[t])
        mask[t] <= '0;
      if (judge_tile == 4'(t))
        for (int v = 0; v < 2; v++)
          if (store_impedance[v])
            mask[t][{judge_port, judge_pair, 1'(v)}] <= 1'b1;
    end
  end

  // COMPLETENESS

  // tiles_complete trails the masks by two cycles and collect_done trails the
  // voltage flags by one. The beat that completes the voltages changes no
  // mask, so when collect_done rises both describe the same beats.
  logic [15:0] tile_full;
  logic [15:0] tile_done;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tile_full[t] = 1'b1;
      for (int p = 0; p < 8; p++)
        for (int q = 0; q < 8; q++)
          tile_full[t] = tile_full[t] & (mask[t][8 * p + q] | ~(mapped[8 * t + p] & mapped[8 * t + q]));
    end
  end

  always_ff @(posedge clk) begin
    tile_done      <= tile_full;
    tiles_complete <= &tile_done;
  end

  always_ff @(posedge clk) begin
    if (rst)
      collect_done <= 1'b0;
    else
      collect_done <= voltages_done;
  end

  // BANK WRITES AND DROPS

  logic [31:0] value_low;
  logic [31:0] value_high;
  logic [4:0]  voltage_address;
  logic [7:0]  impedance_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      vin_we        <= '0;
      tin_we        <= '0;
      imp_stored    <= 1'b0;
      drop_late     <= 1'b0;
      drop_odd      <= 1'b0;
      drop_reserved <= 1'b0;
      drop_unmapped <= '0;
      drop_repeat   <= '0;
    end else begin
      vin_we        <= judge_tile[0] ? {store_voltage, 2'b00} : {2'b00, store_voltage};
      tin_we        <= judge_tile[0] ? {store_impedance, 2'b00} : {2'b00, store_impedance};
      imp_stored    <= |store_impedance;
      drop_late     <= taken & ~reserved & late;
      drop_odd      <= taken & ~reserved & ~late & odd;
      drop_reserved <= taken & reserved;
      drop_unmapped <= 2'(unmapped[0]) + 2'(unmapped[1]);
      drop_repeat   <= 2'(repeated[0]) + 2'(repeated[1]);
    end
  end

  always_ff @(posedge clk) begin
    value_low         <= judge_value[31:0];
    value_high        <= judge_value[63:32];
    voltage_address   <= {judge_tile[3:1], judge_port[2:1]};
    impedance_address <= {judge_tile[3:1], judge_port, judge_pair};
  end

  // Value 0 always goes to an even bank and value 1 to an odd one
  assign vin_data = {value_high, value_low, value_high, value_low};
  assign tin_data = {value_high, value_low, value_high, value_low};
  assign vin_addr = {4{voltage_address}};
  assign tin_addr = {4{impedance_address}};

endmodule
