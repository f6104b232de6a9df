Interface solver: implementation plan
=====================================

The interface solver joins the sixteen subnetwork tiles of the real-time EMT
chip. Each 200 kHz step (4,800 cycles of the 960 MHz core clock) the tiles
send the Thevenin voltages at their link ports, and after a switching event
their new impedance blocks. The block assembles the interface matrix of up to
32 links, factors it when it has changed, solves for the link currents and
sends each current to the tile ports at both ends of its link. What is seen
at the ports and registers, and the exact arithmetic, are in the note
"Interface solver: ports, registers and results".

The design is one flat level, ``ifs``, in ASAP7. At about 50,000 cells and 20
macros a hardened partition would add a second timing closure and buys
nothing that placement regions don't. The hold and transition ECO is a
variant of the same level.

Units
-----

========================  ==============================================================
module                    function
========================  ==============================================================
ifs                       top, port list of the interface note
ifs_xin                   pin registers, input rules and drop counts, voltage flags,
                          tile masks and completeness, bank writes
ifs_incidence             128 entries, reverse map of at most two ends per link
ifs_solver                step phases, factor flags, busy, the engine below
ifs_seq                   schedule of assembly, factor and substitution
ifs_lane, ifs_fma         one FP32 fused multiply-add of six stages and its operand
                          collector
ifs_recip                 correctly rounded reciprocal of each pivot
ifs_assemble              builds the rows of M from the base and tile banks
ifs_xbar                  the 20 banks and their ports
ifs_xout                  drain in tile and port order, output registers at the pins
ifs_regs                  configuration, status and counters (clk)
ifs_axi                   AXI4-Lite slave (aclk)
ifs_reset                 reset synchronizers and the delayed core reset
ifs_sram                  wrapper of fakeram7_256x32
ifs_clock_gate            wrapper of the ICG cell
ifs_sync                  two-flop synchronizer
========================  ==============================================================

Changes from the architecture plan
----------------------------------

We kept the plan's units, bank map and budgets, and changed the following,
each for a case that the plan did not handle.

- The block takes its step parity from a ``step_parity`` input sampled with
  step_start. A local toggle stays inverted after a core reset alone that
  follows an odd number of steps, and every beat is then dropped as late.
  The port has step_start's 470 ps budget. The locked limits have no entry
  for it, so the constraints give it that budget without a limit behind it.
- A link has at most two valid incidence entries. A third returns SLVERR. The
  reverse map is then two sorted entries a link, and assembly gathers the
  contributions of each element in the specified order without a search.
- A tile's block counts only when every entry between its mapped ports has
  arrived since the tile's first impedance beat of one step. A write to
  LINK_COUNT, the incidence table or the base matrix clears *valid* as well
  as *current*, so a failed factor never falls back to an older
  configuration's factor.
- Current beats leave in tile and port order after the backward pass. The
  plan sent each link's beats as soon as its current was known, but a beat
  carries two ports whose links finish at different times.
- The core's reset is applied eight clk cycles after its synchronizer, and
  the AXI slave sees rst_n through its own synchronizer, so its ready
  outputs fall at least one aclk cycle before the core enters reset.
- The specification limits the skew between the clk and aclk pins to 20 ps,
  and the constraints add it to the uncertainty between the two clocks.

Clocks and resets
-----------------

=======  ========  ==========================================================
clock    period    notes
=======  ========  ==========================================================
clk      1,041 ps  core, 960.6 MHz
aclk     2,082 ps  divided outside the block, rising edges on every second
                   clk edge; timed synchronously with clk
=======  ========  ==========================================================

In scan shift (mode ``shift``) both clocks run at 10 ns with scan_en and
scan_mode at 1. Setup uncertainty is 30 ps and hold uncertainty 5 ps, with
20 ps more on paths between clk and aclk. Cells and nets are derated by 5%
early and late, and the SRAMs by 10% because their Liberty is typical only.

rst_n and aresetn are synchronized by two flops in their own domains and
applied synchronously, so every functional flop is a plain scannable flop.
rst_n is also synchronized in the aclk domain. The core's reset leaves its
synchronizer at most three clk cycles after rst_n falls and is applied eight
cycles later, at least ten cycles (10.4 ns) after rst_n. The AXI side sees
rst_n at most three aclk cycles (6.2 ns) after it falls and lowers its ready
outputs one aclk edge later (8.3 ns), one aclk cycle ahead of the core.

Port budgets
------------

The budgets count from the mean clock arrival at the registers. What is left
inside the block is the period less the outside delay and the setup
uncertainty.

==================  ==========  =========  ============  ==========================
port                outside     period     inside        what must fit
==================  ==========  =========  ============  ==========================
xin_*, xout_*       680 ps      1,041 ps   331 ps        pin buffer, wire, flop at
                                                         the pin
step_start,
step_parity         470 ps      1,041 ps   541 ps        pin flop
step_done           420 ps      1,041 ps   591 ps        flop at the pin
s_axi_*, irq        1,000 ps    2,082 ps   1,052 ps      pin flops in aclk
scan_* (func)       520 ps      1,041 ps   491 ps        held by case analysis
all (shift)         4,000 ps    10,000 ps  5,970 ps      scan chain ends
==================  ==========  =========  ============  ==========================

The exchange registers therefore sit at the pins with at most a buffer
between, and their clock arrival is held within 30 ps of the mean.
