Lane placement of the signed-off base
=====================================

The floorplan was drawn with each lane below its factor pair, banks A and B
of one bank number. The routed base of commit a2ad1aa has the lanes in
horizontal bands instead: lane 3 in and under the north row, lane 0 below
it, lane 1 across the middle and lane 2 along the south edge. Timing is met
and the base is frozen, so we added no regions or fences. The plan's
floorplan section and the floorplan and placement comments now describe the
placement that the crossbar's data flow gives.

The figures below were measured on the routed database of the layout run of
commit a2ad1aa (``6_final.odb``), and the timing with the SS parasitics of
the confirming whole sign-off of that commit, by

::

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS_DIR=<scratch> REPORTS_DIR=<scratch> THREADS=4 \
   ROUTED_ODB=<layout>/6_final.odb SPEF_FILE=<sign-off>/parasitics/SS.spef SDC_FILE=constraints/func.sdc \
   $OPENROAD_EXE -exit flow/measure_lanes.tcl

with OPENROAD_EXE as the layout stages set it. The script writes
``lanes.rpt`` and ``lanes_regions.rpt`` to REPORTS_DIR in under 15 s, and
has no make target. It stops with an error on an unrouted net, a bank that
the bank file does not name, a lane without 32 result registers, or a file
that it cannot read. It was seen to stop on a placed database (``net
u_solver.u_xbar._0442_ is not routed``) and on a missing SPEF.

Cause
-----

During assembly and factoring the crossbar connects lane l to bank
(slot + l) mod 4, and the slot steps every cycle, so every lane reads and
writes every factor bank, and reads every vector and base bank, once in
four cycles. Only the substitutions use a lane's own factor bank. The
netlist shows it: each factor bank's read register reaches 384 registers in
every lane (192 for a vector bank), and each factor bank is written from 32
registers of every lane. Nothing ties lane l to pair l.

Each lane's bank nets therefore span the whole north row, and a lane laid
along the row has shorter wire to all twelve banks than one stacked under a
single pair. With no fences, the placer lays each lane as a band about 150
um long across the 166 um of the lane area. The four lanes are one module
with the same connections, so the order of the bands is the placer's own
choice.

Where the units are
-------------------

The lane area is x 89.1 to 255.4 um and y 1.1 to 128.6 um, with the north
row above it. Its columns are centred on the factor pairs (x 109.8, 151.4,
193.0 and 234.6 um), and its four bands are 31.9 um high, band 1 at the top.
Positions are of cell centres. The box holds every cell of the unit, and the
middle 80% leaves out the 10% at each side.

======  ======  ========  ============  ==========================  ==========  ==========  ==========
unit    cells   area um2  centre um     box um                      x, 80% um   y, 80% um   own column
======  ======  ========  ============  ==========================  ==========  ==========  ==========
lane 0  16,865  3,283.5   153.4, 94.7   6.3, 25.0 to 255.0, 147.6   92 to 241   73 to 117   26.7%
lane 1  17,130  3,325.0   170.5, 54.2   4.8, 1.2 to 255.2, 145.4    94 to 243   22 to 75    13.3%
lane 2  17,203  3,336.6   135.3, 33.2   8.0, 1.2 to 235.7, 145.7    71 to 216   10 to 63    20.3%
lane 3  17,226  3,339.7   155.7, 132.6  7.3, 69.8 to 255.1, 170.5   72 to 237   109 to 161  22.2%
seq     911     113.1     95.7, 83.5    22.4, 27.7 to 146.9, 133.5  47 to 128   65 to 103   -
recip   1,887   251.5     214.7, 78.3   102.5, 65.5 to 228.6, 87.9  207 to 225  71 to 85    -
solver  3,548   421.2     129.2, 83.1   22.5, 20.7 to 248.4, 165.1  75 to 188   41 to 134   -
xbar    2,094   421.7     96.7, 114.2   36.8, 9.0 to 240.2, 169.2   41 to 174   59 to 155   -
======  ======  ========  ============  ==========================  ==========  ==========  ==========

A lane below its own pair would have most of its area in its own column.
The lanes have 13% to 27%, about what an even spread over four columns
gives. The shares of each unit's cell area by place:

======  =========  ======  ======  ======  ======  =====
unit    north row  band 1  band 2  band 3  band 4  west
======  =========  ======  ======  ======  ======  =====
lane 0  1.9%       41.9%   37.2%   11.7%   2.7%    4.6%
lane 1  0.3%       2.6%    21.0%   50.6%   20.4%   5.1%
lane 2  0.2%       2.3%    3.0%    20.5%   51.6%   22.3%
lane 3  54.1%      37.1%   5.8%    0.0%    0.0%    3.1%
seq     1.0%       6.4%    44.2%   6.6%    2.4%    39.5%
recip   0.0%       0.0%    100.0%  0.0%    0.0%    0.0%
solver  16.4%      6.4%    40.7%   19.8%   2.1%    14.6%
======  =========  ======  ======  ======  ======  =====

The sequencer sits at the west end of band 2, with 40% of it west of the
lane area beside the crossbar's registers and the west cluster. The
solver's own logic (the broadcast buses and their registers) runs along
bands 2 and 3, and the reciprocal unit sits at the east end of band 2. Lane
3 also fills the north row between the banks, and lane 2 the strip under
the west cluster.

Densities of all standard cells, the flow's own included, fill and taps left
out:

=============================  =========  ========  =======
place                          cells um2  area um2  density
=============================  =========  ========  =======
north row, between the banks   2,820.8    6,468.8   43.6%
band 1                         3,192.6    5,305.4   60.2%
band 2                         3,005.3    5,305.4   56.6%
band 3                         3,159.0    5,305.4   59.5%
band 4                         2,781.1    5,305.4   52.4%
lane area (region report)      12,205.6   21,121.3  57.8%
west band (region report)      2,163.4    4,410.4   49.1%
cluster strip (region report)  1,430.0    2,594.0   55.1%
=============================  =========  ========  =======

The ten channels of the facing pairs are at 33.9% to 64.6%. The region
report is the same as the routing stage's of that layout run.

Bank to lane
------------

Routed wire per data bit, and the distance from the centre of the bank's
data pins to the centre of the lane registers reached (um). A net that
feeds several lanes is shared out evenly among them. The first column is
the wire from the bank to its read register in the crossbar.

==========  ======  =============  =============  =============  ============
bank        to reg  lane 0         lane 1         lane 2         lane 3
==========  ======  =============  =============  =============  ============
factor_a 0  14.5    95.9 / 102.7   122.2 / 116.1  132.7 / 121.5  67.2 / 82.5
factor_a 1  6.4     86.2 / 61.1    112.4 / 74.5   123.1 / 79.9   57.4 / 40.9
factor_a 2  7.5     87.3 / 46.8    113.5 / 54.7   124.1 / 73.0   58.5 / 21.5
factor_a 3  6.6     100.1 / 88.4   126.4 / 96.3   136.9 / 114.6  71.5 / 63.1
factor_b 0  11.8    92.9 / 88.6    119.1 / 102.0  129.7 / 107.4  64.2 / 68.4
factor_b 1  4.0     85.4 / 47.1    111.5 / 60.4   122.2 / 65.9   56.5 / 26.8
factor_b 2  11.5    88.5 / 60.9    114.6 / 68.8   125.3 / 87.1   59.7 / 35.5
factor_b 3  11.9    101.4 / 102.5  127.7 / 110.4  138.2 / 128.7  72.7 / 77.1
vector 0    91.4    49.6 / 159.3   44.0 / 153.5   48.3 / 158.0   36.8 / 137.8
vector 1    77.1    50.1 / 145.3   45.5 / 139.5   48.8 / 143.9   38.3 / 123.7
vector 2    62.9    49.5 / 128.6   44.6 / 122.8   48.2 / 127.2   37.4 / 107.0
vector 3    48.6    49.2 / 114.5   43.3 / 108.7   47.9 / 113.1   36.1 / 93.0
==========  ======  =============  =============  =============  ============

Lane 3, in the north row, is nearest to every factor bank and lane 2 the
farthest, whatever the bank number. The factor banks' read registers sit
beside their banks (4 to 15 um of wire), but the vector banks' registers
were pulled 49 to 91 um toward the lanes.

Write data, routed wire per data bit (um). Banks A and B of one number take
their write data from the same select, most bits on the same net, and
differ by at most 0.2 um. The sequencer's column is the slot that drives
the crossbar's select.

===========  ======  ======  ======  ======  =========
factor bank  lane 0  lane 1  lane 2  lane 3  sequencer
===========  ======  ======  ======  ======  =========
0            73.5    158.9   163.2   42.2    43.7
1            64.2    149.9   154.2   32.9    36.9
2            65.2    150.6   155.0   33.9    35.7
3            73.4    158.4   162.8   42.1    45.5
===========  ======  ======  ======  ======  =========

The vector banks are written by the exchange input alone (33 registers, 162
to 198 um per bit).

Result broadcast
----------------

Routed wire per result bit, and distance between the centres of the FMA
result registers and of the registers reached (um). The solver column is
the registered multiplier and pivot buses, whose 96 registers then drive
every lane, and the solver row gives their wire per register.

======  ===========  ===========  ============  ============  ===========
from    lane 0       lane 1       lane 2        lane 3        solver
======  ===========  ===========  ============  ============  ===========
lane 0  own          76.2 / 57.2  65.3 / 84.3   71.9 / 91.6   44.3 / 53.7
lane 1  79.5 / 99.1  own          70.8 / 64.7   77.4 / 114.0  46.1 / 75.7
lane 2  82.3 / 85.9  84.5 / 60.4  own           80.2 / 100.8  45.3 / 63.9
lane 3  80.0 / 50.9  82.2 / 76.5  71.3 / 103.6  own           44.4 / 73.0
solver  21.9 / 23.1  28.0 / 29.3  36.2 / 53.7   32.5 / 51.6
======  ===========  ===========  ============  ============  ===========

Timing
------

The worst setup paths at SS (the record "Worst setup and hold paths by
release", part "Release 1.0, freeze run of a2ad1aa") each stay inside one unit, in a box of at most 20 x 22 um:

========  ====  ======================================  ======  ========================
sign-off  flow  path                                    unit    box of its cells um
ps        ps
========  ====  ======================================  ======  ========================
43.0      42.8  lane 1 stream 0 index[2] to op[14]      lane 1  x 98 to 108, y 61 to 71
46.8      46.6  lane 1 FMA s2_shift[0] to s3_total[69]  lane 1  x 234 to 254, y 37 to 59
47.0      46.4  reciprocal error[15] to error[19]       recip   x 215 to 221, y 69 to 79
47.8      47.1  lane 1 stream 0 index[2] to op[17]      lane 1  x 98 to 107, y 63 to 71
48.0      47.5  lane 2 stream 1 rows[0] to op[14]       lane 2  x 76 to 90, y 34 to 38
54.4      41.8  lane 0 stream 0 index[1] to op[14]      lane 0  x 91 to 105, y 92 to 98
========  ====  ======================================  ======  ========================

The flow column is the script's own timing on the same database and
parasitics. It differs from the sign-off's by at most 0.7 ps on the
sign-off's five, but it puts the lane 0 path of the last row first, at 41.8
ps, where the sign-off has 54.4 ps. The sign-off's figures stand.

The worst path of each crossbar and broadcast leg, from the same script:

================================  ========  =======================================================
leg                               slack ps  worst path
================================  ========  =======================================================
bank read to its register         658.7     vector bank 1 to its register, 98 um east
bank register to lane             388.5     factor register to lane 1's vector queue
bank inputs                       167.8     sequencer phase, through the select, to factor B 0 data
result broadcast                  200.5     lane 0's result to its own operand, by the bus
result broadcast to another lane  225.2     lane 0's result to lane 3's operand
================================  ========  =======================================================

The bands cost wire on the bank and broadcast nets, but those paths keep
168 ps or more, and the critical paths do not use them.

Not measured
------------

- The base and tile banks of the west cluster, the reciprocal's output to
  the lanes, and the drain from the lanes to the exchange output.
- Bank addresses and enables. Only the data pins were traced.
- Wire to a single sink. Distances are between centres of groups, not
  per-sink routed length.
- The 27,034 cells that the flow added (repair, hold and clock buffers),
  which belong to no unit and are in the densities only.
- A second placement, so the statement that the order of the bands can
  change rests on the symmetry of the netlist, not on a run.
- Timing at other corners, and the cause of the gap between the flow's
  timing and the sign-off's.
