Speed grade: 1,056 MHz
======================

The grade is the same RTL (frozen at a35f45f) laid out for a 947 ps clock
under the next stepping's rules: 10 ps of hold uncertainty within a clock
and 120 ps on data nets from the start. No RTL change was needed. It closed
by the flow alone: threshold voltage, sizing, placement and, above all, the
way the flow's sessions see the port paths. The same flow change applies to
the two 960 MHz revisions, which were rebuilt with it.

The runs below were made in the working tree on the way to commit 9d2c510,
one configuration beside the other, at 6 to 8 threads (the last two at 8).
Layout figures are the flow's own: runs 1 to 6 read them in the router's
sessions, runs 7 to 9 in the open timer's, run 7 on the router's extraction
(see "The flow's view against the sign-off's"). A probe is ``signoff run
--only slack,clocks,electrical`` on the same layout.

First placement
---------------

Synthesis at 947 ps took 98,679 cells and 22,451 um2, against 97,009 and
22,268 for the base, and its estimate put no path in view: its wire model
reads the incidence table's index arithmetic 411 ps short for both periods.
Placement of the first run, still on the outline derived from the
synthesized area, ended at -36.2 ps of setup (TNS -720 ps) before the tree,
with 13.9% SLVT. The worst paths there:

=======  ===========================================================  ===========================================
ps       path                                                         what limits it
=======  ===========================================================  ===========================================
-36.2    lane 0 owned[0] to factor_wdata[27], through stream 1        logic depth: the stream's operation fields
                                                                      select the write data
-31.4    assembly hits[31] to negative                                logic depth: the hit scan of the assembly
-30.6    AXI s_axi_rdata[26] to scan_out[11]                          wire: scan chain 11 ends at an AXI register
                                                                      on the west edge, its port is on the east
=======  ===========================================================  ===========================================

All three closed at the tree with repair alone (runs 2 onward), so no RTL
change and no threshold plan beyond repair's own swaps were needed. The
floorplan was then fixed: the outline and the lane area's width had been
derived from the synthesized area, and the grade's netlist moved the banks
and all 158 exchange pins by 1.68 um. Both now stand at their freeze values
(628 rows of 4,710 sites, 166.037 um), and the floorplan abstracts of the
base, of the grade and of release 1.1's commit 4561deb (rebuilt there from
synthesis) agree in outline and in all 322 pins (flow/check_dropin.py, PASS
in both comparisons).

Port paths and the flow's sessions
----------------------------------

=====  ===============================================  =============  =============  ============  ============
run    flow change                                      grade setup    grade hold     base setup    base hold
=====  ===============================================  =============  =============  ============  ============
2      ports out of the two-corner repair; port setup   -34.9 (xin)    +2.1           +8.0          +0.7
       at SS alone and port hold at FF alone, at the
       tree and on the global routes
3      port hold on the global routes only              +1.1 (xin)     -1.2           +24.5         +2.6
4      the tree's port setup on failing paths only      -58.0          -4.1           +17.7         +0.8
5      setup at SS alone, register hold at both         +22.4          +2.0           +25.1         +0.1
       corners, port hold at FF alone
6      hold at misses only in every session             +11.9          -7.8           +28.2         -9.8
7      register hold on the global routes padded        +13.8          +1.1           +26.2         +0.3
       again; slew repaired after setup repair
8      spare slack beyond 10 ps back to area            +8.7           +1.1           +11.7         +0.3
9      slew repaired after the register hold session    +7.6           +1.1           +29.7         +1.4
=====  ===============================================  =============  =============  ============  ============

- Run 2. The exchange inputs failed setup by 34.9 ps behind five or six hold
  buffers each (182 ps at SS). Input hold has no outside hold delay, and the
  port registers hang on plain buffers while most registers hang below clock
  gates, so they are clocked 42 ps before the mean at SS and 35 ps after it
  at FF (xin_data[49]). Hold buffers cost about two and a half times their
  FF delay at SS (12 against 30 ps for a BUFx2), and repair at the tree's
  estimate overshot.
- Run 3. Port hold only on the global routes brought the inputs to +1.1 ps
  (the probe read +3.0 ps), but the probe failed hold by 1.7 ps on one
  scan link between lanes. The slow corner's session had also taken out
  2,357 hold buffers of the tree: the router's setup repair before detailed
  routing resizes and rebuffers the whole design, and a session without the
  fast corner sees no need for them.
- Run 4. Limiting that session to failing paths left the AXI inputs' deep
  paths (s_axi_awvalid to s_axi_rdata, 17 stages, -23.9 ps) and chain 11's
  scan_out (-58.0 ps) unrepaired, since the two-corner sessions left the
  ports out of setup too.
- Run 5. Setup at SS alone (the whole design at the tree, failing paths on
  the global routes), register hold at both corners with port hold left
  out, and port hold at FF alone on the global routes. The probe passed
  slack on both; the grade failed slew on 4 pins (127 ps against 120), and
  the base came to 19,329 um2 against release 1.1's 19,266.
- Run 6. Hold at misses only everywhere cut the base to 19,132 um2 but left
  hold at -9.8 ps after routing; the register session on the global routes
  pads again from run 7.
- Run 7. The probe passed the base (slack and electrical) and the grade's
  slack, and failed the grade's slew on 12 pins up to 165.7 ps in the
  assembly unit, which the router's sessions had not reported.
- Runs 8 and 9. Spare setup slack beyond 10 ps goes back to area on the
  global routes (the base 19,251 um2), and slew is repaired after every
  session that adds cells at the slow corner. Run 9's open-timer reports
  show no slew violation in either configuration.

The flow's view against the sign-off's
--------------------------------------

Sign-off reads its extraction before the constraints, one corner a session,
and the constraints pick the port budgets' reference register then. On run
7's grade layout, the router's session with the sign-off's own extraction
(SS.spef) and constraints still read the exchange inputs 4.9 ps below the
sign-off: both timers put the same latencies on the same pins, within
0.05 ps, but about three registers lie within a hundredth of a picosecond
of the mean, and the router took another one (lane 3, context 1, 311.6 ps
late) than the sign-off (incidence end_index[283], 306.7 ps late). Given
the sign-off's pick, the five worst inputs agreed within 0.05 ps. At FF the
router read the AXI inputs' hold 8.8 ps below the sign-off (s_axi_araddr[11]
4.4 against 13.3 ps), because it credits no common clock path between the
reference register and a port register. Its own extraction moved the pick
again, by up to 2 ps of slack on the base.

The routed stages' reports therefore run in the open timer, on the flow's
DEF, with that timer's extraction (the platform's via resistances set
first) and the constraints read after it (flow/report_timing.tcl). The
repair sessions stay in the router, one corner a session where they touch
port paths, so they see the pick and the CRPR difference above as margin.

flow/compare_ports.py compares a report's port paths with the sign-off's
slack at the same start and end points. On run 7's base:

::

   the open timer's report, own extraction       22 setup paths, largest difference 0.01 ps   PASS
                                                 20 hold paths, largest difference 0.01 ps    PASS
   the same report on the router's extraction    setup, largest difference 1.95 ps            FAIL

The failing comparison is also the script's failing case. It stops with an
error on a line that is not a port path, on a file without paths, and on a
path that the sign-off's facts do not hold (seen on the first version, which
did not know the facts' name for output checks).

Sign-off of release 1.2's build
-------------------------------

A clean checkout (build/ a fresh link, the lock folder beside it) built the
three configurations with ``make signoff SIGNOFF_FLAGS=--record`` at
commit ca80697. Its first pass stopped before the judgements on the
grade's floorplan check, which did not follow a scan link through a clock
inverter (CKINVDCx16) that timing repair had placed there, and it was
resumed at commits e524e2a (the check's fix) and d58a40b (the Makefile
wrote no design description for the grade), with no layout stage run
again. The judgements then ran two at a time, which the machine's memory
did not hold (see runs/runs.rst). The grade was judged again alone with
``make signoff-grade SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` in the same
checkout and build:

::

   SIGNOFF PASS ifs_1056: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        7 of 7 items passed
   floorplan check: 166 passed, 0 failed
   xprop: PASS, no control output of build/ifs_1056/6_final.v unknown after reset
   targets: 11 passed, 0 failed, 0 input faults
   dropin: PASS, 322 pins and the outline agree

The scan shift passed through all 16 chains. The grade's layout is
bit-identical to trial 9's.

A second ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout, of
commit b8f581b (documents and run records changed since d58a40b), built
the same layouts bit for bit and judged the three configurations one after
the other at -j 6. The grade again ended SIGNOFF PASS with 28 checks
(2,931 s), with the same figures and the same own-check lines, and the
base and the ECO revision passed in the same run (runs/runs.rst). The
figures below hold for both runs. ``signoff run signoff/ifs_1056.toml
--release -j 8`` on that build then ended SIGNOFF PASS with 29 checks in
2,445 s, the record among them.

=====================================  ============  =====================
figure (sign-off unless named)         limit         speed grade
=====================================  ============  =====================
period clk, aclk                       0.947, 1.894  0.947, 1.894 ns
setup slack (func, shift; SS/TT/FF)    >= 0          +7.6 ps
hold slack, 10 ps uncertainty          >= 0          +1.1 ps (FF)
data-net transition (targets)          120 ps        112.7 ps at SS
clock-net transition (targets)         100 ps        within it at SS, TT, FF
port registers from the mean           5% or 30 ps   9.7 ps of skew
SLVT share (targets)                   <= 32%        11.3%
hold buffers (targets)                 <= 10%        2.11% of cell area
static IR drop                         3% per rail   0.73%
power, workload at 0.947 ns            <= 84.0 mW    52.79 mW
solve and switch latency (bench)       600, 3,800    580 and 3,788 cycles
mutants caught                         85%, 70%      93.3%, 95%
=====================================  ============  =====================

The bench ran unchanged at the grade's period on the RTL and on both
netlists (gatesim, 24 items), since the grade's design description gives
clk at 0.947 ns. The workload's activity for power comes from that run, at
0.947 ns, so its power counts 1,056 MHz switching. Of the 52.79 mW,
28.38 mW are the banks' (their Liberty and the specification's 1.2 mW a
bank), 7.25 mW the clock tree, 12.87 mW sequential and 4.29 mW
combinational; the 960 MHz base draws 50.12 mW on the same workload at its
period. The banks' power rests on their typical-only view, so these are
estimates.

The flow's view against the sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On this layout the flow's open-timer reports (build/ifs_1056/reports) and
the sign-off's timing facts agree on every reported port path:

::

   compare_ports: PASS, 22 setup paths, largest difference 0.00 ps (limit 0.5 ps)
   compare_ports: PASS, 20 hold paths, largest difference 0.00 ps (limit 0.5 ps)

The five worst inputs at SS are the exchange inputs xin_data[42], [67],
[61], [56] and [72] at +14.0 to +17.5 ps, and the worst outputs are
exchange outputs and scan_out. The base's comparison on its own layout in
the same run gave 0.01 ps on 22 and 20 paths.

Worst paths before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================================  ==========  ==========  ============================
path                                                 trial 1 ps  signed off  what limits it
===================================================  ==========  ==========  ============================
lane 0 owned[0] to factor_wdata[27]                  -36.2       above +7.6  logic depth, stream's fields
assembly hits[31] to negative                        -31.4       above +7.6  logic depth, hit scan
AXI s_axi_rdata[26] to scan_out[11]                  -30.6       above +7.6  wire across the die
assembly r[1] to negative                            n/a         +7.6        logic depth, 28 stages
xin_data[42] to its pin register                     n/a         +14.0       input port: pin buffer and
                                                                             hold buffers at SS
===================================================  ==========  ==========  ============================

Trial 1's figures are at placement, before the tree and its repair. The
signed-off worst path is the assembly unit's hit scan, 28 stages and
869 ps, and the exchange inputs follow, each behind the hold buffers that
its FF hold needs. The worst hold paths are one-stage scan links inside the
lanes' queues and multiplier words at +1.1 to +2.4 ps against 10 ps of
uncertainty.
