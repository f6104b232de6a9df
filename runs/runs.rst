Runs
====

========================  ==================  =========  ======  ========  ========  ===========  =====  =============
run                       stage reached       WNS (ps)   TNS     hold (ps) overflow  DRC          cells  cell area um2
========================  ==================  =========  ======  ========  ========  ===========  =====  =============
trial netlist             routed, GDS         +16.8      0       +7.0      0         0            121,901  19,316
frozen RTL 45691a1        placed              -76.8      n/a     n/a       n/a       n/a          n/a      n/a
frozen RTL 45691a1        routed, GDS         +24.2      0       +6.2      0         0            113,734  18,693
sign-off of 45691a1       whole run           +36.9      0       +6.3      0         0 (sampled)  113,734  18,693
========================  ==================  =========  ======  ========  ========  ===========  =====  =============

First whole sign-off
--------------------

The routed design of commit 45691a1 (RTL with the voltage-flag fix) went
through one whole ``signoff run`` at -j 4. It ended SIGNOFF FAIL with 27
checks passed and two failed:

- ``rtl``: the check's own RTL reader was killed with exit -9 after 500 s,
  and its fallback reader stops at rtl/ifs_fma.sv line 23. The netlist is
  proved equal to the synthesized one by ``equiv``, which passed.
- ``record``: runs/signoff.csv had no row, because the run was not made with
  ``--record``.

Slack passed at every mode and corner (setup +36.9 ps, hold +6.3 ps), as did
electrical, clocks, ir, drc on its sampled windows, lvs, gatesim, coverage
and mutants. Placement WNS before the clock tree is -76.8 ps, on lane
operand-select paths of 24 gate stages, against the -52 ps goal of the trial
netlist; repair after the tree closes it.
