Interface solver: integration notes
===================================

The block is one hard macro, ``ifs``, placed once on the EMT chip between the
sixteen tiles' exchange network and the configuration bus. These notes list
what the chip must provide and what it can rely on. Ports, registers and
behaviour are in "Interface solver: ports, registers and results".

Clocks
------

- clk is the 960 MHz core clock (1,041 ps). aclk is clk divided by two
  outside the block, and its rising edges must coincide with every second
  rising edge of clk at the pins.
- The skew between the clk and aclk pins must stay within 20 ps in either
  direction. The block's paths between the two clocks are closed with that
  skew added to the uncertainty, and a Liberty view of the block does not
  show them to the chip's timing run, so the limit is the integrator's to
  hold.
- In scan shift both clocks run at 10 ns, with scan_en and scan_mode at 1.

Resets
------

- rst_n and aresetn are asynchronous and active low. Each must stay low for
  at least four cycles of its own clock while that clock runs.
- The core's reset takes effect 10 or 11 clk cycles after rst_n falls and
  ends 10 or 11 cycles after it rises. Beats and step_start in those windows
  may be taken or ignored.
- The base-matrix SRAM is not cleared by a reset. Software rewrites it, the
  incidence table and the link count after a core reset, then sets ENABLE.

Exchange and step control
-------------------------

- The exchange ports budget 680 ps outside the block in each direction,
  counted from the mean clock arrival at the block's registers. The block's
  exchange registers sit at the pins.
- step_start and step_parity come from the chip's step controller in the
  same cycle. The block takes its parity from step_parity, so a reset of the
  block or of the tiles alone needs no realignment.
- xout_data is 0 whenever xout_valid is 0.

Physical
--------

- Exchange pins are on the south edge in the order of flow/pin_order.txt,
  each xin bit next to the same xout bit. AXI, irq, step control, clocks and
  resets are on the west edge, and scan ports on the east edge.
- Signals use M1 to M7. The block's grid ends in an M8 and M9 mesh, which
  the chip's bumps or top grid feed. Static drop inside the block is held to
  3% of the supply with 1.2 mW for each SRAM, and the chip's own drop adds to
  it.
- The 20 SRAMs are fakeram7_256x32 with a typical-only timing view. Their
  figures are derated by 10% at the slow and fast corners, and every figure
  that rests on them is an estimate.

Hand-off views
--------------

``make finish`` writes the routed database, DEF and GDS under build/ifs/.
``make views`` then writes the block's views under build/ifs/views/ from the
finished database, each in a router session of its own, and checks them
against the netlist (flow/check_views.py). The pin order is
flow/pin_order.txt.

==================  ======================================================
file                contents
==================  ======================================================
ifs.lef             abstract with 320 signal pins on M4 (west, east) and M5
                    (south), VDD and VSS straps on M9, M1 to M9 blocked
                    over the outline
ifs_slow.lib        timing model at SS, 0.63 V, 100 C
ifs_typical.lib     timing model at TT
ifs_fast.lib        timing model at FF
ifs.v               routed netlist without fill and tap cells
ifs_slow.spef,      extracted parasitics of the routed block
ifs_fast.spef
ifs_func.sdc,       constraints of each mode, written after the clock tree
ifs_shift.sdc
ifs.gds             merged layout
==================  ======================================================

- The timing models are written in the functional mode, with scan_en and
  scan_mode at 0 and the block's own parasitics, one corner a session. Their
  arcs include the block's clock insertion (about 310 ps at slow and 185 ps
  at fast), and the port budgets count from the mean register arrival, so
  the chip's tree must allow for that latency.
- Every model rests on the SRAM's typical-only view, derated by 10% at the
  slow and fast corners, so figures through the SRAMs are estimates.
- The platform's extraction rules have one RC model, so the slow and fast
  SPEF files carry the same RC, and the corner comes from the libraries.
- The netlist leaves out fill and tap cells, which have no logic and no
  timing view. The GDS keeps them.
- The SRAMs are empty cells (fakeram7_256x32) in the GDS, because the
  platform has no layout for them. The chip's merge must supply one.
- The chip routes no signal over the block, and feeds the block's grid at
  the M9 straps (1.6 um wide, 8 um pitch).
- The SDC files give port delays against a register clock pin
  (-reference_pin). Their set_driving_cell lines name the slow library, so
  they must be read with it, or those lines dropped.
- The LEF has not been tried in a chip-level layout, so pin access from the
  chip's router is unchecked.
