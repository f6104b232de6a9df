Worst setup and hold paths by release
=====================================

Each part below gives the worst setup paths at SS and the worst hold paths
at FF in mode ``func`` of one release, as the sign-off timed them in the run
that the part names.

Release 1.0, freeze run of a2ad1aa
----------------------------------

These are the five worst setup and hold paths of the base revision in the
confirming whole sign-off of the frozen RTL of release 1.0, commit a2ad1aa
(``make signoff`` settings, -j 6, SIGNOFF PASS). The source is that run's own
timing reports, ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``
in its output folder.

The tables were printed by

::

   python3 flow/worst_paths.py <run>/timing/func/SS/setup.rpt
   python3 flow/worst_paths.py <run>/timing/func/FF/hold.rpt

and the limit column was then written from reading each path. The report
gives the five worst paths of each path group, so the five worst over all
groups are exact. The run's list of endpoint slacks has the same five setup
endpoints in the same order. Stages count the cells from the launching
register's clock-to-output (or the input buffer) to the capture pin, without
the clock tree.

Setup at SS
~~~~~~~~~~~

==  ========  =======================================================  =====================================================  ======  =========================================================
#   slack ps  start                                                    end                                                    stages  what limits it
==  ========  =======================================================  =====================================================  ======  =========================================================
1   43.0      u_solver.g_lane[1].u_lane.g_stream[0].u_stream.index[2]  u_solver.g_lane[1].u_lane.g_stream[0].u_stream.op[14]  27      operation-field logic of a lane's stream (word arithmetic
                                                                                                                                      of the next state and the select into the registered field)
2   46.8      u_solver.g_lane[1].u_lane.u_fma.s2_shift[0]              u_solver.g_lane[1].u_lane.u_fma.s3_total[69]           25      FMA alignment shift (fanout 24 and 30) and the carry of the
                                                                                                                                      stage 3 sum
3   47.0      u_solver.u_recip.error[15]                               u_solver.u_recip.error[19]                             22      carry chain of the reciprocal's Newton error term (five
                                                                                                                                      full adders in series)
4   47.8      u_solver.g_lane[1].u_lane.g_stream[0].u_stream.index[2]  u_solver.g_lane[1].u_lane.g_stream[0].u_stream.op[17]  26      as 1
5   48.0      u_solver.g_lane[2].u_lane.g_stream[1].u_stream.rows[0]   u_solver.g_lane[2].u_lane.g_stream[1].u_stream.op[14]  24      as 1, in lane 2's second stream
==  ========  =======================================================  =====================================================  ======  =========================================================

All five are logic depth inside one unit, 22 to 27 stages of 899 to 947 ps.
No stage drives more than 2.2 fF per sink, so none has a long wire, and no
path starts or ends at an SRAM. The crossbar and broadcast paths have far
more slack (see the record "Lane placement of the signed-off base").

Hold at FF
~~~~~~~~~~

==  ========  ==============  ==================  ======  =========================================================
#   slack ps  start           end                 stages  what limits it
==  ========  ==============  ==================  ======  =========================================================
1   2.5       s_axi_wdata[5]  u_axi.req_wdata[5]  2       AXI input with a 0 ps outside hold delay: pin buffer and
                                                          one AO32 (31 ps) against the late aclk arrival at the
                                                          register, 23 ps after the early mean arrival from which
                                                          the input counts, 5 ps uncertainty and 1.4 ps hold time
2   6.2       s_axi_wdata[3]  u_axi.req_wdata[3]  2       as 1
3   6.3       s_axi_wstrb[0]  u_axi.req_wstrb[0]  3       as 1
4   6.6       s_axi_wvalid    u_axi.s_axi_wready  2       as 1
5   6.7       s_axi_wdata[1]  u_axi.req_wdata[1]  2       as 1
==  ========  ==============  ==================  ======  =========================================================

The 23 ps are mostly the 5% early and late derates on aclk's 200 ps tree,
whose ten balance buffers at the root delay it to clk's insertion. The worst clk hold paths follow at 8.1
to 9.0 ps, and all are scan links (QN to SI) inside the lanes' register
files. No SRAM input is among the worst hold paths.

At the ECO's hold uncertainty of 10 ps, 5 ps more than the base's, path 1
would fail by 2.5 ps and paths 2 to 5 keep 1.2 to 1.7 ps, all else equal.

Checks and gaps
~~~~~~~~~~~~~~~

The script stops with an error, and exit status 1, on a missing or empty
report, a path without its slack or arrival, a row that it does not know,
and a report without the sign-off's fanout, cap and slew columns. It was
seen to fail on the first 100 lines of the SS setup report and on the
flow's own setup report of the same layout, whose columns differ:

::

   worst_paths: .../setup_cut.rpt: path at line 49 has no slack
   worst_paths: .../reports/6_final_setup_slow.rpt: line 6 is not a path row: Corner: slow

It read every setup and hold report of both modes and all three corners of
the run without an error.

- The script's own limit column is only a first guess (SRAM, port, a load
  above 6 fF per sink taken as a long wire, else the unit of the logic).
  The report lists no cell inputs, so the wire delay is inside each stage
  and is not shown apart.
- Setup at FF and TT, hold at SS and TT, and mode ``shift`` are not
  tabulated in any part.

Release 1.0 rebuild and ECO, clean-checkout run of e1fc71d
----------------------------------------------------------

The base was rebuilt with hold repaired in fast-corner-first sessions
(commit d317e65), and the ECO round then ran on it. Both were signed off in
the recorded ``make signoff`` of a clean checkout of commit e1fc71d, and the
tables below are that run's reports, printed by flow/worst_paths.py. Slack
in ps, hold against 5 ps of uncertainty in the base and 10 ps in the
revision.

======================================================  =========  =========
setup at SS (start to end)                              base       ECO
======================================================  =========  =========
lane 2 FMA s1_row[1][17] to s2_product[46], 22 stages   46.9       46.9
recip quotient[2] to error[20], 25 stages               47.1       47.0
recip quotient[2] to quotient[11], 25 stages            48.5       48.4
recip quotient[2] to product_low[25], 22 stages         51.2       51.1
recip quotient[2] to error[21], 23 stages               52.0       51.9
======================================================  =========  =========

The worst setup paths moved from the lanes' operation fields to the FMA's
product and the reciprocal's Newton step, all logic depth inside one unit.
The round left them within 0.1 ps.

=======================================================  ====  ===========
hold at FF (start to end)                                 ps   revision
=======================================================  ====  ===========
s_axi_wdata[5] to u_axi.req_wdata[5], 2 stages            4.4  base
s_axi_wdata[9] to u_axi.req_wdata[9], 2 stages            4.8  base
lane 2 context word[28][2] to word[30][2] (scan link)     5.9  base
s_axi_wdata[11] to u_axi.req_wdata[11], 2 stages          6.3  base
lane 2 context word[28][16] to word[30][16] (scan link)   6.8  base
lane 0 stream 1 block[3] to op[27], 1 stage               5.9  ECO
s_axi_wstrb[0] to u_axi.req_wstrb[0], 3 stages            6.1  ECO
lane 3 stream 1 part[2] to load_pointer[7], 1 stage       6.1  ECO
lane 0 stream 1 part[1] to part[2], 1 stage               6.1  ECO
s_axi_wdata[22] to u_axi.req_wdata[22], 3 stages          6.2  ECO
=======================================================  ====  ===========

In the base the AXI write-data inputs limit hold, as before. In the
revision, against twice the uncertainty, the worst of them pass a hold
buffer (three stages) and keep 6.1 ps or more, and the worst paths are short register-to-register
paths inside the lanes' operation streams, which the round left at 5.9 to
6.1 ps (its repair target).

Release 1.1, sign-off runs of 4561deb
-------------------------------------

The base with the banks' and FMA stages' clock gates, and the revision
built from it with the hold repair limited to the misses. The base's tables
are the reports of the whole sign-off of commit 4561deb in the working tree
(its timing checks had passed when it was stopped), and the revision's are
those of ``signoff run signoff/ifs_eco.toml --only slack,frozen,electrical``
on the same build, printed by flow/worst_paths.py. The base layout is
bit-identical to the clean checkout's. Slack in ps, hold against 5 ps of
uncertainty in the base and 10 ps in the revision.

=======================================================  =========  =========
setup at SS (start to end)                               base       ECO
=======================================================  =========  =========
recip quotient[4] to quotient[21], 25 stages             31.8       31.8
lane 1 stream 1 op[6] to a_operand[7], 30 stages         35.9       36.3
recip seed[3] to quotient[14], 25 stages                 36.9       36.9
recip error[19] to error[21], 28 stages                  37.3       37.3
lane 1 links[0] to u_seq sweep_min[0], 27 stages         38.3       38.3
=======================================================  =========  =========

The reciprocal's Newton step now leads, 15 ps closer than in release 1.0,
with the lanes' operand select from the stream's operation fields second.
Placement and repair differ with the new netlist; no path through a bank or
a clock gate's enable is among the worst.

=======================================================  ====  ===========
hold at FF (start to end)                                 ps   revision
=======================================================  ====  ===========
scan_in[2] to lane 0 FMA s2_product[11] (scan in)         6.2  base
s_axi_wdata[7] to u_axi.req_wdata[7], 2 stages            6.7  base
lane 2 sweep op_place[2] to op_place[3] (scan link)       7.2  base
assemble hits[25] to hits[24] (scan link)                 7.4  base
lane 2 FMA y[3] to context 0 word[8][28], 1 stage         7.5  base
scan_in[2] to lane 0 FMA s2_product[11] (scan in)         2.2  ECO
lane 2 FMA y[3] to context 0 word[8][28], 1 stage         2.5  ECO
lane 3 b_operand[19] to multiplier word[3][6], 1 stage    2.8  ECO
lane 2 context 1 word[30][5] to word[25][5] (scan link)   2.8  ECO
s_axi_bready to u_axi.s_axi_bvalid, 3 stages              2.9  ECO
=======================================================  ====  ===========

With 5 ps more uncertainty the revision keeps the base's worst paths 4 to
5 ps lower, as expected, since the round now repairs only the endpoints
that miss 3 ps in the router's view. The router reads the worst one at
+3.1 ps and the sign-off at +2.2 ps.

Release 1.2, recorded clean-checkout run of b8f581b
---------------------------------------------------

The 960 MHz base and the 1,056 MHz speed grade from the recorded ``make
signoff`` of a clean checkout of b8f581b (runs/runs.rst), printed by flow/worst_paths.py
from each run's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``.
Slack in ps, hold against 5 ps of uncertainty in the base and 10 ps in the
grade.

=======================================================  =========  =======
setup at SS (start to end)                               slack      stages
=======================================================  =========  =======
base: lane 1 vector queue read_slot[2] to a_operand[15]  29.7       24
base: lane 0 stream 0 index[1] to op[17]                 32.3       27
base: assembly hits[31] to pipe[0]                       32.8       30
base: recip error[19] to quotient[18]                    33.2       25
base: lane 1 stream 0 block[0] to c_operand[17]          33.6       29
grade: assembly r[1] to negative                         7.6        28
grade: xin_data[42] to its pin register                  14.0       4
grade: xin_data[67] to its pin register                  16.2       5
grade: xin_data[61] to its pin register                  16.6       5
grade: xin_data[56] to its pin register                  17.0       5
=======================================================  =========  =======

The base's worst paths are logic depth inside a lane, the assembly unit and
the reciprocal, as in release 1.1, two of them behind a long wire from a
rebuilt cone. In the grade the assembly unit's hit scan leads, and the
exchange inputs follow, each behind the hold buffers that FF needs at the
plain-buffered port registers (runs/speed-grade.rst).

=======================================================================  =====  =====
hold at FF (start to end)                                                ps     conf
=======================================================================  =====  =====
u_regs.ack_rdata[27] to u_axi.s_axi_rdata[27], 3 stages                  1.4    base
s_axi_wdata[13] to u_axi.req_wdata[13], 2 stages                         1.6    base
u_regs.irq_pending to u_axi.irq, 3 stages                                2.4    base
lane 0 context 1 word[0][6] to word[5][12], 1 stage (scan link)          2.8    base
u_regs.ack_rdata[1] to u_axi.s_axi_rdata[1], 3 stages                    3.0    base
lane 3 queue 1 slot word[0][30] to word[2][30], 1 stage (scan link)      1.1    grade
lane 2 multiplier 0 word[8][12] to word[5][19], 1 stage (scan link)      1.2    grade
lane 2 multiplier 0 word[8][9] to word[5][21], 1 stage (scan link)       1.6    grade
lane 3 bus word[1][15] to recip word[2][0], 1 stage (scan link)          2.1    grade
lane 3 queue 1 slot word[0][0] to word[1][0], 1 stage (scan link)        2.4    grade
=======================================================================  =====  =====

The base's hold paths are the AXI side's, between the register file's
answer and the AXI output registers and from the write-data inputs, with
the register-file scan links behind them. The grade's are one-stage scan
links inside the lanes, repaired to their margin on the global routes.

The build of d58a40b, whose sign-offs gave these tables first, has
bit-identical layouts, and its reports give the same rows.

The ECO revision, from the same run, against 10 ps of hold uncertainty.
Its five worst setup paths are the base's, within 0.1 ps, so the
round's cells did not reach them.

=======================================================================  =====  ======
hold at FF (start to end)                                                ps     stages
=======================================================================  =====  ======
lane 3 queue 0 slot word[2][1] to queue 1 word[2][13] (scan link)        3.0    1
lane 1 context 1 word[23][16] to word[22][16] (scan link)                3.0    1
lane 0 multiplier 1 word[6][15] to word[11][15] (scan link)              3.0    1
lane 1 FMA s4_magnitude[56] to u_xout.held_value[19] (scan link)         3.0    1
lane 0 context 1 word[27][8] to vector word[4][7] (scan link)            3.0    1
=======================================================================  =====  ======

Each is a one-stage scan link (the endpoint is the flop's SI pin) that
sits at the round's 3 ps hold margin (flow/eco.tcl). The AXI-side paths
that lead the base's list come next, the worst at +3.6 ps (u_axi.req_wdata[7]).

Hold margin between the repair and sign-off, release 1.2
--------------------------------------------------------

The flow repairs the register paths' hold to 5 ps over the uncertainty, but
the sign-off of release 1.2 reads +1.1 ps in the grade and +1.4 ps in the
base at FF. We timed the worst endpoints of both again, on the build of the
recorded clean-checkout run of b8f581b, in three views:

- View a is the repair's own. It reads the database that the register
  paths' hold session wrote (4_route_hold.odb), with global routes and their
  estimate, the fast and slow corners linked, port hold left out and the
  configuration's constraints, set up as flow/route.tcl sets up that session.
- View b reads the final database with the sign-off's FF extraction
  (parasitics/FF.spef in its output folder) and the fast corner alone, in
  the router's timer.
- View c is the sign-off's own report, timing/func/FF/hold.rpt.

Views b and c agree within 0.2 ps on every part of every path below.
The tables split each hold slack into its parts. The last column is what
the change of a part from view a to view c does to the slack, and the
column adds up to the change of slack. Times in ps at FF.

Grade, lane 3 queue 1 slot word[0][30] to word[2][30] (scan link, SI pin):

=============================================  =====  =====  =====  =========
part                                           a      b      c      on slack
=============================================  =====  =====  =====  =========
clock at the launching flop                    166.7  146.1  146.0  -20.7
of it, the leaf wire from its ICGx8DC          10.6   3.9    3.9
clock at the capturing flop                    197.3  180.1  180.1  +17.2
common path credit (CRPR)                      15.6   14.0   13.9   -1.7
clock to QN and wire to SI                     41.2   37.6   37.6   -3.6
of it, the launching flop's clock slew         39.3   21.5   21.5
uncertainty                                    10.0   10.0   10.0   0
library hold time                              6.6    6.3    6.3    +0.3
slack                                          9.7    1.2    1.1    -8.5
=============================================  =====  =====  =====  =========

Base, u_regs.ack_rdata[27] (clk) to u_axi.s_axi_rdata[27] (aclk), and lane 0
context 1 word[0][6] to word[5][12] (scan link), in views a and c:

=============================  ======  ======  ========  ======  ======  ========
part                           clk to  aclk    on slack  scan    link    on slack
                               a       c                 a       c
=============================  ======  ======  ========  ======  ======  ========
clock at the launching flop    175.9   156.4   -19.5     167.1   151.1   -16.0
clock at the capturing flop    189.8   187.7   +2.1      201.1   188.2   +12.9
common path credit (CRPR)      0       0       0         16.0    14.5    -1.5
clock to output and data       63.5    62.3    -1.2      41.6    38.3    -3.3
uncertainty                    25.0    25.0    0         5.0     5.0     0
library hold time              4.6     4.5     +0.1      7.9     7.9     0
slack                          19.9    1.4     -18.5     10.6    2.8     -7.8
=============================  ======  ======  ========  ======  ======  ========

The lines of the grade's path, from the repair's view (ps) and from the
sign-off's report (ns):

::

   a    32   23.8148   16.8912    9.7442  156.1468 ^ ...g_word[0].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                       39.3454   10.5647  166.7115 ^ ...g_word[0].word[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.1016   15.2577   41.1903  207.9018 v ...g_word[0].word[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                -15.6300  191.6866   clock reconvergence pessimism
                                            9.6745   slack (MET)
   c    32   21.6229    0.0178    0.0112    0.1421 ^ ...g_word[0].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                        0.0215    0.0039    0.1460 ^ ...g_word[0].word[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.0569    0.0149    0.0375    0.1835 v ...g_word[0].word[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                 -0.0139    0.1761   clock reconvergence pessimism
                                            0.0011   slack (MET)

What we ruled out:

- The corner set. View a with the fast corner alone, and view b with both
  corners linked, give the same slack on these paths within 0.01 ps. Neither
  clock is generated inside the block, so a session of both corners does not
  mix their latencies here.
- CRPR. Every view times on-chip variation and credits the common path. Its
  credit changes only as the common path's delay does.
- Uncertainty, derates and driving cells. Every view reads the same
  constraints, and the uncertainty lines are equal.
- The layout after the hold session. The estimate on the final database gives
  the same slack on these paths as on 4_route_hold.odb, within 0.07 ps.
- The margin itself. The register paths' hold session met it in its own view
  and ended at +5.56 ps in the grade and +7.59 ps in the base
  (report_worst_slack -min after the repair, logs/4_route_hold.log).

Cause
~~~~~

The margin is spent by the global routes' estimate of the clock tree. At
FF the routed tree reaches the registers 17 to 19 ps earlier than the
estimate says, and this error varies from pin to pin. A hold check sees
the part of it that launch and capture do not share:

- Between clk and aclk nothing is shared. clk's tree spans the die and gains
  19.5 ps at the register file once routed, while aclk's root chain of
  balance buffers gains 2 ps. aclk was balanced to clk on the same estimate
  (clk 302.7 ps, aclk 306.6 ps at SS, logs/4_route_setup.log), and the
  routed means are 24 ps apart (clk 278.7 ps, aclk 302.9 ps at SS). The clk to
  aclk paths from the register file to the AXI side lose 17 to 18.5 ps.
- Inside clk, a leaf that a large clock gate drives directly (an ICGx8DC to
  32 flops) has 10.6 ps of wire delay and 39 ps of slew in the estimate,
  against 3.9 ps and 21.5 ps when routed. Such leaves launch the lanes'
  one-stage scan links, so the estimate puts both their launch and their
  clock to QN late, and the worst grade links lose 8.5 to 12 ps.

Over the whole design, from the estimate on the final database against the
sign-off's extraction, both in the router's timer at FF:

======================================================  ==============  ==============
figure                                                  base            grade
======================================================  ==============  ==============
register clock pins, routed minus estimated arrival     -17.0 median,   -18.7 median,
                                                        -35.1 to -1.7   -31.7 to -1.6
hold endpoints under 40 ps, slack change, median        -0.4            -0.4
one endpoint in a hundred loses more than               11.2            8.7
largest loss                                            21.4            21.1
endpoints under 5 ps at sign-off                        26              48
least estimated slack among them                        5.3             8.1
======================================================  ==============  ==============

The mean moves little, but the spread is several times the margin. Every
endpoint that sign-off reads under 5 ps read 5.3 ps or more in the repair's
view, so none was a repair candidate. A margin on the estimate that covers
the largest loss would be about 26 ps, and 15,157 endpoints of the base and
22,420 of the grade read under that in the estimate.

Repair on the detailed routes, a trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We tried a hold repair after detailed routing on copies of release 1.2's
routed databases (4_route.odb), outside the flow. It reads the open timer's
extraction of the detailed routes, repairs the register paths at both
corners and then the ports at the fast corner alone, and repairs only the
endpoints that miss 5 ps. The tree, the registers and every cell that keeps
its master stay in place, and the changed nets are routed again. Timing
after it is flow/report_timing.tcl's fast and slow sessions on the trial's
DEF, as the flow reports its routed stages.

A first try on the router's own extraction left the grade at +4.27 ps. On
the same routes, the router's extraction reads hold 0.6 ps better than the
open timer's in the median and up to 3.6 ps better at single endpoints, so
the trial reads the open timer's.

================================  ===========  ===========  ===========  ===========
figure                            base         base         grade        grade
                                  release      trial        release      trial
================================  ===========  ===========  ===========  ===========
hold at FF                        +1.42 ps     +3.74 ps     +1.13 ps     +5.03 ps
register paths' hold at FF        +1.42 ps     +5.21 ps     +1.13 ps     +5.03 ps
setup at SS                       +29.65 ps    +29.65 ps    +7.60 ps     +7.60 ps
hold buffers added by it                       22                        49
router's DRC count                0            0            0            0
================================  ===========  ===========  ===========  ===========

The release columns are the flow's own reports of the final layouts
(logs/6_final_report_fast.log and logs/6_final_report_slow.log), which give
the sign-off's worst slacks within 0.05 ps.

The base's three remaining misses are inputs timed from clk, scan_in[2]
(3.74 ps), xin_data[70] (4.16 ps) and scan_in[15] (4.43 ps), which the trial
did not touch. On the sign-off's extraction the router's timer reads them 2.0 to 2.1 ps
higher (5.83, 6.17 and 6.54 ps), because it takes another register as the
input budgets' reference, so no port hold pass in the router sees them.

Not checked on the trial layouts: the sign-off itself, hold at TT, the shift
mode, antennas, the sign-off's DRC and LVS, equivalence, and the ECO revision
built on them. The diagnostic sessions and the trial ran outside the
repository, and the flow was not changed.

Release 1.3, recorded clean-checkout run of 6a63d71
---------------------------------------------------

The four configurations from the recorded ``make signoff`` of a clean
checkout of 6a63d71 (runs/runs.rst), printed by flow/worst_paths.py from
each run's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``.
Slack in ps, hold against 5 ps of uncertainty in the base and 10 ps in the
others. The ECO and metal-fix revisions give the same rows to 0.1 ps, so
they share one column.

=====================================================  =====  ======  ============
setup at SS (start to end)                             slack  stages  where
=====================================================  =====  ======  ============
assembly hits[29] to pipe[0]                           25.2   29      base, ECO
sequencer factor_clear to lane 3 sweep held[2]         32.3   26      base, ECO
sequencer factor_clear to lane 3 sweep held[1]         35.8   26      base, ECO
recip seed[2] to quotient[23]                          36.7   28      base, ECO
lane 1 stream 1 op[5] to c_operand[6]                  37.7   28      base, ECO
xin_data[16] to its pin register                       9.9    4       grade
registers word_q[3] to incidence end_index[364]        10.5   31      grade
registers word_q[3] to incidence end_index[147]        10.5   32      grade
registers word_q[3] to incidence end_index[301]        11.8   32      grade
xin_data[30] to its pin register                       12.8   5       grade
=====================================================  =====  ======  ============

=====================================================================  =====  ======  =====
hold at FF (start to end)                                              ps     stages  conf
=====================================================================  =====  ======  =====
lane 0 recip word[2][3] to word[1][12] (scan link)                     5.6    1       base
u_regs.irq_pending to u_axi.irq                                        5.7    3       base
lane 3 context 0 word[11][2] to word[8][0] (scan link)                 5.8    1       base
s_axi_wdata[9] to u_axi.req_wdata[9]                                   5.9    2       base
s_axi_wdata[20] to u_axi.req_wdata[20]                                 6.0    2       base
lane 0 context 1 word[12][16] to word[13][16] (scan link)              2.0    1       ECO
lane 0 context 1 word[12][11] to word[13][11] (scan link)              2.1    1       ECO
lane 0 context 0 word[1][12] to word[28][2] (scan link)                2.2    1       ECO
lane 0 context 1 word[0][3] to word[1][13] (scan link)                 2.4    1       ECO
lane 2 context 0 word[0][28] to word[29][28] (scan link)               2.4    1       ECO
lane 3 context 0 word[13][20] to word[10][5] (scan link)               5.1    1       grade
lane 1 context 1 word[11][22] to word[14][5] (scan link)               5.1    1       grade
u_regs.irq_pending to u_axi.irq                                        5.2    4       grade
lane 0 context 1 word[23][4] to word[22][4] (scan link)                5.2    1       grade
lane 3 vector queue slot word[2][23] to word[5][23] (scan link)        5.3    1       grade
=====================================================================  =====  ======  =====

With the hold repair on the detailed routes' extraction, every hold path of
the base and the grade now reads at least 5 ps over its uncertainty, as the
flow aims (release 1.2: +1.4 and +1.1 ps). The setup paths are logic depth
in the assembly unit, the reciprocal and a lane, and in the grade the
exchange inputs and the incidence table's writes behind a slew buffer, all
with more slack than in release 1.2 (base +29.7 to +25.2 ps, grade +7.6 to
+9.9 ps).

The ECO revision's hold paths are one-stage scan links in the lanes'
register files. In the base they read at least 5.6 ps against 5 ps (the
base's worst hold), which is at least 0.6 ps against 10 ps, and the round
pads every endpoint under 3 ps over the revision's 10 ps, so any of them
that read under 8 ps in the base was due a buffer. It added 28 hold buffers, and the sign-off reads
these five at 2.0 to 2.4 ps. The round reads the base's extraction with
three corners linked, and the gap between its view and the sign-off's on
these links was not measured. The metal fix did not touch them.
