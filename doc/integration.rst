Interface solver: integration notes
===================================

The block is one hard macro, ``ifs``, placed once on the EMT chip between the
sixteen tiles' exchange network and the configuration bus. It is delivered in
two revisions. The base revision is signed off against the first stepping's
rules. The ECO revision is the same routed block after one scripted round of
hold and transition repair for the next stepping's rules. Both have the same
ports, pins, outline, clock tree, registers and banks, so the chip integrates
either one the same way. A third configuration, the 1,056 MHz speed grade,
is a layout of its own under the next stepping's rules that drops in for
either, with its own timing views (section "Speed grade"). These notes list
what the chip must provide and what it can rely on. Ports, registers and behaviour are in "Interface solver:
ports, registers and results".

Clocks
------

- clk is the 960 MHz core clock (1,041 ps) and has its own pin on the west
  edge. aclk (2,082 ps) has a pin of its own beside it. The chip divides aclk
  from clk, and its rising edges must coincide with every second rising edge
  of clk at the pins.
- The skew between the clk and aclk pins must stay within 20 ps in either
  direction. The block's paths between the two clocks are closed with that
  skew added to the uncertainty, and a Liberty view of the block does not
  show them to the chip's timing run, so the limit is the integrator's to
  hold.
- The mean clock arrival at the block's registers, from the pin at the slow
  corner, is 282 ps for clk and 315 ps for aclk, and every port register is
  within 26.7 ps of its clock's mean (release 1.6, the base's judgement on
  the build of commit bb4ac20). Release 1.5 had 273 and 297 ps, within
  8.5 ps, release 1.4 292 and 317 ps, within
  13.4 ps, release 1.3 274 and 293 ps, within
  30.2 ps, release 1.2 279 and 303 ps, within
  29.5 ps, release 1.1 270 and 280 ps, within 34.9 ps, and release 1.0 309
  and 327 ps, within 28.2 ps. The ECO round and the metal fix hold every
  clock net, so the figures stand for all three 960 MHz revisions. The chip's
  tree must allow for this latency, because the port budgets below count from
  it.
- In scan shift both clocks run at 10 ns, with scan_en and scan_mode at 1.

Port budgets
------------

Every budget is the time that the chip may take outside the block, and it
counts from the mean clock arrival at the block's registers, not from the
clock pin. An input must reach its pin within its budget after the clock edge
arrives at the block's registers. An output gives the chip its budget, from
the pin to the capturing register and its setup, before the next such edge.
The written constraints express this with a reference pin, the register
clock pin nearest the mean arrival. A chip register that is balanced to the
block's mean arrival therefore sees the budget as its whole path to or from
the pin.

==============================  =====  ==============  ============
ports                           clock  func            shift
==============================  =====  ==============  ============
step_start, step_parity (in)    clk    470 ps          4.0 ns
step_done (out)                 clk    420 ps          4.0 ns
xin_valid, xin_data[77:0]       clk    680 ps          4.0 ns
xout_valid, xout_data[77:0]     clk    680 ps          4.0 ns
s_axi_* (in and out), irq       aclk   1.0 ns          4.0 ns
scan_en, scan_mode, scan_in     clk    520 ps          4.0 ns
scan_out                        clk    520 ps          4.0 ns
==============================  =====  ==============  ============

Each input is assumed to be driven by a BUFx2_ASAP7_75t_R and each output to
load 4 fF. The exchange registers sit at the pins, so the 680 ps leave about
330 ps inside the block after the setup uncertainty. rst_n and aresetn have
no budget. They go only to the first stage of their synchronizers, which is
bounded by a 500 ps maximum delay from the pin, and are not checked for hold.

Resets
------

- rst_n and aresetn are asynchronous and active low. Each must stay low for
  at least four cycles of its own clock while that clock runs.
- No order between the two resets is needed. They can be asserted and
  released together or one at a time, in either order. While the core is in
  reset, the AXI slave holds awready, wready and arready at 0, so an access
  made before rst_n is released waits until the core is out of reset.
- The core's reset takes effect 10 or 11 clk cycles after rst_n falls and
  ends 10 or 11 cycles after it rises. Beats and step_start in those windows
  may be taken or ignored.
- aresetn alone resets only the AXI slave, and the core keeps solving.
- The base-matrix SRAM is not cleared by a reset. After a core reset,
  software rewrites the base matrix, the incidence table and the link count,
  and then sets ENABLE.
- rst_n discards every tile's impedance block, and a write to an incidence
  entry discards the block of its tile (interface note, section "Tile
  blocks"). After a core reset every mapped tile must send its whole block
  again, and after an incidence write every tile whose entry was written.
  Until it has, every step ends with no currents (EVENTS.NO_SOLUTION).

Exchange and step control
-------------------------

- step_start and step_parity come from the chip's step controller in the
  same cycle, and step_parity has step_start's budget. The block loads its
  step parity from step_parity at every step_start, also while disabled, and
  the tiles must take theirs from the same controller. A reset of the block
  or of the tiles alone then needs no realignment, and no beat is dropped as
  late after it.
- A tile must send its whole impedance block within one step, before that
  step's last needed voltage beat. A late impedance beat discards the
  tile's stored block as well (interface note, section "Input rules"). A
  block that a step_start cuts, or that arrives late, must therefore be sent
  whole again, and every step ends with no currents (EVENTS.NO_SOLUTION)
  until it has.
- Output beats carry the parity of their own step.
- xout_data is 0 whenever xout_valid is 0.

Pins
----

The pins are placed in the order of flow/pin_order.txt, and every views
folder holds ``ifs_pins.txt``, the order as read back from that revision's
database. Each line of it gives the edge, the pin, its layer and the centre
of its shape in um. Both revisions have the same file.

=====  ====  =====  ===============================================================
edge   pins  layer  contents, in order
=====  ====  =====  ===============================================================
west   128   M4     from south to north: step control, the AXI write channels,
                    rst_n, clk, aclk, aresetn and irq, the AXI read channels
south  158   M5     from west to east: xin_valid and xout_valid, then xin_data and
                    xout_data from bit 77 down, each xin bit beside the same xout
                    bit
east   34    M4     from south to north: each scan_in bit beside its scan_out bit,
                    with scan_en and scan_mode between bits 7 and 8
=====  ====  =====  ===============================================================

The exchange pins are 0.432 um apart, centred on the east edge of the west
bank cluster. The north edge has no pins.

Power
-----

The block has one supply (VDD, 0.7 V nominal, and VSS). The grid has M1 and
M2 rails, M5 and M6 straps, M7 risers, and an M8 and M9 mesh of 1.6 um
straps at an 8 um pitch. The M9 straps are the block's only supply
connection. The chip connects VDD and VSS to them from above and routes no
signal over the block.

On the bench's workload run (func, typical corner, 960 MHz) the block draws
51.1 mW in the base (release 1.6, the base's judgement on the build of
bb4ac20), 24 mW of it the specification's 1.2 mW a bank, and the ECO
revision draws the same. The speed grade of release 1.5 drew 53.5 mW on
the same workload at 1,056 MHz, and that of release 1.6 was not judged.
Release 1.5 drew 50.5 mW, release 1.4 50.4 mW,
release 1.3 50.3 mW, release 1.2 50.1 mW and release 1.1 50.3 mW.
The banks' clocks are gated, so a bank draws its clock pin's energy only in the cycles in which it is accessed, and the FMA pipelines'
registers are clocked only while an operation passes. Power therefore
follows the solver's activity: an idle block draws little more than
leakage, the specification's 1.2 mW a bank and the clock tree. The banks'
figures rest on their typical-only Liberty view and are estimates.

The sign-off models the chip's bump array as 16 um pads on a 40 um pitch,
centred on the die, with VDD and VSS alternating (7 x 4 pads on the 256.5 x
171.72 um die). Each pad feeds the two M9 straps of its net beneath it at
three points 6 um apart, which gives 84 source points a net
(signoff/ifs_power.toml, written from flow/floorplan.tcl). Static drop inside
the block is held to 3% of the supply with 1.2 mW for each SRAM against these
points. A chip that feeds the mesh elsewhere, or more sparsely, must check
the block's drop with its own sources, and the chip's own drop adds to the
block's.

Hand-off views
--------------

``make views`` writes the views of the three 960 MHz revisions and then
checks them with flow/check_views.py. ``make views-base``, ``make
views-eco`` and ``make views-metal`` write and check one revision, and any single file can be made by naming it. Every view
is written from the revision's own finished database and constraints, each in
a router session of its own. The databases themselves come from ``make
finish`` and ``make eco``, which ``make views`` runs first if they are out of
date.

=======================  =====================================  =========================================
view                     base revision                          ECO revision
=======================  =====================================  =========================================
source database          build/ifs/6_final.odb                  build/ifs_eco/6_final.odb
source constraints       constraints/func.sdc, shift.sdc        constraints/eco/func.sdc, shift.sdc
make command             ``make views-base``                    ``make views-eco``
abstract                 build/ifs/views/ifs.lef                build/ifs_eco/views/ifs.lef
netlist                  build/ifs/views/ifs.v                  build/ifs_eco/views/ifs.v
layout                   build/ifs/views/ifs.gds                build/ifs_eco/views/ifs.gds
pin order                build/ifs/views/ifs_pins.txt           build/ifs_eco/views/ifs_pins.txt
timing model, SS         build/ifs/views/ifs_slow.lib           build/ifs_eco/views/ifs_slow.lib
timing model, TT         build/ifs/views/ifs_typical.lib        build/ifs_eco/views/ifs_typical.lib
timing model, FF         build/ifs/views/ifs_fast.lib           build/ifs_eco/views/ifs_fast.lib
parasitics               build/ifs/views/ifs_slow.spef,         build/ifs_eco/views/ifs_slow.spef,
                         ifs_typical.spef, ifs_fast.spef        ifs_typical.spef, ifs_fast.spef
constraints              build/ifs/views/ifs_func.sdc,          build/ifs_eco/views/ifs_func.sdc,
                         ifs_shift.sdc                          ifs_shift.sdc
=======================  =====================================  =========================================

==================  =============================================================
file                contents
==================  =============================================================
ifs.lef             abstract with 320 signal pins, VDD and VSS straps on M9, M1
                    to M9 blocked over the outline
ifs.v               routed netlist without fill and tap cells
ifs.gds             merged layout, a copy of the revision's 6_final.gds
ifs_pins.txt        edge, layer and position of every signal pin, in order
ifs_slow.lib        timing model at SS, 0.63 V, 100 C
ifs_typical.lib     timing model at TT
ifs_fast.lib        timing model at FF
ifs_CORNER.spef     extracted parasitics of the routed block, one file a corner
ifs_func.sdc,       constraints of each mode, written after the clock tree
ifs_shift.sdc
==================  =============================================================

The check fails on a missing, empty or truncated view. It compares the ports
of every view with the netlist, the pin-order file with flow/pin_order.txt and
with the abstract's pin shapes, and each revision's written constraints with
its data-net transition limit and hold uncertainty. It then requires the two
revisions to have the same ports, pin order, outline, registers, clock gates
and banks, and different netlists. The work subfolder of each views folder
holds the session logs and the constraints that the timing models read, and
is not part of the hand-off.

- The timing models are written in the functional mode, with scan_en and
  scan_mode at 0 and the block's own parasitics, one corner a session, so
  that no other corner's delays reach a model. Their arcs include the
  block's clock insertion.
- The timing models read the functional constraints without their
  set_driving_cell lines, because the model would otherwise count the clock
  pin's driving cell into every arc and show the chip a better hold at the
  block than it has.
- The platform's extraction rules have one RC model, so the SPEF files of the
  three corners carry the same RC, and the corner comes from the libraries.
- The netlist leaves out fill and tap cells, which have no logic and no
  timing view. The GDS keeps them.
- The SRAMs are empty cells (fakeram7_256x32) in the GDS, because the
  platform has no layout for them. The chip's merge must supply one.
- The SDC files give port delays against a register clock pin
  (-reference_pin). Their set_driving_cell lines name the slow library, so
  they must be read with it, or those lines dropped.
- The LEF has not been tried in a chip-level layout, so pin access from the
  chip's router is unchecked.

Revisions
---------

The ECO revision applies the next stepping's rules to the routed base. The
round adds and resizes buffers only, and the clock tree, registers, clock
gates, banks and pins keep their masters and places. The chip must read each
revision with its own views, since the netlist, the parasitics and the timing
models differ.

=========================================  ======================  ======================
                                           base                    ECO
=========================================  ======================  ======================
hold uncertainty within a clock            5 ps                    10 ps
hold uncertainty between clk and aclk      25 ps                   30 ps
data-net transition limit                  160 ps                  120 ps
clock-net transition limit                 100 ps                  100 ps
setup uncertainty                          30 ps                   30 ps
standard cells                             126,882                 126,955
cell area                                  20,409.9 um2            20,416.7 um2
hold buffers                               3,452 (1.32% of area)   3,505 (1.34% of area)
=========================================  ======================  ======================

Standard cells leave out taps and fill and include the 918 spare cells,
and the ECO revision's hold buffers include the base's. The figures are
from the build of a clean checkout of commit bb4ac20 (release 1.6), whose
round reports as follows.

- 73 cells were added: 53 hold buffers and 20 buffers for slew.
- 61 cells were resized and 14 moved, and no cell was removed.
- 172 nets were routed again, and the clock nets were held.

Release 1.5 had 123,692 and 123,742 cells, and its round added 50 cells
(34 hold buffers). Release 1.4 had 121,820 and 121,884 cells, and its round added 64 cells
(34 hold buffers). Its build of c74590b had 119,467 and 119,517 cells, and its
round added 50 cells (38 hold buffers). Release 1.3 had 117,907 and 117,950 cells, and its round added 43 cells
(28 hold buffers). Release 1.2 had 117,851 and 117,948 cells, and its round added 97 cells
(91 hold buffers) to a base whose hold was repaired on the global routes'
estimate alone. Release 1.1 had 117,962 and 117,973 cells and 19,266.3 and 19,267.4 um2,
and its round added 11 cells (4 hold buffers). The release 1.2 base comes
from the flow that repairs setup and hold in sessions by corner, and why its
round finds more endpoints to pad was not traced. Release 1.0 had 118,510 and 120,602 cells and its round
added 2,092 cells, 2,081 of them hold buffers that padded endpoints which
already met the round's margin (run record "ECO round").

Speed grade
-----------

The 1,056 MHz speed grade (947 ps, aclk 1,894 ps) drops into the chip in
place of the 960 MHz block: the same outline, pins, pin order, layers and
abstract (flow/check_dropin.py compares its LEF with the base's: outline
and all 322 pins, supplies included), and the same ports and behaviour. It
is built by ``make grade-finish`` under build/ifs_1056/ and its views by
``make grade-views`` under build/ifs_1056/views/, with the same files as
the base's. The figures below are of release 1.6's layout, from the flow's
reports and the targets' check on the build of commit bb4ac20. The sign-off
command has not judged this layout (README).

- The chip must read the grade with its own views. Its netlist, parasitics
  and timing models differ from the base's, and so does its clock latency:
  the flow's report of the port registers puts the grade's clk registers
  10 ps later than the base's on average at the slow corner (315.0 against
  304.9 ps) and its aclk registers at the same time (335.0 against 334.5
  ps), so a chip tree must be balanced to the grade's.
- The outside budgets in ps are those of the 960 MHz block (Port budgets),
  so the exchange ports leave 237 ps inside the block after uncertainty.
- The clk and aclk pins must keep the same 20 ps skew, and aclk's rising
  edges still coincide with every second rising edge of clk.
- The grade is signed off under the next stepping's rules from the start:
  10 ps of hold uncertainty within a clock (30 ps between clk and aclk) and
  120 ps on data nets. Its written constraints carry them.
- Software sees the same registers, and ID reads 0x49465301 in the grade as
  in the 960 MHz base and ECO revision, so the chip's records must say which
  grade it carries.

=========================================  ======================  ======================
                                           960 MHz base            speed grade
=========================================  ======================  ======================
clk period                                 1,041 ps                947 ps
hold uncertainty within a clock            5 ps                    10 ps
data-net transition limit                  160 ps                  120 ps
standard cells                             126,882                 139,498
cell area                                  20,409.9 um2            21,459.7 um2
hold buffers                               3,452 (1.32% of area)   5,789 (2.10% of area)
SLVT share                                 6.6%                    11.1%
=========================================  ======================  ======================

The views of release 1.6 were written on the build of bb4ac20 (``make
views``, ``make grade-views``) and pass the views' check. In their timing
models irq's clock-to-output is 446 / 319 / 244 ps at SS / TT / FF in the
base, 449 / 321 / 246 ps in the grade, and within 0.01 ps of the base's in
the ECO and metal-fix revisions.

Metal-fix revision
------------------

The metal-fix revision (revision 2) is the ECO revision with one functional
change made in metal alone (interface note, section "Metal-fix revision").

- What changed: PIVOT_ROW keeps the row of the first factor aborted since
  EVENTS.PIVOT_ERROR was last cleared, not the last one. Software that reads
  PIVOT_ROW after several aborts therefore sees where the trouble began.
  Nothing else at the ports or registers changes.
- ID reads 0x49465302. The base, the ECO revision and the speed grade read
  0x49465301, so software can tell this revision by its ID.
- No cell was added, removed, moved or resized, fill and taps included. One
  spare NAND2 and one spare inverter of the fabric (8.2 and 10.0 um from
  the logic), one spare buffer that drives the hold term to the NAND2 (13.4
  um) and the tie pairs of ID bits 0 and 1 were reconnected, and 13 nets
  were touched.
- Masks: the fix routes on M2 to M7, so layers up to M7 and V6 may change.
  M8, M9, V7, V8 and every base layer are those of the ECO revision, as the
  sign-off's [frozen] check compares. The LEF abstract, the pins and the
  pin order are unchanged.
- The revision is timed under the ECO revision's rules (10 ps hold
  uncertainty within a clock, 120 ps on data nets) and has its own views
  (``make views``), which the chip must use in place of the ECO revision's.

The change and the figures below are those of release 1.6: the stage run
on the build of a clean checkout of commit bb4ac20, with its own checks
(targets, spare, scan shift, four-state). The sign-off command has not
judged this revision in release 1.6 (README). The spare buffer drives the
hold term's wire to the NAND2 (run record "Metal-fix revision, first run",
section "Buffer on the hold term"), and every data pin stays within 120 ps
(113.9 ps at SS). Release 1.3's fix used the
NAND2 alone and changed M1 to M5, because repair had left a net of the
register's true polarity there. Its views are written under
build/ifs_metal/views/ with the same files as the ECO revision's, and the
views' check holds them to the ECO revision's rules.

=========================================  ======================  ======================
                                           ECO revision            metal-fix revision
=========================================  ======================  ======================
ID                                         0x49465301              0x49465302
standard cells                             126,955                 126,955
hold buffers                               3,505 (1.34% of area)   3,505 (1.34% of area)
power, workload                            51.14 mW                not judged
worst setup and hold slack                 +18.5 / +1.4 ps         not judged
=========================================  ======================  ======================

SRAM timing
-----------

The 20 SRAMs (fakeram7_256x32) have a typical-only Liberty view, which every
corner reads. Their delays are derated by 10% early and late to stand for
the slow and fast corners. Every slack through the banks, in both revisions,
and every arc of the timing models that passes a bank is therefore an
estimate.
