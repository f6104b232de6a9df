Surviving mutants
=================

The mutant check on commit 1b2498a caught 26 of 30 drawn mutants and 17 of
20 in control logic, and left seven survivors. Each was read against the
RTL to find what it changes at the ports, and the bench was given a test
that the specification requires and the mutant breaks. Each test was seen
to fail with its mutation applied by hand to a scratch copy of the RTL.

===================  ==================================  ========================
survivor             mutation                            caught by
===================  ==================================  ========================
ifs_axi.sv:88        write-data flag toggles when idle   axi_regs, resets (split
                                                         address and data)
ifs_regs.sv:336      irq_pending stuck at 0              axi_regs, factor, resets
                                                         (irq checked at 0 and 1)
ifs_xin.sv:206       mask clear condition inverted       resets, drops, factor,
                                                         masks (idle input noise)
ifs_xin.sv:243       one tile-15 mask bit inverted       masks
ifs_lane.sv:674      lane 1 bus_have index bit stuck     links
ifs_lane.sv:123      lane 2 owned-column constant bit    not caught
ifs_stream.sv:521    issue stuck at 1 in held count      not caught
===================  ==================================  ========================

The last two change no output that the specification defines:

- ifs_lane.sv:123 gives lane 2 two or three own columns instead of zero or
  one at link counts of 5 or fewer. The extra work lands on rows and
  columns at n and above, which nothing reads, and every beat, step_done
  and AXI response is bit-identical over all ten runs. Only the latency
  moves by a few cycles (79 to 85), far inside the 600 and 3,800 cycle
  bounds, and the specification leaves the cycles between beats free.
- ifs_stream.sv:521 changes the held-word count only while the tail runs,
  when no operand read is left to gate, and the count is cleared at each
  block start. All ten runs are cycle-exact with the original.

The run with the new tests (bench, mutants and coverage at -j 4, 15
minutes) caught 28 of 30 and 20 of 20, with 99.16% of lines and 97.70% of
branches covered. The bench had these gaps, now closed: the latency bounds
and irq = 1 were printed but never checked, AXI writes always sent address
and data together, idle xin_data held the last beat, link counts 2 to 4, 7,
9 to 12, 14, 15 and 17 to 31 were never run, the base matrices were too
sparse for a stale operand to change a result, and eight tiles never had
all eight ports mapped. Mask entries of tiles other than 15 still have no
missing-entry test for most entries.

AXI orphan flag
---------------

The recorded sign-off of the frozen RTL left a third survivor, at
ifs_axi.sv:140, where the orphan flag takes core_reset_pending uninverted.
We added the case of both resets overlapping with an access in flight to
the ``resets`` run. A read or a write (a base-matrix entry or LINK_COUNT) is
handed to the core, and aresetn falls half a clk cycle after its handshake.
rst_n falls with it, and the resets end on the same edge, or rst_n ends
first, or aresetn ends first. Two more pairs let rst_n fall 6 or 7 cycles
later, so that the core's reset is first seen on the last edge of the
shortest AXI reset. The bench fails the run on any B or R between the lost
access and the next handshake, and the next access, raised before the
readies return, must get its own response and data. The readies are now
held at 0 until the synchronized core reset ends (10 cycles after rst_n
rises), where the bench used to stop checking two cycles after the rise.

On scratch copies of the RTL the new checks failed as they should: a slave
that keeps the request through the AXI reset and answers it afterwards
(``BENCH FAIL cycle 16909: bvalid 0 rvalid 1 rdata 00000000 for the access
lost in the resets``), an orphan flag that is never cleared (the first read
after the resets timed out), and a pending core reset that ends five cycles
early (``BENCH FAIL cycle 31: AXI ready while the core is in reset``, which
the old check passed).

The mutant still survives:

::

   PASS  bench        14 of 14 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 524 s
           note: survivor 108 (control): rtl/ifs_axi.sv:140: u_reset.core_reset_pending inverted in '~core_reset_pending', in the logic of u_axi.orphan

The flag's value reaches a port only when a request is still with the core
on the last edge of the AXI reset and the core's reset is first seen on
that same edge. The slowest reply of the core (a base or tile-block access)
reaches the slave on the fifth aclk edge after the handshake, and the AXI
reset's last edge is the sixth at the earliest, because the master lowers
its valids when aresetn falls, as AXI requires, and the pulse lasts at
least four cycles. rst_n cannot hold the reply back either, since the
core's reset is applied at least two aclk cycles after the slave first sees
it pending. In the runs with rst_n 6 and 7 cycles late, the reply came on
the fifth edge and the pending reset was seen on the sixth, so the request
had already left. An orphan flag that is never set also passes all ten
runs, so within the AXI reset rule and the four-cycle minimum the flag
changes no port of the block. The sign-off's proof may keep the valids up
into the reset, so it cannot set the mutant aside. Only the register unit
bench, whose window reply can be delayed at will, reaches the flag. We
leave the frozen RTL as it is.

================  =======================  =======================
figure            frozen RTL, a2ad1aa      bench of 653b571
================  =======================  =======================
mutants, all      28 of 30                 28 of 30 (93.3%)
mutants, control  19 of 20                 19 of 20 (95.0%)
survivors         ifs_stream.sv:629,       the same three
                  ifs_lane.sv:171,
                  ifs_axi.sv:140
bench runs        10 pass                  10 pass
================  =======================  =======================

The right-hand figures come from ``signoff run signoff/ifs.toml --only
bench,mutants -j 6`` on commit 653b571, whose RTL is that of a2ad1aa.
Coverage was not run.

Release 1.1
-----------

The clock gates of release 1.1 (commit a35f45f) changed ifs_sram.sv,
ifs_fma.sv and ifs_lane.sv. ``signoff run signoff/ifs.toml --only
mutants,coverage -j 8`` on commit 4561deb, with the locked twelve-run
bench, caught 28 of 30 mutants (93.3%) and 19 of 20 control mutants
(95.0%). The survivors are the same three as before (ifs_stream.sv:629,
ifs_lane.sv:171, ifs_axi.sv:140). Coverage was 99.27% of lines and 97.96%
of branches. No mutant of the default draw fell on a gate's enable, and the
other seeds were not drawn again. A mutant that holds a gate's enable at 1
would change power only, which the bench does not judge.

Assembly and lane survivors
---------------------------

The mutant check on the main branch at c74590b passed its bars and left
four new survivors beside the two old ones above. Yosys draws a mutant in
one unrolled copy of an expression, so a mutation applied to the whole
``for`` loop in the RTL is a stronger fault than the drawn one. We therefore
ran every case of tests/cases (all but the revision 2 ones) on the
sign-off's own mutant build, with ``+verbose`` and ``+signoff_mutant=N``,
and compared the printed beats, step_done pulses, AXI reads and writes and
latencies with the same build run without a mutant. We also built
hand-applied copies of the RTL.

===================  ===========================================  ==========================
survivor             mutation                                     caught by
===================  ===========================================  ==========================
ifs_assemble.sv:248  held slot ignores the send of the last       not caught, no change
                     cycle (pipe[0] term of held_busy at 0)
ifs_assemble.sv:105  row turn picks the higher row group          not caught, timing only
ifs_lane.sv:283      lane 1 context 0 opens on any block's        not caught, no change
                     first row
ifs_lane.sv:721      lane 1 vector bypass ignores to_vector       not caught, no change
===================  ===========================================  ==========================

- ifs_assemble.sv:248 is the copy for pipe[0] of the loop, found from the
  mutant's select line in the mutated netlist. No send is made in the cycle
  that sets a contribution aside, and while the slot is full no later
  contribution to its element is sent, so pipe[0] never matches the held
  element. The term is constant and the mutant is equivalent, but the
  proof did not finish. All 18 runs are cycle-exact with the original.
  With the term removed for all seven pipe stages, the lane's assertion
  that a delivery never waits fails in 13 of 18 runs, but the mutant check
  reads the RTL without assertions.
- ifs_assemble.sv:105 changes which row of a block takes the next turn.
  The order of the updates of each element does not depend on it, so every
  beat value and AXI response is unchanged and only the cycles move. The
  switch latency moves by up to 4 cycles either way (3,798 to 3,800 in
  latency_pairs, 3,788 to 3,792 in latency_rings, 3,793 to 3,789 in
  latency_gaps, 872 to 874 in coverage2), and the solve latency not at
  all. The specification leaves the cycles free within 3,800, so no test
  can require the original order. Inverted in all three copies of the
  loop, the mutation does break the bound (3,802 in latency_pairs, 3,804
  in latency_lanes and latency_rings).
- ifs_lane.sv:283 and ifs_lane.sv:721 left all 18 runs cycle-exact with
  the original. A scratch copy of the RTL with two ``$display`` probes
  showed why. The first mutant differs only while lane 1 context 0 is
  loading or assembling a block other than the one being assembled, and
  that never happened in any run. The second needs a non-vector result of
  lane 1 (whose tag row is 0) to finish while row 0 of its vector is
  pending. This happened 59 times over the runs, but only in 4 cycles of
  ``links`` was a sweep operation waiting on that row, and each time it
  also waited on its queue operand (``v_valid`` 0), so it did not issue.
  We did not prove that either mutant cannot reach a port.

Note that latency_elements fails its listed switch bound with or without
these mutants (3,830 cycles, 3,838 with ifs_assemble.sv:105).

No test was added for these four. The drawn ifs_assemble.sv:105 is the
only one seen to change anything at the ports, and only within the cycles
that the specification leaves free. The two lane mutants were not analysed
to the end, so a layout that reaches them may still exist.

``signoff run signoff/ifs.toml --only lock,design,bench,mutants,coverage
-j 4`` on this record's commit, whose RTL and cases are those of c74590b,
gave the figures below. The survivors are the same six.

::

   PASS  bench        16 of 16 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 570 s

================  ================
figure            value
================  ================
mutants, all      27 of 30 (90.0%)
mutants, control  17 of 20 (85.0%)
lines             99.36%
branches          98.07%
================  ================

Two senders
-----------

The assembler with two senders (run record "Abandons and step latencies",
section "Two senders") left neither assembly survivor of c74590b. The
mutant check of the recorded sign-offs of commit cad7ef3, and that of
``make ci`` on the same commit, caught 27 of 30 and 18 of 20 in control
logic, with five survivors:

===================  ===========================================  ==========================
survivor             mutation                                     caught by
===================  ===========================================  ==========================
ifs_stream.sv:620    issue stuck at 1 in the held count           not caught, no change
                     (ifs_stream.sv:629 before)
ifs_lane.sv:172      lane 2 owned-column constant bit             not caught, timing only
ifs_lane.sv:283      lane 1 context 0 opens on any block's        not caught, no change seen
                     first row
ifs_lane.sv:721      lane 1 vector bypass ignores to_vector       not caught, no change seen
ifs_fma.sv:106       bit 28 of b stuck at 0 in the FMA's zero     ``tiny_values``
                     test
===================  ===========================================  ==========================

The first four are the old ones, with the reasons given above. The fifth
makes an operand whose exponent field is 32 (2^-95 to 2^-94) count as a
zero, and no case had such a value. The case ``tiny_values`` (commit
70541fc) takes a pivot from a tile entry in that range and a right-hand
side from one voltage in it. With the mutation applied by hand to a scratch
copy of the RTL, it fails at its first solve, with PIVOT_ERROR where
currents are due.

``make ci`` on a clean checkout of commit c81b70e, which adds the case to
the second bench set, left four survivors (ifs_stream.sv:620,
ifs_lane.sv:172, ifs_lane.sv:283 and ifs_lane.sv:721), so 28 of 30 were
caught and 18 of 20 in control logic. The command notes that the twelve
locked runs alone catch 27 of 30 (90.0%) and 18 of 20 (90.0%), which is
the figure that binds at a release. Lines were 99.4% and branches 98.1%.


Collect-phase contexts
----------------------

The lanes' contexts now start in every step's collect phase, and the
sequencer releases them when no factor follows (commit 8a6cdb3). Four hand
mutations of that release, each run against every case on a scratch copy
of the RTL, were all caught, each by a hang of the next switching step:

===========================================  ===================================================
mutation in ifs_seq.sv                       failing cases
===========================================  ===================================================
no release on a step with no solution        ``collect_abandons``, ``coverage2``, ``drops``,
                                             ``factor``, ``masks``, ``resets``
no release on an overrun in the collect      ``collect_abandons``
phase
no release on a disable in the collect       ``collect_abandons``
phase
no release on a step whose factor is         fourteen cases, ``banks`` and the workload among
current                                      them
===========================================  ===================================================

The mutant check of the speed grade's judgement in the recorded sign-off of
commit cc2cc91, with ``latency_own_tiles`` and ``collect_abandons`` in the
second bench set, caught 28 of 30 and 18 of 20 in control logic. The
survivors are the four old ones, whose lines in ifs_lane.sv moved by two
(ifs_stream.sv:620, ifs_lane.sv:174, ifs_lane.sv:285 and ifs_lane.sv:723),
with the reasons given above. The twelve locked runs alone catch 27 of 30
and 18 of 20 (90.0%). Lines were 99.38% and branches 98.10%.


Contribution adder
------------------

``make test`` at commit fee2ac1, with the lanes' adders and one sender,
passed the mutant bars and left seven survivors in a new draw: three of 30
in all logic and four of 20 in control logic, so 27 of 30 and 16 of 20 were
caught, all by the twelve locked runs alone. Five are the old ones above
(ifs_stream.sv:620, ifs_lane.sv:174, ifs_lane.sv:286, ifs_lane.sv:723 and
ifs_axi.sv:140, the lane's lines moved by one). Two are new, and neither
can change an output:

- ifs_add.sv:106, bit 0 of the sum inverted as the condition of the
  leading-zero count. The count then differs only for a sum of 0 or 1. A
  sum of 0 gives a zero result whatever the count, and a sum of 1 cannot
  occur: with equal exponents both terms are multiples of 8, with
  exponents one apart multiples of 4, and further apart the difference is
  at least 2^25, while a zero operand leaves the other one's significand.
- ifs_assemble.sv:273, the held slot's row match inverted in a word's
  freedom. A hit of the held element in the held row stays blocked, since
  its word is busy with the pass before (the reason it was held) and the
  held contribution goes first once the word is free. Other rows' hits of
  the held column are blocked while the slot is full, which moves only the
  cycles.

Lines were 99.0% and branches 97.5%.
