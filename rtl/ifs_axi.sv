// AXI4-Lite slave that hands one access at a time to the core register file.
module ifs_axi (
  input  logic        aclk,
  input  logic        axi_rst,
  input  logic        core_reset_pending,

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

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,

  input  logic        irq_pending,
  output logic        irq
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        have_addr;         // write address taken, data not yet
  logic        have_data;         // write data taken, address not yet
  logic [15:0] write_addr;
  logic        orphan;            // request left over from before axi_rst

  // HANDSHAKES
  logic aw_take;
  logic w_take;
  logic read_taken;
  logic write_taken;

  assign aw_take = s_axi_awready & s_axi_awvalid;
  assign w_take = s_axi_wready & s_axi_wvalid;
  assign read_taken = s_axi_arready & s_axi_arvalid;
  assign write_taken = (aw_take | w_take) & (have_addr | aw_take) & (have_data | w_take);

  // READY OFFER
  // Every ready is a flop that rises one cycle after its valid, and only while
  // nothing is in flight, so at most one access is ever taken. A complete write
  // goes ahead of a waiting read. A lone address or data beat is taken on its
  // own when no read waits. The readies fall one cycle after
  // core_reset_pending rises, and an access taken in that cycle is refused.
  logic idle;
  logic offer;
  logic write_waiting;

  assign idle = ~req & ~ack & ~s_axi_bvalid & ~s_axi_rvalid
              & ~s_axi_awready & ~s_axi_wready & ~s_axi_arready;
  assign offer = idle & ~core_reset_pending;
  assign write_waiting = (have_addr | s_axi_awvalid) & (have_data | s_axi_wvalid);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= offer & ~have_addr & s_axi_awvalid & (write_waiting | ~s_axi_arvalid);
      s_axi_wready <= offer & ~have_data & s_axi_wvalid & (write_waiting | ~s_axi_arvalid);
      s_axi_arready <= offer & s_axi_arvalid & ~write_waiting;
    end
  end

  // WRITE HALVES
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      have_addr <= 1'b0;
      have_data <= 1'b0;
    end else if (write_taken) begin
      have_addr <= 1'b0;
      have_data <= 1'b0;
    end else begin
      have_addr <= have_addr | aw_take;
      have_data <= have_data | w_take;
    end
  end

  // REQUEST FIELDS
  // These hold while req is high, and across axi_rst too, because an orphaned
  // request is still being served by the core.
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (write_taken) begin
      req_write <= 1'b1;
      req_addr <= aw_take ? s_axi_awaddr : write_addr;
    end else if (read_taken) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  // REQUEST AND RESPONSE
  logic finish;
  logic refuse;
  logic error;
  logic write_done;
  logic read_done;

  // An access that meets core_reset_pending is answered with SLVERR at once.
  // Dropping req before the core leaves reset keeps it from being served again.
  assign finish = req & (ack | core_reset_pending);
  assign refuse = (write_taken | read_taken) & core_reset_pending;
  assign error = core_reset_pending | ack_error;
  assign write_done = (finish & ~orphan & req_write) | (refuse & write_taken);
  assign read_done = (finish & ~orphan & ~req_write) | (refuse & read_taken);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      // A request already with the core stays up until the core acknowledges
      // it, and its response is dropped.
      req <= req & ~ack & ~core_reset_pending;
      orphan <= req & ~ack & ~core_reset_pending;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      if ((write_taken | read_taken) & ~core_reset_pending) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
        orphan <= 1'b0;
      end

      if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (write_done) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= error ? SLVERR : OKAY;
      end

      if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (read_done) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= error ? SLVERR : OKAY;
        s_axi_rdata <= error ? '0 : ack_rdata;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
