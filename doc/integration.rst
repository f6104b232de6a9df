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

``make finish`` writes the routed database, DEF, netlist, SPEF and GDS under
build/ifs/. The pin order is flow/pin_order.txt, and the constraints are
constraints/func.sdc and constraints/shift.sdc.
