Metal-fix revision, first run
=============================

Revision 2 (interface note, section "Metal-fix revision") was made on the ECO revision's routed
database of the working tree at commit 18cf4c6 by ``make metal THREADS=8`` (flow/metal.tcl),
and its timing before and after was read by ``make metal-paths``. The recorded ``make signoff`` of a clean
checkout of commit 6a63d71 (release 1.3) built the stage again on its own ECO revision, whose
base has the later route stage on the detailed routes' extraction. Its log names the same spare,
the same six pins and the same nine nets, flow/metal_layers.py reads the same shape and via counts,
and the touched paths' slack below is the same to 0.1 ps in ``make metal-paths`` on that build, so
the figures below stand for both.

Logic change
------------

Revision 2 loads PIVOT_ROW on ``pivot_error_q & (~events_q[0] | event_clear[0])`` instead of
``pivot_error_q``. The second term is already in the netlist as the hold term of EVENTS bit 0's
next state, so one gate makes the new load enable's complement:

====================  ===================  =========================================================
spare cell            master               connection
====================  ===================  =========================================================
spare_r3_c1_nand2_0   NAND2x1_ASAP7_75t_R  A = net2791 (pivot_error_q, after repair's inverter pair),
                                           B = u_regs._1003_ (the hold term), Y = metal_pivot_capture_n
====================  ===================  =========================================================

metal_pivot_capture_n replaces ~pivot_error_q (net2792) at six pins: the row registers' shared
NAND2 (u_regs._1755_/A) and the OA33 of each of the five bits (B2). The spare lies 8.6 um
(Manhattan) from the centre of the PIVOT_ROW, PIVOT_ERROR and EVENTS registers. No spare
inverter was needed, since repair had left a net of the register's true polarity.

The ID's revision byte goes from 0x01 to 0x02: bit 0's read net moves from its pair's TIEHI to
its TIELO, and bit 1's from its TIELO to its TIEHI. The two cells of each pair swap nets, so the
read nets keep their names.

Changes
-------

- Cells added, removed, moved, resized or flipped: none. The stage fails if any cell, fill and
  taps included, changed master, place or orientation.
- Nets with other pins: 9. Nets rerouted: 7 (metal_pivot_capture_n, net2791, net2792,
  u_regs._1003_, u_regs.revision[0], u_regs.revision[1], and the NAND2's cluster tie net
  spare_r3_c1_low). The other two, the unread outputs of the swapped tie cells, carry no wire.
  No other net's wires changed.
- Masks changed: M1, M2, M3, M4, M5 and V1, V2, V3, V4 (flow/metal_layers.py against the ECO
  revision's DEF: 74, 188, 122, 34 and 6 shapes, and 37, 48, 16 and 4 vias). M6 to M9 and V5 to
  V8 are unchanged and named in the configuration's [frozen] layers.
- Router DRC after the fix: 0.

Timing of the touched paths
---------------------------

One corner a session, the ECO revision's constraints (10 ps hold uncertainty), the layout's own
extraction. Setup is at SS and hold at FF, on the worst path to each D pin.

=========================  =================  =================  ================  ================
endpoint                   setup, ECO (ps)    setup, fix (ps)    hold, ECO (ps)    hold, fix (ps)
=========================  =================  =================  ================  ================
last_pivot_row[0]          +484.8             +291.4             +42.9             +42.9
last_pivot_row[1]          +479.1             +292.1             +34.5             +34.6
last_pivot_row[2]          +484.7             +291.2             +40.1             +40.1
last_pivot_row[3]          +480.9             +293.8             +33.1             +33.1
last_pivot_row[4]          +476.8             +289.8             +34.0             +33.9
read_q[0]                  +542.6             +542.6             +36.1             +36.1
read_q[1]                  +540.7             +540.7             +35.8             +35.8
=========================  =================  =================  ================  ================

The rows' worst setup path now starts at the register file's error_q and runs through the write
decode into the hold term and the new NAND2. The tie nets are constants and time nothing.

Sign-off
--------

``signoff run signoff/ifs_metal.toml --only frozen,equiv,structure`` on this layout passed:
frozen 13 of 13 items (227 s), equiv 6 of 6 against revision 2's own synthesis (153 s), and
structure. The whole sign-off of the revision, with its bench, timing, electrical, IR, power and
DRC checks, was not run on this layout.

The recorded ``make signoff`` of 6a63d71 then judged the revision whole: SIGNOFF PASS with 29
checks, lock and goals among them, and every own check passed (floorplan, spare check with the
used spare, scan shift, four-state reset, targets).

======================================  ==========================================
check                                   result
======================================  ==========================================
frozen                                  13 of 13, 0 changes in each item
bench                                   12 runs, axi_regs_rev2 and resets_rev2 among
                                        them, largest latencies 580 and 3,788 cycles
mutants                                 28 of 30 and 19 of 20 caught
coverage                                99.27% lines, 97.97% branches
setup, hold (worst, all corners)        +25.2 ps, +2.0 ps (FF, 10 ps uncertainty)
data-net transition at SS               112.6 ps, limit 120 ps
power, workload                         50.26 mW, goal 84.0 mW
static IR drop                          0.73%
======================================  ==========================================

The worst hold path is the ECO revision's own, a scan link in lane 0's register file, and lies
far from the fix.

Scan
----

The NAND2 is combinational and no spare flop was used, so the chains are unchanged. A fix that
uses a spare flop leaves it out of scan, since the fabric's flops are plain flops outside the
chains (plan, section "Spare cells").

Release 1.5
-----------

On the layout of the recorded ``make signoff`` of commit cc2cc91 the stage ran unchanged and
took the spare inverter spare_r2_c2_inv_2 (INVx4, 19.7 um from the centre of the logic) and the
spare NAND2 spare_r2_c2_nand2_2 (NAND2x1, 18.0 um), and touched 11 nets. Its own report at the
slow corner then shows three data pins over the revision's 120 ps:

::

  spare_r2_c2_nand2_2/B                 120.00  131.18  -11.18 (VIOLATED)
  u_regs._1535_/A2                      120.00  130.99  -10.99 (VIOLATED)
  u_regs._1534_/Y                       120.00  130.99  -10.99 (VIOLATED)

The hold term's gate (u_regs._1534_) now drives a wire to the NAND2 about 18 um away. In release
1.4 the nearest spares were 4.8 and 6.8 um from the logic. A scratch run of the stage that took
the NAND2 nearest the hold term's gate instead (spare_r2_c1_nand2_0, 7.5 um from the logic)
moved the fault to the NAND2's own output, which drives the six inputs of the row registers'
cones: 166.7 ps at five of them. Neither stage meets the limit, so the revision's judgement was
not run on that stage.

Buffer on the hold term
~~~~~~~~~~~~~~~~~~~~~~~

The hold term's gate is an AO32x1 at (47.4, 65.9) um, and the row registers' cones sit about
23 um east of it, so one of the two wires must span that distance whichever NAND2 is taken. The
stage (commit 636877f) now keeps the NAND2 nearest the logic's centre and takes the spare buffer
nearest the hold term's gate, which drives the long wire to the NAND2's B input. The gate then
keeps its own load and a short stub to the buffer.

===================  ===================  ==============================================================
spare cell           master               connection
===================  ===================  ==============================================================
spare_r2_c2_inv_2    INVx4_ASAP7_75t_L    A = u_regs._0204_ (pivot_error_q's QN), Y = metal_pivot_error
spare_r2_c1_buf_1    BUFx4_ASAP7_75t_L    A = u_regs._0507_ (the hold term), Y = metal_hold_term
spare_r2_c2_nand2_2  NAND2x1_ASAP7_75t_R  A = metal_pivot_error, B = metal_hold_term,
                                          Y = metal_pivot_capture_n
===================  ===================  ==============================================================

The buffer lies 6.3 um from the gate, the inverter and the NAND2 19.7 and 18.0 um from the
logic's centre. The stage touched 13 nets. Its own report, with the three corners loaded, lists
no slew or capacitance violator, and the router ended with no DRC. ``make metal-paths`` on the
same build gives the touched paths, a corner a session:

=========================  =================  =================  ================  ================
endpoint                   setup, ECO (ps)    setup, fix (ps)    hold, ECO (ps)    hold, fix (ps)
=========================  =================  =================  ================  ================
last_pivot_row[0]          +571.2             +230.3             +38.0             +38.0
last_pivot_row[1]          +573.5             +232.6             +41.4             +41.6
last_pivot_row[2]          +573.5             +232.6             +41.9             +41.9
last_pivot_row[3]          +571.0             +230.1             +39.4             +39.4
last_pivot_row[4]          +571.7             +222.7             +44.2             +44.2
read_q[0]                  +489.5             +489.4             +38.1             +38.1
read_q[1]                  +511.9             +511.9             +37.1             +37.1
=========================  =================  =================  ================  ================

The rows' worst setup path now starts at the AXI slave's request register and runs through the
register file's write decode into the hold term, the buffer and the NAND2. flow/metal_layers.py
against the ECO revision's DEF finds 12 nets with other wires and changes on M1 to M7 and V1 to
V6. One of the 12, net2895, has the same pins as before. Its wires moved when the router cleared the
one fault of its first pass (a metal spacing on M3). M8, M9, V7 and V8 are unchanged.

The revision was then judged on the same build, with no other judgement beside it (``make signoff-metal
SIGNOFF_FLAGS=--record``, three jobs): 28 checks passed, [frozen] among them, and its one open
item is the listed cell-area goal (SIGNOFF OPEN). Every own check passed: floorplan and targets
with their two listed misses, the spare check with the three spares used (104 checks), scan shift
of all 16 chains and the four-state reset.

======================================  ==========================================
check                                   result
======================================  ==========================================
frozen                                  9 of 9, 0 cells added, moved, removed or
                                        resized, 12 nets rerouted
bench                                   16 items, axi_regs_rev2 and resets_rev2
                                        among the runs, largest latencies 574 and
                                        3,754 cycles
mutants                                 28 of 30 and 18 of 20 caught
coverage                                99.38% lines, 98.10% branches
setup, hold (worst, all corners)        +22.4 ps, +2.2 ps (FF, 10 ps uncertainty)
data-net transition at SS               113.8 ps, limit 120 ps
power, workload                         50.51 mW
static IR drop                          0.70%
======================================  ==========================================

The worst setup and hold paths are the ECO revision's own and lie far from the fix.
