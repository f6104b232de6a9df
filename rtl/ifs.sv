// Interface solver block of the EMT chip.
`ifndef IFS_REVISION
`define IFS_REVISION 1
`endif

module ifs #(
  parameter int REVISION = `IFS_REVISION
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        step_start,
  input  logic        step_parity,
  output logic        step_done,

  input  logic        xin_valid,
  input  logic [77:0] xin_data,
  output logic        xout_valid,
  output logic [77:0] xout_data,

  input  logic        s_axi_awvalid,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LANES = 4;
  localparam int X_LATENCY = 2;                  // must equal the solver's own

  // RESETS

  logic core_rst;
  logic axi_rst;
  logic core_reset_pending;

  ifs_reset u_reset (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .core_rst           (core_rst),
    .axi_rst            (axi_rst),
    .core_reset_pending (core_reset_pending)
  );

  // AXI SLAVE

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        irq_pending;

  ifs_axi u_axi (
    .aclk               (aclk),
    .axi_rst            (axi_rst),
    .core_reset_pending (core_reset_pending),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bready       (s_axi_bready),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rready       (s_axi_rready),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .ack                (ack),
    .ack_error          (ack_error),
    .ack_rdata          (ack_rdata),
    .irq_pending        (irq_pending),
    .irq                (irq)
  );

  // REGISTER FILE

  logic        enable;
  logic [5:0]  link_count;
  logic        config_write;
  logic        inc_we;
  logic [6:0]  inc_index;
  logic [6:0]  inc_wdata;
  logic [6:0]  inc_rdata;
  logic        inc_refuse;
  logic        win_req;
  logic        win_we;
  logic        win_tile;
  logic [9:0]  win_index;
  logic [31:0] win_wdata;
  logic        win_ack;
  logic [31:0] win_rdata;
  logic        busy;
  logic        factor_valid;
  logic        factor_current;
  logic        ev_pivot_error;
  logic [4:0]  pivot_row;
  logic        ev_no_solution;
  logic        ev_overrun;
  logic        step_sent;
  logic        drop_late;
  logic        drop_odd;
  logic        drop_reserved;
  logic [1:0]  drop_unmapped;
  logic [1:0]  drop_repeat;

  ifs_regs #(
    .REVISION (REVISION)
  ) u_regs (
    .clk            (clk),
    .rst            (core_rst),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .enable         (enable),
    .link_count     (link_count),
    .config_write   (config_write),
    .inc_we         (inc_we),
    .inc_index      (inc_index),
    .inc_wdata      (inc_wdata),
    .inc_rdata      (inc_rdata),
    .inc_refuse     (inc_refuse),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_tile       (win_tile),
    .win_index      (win_index),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .busy           (busy),
    .factor_valid   (factor_valid),
    .factor_current (factor_current),
    .ev_pivot_error (ev_pivot_error),
    .pivot_row      (pivot_row),
    .ev_no_solution (ev_no_solution),
    .ev_overrun     (ev_overrun),
    .step_sent      (step_sent),
    .drop_late      (drop_late),
    .drop_odd       (drop_odd),
    .drop_reserved  (drop_reserved),
    .drop_unmapped  (drop_unmapped),
    .drop_repeat    (drop_repeat),
    .irq_pending    (irq_pending)
  );

  // INCIDENCE TABLE

  // The table changes only on a register write or a reset, so its clock runs
  // only then.
  logic                  incidence_clk;
  logic [127:0]          entry_valid;
  logic [127:0][4:0]     entry_link;
  logic [127:0]          entry_negative;
  logic [31:0][1:0]      end_valid;
  logic [31:0][1:0][6:0] end_index;

  ifs_clock_gate u_incidence_gate (
    .clk      (clk),
    .enable   (inc_we),
    .force_on (core_rst),
    .test_en  (scan_en),
    .gclk     (incidence_clk)
  );

  ifs_incidence u_incidence (
    .clk            (incidence_clk),
    .rst            (core_rst),
    .inc_we         (inc_we),
    .inc_index      (inc_index),
    .inc_wdata      (inc_wdata),
    .inc_rdata      (inc_rdata),
    .inc_refuse     (inc_refuse),
    .entry_valid    (entry_valid),
    .entry_link     (entry_link),
    .entry_negative (entry_negative),
    .end_valid      (end_valid),
    .end_index      (end_index)
  );

  // EXCHANGE INPUT

  logic                  step_begin;
  logic                  parity;
  logic                  collect_done;
  logic                  tiles_complete;
  logic                  imp_stored;
  logic                  step_open;
  logic                  solve_started;
  logic [3:0]            vin_we;
  logic [3:0][4:0]       vin_addr;
  logic [3:0][31:0]      vin_data;
  logic [3:0]            tin_we;
  logic [3:0][7:0]       tin_addr;
  logic [3:0][31:0]      tin_data;

  ifs_xin u_xin (
    .clk            (clk),
    .rst            (core_rst),
    .enable         (enable),
    .step_start     (step_start),
    .step_parity    (step_parity),
    .xin_valid      (xin_valid),
    .xin_data       (xin_data),
    .link_count     (link_count),
    .entry_valid    (entry_valid),
    .entry_link     (entry_link),
    .inc_we         (inc_we),
    .inc_index      (inc_index),
    .step_open      (step_open),
    .solve_started  (solve_started),
    .step_begin     (step_begin),
    .parity         (parity),
    .collect_done   (collect_done),
    .tiles_complete (tiles_complete),
    .imp_stored     (imp_stored),
    .vin_we         (vin_we),
    .vin_addr       (vin_addr),
    .vin_data       (vin_data),
    .tin_we         (tin_we),
    .tin_addr       (tin_addr),
    .tin_data       (tin_data),
    .drop_late      (drop_late),
    .drop_odd       (drop_odd),
    .drop_reserved  (drop_reserved),
    .drop_unmapped  (drop_unmapped),
    .drop_repeat    (drop_repeat)
  );

  // SOLVER

  logic        drain_go;
  logic        drain_empty;
  logic        drain_done;
  logic        drain_ended;
  logic        abandon;
  logic        x_rd;
  logic [4:0]  x_link;
  logic [31:0] x_value;

  ifs_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .enable         (enable),
    .link_count     (link_count),
    .config_write   (config_write),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_tile       (win_tile),
    .win_index      (win_index),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .step_begin     (step_begin),
    .collect_done   (collect_done),
    .tiles_complete (tiles_complete),
    .imp_stored     (imp_stored),
    .step_open      (step_open),
    .solve_started  (solve_started),
    .vin_we         (vin_we),
    .vin_addr       (vin_addr),
    .vin_data       (vin_data),
    .tin_we         (tin_we),
    .tin_addr       (tin_addr),
    .tin_data       (tin_data),
    .end_valid      (end_valid),
    .end_index      (end_index),
    .entry_negative (entry_negative),
    .drain_go       (drain_go),
    .drain_empty    (drain_empty),
    .drain_done     (drain_done),
    .drain_ended    (drain_ended),
    .abandon        (abandon),
    .x_rd           (x_rd),
    .x_link         (x_link),
    .x_value        (x_value),
    .busy           (busy),
    .factor_valid   (factor_valid),
    .factor_current (factor_current),
    .ev_pivot_error (ev_pivot_error),
    .pivot_row      (pivot_row),
    .ev_no_solution (ev_no_solution),
    .ev_overrun     (ev_overrun)
  );

  // EXCHANGE OUTPUT

  ifs_xout #(
    .X_LATENCY (X_LATENCY)
  ) u_xout (
    .clk            (clk),
    .rst            (core_rst),
    .parity         (parity),
    .link_count     (link_count),
    .entry_valid    (entry_valid),
    .entry_link     (entry_link),
    .entry_negative (entry_negative),
    .drain_go       (drain_go),
    .drain_empty    (drain_empty),
    .abandon        (abandon),
    .drain_done     (drain_done),
    .drain_ended    (drain_ended),
    .x_rd           (x_rd),
    .x_link         (x_link),
    .x_value        (x_value),
    .xout_valid     (xout_valid),
    .xout_data      (xout_data),
    .step_done      (step_done),
    .step_sent      (step_sent)
  );

  // SCAN

  // The chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
