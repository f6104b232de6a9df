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
ifs_add                   the lane's FP32 adder for tile contributions, three stages
                          and three of delay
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
  the AXI slave sees the synchronizer and the whole delay chain on a timed
  path, so its ready outputs fall at least one aclk cycle before the core
  enters reset and rise only after the core has left it.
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
The core's request leaves its synchronizer one or two clk cycles after rst_n
falls and passes a chain of eight flops, so the reset takes effect at the
tenth or eleventh edge. An aclk flop samples the OR of the request and the
whole chain. It rises by the third edge, and the ready flops fall one aclk
edge later, by the fifth, so the slave is closed for at least two aclk
cycles before the core's reset. On release the OR falls only after the
chain has emptied, and ready rises two clk edges after that. rst_n must stay
low for at least four clk cycles, so a request always fills the chain.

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

Memories
--------

All 20 macros are fakeram7_256x32 (8.36 x 42.0 um, one read-write port, pins
on M4 along one long edge). An exchange beat writes each bank at most once
(a voltage beat writes its two values and their copies into the four vector
banks), so the input never meets itself on a bank.

=============  =====  =========================================================
set            banks  contents and map
=============  =====  =========================================================
factor A, B    4 + 4  the factor in use and the factor being built, swapped when
                      a factor ends without error; row i in the bank of lane
                      lane(i), word (i div 4) x 32 + j
vectors        4      voltage of tile t, port p in bank 2(t mod 2) + (p mod 2),
                      word (t div 2) x 4 + p div 2, and a copy in the bank of
                      the other tile parity, 32 words higher
base           4      Zb row i in bank i mod 4, word (i div 4) x 32 + j
tile blocks    4      Z_t(p, q) in bank 2(t mod 2) + (q mod 2), word
                      32 (t div 2) + 4p + (q div 2)
=============  =====  =========================================================

Rows are dealt to lanes in blocks of four, in the folded order 0 1 2 3 3 2 1
0, so each block has one row in every lane and the later, busier blocks are
spread evenly.

Schedule
--------

The factor is left-looking by blocks of four rows. Each lane holds, in a
register file of 32 words, the block's four rows in the eight columns that
it owns (below). The block's rows of M are built there from the base banks
and the tile contributions of the ends of their links, in the specified
order, so M is never written to a bank. Then, for each earlier
pivot k, it takes r(k) and U(k, j) and does the scaling and the updates in
its register file. During the factor a lane owns the columns of its folded
index, so one bank word of pivot row k serves four updates and the lanes
exchange only the four multipliers of each step. Each lane has two
register-file contexts: the next block loads, assembles and eliminates with
the finished pivots while the current block runs its latency-bound pivots
(reciprocal, scaling, the three intra-block updates). Finished rows are
written to the factor being built.

The substitutions keep y and x in the lanes, row i in lane(i), and read L
and U from the lane's own bank. Each step of either recurrence is one FMA and
one broadcast, seven cycles.

Before its forward pass each lane reads the voltages at the ends of its rows
and forms e in its vector registers. Both vector banks of a port's parity
hold the voltage, so the rotation brings every end within reach of a lane in
every second cycle, whatever the layout. A lane reads its first ends (at
most eight) before its second ends (at most eight), which keeps the two
updates of a row apart where a lane has seven rows or more. With fewer rows
the second update waits on the first, as every operation on e waits for a
pending write of its row. Its reads therefore end about 32 cycles after the
solve start at the latest, and its last update of e about 10 cycles later.
Lane 0 broadcasts y(0) once its own e is complete, and the other lanes need
theirs only a step later.

The cycle-level schedule model (model/schedule.py) counts bank ports, the
FMA's six stages, the broadcast, the seven-cycle reciprocal and the operand
buffers. Its report, at n = 32:

======  ===========================  ============  ==========  ============
lanes   configuration                no switching  switching   busiest lane
======  ===========================  ============  ==========  ============
4       8 tiles, 512 contributions   567           3,708       2,880 ops
4       16 tiles, 256 contributions  564           3,648       2,880 ops
5       8 tiles, 512 contributions   571           3,697       2,600 ops
5       16 tiles, 256 contributions  573           3,632       2,600 ops
======  ===========================  ============  ==========  ============

The figures are at the pins, with 5 cycles of input pipeline and 70 of drain
(64 beats). The model's assembly sends one contribution a cycle, each to a
word that is free when it arrives, and applies it on the lane's adder, as
the RTL does. It sends a block's contributions in row order, without the
RTL's passes, held slot and turns, and runs a block only once its whole
assembly has issued, so its switching figures are pessimistic. The busiest
lane's count is of FMA operations alone.

The assembler reads each contribution from its tile bank and sends it to the
lane that owns its column, one contribution a cycle. A row is sent in four
passes, one for each pair of ends (ei, ej) = 00, 01, 10, 11, and each pass
runs through the links upward, behind the row's base load. The hits of one
pass fall on different elements, so they may go in any order, and the
contributions to one element are a whole pass apart and keep the specified
order.

The lane applies a contribution on arrival, so the assembler only takes one
whose word will be free then: the lane has read its base, and the last sum
sent to that word is back from the lane's adder, whose round trip is seven
cycles. A contribution taken goes into the proposal register and is sent
from there in the next cycle. The send is registered as the tile bank's
read. No other user meets the assembler on the tile banks: impedance beats
after the collect phase are dropped, a step_start that brings new ones
abandons the factor first, and the register window reaches the banks only
while ENABLE and BUSY are 0 (interface note, Ordering). The lowest free hit
of a pass is taken first. The last contribution of a pass, if its word is
not free, waits in one held slot while its row goes on to its next pass,
and nothing later to its element passes it. The block's first unfinished
row keeps the assembler while it has free contributions, and otherwise the
rows take turns, the row in the lowest pass first.

A row is complete once the assembler has walked its four passes, with or
without hits, and nothing of the row is held, proposed or on its way to a
lane, and the assembler tells all four lanes. A lane context runs its
block's operations once the block's first row is complete. An operation waits until the
row of its word is complete and, as every operation does, until its word
has no pending write. Every word of a context is pending from the
context's start until its base is written, so the base loads go on beside
the block's first steps.

A contribution goes to the lane's adder in the cycle it arrives, not to the
FMA. For s × v + c with s = 1 or -1 the adder follows the number format
of the interface note as the FMA does: subnormal inputs are read as zeros
of their sign, the sum is rounded once to nearest even, a result below the
normal range is flushed to a zero of its sign, one above it becomes an
infinity, every NaN result is 0x7FC00000, and an exact zero sum is -0 only
when both addends are -0. Each sum is therefore bit for bit the one that
the specified order gives. The contribution reads its word through its context's read
port, so that context issues no FMA operation in that cycle, while the
other context and the substitution keep the FMA. The adder's three stages
are followed by three of delay, so its result is written in the cycle in
which an FMA operation issued with it would be, and the two never write one
context in the same cycle. An abandon clears the assembler's registers, the
lanes' intake and the adder's pending sums, and the next step allocates its
contexts, and so starts its solve, only after the 12-cycle flush, which is
longer than the round trip, so no stale sum lands on a new base.

Every step loads the base words of blocks 0 and 1 during its collect
phase, because a factor may turn out to be needed as late as the step's
last impedance beat. Three cycles into the collect phase, and once the
flush of an abandoned step has ended, the lanes allocate their two contexts
to blocks 0 and 1 (only block 0 when n is 4 or less) and the assembler is
cleared. The loads then run while the beats arrive, block 0's first, and
the solve starts one cycle after the allocation at the earliest. A step
whose factor is current, a step with no solution, and a collect phase cut by
an overrun or a disable release the contexts again, and a disable or
step_start in the cycle of the allocation wins over it. The contexts have
only read base words, so the release needs no flush, and BUSY keeps its
meaning. How much of the loads the collect phase hides depends on its
length: 32 links with two ends each need at least 32 voltage beats, which
covers block 0's 32 loads a lane but for the last few, while layouts with
fewer ends have shorter collect phases but shallower sums, so their blocks
wait on the base load but do little else. Only the first blocks, whose
factor work is short, wait on the assembly.

We measured both latencies on the bench over the locked cases and over
layouts chosen to be the worst that we could construct: rings of eight full
tiles at strides 1 to 6, four random pairings of the 64 ports of tiles 0
to 7, packed layouts with one or more links empty, every end of a lane's
rows in one vector bank, every end on an even port, layouts that crowd a
block's contributions into one lane's columns, the layout in which tile k
holds links k, k + 8, k + 16 and k + 24 with both ends, 60 random layouts
of eight full tiles (run ``latency_draws``: tiles drawn from sixteen, the
tiles of one parity, and the first block's rows meeting in one tile), and
layouts with both ends of every link on one tile, four links to a tile (run
``latency_own_tiles``: two fixed layouts, each after other steps and with
its steps started one to four cycles later, and 24 random ones). The worst
figure without switching is 582 cycles (run ``latency_lanes``, one vector
bank a lane), against 600, and the bound holds on any layout by the
argument on the right-hand side's reads above.

The layouts drawn from these families take 3,676 cycles at worst with
switching (run ``latency_draws``), against 3,800, and the other runs 3,646
to 3,674 cycles (``latency_own_tiles`` and ``latency_pairs`` 3,674,
``banks`` and ``latency_lanes`` 3,670, the workload 3,646). Both figures
are counted as the interface note's section Latency defines them, from the
last needed voltage beat, so the base loads of the collect phase are
outside the count. A layout's figure moves with the cycle at which its step
starts, because that sets the phase of the lanes' bank rotation (the time
slot) at the factor's start. The case ``latency_mixed_tiles``, a layout
found by a search on the RTL before the adders, with most links on one tile,
the rest across two full tiles and two lone ends, takes 3,664 to 3,670
cycles as the first switching step after the configuration and at four
start cycles. A local search from every family above and
from its own best layouts scored 22,325 legal layouts, each at three or
four start cycles, and found 3,688 cycles at worst (run record of the step
faults, section "Contributions on an adder"). The bound is therefore met
on every layout run, with no argument that covers all of them.

After the factor come the two substitutions and the drain, 70 cycles of
which are the drain of 64 ports in tile and port order. The levers left are
to start the forward pass in the last block's pivot tail (about 80 cycles)
and to shorten the pivot chain.

Size
----

L = 4 meets both budgets in the RTL, and L = 5 misses the clock by 91 ps at
synthesis, gives 104,441 cells in the engine alone and was not simulated
(its vector map was not finished). L is therefore 4. At the first synthesis
the block has about 101,600 cells and 25,000 registers, twice the
architects' estimate. The lanes are 16,000 to 18,000 cells each rather than
9,000: two register-file contexts of 32 words and the operand buffers that
the overlapped schedule needs are about 6,500 cells a lane besides the FMA.
The exchange input and the incidence table hold 3,000 bits of required state
(voltage flags, received masks, entries and the reverse map).

The operation fields of each lane context are registered one cycle ahead,
from the context's next state with and without an issue. Before that change
the placed design missed by 76.8 ps on paths from a context's state through
the operation's word arithmetic, the lane's readiness checks and the pick
into the operand registers (24 gate stages). The change costs 1,117 cells a
context, 8,936 in all. The lanes' index maps (lane of a row, column of a
block, word of a row and column) are constant tables filled at elaboration,
so that a reader that does not fold constants builds no divider for them.
The block synthesizes to 97,785 cells and 25,939 registers. With the
lanes' contribution adders and one sender in the assembler it synthesizes
to 105,085 cells and 27,522 registers, each adder 1,244 cells and the
assembler 4,067.

Floorplan
---------

The outline is sized once, from the synthesized cells before scan (15,434
um2) and the 20 banks (7,022 um2) at 52% utilization and 1.5:1. Rows and
sites are rounded to whole rows of 0.270 um and sites of 0.054 um.

==============  ==================  ==========
outline         width x height      area
==============  ==================  ==========
die             256.50 x 171.72 um  44,046 um2
core            254.34 x 169.56 um  43,126 um2
==============  ==================  ==========

The core edge is 1.08 um inside the die on every side.

- The twelve factor and vector banks stand along the north edge in six
  facing pairs, each pair's west bank mirrored so that both pin edges face a
  shared channel of 14.04 um. The four factor pairs (A and B of one bank
  number) are spread evenly along the north edge of the lane area, and the
  two vector pairs stand west of it.
- The base and tile-block banks form two more rows of facing pairs below the
  vector pairs, the west cluster, with assembly, the incidence table and the
  exchange input's storage around them.
- The lane area takes the east 166.037 um of the core, sized at RTL freeze
  for the lanes' 11,649 um2 of synthesized cells at 55% density below the
  north row, and fixed since with the outline. The west band left of the
  cluster (26.8 um) holds the AXI slave and the registers.
- Bank rows are 0.48 um apart and heights are rounded to 48 nm, so that every
  bank pin lies on an M4 track and the lowest pin of an upper bank is
  reachable beside the bank below.
- Exchange pins are on the south edge (M5, 0.432 um pitch) in the order of
  flow/pin_order.txt, each xin bit beside the same xout bit, centred on the
  east edge of the west cluster. AXI, irq, step control, clocks and resets
  are on the west edge (M4), scan ports on the east edge (M4).
- Signals route on M1 to M7.

Placement keeps at least 10% whitespace in every region of the floorplan
(flow/place_checks.tcl reports each region), so that the hold and transition
ECO can add cells near their loads.

Lane placement
~~~~~~~~~~~~~~

No lane is tied to a bank pair. In assembly and factoring the crossbar
connects lane l to bank (slot + l) mod 4, and the slot steps every cycle, so
every lane reads and writes every factor bank, and reads every vector and
base bank, once in four cycles. Only the substitutions use a lane's own
factor bank. In the netlist each factor bank's read register reaches 384
registers in every lane, and each factor bank is written from 32 registers
of every lane.

A lane's bank nets therefore span the whole north row, and the placer, which
has no fences, lays each lane as a band across the lane area rather than as
a column under one pair. The routed base has them as follows (layout
picture in the README):

=====  ============  ==========  ======================================================
lane   centre um     y, 80% um   where
=====  ============  ==========  ======================================================
3      155.7, 132.6  109 to 161  the north row between the banks (54% of its area) and
                                 the band below it
0      153.4, 94.7   73 to 117   the upper middle of the lane area
1      170.5, 54.2   22 to 75    the lower middle
2      135.3, 33.2   10 to 63    the south edge and the strip under the west cluster
=====  ============  ==========  ======================================================

The middle 80% of each lane's cells spans about 150 of the 166 um of the
lane area's width, and each lane has only 13% to 27% of its area in the
column of its own factor pair. The lanes are alike, so the order of the
bands is the placer's choice and can change with a new placement.

The sequencer sits at the west end of the second band from the north,
three fifths of it in the lane area and the rest beside the crossbar's
registers and the west cluster (centre 95.7, 83.5 um). The solver's
broadcast buses and their registers run along the middle of the lane area
(x 75 to 188 um), and the reciprocal unit sits at the east end of the
second band (centre 214.7, 78.3 um). A result broadcast from one lane to
another carries 65 to 85 um of wire per bit, and a bank read 56 to 73 um
per bit to lane 3 and 122 to 138 um to lane 2.

The bands cost wire only on paths with slack. At SS the worst path into a
bank keeps 168 ps, the worst path from a bank's register to a lane 389 ps and
the worst broadcast into another lane 225 ps, while the five worst paths
each lie inside one unit (a lane's operation fields or FMA, the reciprocal
unit). Timing is met, so we added no fences. The four bands have 60.2%,
56.6%, 59.5% and 52.4% density from north to south, the lane area 57.8% and
the north row between the banks 43.6%.

These figures are from flow/measure_lanes.tcl on the routed database of the
layout run of commit a2ad1aa, with the SS parasitics of its confirming
sign-off for the slacks. The run record "Lane placement of the signed-off
base" has the tables for every bank and lane.

Power grid
----------

The grid has M1 and M2 rails, M5 straps at 2.7 um and M6 at 5.4 um, M7 at
10.8 um, and an M8 and M9 mesh of 1.6 um straps at 8 um. Each bank gets M5
straps at 2 um across its M4 supply bars. The chip's bumps are modeled as 16
um pads on a 40 um pitch, VDD and VSS alternating (7 x 4 pads on this die),
each feeding its M9 straps at three points. The same points are the
sign-off's power sources (signoff/ifs_power.toml, written from the floorplan
by ``make power-sources``).

The flow's own estimate at the typical corner, with 10% switching activity
and 1.2 mW per bank, gives 89.6 mW and a worst drop of 6.8 mV on each rail,
about 1% of 0.7 V, against the 3% limit (layout run of commit a2ad1aa). The
figure rests on the banks' fixed power and is an estimate.

Clock trees
-----------

clk's tree is built to 70 ps at the clock pins with BUFx4 to BUFx12f
(LVT) buffers on M5-class wires. The banks' clock gates are held off the
tree builder's sinks and then each is placed at its bank's clock pin, fed
from the nearest net that drives leaf buffers of registers outside the
clock gates, so the banks are clocked with the registers around them. aclk is delayed at its root by buffers until
its mean arrival is within 10 ps of clk's.

==========================  ===================  ===========================
figure                      value                stage
==========================  ===================  ===========================
clk insertion at registers  299.8 to 329.8 ps    tree, slow, placement RC
clk skew                    30.0 ps              tree, slow, placement RC
aclk mean arrival           303.0 ps, clk 309.3  tree, slow, placement RC
worst clock pin slew        63.4 ps              routed, slow
port registers from mean    within 29.5 ps       routed, slow
==========================  ===================  ===========================

The figures are from the recorded ``make signoff`` of a clean checkout of
commit b8f581b (release 1.2). Release 1.1 (commit 4561deb) had 287.3 to
317.1 ps of insertion, 29.7 ps of skew and its port registers within
34.9 ps. The frozen RTL of release 1.0 had 332.2 to 355.8 ps of
insertion, 23.7 ps of skew and its port registers within 28.4 ps. The tree
is shorter now (54,943 um of wire against 62,994), because the banks' gates
stand in for their buffers and the FMA stages' registers hang below their
own gates.

Clock gating and power
----------------------

Every bank and every FMA stage has a clock gate of its own. A
fakeram7_256x32 draws its clock pin's energy at every edge, accessed or not
(1.345 pJ at each rise and each fall in its Liberty), while the busiest set
of banks, factor set B, is accessed in 7.73% of the workload's cycles.
Without the gates, release 1.0 spent about half of its power in the banks'
clock pins.

The bank's gate sits in ifs_sram. Its enable is the bank's ce of the cycle,
so the macro gets an edge only in a cycle in which it is read or written.

- ce is decoded from registers. The lanes register their factor, base and
  vector requests together with the address and write data, the assembly
  unit its tile reads, the exchange input its voltage and impedance writes,
  and the crossbar the register window's request. The crossbar's bank
  select, driven by the sequencer's slot, phase and in-use registers, is
  the only logic between those registers and the gate. ce is therefore
  settled in the cycle before the edge that it passes.
- The gate latches ce while its clock is low, and the sign-off times this
  as a setup check at the gate's clock pin. That pin hangs on the net that
  drives the leaf buffers, so it sees the edge about one leaf buffer ahead
  of the registers that launch ce, and the enable path has that much less
  of the cycle.
- The macro's output changes only at an edge that reaches it, so between
  accesses it keeps the last read word. The crossbar's read register of
  each bank runs on the free clock and takes the output at the edge after
  the access, and the lanes, the assembly unit and the window use only that
  copy (the window through one more register). A lane's read decided in
  cycle c is at its input in cycle c + 3. No user reads the macro's output
  at a later edge, and the testbench's model of the macro drives it unknown
  after a write, so that a later use would show in simulation.
- The gate's test enable is scan_en, as at every gate in the RTL. In shift
  the gate passes every edge and ifs_sram holds the macro's ce_in low, so
  shifted patterns never write a bank. With scan_en low the gate follows
  ce.
- The bank and FMA stage gates tie force_on low, unlike the gates of the
  register files and the incidence table, which open during reset. A bank
  holds no reset state, and the FMA's valid chain, which is reset, runs on
  the free clock.
- Synthesis keeps the wrapper's ICGx1_ASAP7_75t_R. The clock tree step
  holds the bank gates off the tree builder's sinks, then places each at its
  bank's clock pin, feeds it from the nearest net that drives leaf buffers
  of registers outside the clock gates and gives it ICGx4_ASAP7_75t_L. The
  gate then stands where a leaf buffer would, and the bank is clocked with
  the registers around it. In the layout run of commit a35f45f, which kept
  the ICGx1, it took 174 ps into the bank's 25 fF pin at SS, put the banks'
  clock 490 ps after the root against 268 ps at the registers, and grew
  hold repair after the tree from 2,407 to 3,604 buffers. The gate is LVT
  because an RVT ICGx4 reaches about 95 ps there at SS, near the 100 ps
  clock-transition limit (the record "Design review", section "Review of
  the clock gating change").

Each FMA stage's gate is enabled by the valid bit of the stage before it,
and the first stage's by in_valid, which the lane drives from a register
(x_valid). A stage's registers therefore take an edge only when an
operation enters the stage. The valid chain stays on the free clock and
every user of y qualifies it with out_valid, so the stages' held values are
never read. The test enable is scan_en, so the stage registers shift at
every edge whatever the valid bits hold. The six stages, the dependent
issue within seven cycles and the behaviour at the ports are unchanged.

The figures below are from the recorded ``make signoff`` of a clean
checkout of commit 4561deb for release 1.1, and of commit e1fc71d for
release 1.0. Power is the sign-off's, on the bench's workload run in func
mode at the typical corner, with the specification's 1.2 mW added for each
bank. The banks' power rests on their typical-only Liberty, so the power
figures are estimates.

=======================  ============  ===============  ============
figure                   release 1.0   release 1.1 aim  release 1.1
=======================  ============  ===============  ============
power, workload          105.02 mW     at most 84.0 mW  50.34 mW
banks, Liberty           54.27 mW      about 4 mW       4.22 mW
banks, specification     24.00 mW      24.00 mW         24.00 mW
clock tree buffers       7.71 mW                        6.25 mW
clock gates              0.35 mW                        0.53 mW
cell area, base          19,343 um2    no more          19,266 um2
=======================  ============  ===============  ============

Each bank's internal power now follows its access share, 0.067 mW for a
base bank at 2.58% of the cycles and 0.200 mW for a factor B bank at
7.73%, so every one of the twenty gates closes in the cycles without an
access. The FMA stages' 2,000 gated registers draw 0.86 mW together,
against 2.5 mW in release 1.0. The ECO revision gives the same power and
19,267 um2. In the same run the clock nets, the banks' clock pins among
them, reach 83.7 ps at SS against 100 ps (targets' check), the clock pins
39.0 ps at TT against 60 ps, and setup keeps +31.8 ps with the gates'
enables among its endpoints. Still clocked at every edge are 8,102
registers (8.9 mW with their clock pins) and the clock tree's buffers that
drive them. The run record "Power recovery: the banks' and FMA stages'
clock gates" has the power by group.

Timing repair and hold cells
----------------------------

Setup and hold are repaired after the tree and again on the global routes,
in sessions of their own. Setup is repaired with the slow library alone:
after the tree over the whole design, on the global routes only on the
paths that miss, and then the slack beyond 10 ps goes back to area and
leakage. Hold on the register paths is repaired next, with the fast and
slow libraries linked fast corner first, so that a hold buffer keeps the
slow corner's setup, and slew is repaired after it. Port hold is repaired
last, on the global routes, with the fast library alone. Once the design
is routed, slew and the register paths' hold are repaired again on the
extraction of the detailed routes, and then port hold, because the global
routes' estimate puts the clock pins at FF 17 to 19 ps late, and unevenly,
and does not see the router's detours. Registers keep their masters and
every unchanged cell keeps its place there, so only the changed nets are
routed again (flow/route_extracted.tcl). The platform's RVT
XOR2 and XNOR2 cells at FF have an arc that the slow library lacks, and a
session that links the slow corner first drops it, which read hold through
those cells up to 8.6 ps better than the sign-off does
(runs/fast-corner-hold.rst). The tree itself is still built in its own
session, slow corner first.

The split follows the port budgets. They count from the register nearest
the mean clock arrival, which the constraints pick when they are read, from
the parasitics and the corners then loaded. Sign-off reads one corner a
session after its extraction, so a session with both corners reads port
paths a few picoseconds off, and the two-corner hold session leaves the
ports' hold out. The routed stages are reported in the open timer, with its
own extraction and the constraints read after it, which gives the
sign-off's port paths within 0.01 ps (runs/speed-grade.rst). The router's
sessions can still pick another of the registers that lie within a
hundredth of a picosecond of the mean, a few picoseconds apart in latency,
and credit no common clock path on an input's hold, which the 5 ps hold
margin covers.

Hold repair adds 5 ps over the configuration's uncertainty (5 ps in the
base, 10 ps in the speed grade). Every cell that a hold repair adds is
listed, with its master, in that stage's hold cell file, and these lists
define the hold buffers. A buffer that setup repair or slew repair adds is
not a hold buffer, whatever its name. The targets are counted over the
routed design's standard cells:

- cells are every standard cell, the clock tree's buffers and the hold
  buffers included, and taps, fillers, decaps and the 20 banks left out,
- the SLVT share is the count of cells of the SLVT library over all cells,
- the hold-buffer share is the area of the listed cells still in the design,
  at their final master, over the area of all cells.

The targets' check (flow/check_targets.py) holds each revision to these
shares, to the clock-net transition at SS, TT and FF, to its data-net limit,
and to the outline and starting utilization.

Scan
----

Every flop of the netlist becomes a scan flop after the floorplan, and the
16 chains are stitched by location after global placement: 15 chains of
1,721 or 1,722 clk flops, cut into bands by height, and one chain of the 118
aclk flops. No chain mixes clocks, and none ends on a synchronizer's first
stage. The SRAMs' ce_in is held low in shift, and scan_en gets a buffer
tree. The spare flops come later and stay plain (section "Spare cells").

Spare cells
-----------

Every layout carries a fabric of spare cells, so that a later functional
fix can be made in metal alone. The base and the speed grade get it in
placement, and the ECO revision inherits the base's. The fabric is not in
the synthesized netlist. flow/spares.tcl adds it after global placement and
scan stitching, before repair and detailed placement, which legalizes it
with the rest.

Each cluster holds the cells below, 19 cells and 1.91 um2. The inverters
and buffers are LVT because a metal fix adds no cell and must repair its
own setup, hold and transition with what the cluster has. The gates are
RVT like most of the design. The platform's don't-use list bars the
fractional drives.

================  ==========================  =====  ==========================
kind              cell                        count  inputs
================  ==========================  =====  ==========================
NAND2             NAND2x1, RVT                3      TIELO
NOR2              NOR2x1, RVT                 3      TIEHI
AOI21             AOI21x1, RVT                2      TIELO
OAI21             OAI21x1, RVT                2      TIEHI
XOR2 or XNOR2     XOR2x2 or XNOR2x2, RVT      1      TIELO
inverter          INVx2 (2), INVx4 (1), LVT   3      TIEHI
buffer            BUFx2, BUFx4, LVT           2      TIEHI
clk flop          DFFHQNx1, RVT               1      D on TIELO, CLK on clk
aclk flop         DFFHQNx1, RVT (west band)   1      D on TIELO, CLK on aclk
ties              TIELOx1, TIEHIx1, RVT       2
================  ==========================  =====  ==========================

XOR2 and XNOR2 alternate in a checkerboard, so either is one pitch away.
Each tie drives about half of the cluster's inputs, and both constants are
at hand for a fix. No spare output has a net.

Cells are named spare_rROW_cCOLUMN_KIND (spare_r3_c1_nand2_0,
spare_r0_c0_dff_aclk), with the tie nets spare_rROW_cCOLUMN_low and _high,
so that checks and the ECO's frozen table find them by name.

Grid
~~~~

The clusters sit on an 8 x 6 grid over the core. A 30 um target pitch
rounds to 31.8 x 28.3 um on the 254.34 x 169.56 um core, which puts every
point of a full grid within (31.8 + 28.3) / 2 = 30 um, Manhattan, of a
cluster. Of the 48 points, 18 fall on a bank, its 0.54 um halo or the
2.5 um around it that half a cluster needs. A first placement that skipped
them left registers in the north row's channels 85 um from the nearest
spare. Such a point therefore moves along its row to the nearest place
that clears every bank, if that is within half a pitch. All 18 moved, into
the channels and gaps of the north row and the west cluster, and none was
skipped.

The six clusters of the west band, where the AXI slave and the register
file sit, each get an aclk flop as well. A fix in aclk logic therefore
needs no clk flop, which would change its function, and no flop moved to
the other tree.

==========================================  ============  ============
figure                                      960 MHz base  speed grade
==========================================  ============  ============
clusters, cells                             48, 918       48, 918
fabric area                                 93.4 um2      93.4 um2
share of cells, of cell area                0.78%, 0.48%  0.70%, 0.46%
register to nearest gate of each kind       32.0 um       32.2 um
register to nearest clk flop                32.4 um       34.2 um
aclk register to nearest aclk flop          30.5 um       30.7 um
clk register to 20 gates and 4 clk flops    75.1 um       82.8 um
aclk register to 20 gates and 4 aclk flops  73.3 um       73.6 um
==========================================  ============  ============

Distances are the largest over all registers, Manhattan, between cell
centres, on the routed layouts of commit c926d53 (flow/check_spares.py).
The check bounds the first three at 40 um. The fabric must hold a fix of
about 20 gates and 4 flops anywhere. Two clusters give the gates and four
the flops, and from a corner of the core the fourth cluster is one and a
half pitches away in each direction, 90 um, so the check bounds that reach
at 95 um for clk. The six aclk flops stand in one column about 18 um from
the west edge, so from the band's north or south corner the fourth is three
and a half pitches along the column and 18 um across, 117 um, and the check
bounds the aclk reach at 120 um.

Ties, trees and repair
~~~~~~~~~~~~~~~~~~~~~~

- The gates, the ties and the tie nets are dont_touch, so no repair sizes,
  buffers or removes them.
- The spare flops are not dont_touch, because the tree builder stops at a
  sink that it may not touch. Their CLK pins go on the clk and aclk port
  nets before the tree is built, so the tree builder hangs them on leaf
  buffers like any register (48 of the 25,869 clk sinks and 6 of the 124
  aclk sinks). A fix that uses one leaves the trees as they are. Their D
  is tied and their output has no net, so no repair has a reason to change
  them.
- The ECO round keeps the base's fabric as it is, since it may not touch
  the gates and ties or resize a register. On the ECO revision every spare
  is in the base's place, and the check gives the base's distances.
- The flops are plain DFFHQNx1 and are on no chain. They come after the
  swap to scan flops and after stitching, so that a fix that takes one
  changes no chain. Such a fix leaves that register out of scan, and the
  fix's own record must say so.

The check lists every spare with its place, its clock and the ties or tree
buffer on its inputs, and fails on a missing kind in a cluster, an input
floating or tied from outside its cluster, a flop off its tree, a spare
output in use, fewer than 4 aclk flops and a distance over its bound. It
runs on the placed design (before the tree) in CI and on every final
layout. For a fixed layout it reads the fix's list of the spares it took,
holds those to their place and clock only, and measures distances over the
free ones.

Revision tie pairs
~~~~~~~~~~~~~~~~~~

Each bit of the ID register's revision byte is read from one cell of its
tie pair (u_regs.g_revision[b].u_tie.u_high and u_low), and the other cell
drives nothing. Synthesis keeps both. Placement would leave the idle cell
wherever, so flow/spares.tcl puts it beside its partner, where a metal fix
swaps the two, and makes both cells and their nets dont_touch. The check
confirms on every final netlist that each bit's read net is driven by a
cell of its own pair, that the other cell is there and drives nothing, and
that the revision byte is the configuration's (0x01). The pairs lie 0.16 to
0.86 um apart in the routed base.

Sign-off and area
~~~~~~~~~~~~~~~~~

We ran equiv, rtl and structure of the sign-off on the routed base with the
fabric before the other layouts. All three passed with the configuration's
existing entries, and the fabric needed no [[allow]] or [[inserted]] entry:

- equiv passed its 6 items in 85 s, and structure its 7 in 51 s.
- rtl passed its 7 items in 1,626 s. 179 of its 78,800 compare points (the
  incidence table's end_index registers) rest on random cycles.

The spares drive nothing, so they fall in no cone that the two proofs
compare, and every spare input is driven by a tie, so structure finds no
undriven net or unread input among them. The trial read the routed base
that commit c926d53 builds, whose rebuilt DEF equals the one it read.

The fabric enters after the starting utilization is measured, so that
figure does not move, and the floorplan check holds it to the room that
0.52 within 0.01 leaves, as if it had come from synthesis. When the fabric
was added the starting utilization was 0.519 for the base and 0.525 for the
speed grade, which left it 495.7 and 226.0 um2. The assembler's second
sender of release 1.4 raised it to 0.530 and 0.533, and the lanes' adders
with one sender (section Schedule) to 0.543 and 0.550 (synthesized cells
16,414.0 and 16,710.1 um2), beyond the bound in both and with no room for
the fabric. The four adders take 4,978 of the block's 105,085 synthesized
cells, about half of them the flops of the three delay stages. Both misses
are listed in signoff/pending, because the outline is fixed and the
switching bound needs the adders. The floorplan and targets checks name the fabric apart
and leave it out of the SLVT and hold-buffer shares so that it cannot
dilute them. In the regions it takes
13.2 um2 of the west band, 43.4 um2 of the lane area and at most 3.1 um2
of a channel. Every region keeps more than a third of its rows free.

The cell-area goals are release 1.2's areas plus the fabric's: 19,251 +
93.4 um2 for the base and 19,259 + 93.4 um2 for the ECO revision. The
routed base measures 19,328.9 um2 with the fabric.

Effect on the layouts
~~~~~~~~~~~~~~~~~~~~~

In the base the fabric cost nothing beyond itself. The routed base of
commit c926d53 has 117,903 cells and 19,328.9 um2, so without the fabric
116,985 cells and 19,235.5 um2, against release 1.2's 117,851 cells and
19,251 um2. Its flow reports read +25.2 ps of setup slack at SS and +3.2 ps
of hold at FF, with no overflow and no DRC violation.

For the speed grade we built the same scripts twice, once with the
fabric's line taken out of the placement script (a comparison build that
was not kept), both with the hold repair on the detailed routes'
extraction of commit 6f35ab4. Global placement comes before the fabric and
is the same in both, and legalization moves cells as far in both (9.1 um
at most, 0.2 um on average).

==============================  ====================  ====================
figure (flow reports)           grade without fabric  grade with fabric
==============================  ====================  ====================
setup slack at SS               +8.1 ps               +7.4 ps
hold slack at FF                +5.1 ps               +5.1 ps
data pins over 120 ps at SS     4, worst 131.4 ps     5, worst 155.8 ps
overflow, DRC violations        0, 0                  0, 0
hold buffers                    5,463                 5,902
cells                           129,230               131,358
cell area                       20,088.1 um2          20,433.0 um2
==============================  ====================  ====================

The fabric's 918 cells and 93.4 um2 account for part of the difference.
The rest, 1,210 cells and 251.5 um2, follows from the tree, which has 54
more sinks and was built differently, so that hold repair after it added
2,676 cells instead of 2,228. We have one build of each, so how much of
that is the fabric's and how much the repair's spread is not known.

Both builds miss the grade's 120 ps data-net limit at SS on a few pins in
lane 1's stream, so that miss is not the fabric's. The worst pin with the
fabric is on a net that the router took over the banks on M6 and M7, about
80 um of wire for a 14 um gap, from a driver in the channel of the second
vector pair, two rows below the cluster spare_r4_c2. Whether the cluster
pushed the driver there was not checked. The global routes' estimate does
not see such a detour, so the flow now repairs slew once more on the
extraction of the detailed routes, in the first session of the route
stage that repairs hold there (commit 6a63d71). On the grade with the
fabric it resized 4 cells and added 2 buffers, and the targets' check then
read no pin over 120 ps at SS (worst 108.8 ps). The base, under its 160 ps
limit, needed no change there.

RTL freeze
----------

The RTL was frozen at commit a2ad1aa for release 1.0. Release 1.1 reopened
the freeze for release 1.0's power report and added the banks' and FMA
stages' clock gates (commit a35f45f), and the RTL is frozen again at that
commit. Later RTL changes need a reason from a report, a review or a failing
test, named in their commit. The outline above is the one recorded at the
first freeze and is unchanged. Placement of the frozen RTL of release 1.0
met the clock at SS (WNS -0.05 ps before the tree); that of release 1.1
reads -53.4 ps before the tree, on the assembly unit's current row into
lane 0's operands, and +30.9 ps after the tree and its repair.

ECO revision
------------

The next stepping's rules raise hold uncertainty to 10 ps within each clock
(30 ps between clk and aclk, with the pin skew) and lower the data-net
transition limit to 120 ps. The base is delivered without them, and the
revision is built by one scripted round on the base's routed database
(flow/eco.tcl, make eco), with the constraints in constraints/eco/. The base's
RTL, constraints and scripts are unchanged, so make still rebuilds the base.

- Frozen: the clock tree (every clock net is held from repair), every
  register and clock gate (their masters are barred from resizing), the banks
  and the pins. No register is added.
- The base's cells that keep their master are locked during legalization,
  so only added and resized cells can move. At most 3% of the base's cells
  may move, and the sign-off configuration holds cells_moved to that.
- Slew is repaired to 5% inside 120 ps. Hold is repaired at the endpoints
  that miss 3 ps past the 10 ps uncertainty, and at no others, while a hold
  buffer may not bring setup within 10 ps of its limit. Left to its
  default, the router's hold repair also pads endpoints that meet the
  margin narrowly, which cost release 1.0 about 2,000 buffers. The session
  links the fast corner first and loads the typical one, since the sign-off
  checks hold at TT too.
- The 3 ps margin also absorbs a gap on input ports. Their budgets count
  from the register whose clock arrives nearest the mean, and that register
  is picked when the constraints are read. The round now reads the base's
  extraction before the constraints, but it still links three corners while
  the sign-off reads one at a time, so the two can pick different
  registers. On release 1.1's revision the worst input path read +3.1 ps in
  the round and +2.2 ps in the sign-off. The revision's reports run one
  corner a session in the open timer, as the base's do.
- The scan enable switches between the modes, so its tree is repaired with
  the scan controls free, as in the base's placement and routing.
- Nets whose pins changed are rerouted, and the rest keep their wires.

Before the round the base is read under the new rules, one mode and one
corner a session (make eco-survey). On release 1.1's base it found 5 hold
endpoints at FF below 3 ps and none below 0 ps, in both modes, and 17 nets
over 120 ps at SS in the scan enable's tree, and the round added 4 hold
buffers and 7 slew buffers. For release 1.0's base, read one corner a
session in func mode, the router's extraction showed 11 hold endpoints
at FF below the 3 ps margin and one below 0 ps (s_axi_wdata[5], an AXI
input with no outside hold delay), none at TT or SS. With the scan controls
free, 19 nets stood over 120 ps at SS, all of them in the scan enable's
buffer tree (up to 144 ps in the sign-off's extraction), which passes
160 ps but not 120 ps. The round's cells, figures and where they went are in
runs/eco-round.rst. Every region kept more than a third of its rows free
after the round, so the whitespace that the floorplan left for it stays.
Both revisions passed a whole sign-off in one make signoff run.


Speed grade
-----------

The 1,056 MHz speed grade is a third configuration of the same RTL, built
by the whole flow in a folder of its own (make grade-finish) and signed off
under the next stepping's rules from the start (signoff/ifs_1056.toml). Its
specification is in the interface note, section "Speed grade". The
constraints have one source: constraints/rules.tcl, eco/rules.tcl and
1056/rules.tcl set the period, the hold uncertainty within a clock and the
data-net transition of each configuration, and the mode files, clocks, port
budgets, derates and resets are shared.

The period drops by 94 ps. The schedule's cycle counts stay, so the latency
figures of the 960 MHz block do too (section Schedule), and no stage can be added on the
substitution recurrence or the panel schedule. The grade closes by the
flow alone where it can: threshold voltage, sizing, placement and the
tree. An RTL change is kept for a path that none of those closes, and it
must then hold every cycle count.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT, with the flops and clock buffers in the
first flavour named. Repair may then swap any cell to LVT or SLVT, and does
so only on paths that miss, on the slow corner's timing. We expected SLVT on
the lanes' operand select from the stream's operation fields, the FMA's
alignment shift and product sum, and the reciprocal's Newton step, which
are the 960 MHz base's worst paths at 22 to 30 stages, and on the exchange
input and output paths, about 15% of the cells against the cap of 32%.
After setup repair the slack beyond 10 ps goes back to area and leakage,
which also takes SLVT cells back to slower flavours where they are not
needed.

=================  ===============  ===============  ===============
share of cells     960 MHz base     speed grade      cap
=================  ===============  ===============  ===============
RVT                77.6%            69.5%
LVT                16.6%            19.2%
SLVT               5.8%             11.3%            32%
=================  ===============  ===============  ===============

The figures are the flow's own count over the routed designs of the
recorded ``make signoff`` of a clean checkout of commit b8f581b (taps and
fill left out), which the targets' check repeats.

Floorplan, ports and tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the base's outline, banks, pins and grid, so that its
abstract matches the base's. The floorplan therefore fixes the outline (628
rows of 4,710 sites) and the width of the lane area (166.037 um) at their
freeze values, where they were derived from the synthesized area before.
The grade's netlist differs in area, and derived values had moved the
banks and every exchange pin by 1.68 um. make dropin compares the two
abstracts.

The exchange ports leave 237 ps inside. Their registers sit at the pins, so
a port path is the pin buffer, the register's setup and its clock's offset
from the mean. Input hold is the tighter side: the inputs have no outside
hold delay, and the port registers hang on plain buffers while most
registers hang below clock gates, so their clock arrives earlier than the
mean at SS and later at FF. Hold buffers that cover the FF offset cost
about two and a half times their FF delay at SS. Port hold is therefore
repaired once, on the global routes, at the fast corner alone and only at
the endpoints that miss.

The grade's tree is the base's, with aclk delayed at its root to clk's mean
arrival. Its hold repair works against 10 ps of uncertainty, so it adds
more buffers than the base's.

==============================  ======================  ======================
figure                          960 MHz base            speed grade
==============================  ======================  ======================
clk insertion at registers      299.8 to 329.8 ps       293.1 to 322.7 ps
clk skew                        30.0 ps                 29.6 ps
mean arrival, clk and aclk      278.7 and 302.9 ps      272.7 and 304.0 ps
port registers from the mean    within 29.5 ps          within 34.7 ps
worst clock pin slew            63.4 ps                 63.0 ps
hold buffers                    3,705, 1.52% of area    5,434, 2.11% of area
cells, cell area                117,851, 19,251 um2     128,848, 20,031 um2
==============================  ======================  ======================

Insertion and skew are the tree step's, at the slow corner on placement
parasitics, and the rest are the routed design's at the slow corner, from
the same run's reports.
The grade's hold buffers came 2,324 from the tree's repair, 2,818 from the
register paths' repair on the global routes and 292 from port hold.
