Hold repair with the fast corner linked first
=============================================

Every stage that repairs hold (the clock tree's repair and the repair at
global route) read the slow and the fast libraries in one session, slow
first. Each such session warned four times:

::

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A to Y:
     the linked cell has no such group, so it is passed by.

The platform's RVT SIMPLE library at FF is a later release than the one at
SS and TT (its 211120 file links to the 250407 one). Its XOR2 and XNOR2
cells carry a non-unate A-to-Y and B-to-Y arc beside the conditional ones,
and the SS library has no such arc. The session links the netlist to the
first library read, so the FF arc had nothing to attach to and was dropped.
The sign-off reads one corner a session and keeps it.

Cause
-----

We timed the routed design of a2ad1aa with the flow's extraction, hold at
FF through each of the first 400 RVT XOR and XNOR cells, in three sessions:

==========================  ==================================  ====================
session                     FF hold through the cell            SS setup through it
==========================  ==================================  ====================
FF alone                    reference                           n/a
SS alone                    n/a                                 reference
SS then FF (the flow's)     123 of 400 differ, up to +8.6 ps    equal
FF then SS                  equal                               85 differ, at most
                                                                0.016 ps
==========================  ==================================  ====================

The flow therefore read hold through those cells up to 8.6 ps better than
the sign-off, and could leave such a path unrepaired. With FF linked, the
slow and typical libraries warn instead that they lack the arc (STA-1111)
and time it with the FF tables. The conditional arcs are still timed with
their own corner's tables, so a path's late delay at SS is taken from them
and setup moves by a few hundredths of a picosecond.

Fix
---

Commit d317e65 splits the clock tree stage. The tree is built as before and
saved as 3_cts_tree.odb, and a second session (flow/cts_repair.tcl) reads it
with the fast corner first and repairs setup and hold. The global-route
repair and the final reports read the corners in the same order, and so does
the ECO round. The tree builder still characterises its buffers at the slow
corner, so the tree itself did not change. The same commit makes each hold
repair list the cells that it adds, which the cell-mix report and the
targets' check count as hold buffers.

Result
------

The base was rebuilt from floorplan on (same netlist). Flow figures, hold at
FF as the fast-first session reads it:

=====================  ===========  ===========  ============  ===================
base layout            setup (ps)   hold (ps)    hold cells    hold cell area
=====================  ===========  ===========  ============  ===================
a2ad1aa, slow first    +33.9        +2.2 [#]_    not listed    1.78% (by name)
a2ad1aa, fast first    +34.8        +4.8         4,305         1.78%
=====================  ===========  ===========  ============  ===================

.. [#] The flow's slow-first figure. The FF session alone read +2.18 ps on
   the same layout, and the sign-off +2.5 ps.

The sign-off's confirmation of the rebuilt base is in the table of
runs/runs.rst (the whole run of the final sign-off).
