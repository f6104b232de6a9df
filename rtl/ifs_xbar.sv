// Banks of the solver and the paths to them from the lanes, the assembler, the exchange input and the window.
module ifs_xbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [2:0]             slot,           // lane l reaches bank (slot + l) mod LANES
  input  logic                   own_bank,       // each lane reaches the factor bank of its own number
  input  logic                   factor_set,     // factor set that the lanes reach

  // lanes
  input  logic [LANES-1:0]       factor_ce,
  input  logic [LANES-1:0]       factor_we,
  input  logic [LANES-1:0][7:0]  factor_addr,
  input  logic [LANES-1:0][31:0] factor_wdata,
  output logic [LANES-1:0][31:0] factor_rdata,
  input  logic [LANES-1:0]       base_ce,
  input  logic [LANES-1:0][7:0]  base_addr,
  output logic [LANES-1:0][31:0] base_rdata,
  input  logic [LANES-1:0]       vector_ce,
  input  logic [LANES-1:0][7:0]  vector_addr,
  output logic [LANES-1:0][31:0] vector_rdata,

  // assembler
  input  logic                   tile_ce,
  input  logic [1:0]             tile_bank,
  input  logic [7:0]             tile_addr,
  output logic [31:0]            tile_rdata,

  // exchange input
  input  logic [3:0]             vin_we,
  input  logic [3:0][4:0]        vin_addr,
  input  logic [3:0][31:0]       vin_data,       // ports b and b ^ 2 carry the same value
  input  logic [3:0]             tin_we,
  input  logic [3:0][7:0]        tin_addr,
  input  logic [3:0][31:0]       tin_data,

  // register window on the base and tile banks
  input  logic                   win_req,
  input  logic                   win_we,
  input  logic                   win_tile,
  input  logic [9:0]             win_index,
  input  logic [31:0]            win_wdata,
  output logic                   win_ack,
  output logic [31:0]            win_rdata
);

  localparam int VECTORS = LANES == 4 ? 4 : 2;   // vector banks
  localparam int LB      = $clog2(LANES);

  // ROUTING

  // The lane that reaches bank b in this cycle, and the bank whose registered
  // data reaches lane l two cycles after its access.
  logic [2:0] factor_select;
  logic [2:0] select_late;
  logic [2:0] factor_select_late;
  logic [2:0] select_delay;
  logic [2:0] factor_select_delay;
  logic       set_delay;
  logic       set_late;

  assign factor_select = own_bank ? 3'd0 : slot;

  always_ff @(posedge clk) begin
    select_delay        <= slot;
    select_late         <= select_delay;
    factor_select_delay <= factor_select;
    factor_select_late  <= factor_select_delay;
    set_delay           <= factor_set;
    set_late            <= set_delay;
  end

  function automatic logic [LB-1:0] lane_at(input int bank, input logic [2:0] s);
    return LB'((bank + LANES - 32'(s)) % LANES);
  endfunction

  function automatic logic [LB-1:0] bank_at(input int lane, input logic [2:0] s);
    return LB'((lane + 32'(s)) % LANES);
  endfunction

  // WINDOW

  // Zb(i, j) at index 32 i + j in bank i mod 4, word (i div 4) 32 + j.
  // Z_t(p, q) at index 64 t + 8 p + q in bank 2 (t mod 2) + (q mod 2),
  // word 32 (t div 2) + 4 p + (q div 2).
  logic       win_go;
  logic       win_go_we;
  logic       win_go_tile;
  logic [1:0] win_bank;
  logic [7:0] win_addr;
  logic [31:0] win_data;
  logic [1:0] win_wait;
  logic [1:0] win_read_bank;
  logic       win_read_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_go   <= 1'b0;
      win_wait <= '0;
      win_ack  <= 1'b0;
    end else begin
      win_go   <= win_req;
      win_wait <= {win_wait[0], win_go};
      win_ack  <= win_wait[1];
    end
  end

  always_ff @(posedge clk) begin
    if (win_req) begin
      win_go_we   <= win_we;
      win_go_tile <= win_tile;
      win_data    <= win_wdata;
      win_bank    <= win_tile ? {win_index[6], win_index[0]} : win_index[6:5];
      win_addr    <= win_tile ? {win_index[9:7], win_index[5:3], win_index[2:1]}
                              : {win_index[9:7], win_index[4:0]};
    end
    if (win_go) begin
      win_read_bank <= win_bank;
      win_read_tile <= win_go_tile;
    end
  end

  // BANKS

  logic [1:0][LANES-1:0][31:0] factor_out;
  logic [3:0][31:0]            base_out;
  logic [VECTORS-1:0][31:0]    vector_out;
  logic [3:0][31:0]            tile_out;

  // factor sets A and B
  for (genvar s = 0; s < 2; s++) begin : g_factor_set
    for (genvar b = 0; b < LANES; b++) begin : g_bank
      logic [LB-1:0] from;
      logic          ce;
      logic [31:0]   rdata;

      assign from = lane_at(b, factor_select);
      assign ce   = factor_set == 1'(s) && factor_ce[from];

      ifs_sram u_bank (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (factor_we[from]),
        .addr    (factor_addr[from]),
        .wdata   (factor_wdata[from]),
        .rdata   (rdata)
      );

      always_ff @(posedge clk) begin
        factor_out[s][b] <= rdata;
      end
    end
  end

  // base: lanes load, the window reads and writes while the solver is idle
  for (genvar b = 0; b < 4; b++) begin : g_base
    logic [LB-1:0] from;
    logic          lane_here;
    logic          window_here;
    logic [31:0]   rdata;

    assign from        = lane_at(b, slot);
    assign lane_here   = base_ce[from];
    assign window_here = win_go && !win_go_tile && win_bank == 2'(b);

    ifs_sram u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (lane_here || window_here),
      .we      (window_here && win_go_we),
      .addr    (window_here ? win_addr : base_addr[from]),
      .wdata   (win_data),
      .rdata   (rdata)
    );

    always_ff @(posedge clk) begin
      base_out[b] <= rdata;
    end
  end

  // vectors: voltages from the exchange input, e reads from the lanes
  for (genvar b = 0; b < VECTORS; b++) begin : g_vector
    logic [LB-1:0] from;
    logic          lane_here;
    logic          input_here;
    logic [7:0]    input_addr;
    logic [31:0]   input_data;
    logic [31:0]   rdata;

    // at two vector banks, exchange port b and b + 2 write the same bank
    always_comb begin
      input_here = 1'b0;
      input_addr = '0;
      input_data = '0;
      for (int port = 0; port < 4; port++)
        if (port % VECTORS == b && vin_we[port]) begin
          input_here = 1'b1;
          input_addr = VECTORS == 4 ? {3'd0, vin_addr[port]} : {2'd0, 1'(port / 2), vin_addr[port]};
          input_data = vin_data[port];
        end
      // Copy for the bank of the other tile parity, at word 32 + w. Ports b
      // and b ^ 2 carry the same value, so the copy takes this bank's data.
      if (VECTORS == 4 && vin_we[b ^ 2]) begin
        input_here = 1'b1;
        input_addr = {3'd1, vin_addr[b ^ 2]};
        input_data = vin_data[b];
      end
    end

    assign from      = lane_at(b, slot);
    assign lane_here = vector_ce[from];

    ifs_sram u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (input_here || lane_here),
      .we      (input_here),
      .addr    (input_here ? input_addr : vector_addr[from]),
      .wdata   (input_data),
      .rdata   (rdata)
    );

    always_ff @(posedge clk) begin
      vector_out[b] <= rdata;
    end
  end

  // tile blocks: impedance entries from the exchange input, assembly reads, window
  for (genvar b = 0; b < 4; b++) begin : g_tile
    logic        asm_here;
    logic        window_here;
    logic [31:0] rdata;

    assign asm_here    = tile_ce && tile_bank == 2'(b);
    assign window_here = win_go && win_go_tile && win_bank == 2'(b);

    ifs_sram u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (tin_we[b] || asm_here || window_here),
      .we      (tin_we[b] || (window_here && win_go_we)),
      .addr    (tin_we[b] ? tin_addr[b] : asm_here ? tile_addr : win_addr),
      .wdata   (tin_we[b] ? tin_data[b] : win_data),
      .rdata   (rdata)
    );

    always_ff @(posedge clk) begin
      tile_out[b] <= rdata;
    end
  end

  // READ DATA

  logic [1:0] tile_bank_delay;
  logic [1:0] tile_bank_late;

  always_ff @(posedge clk) begin
    tile_bank_delay <= tile_bank;
    tile_bank_late  <= tile_bank_delay;
  end

  assign tile_rdata = tile_out[tile_bank_late];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [LB-1:0] b;
      logic [LB-1:0] f;
      b = bank_at(l, select_late);
      f = bank_at(l, factor_select_late);
      factor_rdata[l] = factor_out[set_late][f];
      base_rdata[l]   = 32'(b) < 4 ? base_out[32'(b) % 4] : '0;
      vector_rdata[l] = 32'(b) < VECTORS ? vector_out[32'(b) % VECTORS] : '0;
    end
  end

  always_ff @(posedge clk) begin
    win_rdata <= win_read_tile ? tile_out[win_read_bank] : base_out[win_read_bank];
  end

endmodule
