Recorded sign-off of the frozen RTL
===================================

The routed design of commit a2ad1aa went through a whole ``signoff run`` at
-j 3 with ``--record``. It took 2 h 7 min, and the command's own process
held 18 GB while the RTL check read the block. It ended SIGNOFF FAIL with 28
checks passed and one failed:

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ifs:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared

The run wrote runs/signoff.csv, so the pending row for the record no longer
had a miss under it, and the stale row failed. The ``rtl`` row had no miss
under it either: the check passed (7 of 7) now that the reader takes the
block in 12.5 GB. Both rows were removed.

==========================  =============================
figure                      value
==========================  =============================
setup slack                 +43.0 ps, every mode and corner
hold slack                  +2.5 ps, every mode and corner
static IR drop              1.72% VDD, 1.53% VSS
clock pin slew at TT        35.2 ps (limit 60)
port-register skew          5.1 ps clk, 0.8 ps aclk
mutants                     28 of 30, 19 of 20
coverage                    99.16% lines, 97.67% branches
DRC                         0 judged markers, 94 of 468 windows
power (sign-off estimate)   105.0 mW
==========================  =============================

The mutant run left three survivors: the two that runs/mutants.rst explains
(ifs_stream.sv held count, ifs_lane.sv owned columns, now at lines 629 and
171) and a new control one, ifs_axi.sv:140, where the AXI reset's orphan
flag takes core_reset_pending inverted. The flag counts only on the last
aclk edge of the AXI reset, for a request still with the core there. A
master that lowers its valids when aresetn falls, as AXI requires, hands
over its last access at the edge before the fall; the slave's reset then
covers the third to sixth edges after it at the shortest pulse (4 aclk
cycles), and the slowest core reply (a base or tile-block access) arrives
at the fifth, before the last reset edge. The mutant is then seen only by a
master that keeps its valids up for two edges into the reset, which AXI
does not allow, so we wrote no such test and the survivor stays listed. We
first took a case with both resets overlapping, aligned to the edge, to show
it as well. The bench now has that case, and the mutant still survives: the
core's reset reaches the slave two aclk cycles after it is first pending, so
it cannot hold back the reply past the AXI reset's last edge
(runs/mutants.rst).

Hold slack is 2.5 ps at the fast corner, which leaves little for the ECO's
10 ps hold uncertainty: that revision must add hold buffers.
