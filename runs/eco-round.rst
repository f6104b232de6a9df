ECO round: hold at 10 ps and data transition at 120 ps
======================================================

The revision applies the next stepping's rules to the routed base of the
frozen RTL (commit a2ad1aa, flow of commit d317e65) in one scripted round,
make eco (flow/eco.tcl). This record has the base as the new rules see it,
the round's fixes, where the added cells went, and the figures before and
after.

The record has two rounds. The first, below, is release 1.0's, on the base
of the frozen RTL. The second, "Release 1.1 round", is on the base with the
banks' clock gates, with the hold repair corrected.

The base under the new rules
----------------------------

make eco-survey read the base one corner a session with the revision's
constraints and the router's extraction. Hold endpoints below the round's
3 ps margin, and data nets whose worst load pin is over 110 ps (the scan
controls free):

======  =========================================  ==================================
corner  hold endpoints (below 3 ps / below 0 ps)   data nets (over 110 / over 120 ps)
======  =========================================  ==================================
FF      11 / 1                                     0 / 0
TT      0 / 0                                      0 / 0
SS      0 / 0                                      41 / 19
======  =========================================  ==================================

- Hold at FF: 6 aclk endpoints fed straight from AXI inputs (s_axi_wdata[5]
  at -0.2 ps, with no outside hold delay and only the pin buffer between),
  2 clk endpoints fed from inputs and 3 register-to-register endpoints, the
  worst at +0.8 ps. The sign-off's report of the base gives the same
  s_axi_wdata[5] path as its worst hold path.
- Transition at SS: all 19 nets over 120 ps belong to the scan enable's
  buffer tree, traced from the scan_en port through buffers and inverters
  (BUFx2 to BUFx5 and INVx1 to INVx4 drivers with 4 to 32 loads and 15 to
  86 um of wire, up to 146 ps). The functional constraints hold scan_en
  constant, so the flow's reports showed none of them, but the sign-off
  reads the tree with the scan controls free: its first partial run of the
  revision failed slew at SS with 270 pins over 120 ps, the worst at
  144.3 ps. Of the other 22 nets over 110 ps the worst is a SDFHx1 output
  at 120.0 ps (fanout 2, 4.5 um).

The round
---------

Each class is fixed at its cause, in one round:

- Weak drivers and wide fanout on the scan enable's tree: repair_design
  with the scan controls free, to 5% inside 120 ps, resizes the tree's
  drivers and splits the widest nets. The SDFHx1 output cannot be resized,
  since registers keep their masters, and gets a buffer.
- Hold: repair_timing -hold to 3 ps past the 10 ps uncertainty, at FF, TT
  and SS in one session with FF linked first, keeping 10 ps of setup. The
  buffers are placed at their endpoints.
- Only added and resized cells may move: the base's other cells are locked
  during legalization. Nets whose pins changed lose their wires and are
  rerouted, and fill is placed again.

=========================  ==========  =================================
change                     count       what
=========================  ==========  =================================
cells added                2,092       2,081 hold buffers (2,070 BUFx2),
                                       11 slew buffers
cells resized              297         252 of the base's hold buffers
                                       (BUFx2 to BUFx4), 8 input buffers,
                                       scan enable tree drivers
cells moved                6           five drivers of the scan enable's
                                       tree and one hold buffer, each by
                                       at most 0.27 um in x and y
cells removed              0
nets rerouted              4,175
clock nets held            2,388
=========================  ==========  =================================

The hold repair placed buffers at about 2,000 scan inputs whose slack under
the new rule was 5 to 7 ps, above the 3 ps margin. A scratch run of the same
round with a margin of 0 ps (not kept) found one endpoint below 0 ps and
still added 1,491 hold buffers, leaving every endpoint at +3.1 ps. This
record first put that down to the repair working to about 3 ps past its
margin. That was wrong, and the section "Release 1.1 round" below gives the
cause: the router's hold repair, by default, also pads endpoints that meet
its margin narrowly.

Where the cells went
--------------------

Cell area by floorplan region, before and after the round (fill left out):

===================  =============  =============  ==========
region               base (um2)     ECO (um2)      free after
===================  =============  =============  ==========
west band            2,157.4        2,162.7        51.0%
cluster strip        1,427.9        1,435.9        44.6%
lanes                12,190.4       12,312.3       41.7%
bank channels        2,703.4        2,722.1        34.8% to 66.0%
===================  =============  =============  ==========

Nearly all of the added area went into the lane area, where the scan chains
run through the lanes' register files. Every region kept over a third of
its rows free, so the whitespace left for this revision is still there.

Figures
-------

Router's extraction, one session with FF linked first (make eco log), and
the targets' check (flow/check_targets.py) at each corner alone:

===============================  =============  ==============
figure                           base           ECO revision
===============================  =============  ==============
hold uncertainty                 5 ps           10 ps
data-net limit                   160 ps         120 ps
setup slack                      +34.8 ps       +34.8 ps
hold slack                       +4.8 ps [#]_   +5.9 ps
data transition at SS            146.2 ps       113.7 ps
clock transition SS / TT / FF    85.5 / 56.7 /  85.5 / 56.7 /
                                 41.4 ps        41.4 ps
cells                            118,510        120,602
SLVT share                       6.3%           6.2%
hold buffer area                 1.78%          2.58%
===============================  =============  ==============

.. [#] Against 5 ps of uncertainty.

Sign-off
--------

The recorded ``make signoff`` of a clean checkout of commit e1fc71d
(``--record``, -j 8) built both revisions and ended with every check
passed. The command's lines for the revision:

::

   PASS  frozen       5 of 5 items passed, 869 s
   PASS  electrical   13 of 13 items passed, 1760 s
   PASS  slack        36 of 36 items passed, 1772 s
   figures: ... cell_area_um2=19504 ... setup_slack_ns=0.0469 hold_slack_ns=0.00589 ...
   SIGNOFF PASS ifs_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

It judged hold with the revision's 10 ps and slew with its 120 ps, as its
own reports show (timing/func/FF/hold.rpt and effective.sdc,
timing/func/SS/max_slew.rpt):

::

   set_clock_uncertainty -hold 0.010000 clk
                                 0.0100    0.2135   clock uncertainty
   Pin                                        Limit        Slew       Slack
   rebuffer281/A                           0.120000    0.110993    0.009007 (MET)

========================  ==========  ==========
sign-off figure           base        ECO
========================  ==========  ==========
setup slack               +46.9 ps    +46.9 ps
hold slack, FF            +4.4 ps     +5.9 ps
hold slack, TT            +8.6 ps     +9.1 ps
hold slack, SS            +15.3 ps    +14.1 ps
worst data slew, SS       passed at   111.0 ps
                          160 ps
cells added / resized     n/a         2,092 / 297
cells moved / removed     n/a         6 / 0
nets rerouted             n/a         4,513
IR drop                   1.72%       1.72%
DRC violations            0           0
========================  ==========  ==========

The command counts 4,513 nets rerouted, against the round's 4,175 nets
left without wires. The router also moves wires of neighbouring nets around
the new cells, which is the likely cause of the difference; it was not
traced net by net. The lock check was not applicable in the clean
checkout, which has no lock folder beside it. The revision's release run
(``signoff run signoff/ifs_eco.toml --release`` in the working tree at
bdf9f27, on the same build, -j 8) compared the lock and the record and
ended SIGNOFF PASS with 30 checks in 5,296 s:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 981 s
   PASS  slack        36 of 36 items passed, 2390 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ifs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 round
-----------------

The survey and the repair
~~~~~~~~~~~~~~~~~~~~~~~~~

The first round's survey counted 11 hold endpoints at FF below the 3 ps
margin, yet the round added 2,081 hold buffers, 1,949 of them at scan
inputs. ``make eco-probe`` (flow/eco_probe.tcl) reads chosen endpoints in
the survey's session (one corner, the base's extraction) and in the round's
session (FF, SS and TT linked with FF first, the base's extraction read for
each, case analysis on the scan controls taken off for slew repair and put
back by reading the constraints again), through the round's steps. Both use
the revision's func constraints, with 10 ps of hold uncertainty. On release
1.0's routed base (commit e1fc71d's build), for two scan inputs that the
round buffered:

::

   probe: survey   start          fast     u_incidence.end_valid[20]$_DFFE_PP_/SI 7.65 ps from u_incidence.end_valid[36]$_DFFE_PP_/QN
   probe: survey   start          fast     u_incidence.end_index[189]$_DFFE_PP_/SI 15.30 ps from u_regs.read_q[24]$_DFFE_PP_/QN
   probe: survey   start          fast     11 endpoints below 3 ps
   probe: round    before_hold    fast     u_incidence.end_valid[20]$_DFFE_PP_/SI 7.65 ps from u_incidence.end_valid[36]$_DFFE_PP_/QN
   probe: round    before_hold    fast     u_incidence.end_index[189]$_DFFE_PP_/SI 15.30 ps from u_regs.read_q[24]$_DFFE_PP_/QN
   probe: round    before_hold    fast     10 endpoints below 3 ps
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2081 hold buffers.
   probe: round    after_hold     fast     u_incidence.end_valid[20]$_DFFE_PP_/SI 19.89 ps from u_incidence.end_valid[36]$_DFFE_PP_/QN
   probe: round    after_hold     fast     u_incidence.end_index[189]$_DFFE_PP_/SI 28.63 ps from u_regs.read_q[24]$_DFFE_PP_/QN

The two sessions read the same slack, so the repair saw no view that the
survey or the sign-off did not. At SS and TT both endpoints have 20 ps and
more. The round's session counts 9 or 10 endpoints below 3 ps where the
survey counts 11: two AXI input endpoints read a little better with three
corners linked, which the repair does not act on. The survey also reads
shift mode now, and there it finds the same 11 endpoints, so it missed none.

The repair's own progress table shows the cause. After its eighth pass the
worst endpoint was at +3.08 ps, every endpoint met the margin, and 195
buffers had been added. The next 17 passes added 1,886 more at endpoints
that were already above it. The router's hold repair pads endpoints that
meet the margin narrowly unless it is told to repair only the misses. With
that option (set in the tools' make include) the same round on the same
base adds 8 hold buffers and resizes 2 cells, and ends at +3.08 ps.

The round on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~

The base was rebuilt with the banks' clock gates, and the revision from it
with the same script and rules, the hold repair limited to the misses.
make eco-survey (both modes, each corner alone) found 5 endpoints at FF
below 3 ps and none below 0 ps, the same in both modes, and 17 data nets
over 120 ps at SS, all in the scan enable's tree. The round (make eco,
commit 4561deb's flow) added only what the rules need:

===========================  =====  ==================================================
change                       count  why
===========================  =====  ==================================================
hold buffers (BUFx2)         2      AXI write data inputs (s_axi_wdata[7] and [15])
                                    to their aclk registers, 1.2 and 1.6 ps at FF
                                    with no outside hold delay
hold buffers (BUFx2)         2      scan inputs fed straight from the chain's previous
                                    register (u_assemble.hits[24], lane 2's
                                    u_sweep.op_place[3]), 2.5 and 2.6 ps at FF
slew buffers                 7      the scan enable's tree, read with the scan
                                    controls free, over 120 ps at SS
cells resized                38     drivers in the scan enable's tree and a few input
                                    buffers, for slew and hold
cells moved                  5      five inverters of the scan enable's tree, by one
                                    site (0.27 um) each
cells removed                0
nets rerouted                32     (54 by the sign-off's count)
clock nets held              1,859
===========================  =====  ==================================================

Round against round:

============================  ==============  ==============
figure                        release 1.0     release 1.1
============================  ==============  ==============
cells added                   2,092           11
hold buffers added            2,081           4
cells resized                 297             38
cells moved                   6               5
cells removed                 0               0
nets rerouted (sign-off)      4,513           54
hold slack at FF, sign-off    +5.9 ps         +2.2 ps
setup slack at SS, sign-off   +46.9 ps        +31.8 ps
============================  ==============  ==============

The sign-off's figures are from ``signoff run signoff/ifs_eco.toml --only
slack,frozen,electrical`` on the working build of commit 4561deb, whose
base layout is bit-identical to the clean checkout's. Its worst hold path
at FF is scan_in[2] to a lane 0 FMA register's scan input at +2.2 ps, and
the repair's own view was +3.1 ps there. The difference comes from the
port budgets' reference register (below).


Why the flow reads input paths better than the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release, ``make eco-probe`` was pointed at the released
revision's database and that one path (commit 818f9b7, the probe's
defaults otherwise). The sign-off's figures are from the revision's release
run (func, FF):

=====================================  ==========  ============  ===========
session                                slack       reference     arrival at
                                                   register      reference
=====================================  ==========  ============  ===========
sign-off, FF alone, its extraction     +2.22 ps    lane 1 word   152.1 ps
probe, FF alone, sign-off extraction   +6.04 ps    lane 1 queue  155.9 ps
probe, FF alone, router extraction     +7.58 ps    lane 1 queue  156.8 ps
probe, three corners, router steps     +3.61 ps    not printed
=====================================  ==========  ============  ===========

Data arrival after the reference (38.3 ps), capture clock arrival
(169.1 ps) and the scan input's hold time (9.1 ps) agree within 0.2 ps in
every session. The whole difference is the launch reference. The port
budgets count from the register whose clock arrives nearest the mean, and
the constraints pick that register when they are read, from the timing of
that moment. The sign-off reads its extraction first and one corner a
session. The flow reads the constraints before the extraction, so the pick
is made without wire parasitics, and the round reads them again after its
slew repair with three corners linked, where the pick keeps the largest
gap over the corners small. Each pick is a register near the mean, but
on the same extraction the two picks' clocks differ by 3.8 ps at FF, and
every input port's hold slack moves with it.

The round's 3 ps margin covered the difference on this path (+3.1 ps in
the round against +2.2 ps signed off), but the margin was not chosen for
it. A later round should read the extraction before the constraints and
repair hold with the fast corner alone, as the sign-off reads it. The
revision was left as signed off, since changing the round changes the
release.

Release 1.2 round
-----------------

The round now reads the base's extraction for every corner before the
constraints, so the first pick of each input's reference register sees the
wires. It still repairs with the fast, slow and typical corners linked, and
reads the constraints again after its slew repair in that session. Its
routed reports run one corner a session in the open timer, with their own
extraction read first, as the base's do.

On the ECO revision of the recorded ``make signoff`` of b8f581b,
flow/compare_ports.py compared those reports with the sign-off's timing
facts of the same run (mode func, setup at SS, hold at FF):

::

   compare_ports: PASS, 20 hold paths, largest difference 0.00 ps (limit 0.5 ps)
   compare_ports: PASS, 22 setup paths, largest difference 0.01 ps (limit 0.5 ps)

The worst input hold is scan_in[3] at +3.50 ps and the AXI write data at
+3.61 to +3.88 ps, against 10 ps of uncertainty, all above the round's
3 ps margin. So the reports give the sign-off's view, but the repair's own
view of the input paths was not compared: the round's three-corner
session can still pick another reference than the sign-off on a near tie,
and its margin is what covers that.

The round's own view was then read with ``make eco-probe`` on the same
base, once its survey and probe sessions had been changed to read the
extraction before the constraints, as the round does. At the three worst
input endpoints of the revision's sign-off, the round's session (three
corners linked) and a session of the fast corner alone read, against
10 ps of uncertainty:

======================================  ============  ==========  ============
endpoint (from the input)               round, FF     FF alone    sign-off of
                                        three linked              the revision
======================================  ============  ==========  ============
scan_in[3] to lane 0 FMA s1_row[1][12]  +3.85 ps      +4.35 ps    +3.50 ps
s_axi_wdata[7] to u_axi.req_wdata[7]    +3.86 ps      +3.87 ps    +3.61 ps
xin_data[2] to u_xin.data_pin[2]        +4.39 ps      +4.90 ps    +4.78 ps
======================================  ============  ==========  ============

The round left all three untouched. Its three-corner view reads them 0.0
to 0.5 ps below the fast corner alone, so on this base it is the more
careful of the two. Both sessions count 93 endpoints below the 3 ps margin
at FF before the repair, and the round's counts none after its 91 hold
buffers (its estimate, before routing). The sign-off's column is
the revision's layout, whose rerouted neighbours differ from the base's,
so it is not the same comparison.

Release 1.5 round
-----------------

The round ran unchanged on the base of the recorded ``make signoff`` of commit cc2cc91. It added
50 cells (34 hold buffers and 16 buffers for slew), resized 54, moved 7 and rerouted 112 nets
(build/ifs_eco/reports/eco_changes.txt). The revision's judgement in the same run passed 28
checks, [frozen] among them, and its only open item is the listed cell-area goal:

======================  ===========  ============
figure                  base         ECO revision
======================  ===========  ============
worst setup             +22.4 ps     +22.4 ps
worst hold (FF)         +5.4 ps      +2.2 ps
hold uncertainty        5 ps         10 ps
data-net transition SS  153.9 ps     113.8 ps
hold buffers            1.36%        1.37%
cells                   123,692      123,742
======================  ===========  ============

The worst hold, +2.2 ps against 10 ps of uncertainty, is below the 3 ps margin that the round
repairs to, as in release 1.4 (+0.7 ps). It is a scan link in lane 3's multiplier registers
(``g_mult[1].u_mult.g_word[8].word[0]`` QN straight to ``g_word[10].word[0]`` SI, in the
functional mode's FF report). The two words sit behind different clock gates on different
leaves, and the capturing flop's clock arrives 28 ps after the launching one's. We timed this
path on the ECO revision's database in scratch sessions of the router's timer, reported at the FF
corner:

==========================================  ==========
parasitics                                  hold slack
==========================================  ==========
the flow's extraction, FF alone             +3.17 ps
the flow's extraction, three corners        +3.17 ps
the sign-off's FF extraction, FF alone      +2.22 ps
==========================================  ==========

The round's repair reads the flow's own extraction, in which the path has 3.2 ps and needs no
buffer. The sign-off's extraction of the same wires gives it about 1 ps less, which is the
whole difference. The number of corners loaded changes nothing on this path.
