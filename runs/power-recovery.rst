Power recovery: the banks' and FMA stages' clock gates
======================================================

Release 1.0 drew 105.0 mW, against the release 1.1 aim of 84.0 mW (20%
less, same workload, mode, corner and period). This record has where the
power went, what was changed at each cause, and the figures before and
after. Power is the sign-off's power check: the bench's workload run
(41,276 ns) simulated on the routed netlist for activity, func mode, typical
corner, with the specification's 1.2 mW added for each bank. The banks'
power rests on their typical-only Liberty view and is an estimate.

Where the power went
--------------------

flow/power_breakdown.py groups the check's instances.tsv by cell kind and
unit, and reads each bank's access share (the share of cycles with ce_in
high) from the same run's activity. It stops with exit status 1 on a
table without its header, on an unparsed row and when the banks in the
table and in the activity differ, as it did on a cut copy of the table. Release 1.0, from the recorded
``make signoff`` of a clean checkout of commit e1fc71d (the layout of
release 1.0):

::

   run .../signoff/ifs: power 105.02 mW, macro 78.27, internal 69.57, switching 8.72,
       leakage 2.73, clock 8.36, sequential 13.77, combinational 4.61
   banks, specification                       20    24.00
   banks                  banks               20    54.27
   clock tree buffers     clock tree buffers    1895     7.71
   logic                  top and repair   24862     3.08
   registers              g_lane[1]         5247     2.43
   registers              u_xin             1588     1.80
   registers              u_xbar             737     0.88
   clock gates            clock gates        461     0.35
   sum of instances 81.02 mW, with the specification's banks 105.02 mW

=================  ==========  ==============
bank set           access      Liberty power
=================  ==========  ==============
factor A (4)       4.2%        2.71 mW each
factor B (4)       7.7%        2.71 mW each
base (4)           2.6%        2.71 mW each
tile blocks (4)    0.69%       2.71 mW each
vectors (4)        0.65%       2.71 mW each
=================  ==========  ==============

- Every bank drew the same 2.71 mW (2.58 mW internal, 0.13 mW leakage),
  whatever its access share. Its Liberty charges 1.345 pJ at each rise and
  each fall of the clock pin, and the clock ran at every edge. The base and
  tile banks, read only around a switching event, cost as much as the factor
  banks.
- Of the registers, 10,058 were clocked at every edge (11.4 mW with their
  clock pins), among them the FMA pipelines' 2,024 (2.5 mW).
- The clock tree's buffers drew 7.7 mW.

Changes
-------

- Each bank's wrapper has a clock gate whose enable is the bank's ce of the
  cycle and whose test enable is scan_en (commit a35f45f). The flow holds the
  gate off the tree builder, places it at the bank's clock pin, feeds it
  from the nearest net that drives leaf buffers and gives it ICGx4 (LVT)
  drive (commit 023735d). The first try kept the wrapper's ICGx1: it took
  174 ps into the pin at SS, the banks' clock arrived 490 ps after the
  root against 268 ps at the registers, and hold repair after the tree grew
  from 2,407 to 3,604 buffers. With ICGx4 the banks' arrival is 356 ps at
  most, and 1,757 hold buffers were added after the tree.
- Each FMA stage has a clock gate enabled by the valid bit of the stage
  before it, with scan_en as test enable (commit a35f45f).

Figures
-------

Release 1.1 from the recorded ``make signoff`` of a clean checkout of
commit 4561deb (build/ a fresh link, -j 8), base revision:

::

   run .../signoff/ifs: power 50.34 mW, macro 28.22, internal 16.58, switching 6.97,
       leakage 2.80, clock 6.78, sequential 11.57, combinational 3.78
   banks, specification                       20    24.00
   clock tree buffers     clock tree buffers    1343     6.25
   banks                  banks               20     4.22
   logic                  top and repair   25217     2.38
   registers              g_lane[1]         5247     1.89
   registers              u_xin             1588     1.80
   registers              u_xbar             737     0.84
   clock gates            clock gates        505     0.53
   sum of instances 26.34 mW, with the specification's banks 50.34 mW

=========================  =============  =============
figure                     release 1.0    release 1.1
=========================  =============  =============
power, workload            105.02 mW      50.34 mW
internal                   69.57 mW       16.58 mW
switching                  8.72 mW        6.97 mW
leakage                    2.73 mW        2.80 mW
clock                      8.36 mW        6.78 mW
sequential                 13.77 mW       11.57 mW
combinational              4.61 mW        3.78 mW
macro (with 24 mW added)   78.27 mW       28.22 mW
banks, Liberty             54.27 mW       4.22 mW
clock tree buffers         7.71 mW        6.25 mW (1,343 cells, 1,895)
registers of one lane      2.43 mW        1.89 mW
clock gates                0.35 mW        0.53 mW (505, 461)
cell area, base            19,343.2 um2   19,266.3 um2
=========================  =============  =============

Power fell by 52%, against the 20% asked. The ECO revision's figure is in
README, from the same run. The FMA stages' gates took the lanes' registers
from 2.43 to 1.89 mW each; the 2,000 gated FMA registers draw 0.86 mW
together, against 2.5 mW clocked at every edge. Their 24 gates and the
banks' 20 add 0.18 mW of clock-gate power.

Each bank's internal power is now its 2.58 mW times its access share
(0.067 mW for a base bank at 2.58%, 0.200 mW for a factor B bank at 7.73%),
so every one of the twenty gates closes in the cycles without an access.
The banks' leakage (2.6 mW together) is unchanged.

Not done
--------

The aim was met with the banks and the FMA stages. What the breakdown shows
next, not changed in this release:

- 8,102 registers are still clocked at every edge (8.9 mW with their
  clock pins, from the same run's activity). The largest groups are the
  lanes' operation streams (1,040 registers, 1.25 mW), the exchange input's
  received masks (1,024, 1.16 mW), the lanes' result tags (896, 1.08 mW),
  and the crossbar's read registers (640, 0.72 mW), which load the banks'
  held outputs at every edge. Each could take a gate from an enable that
  it already has, at about 1 mW a group.
- The clock tree's buffers (6.2 mW) drive those registers' leaf nets at
  every edge. Gating them would also stop their leaf buffers.
- The FMA's stage-1 logic still toggles when the operand registers change
  without an issue. Registering the operands only at an issue would stop
  it, at the cost of a gate on the operand select, one of the worst setup
  paths.

These were not changed, so that the RTL change stays small after a freeze,
and each is left for a later release with its figure.
