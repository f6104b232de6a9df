ECO round: hold at 10 ps and data transition at 120 ps
======================================================

The revision applies the next stepping's rules to the routed base of the
frozen RTL (commit a2ad1aa, flow of commit d317e65) in one scripted round,
make eco (flow/eco.tcl). This record has the base as the new rules see it,
the round's fixes, where the added cells went, and the figures before and
after.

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
still added 1,491 hold buffers, leaving every endpoint at +3.1 ps. The repair
command therefore repairs to about 3 ps past the margin that it is given,
and the round's 3 ps margin left every endpoint at 5.9 ps or more. We kept
the margin, since the buffers cost 0.8% of the cell area and the sign-off's
extraction may read a path a little faster than the router's.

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
