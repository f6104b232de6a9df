First whole sign-off
====================

The routed design of commit 45691a1 (RTL with the voltage-flag fix) went
through one whole ``signoff run`` at -j 4. It ended SIGNOFF FAIL with 27
checks passed and two failed:

- ``rtl``: the check's own RTL reader was killed with exit -9 after 500 s,
  and its fallback reader stops at rtl/ifs_fma.sv line 23. The netlist was
  proved equal to the synthesized one by ``make equiv``.
- ``record``: runs/signoff.csv had no row, because the run was not made with
  ``--record``.

Slack passed at every mode and corner (setup +36.9 ps, hold +6.3 ps), as did
electrical, clocks, ir, drc, lvs, gatesim, coverage and mutants (26 of 30,
17 of 20). Placement WNS before the clock tree was -76.8 ps, on lane
operand-select paths, against the -52 ps goal of the trial netlist. The
reader's memory is taken up in the record of the frozen RTL's run, and the
placement miss in the record of the operation fields.
