Targets check
=============

The routed interface solver has targets that the sign-off command gives no
figure for: the SLVT share, the hold buffer area, clock-net transition at
every corner, data-net transition at the revision's limit, and the outline
with its starting utilization. flow/report_targets.tcl measures them on a
routed database, and flow/check_targets.py holds the reports to the limits.
It prints one line per target with its figure and limit, and exits 1 on any
miss and on any report, line or hold cell file that it cannot read.

What is checked
---------------

======================  ===============================================  =====================
target                  figure                                           limit
======================  ===============================================  =====================
SLVT cells              SLVT cells over all counted cells                32%
hold buffer area        area of the listed hold cells still placed,      10% of the counted
                        at their final master                            cell area
clock transition        worst slew on any pin of a clock net, at SS,     100 ps
                        TT and FF
data transition         worst slew on any other signal pin, and the      160 ps (base),
                        pins over the limit, at SS, TT and FF            120 ps (ECO)
outline                 die area                                         die_area_um2 goal of
                                                                         the locked limits
aspect ratio            core width over height                           1.5 within 0.02
starting utilization    synthesized cells plus macros over the core      0.52 within 0.01
======================  ===============================================  =====================

- Cells are all standard cells of the routed design, clock tree cells and
  hold buffers included, but not taps, fillers, decaps or macros. Every
  counted cell must carry an RVT, LVT or SLVT suffix.
- Hold buffers are known by the stage that added them. Each stage's hold
  repair writes REPORTS/<stage>_hold_cells.txt, one "INSTANCE MASTER" line
  per added cell. Every file named must exist and parse. A listed cell that
  was removed later drops out, and one that was resized counts at its final
  master's area. The ECO revision names the base's two files and its own.
- The clock tree is traced from clk and aclk through buffers, inverters and
  clock gates (CLK to GCLK) to the register and bank clock pins. A corner
  fails unless the trace finds exactly the timer's clock nets and reaches
  every register and bank clock pin.
- Each corner is an OpenROAD session of its own, with that corner's
  libraries only, the routed database, constraints/func.sdc with the tree
  marked built, and the revision's SPEF. A SPEF that leaves a loaded net
  without parasitics fails the corner, since its slews would come from the
  estimate.
- The starting utilization is the floorplan's sum: the synthesized netlist's
  cells plus the macros, over the core.

The constraints set the same transition limits for the base, and the
sign-off's electrical check applies them. This check adds the worst figure
at each corner and takes the data limit as a parameter, so the ECO
revision's 120 ps is held on the same terms.

Running it
----------

flow/targets.mk gives the make function check_targets and the phony target
targets, which checks the base in build/ifs and writes to build/ifs/targets/.
Another revision is checked from its own recipe, for example the ECO:

::

   $(call check_targets,$(ECO_ODB),$(ECO_SPEF),$(TARGETS_BASE_HOLD_LISTS) $(ECO_REPORTS)/eco_hold_cells.txt,120,$(ECO_DIR)/targets)

The arguments are the routed database, its SPEF, the hold cell files, the
data limit in ps and the report folder. The folder gets cells.rpt,
slow.rpt, typical.rpt and fast.rpt, a log per session and check.txt. A
session that fails leaves its report missing, and the check then fails.
The whole check takes about 30 s at 6 threads.

Base figures
------------

The base was checked at commit 8f76348, on the database that the rebuilt
flow wrote at 21:38 UTC. That rebuild came after the change that links the
fast corner first in hold repair and lists each stage's hold cells
(d317e65), and the layout scripts and constraints it ran are those of
8f76348. The command was ``make -f Makefile -f flow/targets.mk -o
build/ifs/6_final.odb targets``, with TARGETS_DIR set to a folder outside
build/ifs and THREADS=6. All 11 lines passed.

=====================  ======================================  ===========
target                 figure                                  limit
=====================  ======================================  ===========
SLVT cells             6.3% (7,449 of 118,510)                 32%
hold buffer area       1.78% (344.7 of 19,343.2 um2)           10%
clock transition SS    85.5 ps (estimate)                      100 ps
clock transition TT    56.7 ps                                 100 ps
clock transition FF    41.4 ps (estimate)                      100 ps
data transition SS     120.0 ps, 0 pins over                   160 ps
data transition TT     79.8 ps, 0 pins over                    160 ps
data transition FF     62.3 ps, 0 pins over                    160 ps
outline                256.50 x 171.72 um, 44,046.2 um2        44,040 to 44,050 um2
aspect ratio           1.500 (core 254.34 x 169.56 um)         1.5
starting utilization   0.520                                   0.52
=====================  ======================================  ===========

The hold cell files list 2,407 cells from the clock tree stage and 1,898
from routing. All 4,305 are still placed, and 587 of the clock tree stage's
were resized later. The trace found 2,388 clock nets and all 25,959
register and bank clock pins at each corner.

The worst clock pin at every corner is the output of bank_clock_buffer_19,
which drives the clock pin of base bank 0. Its load is the bank's pin
capacitance, which the SRAM's typical-only model gives, so the SS and FF
clock figures are estimates. The worst data pin at SS sits at 120.0 ps,
exactly the ECO revision's limit.

Since commit 2703378 the check reads transitions with the scan controls
free, as the sign-off's slew check does, because scan_en switches between
the modes. The functional constraints hold it constant, which hid its
buffer tree (the ECO revision's first sign-off failed slew on it). In the
recorded ``make signoff`` of a clean checkout of e1fc71d the check passed
all 11 lines on both revisions:

=====================  ====================  ====================
figure                 base (160 ps)         ECO (120 ps)
=====================  ====================  ====================
SLVT cells             6.3%                  6.2%
hold buffer area       1.78%                 2.58%
clock transition       85.5 / 56.7 / 41.4    85.5 / 56.7 / 41.4
SS / TT / FF           ps                    ps
data transition SS     146.2 ps              113.7 ps
data transition TT     104.7 ps              83.9 ps
data transition FF     85.2 ps               74.5 ps
=====================  ====================  ====================

Failing inputs
--------------

Each bad input below was run in a scratch folder outside the repository
($SCRATCH in the lines), on the same base. Only the FAIL lines and the
summary are shown.

A hold cell file with a line that names no master:

::

   FAIL  hold buffer area       no figure (hold cell files unreadable: $SCRATCH/hold/4_route_hold_cells.txt)
   FAIL  input                  $SCRATCH/hold/4_route_hold_cells.txt:1899: unparsed line: hold_extra
   targets: 10 passed, 1 failed, 1 input faults

The typical corner's report removed:

::

   FAIL  clock transition TT    no figure (report missing)
   FAIL  data transition TT     no figure (report missing)
   FAIL  input                  $SCRATCH/corner/typical.rpt: report missing
   targets: 9 passed, 2 failed, 1 input faults

A data limit of 50 ps:

::

   FAIL  data transition SS     120.0 ps at rebuffer3408/A, 187848 of 463307 pins over, limit 50 ps
   FAIL  data transition TT     79.8 ps at rebuffer3408/A, 24748 of 463307 pins over, limit 50 ps
   FAIL  data transition FF     62.3 ps at rebuffer22459/A, 187 of 463307 pins over, limit 50 ps
   targets: 8 passed, 3 failed, 0 input faults

A limits file whose die goal is 40,000 to 44,000 um2:

::

   FAIL  outline                die 256.50 x 171.72 um, 44046.2 um2, goal 40000 to 44000 um2
   targets: 10 passed, 1 failed, 0 input faults

The SPEF of the older base (a2ad1aa) with the rebuilt database:

::

   FAIL  clock transition SS    no figure (the SPEF does not cover the design)
   FAIL  input                  $SCRATCH/stalespef/slow.rpt: 1092 loaded nets without parasitics, 19105 partly annotated
   targets: 5 passed, 6 failed, 3 input faults

Every one of these runs exited non-zero.

Not checked
-----------

- Only the functional mode's constraints are read, so transitions under the
  shift mode's case analysis are not measured.
- Pins of nets without loads (9 adder outputs) have no parasitics and are
  measured without wire load.
- The ECO revision has not been checked yet, because it is not built.
