Other draws of the sampled checks
=================================

Two checks of the sign-off sample their inputs. The DRC deck runs on 94 of
the die's 468 windows of 10 um, and the mutant check draws 30 mutants (20
in control logic) from the RTL. Both release runs used the default draw.
The command's ``--seed`` gives another draw, so after the release we ran
other draws on the same bit-identical build (commit 3be7469), each with
its own ``--out`` folder.

DRC
---

``signoff run signoff/NAME.toml --only drc --seed S -j 7`` (seed 2, two
runs side by side) and ``-j 6`` (seed 3), for the base and the ECO
revision:

========  ========  ================  ==========================  ========
revision  seed      windows           result                      time
========  ========  ================  ==========================  ========
base      default   94 of 468         PASS, 3 of 3 items          release
base      2         94 of 468         PASS, 3 of 3 items          1,271 s
base      3         94 of 468         PASS, 3 of 3 items          1,314 s
ECO       default   94 of 468         PASS, 3 of 3 items          release
ECO       2         94 of 468         PASS, 3 of 3 items          1,279 s
ECO       3         94 of 468         PASS, 3 of 3 items          1,302 s
========  ========  ================  ==========================  ========

The three draws of each revision judged at most 282 of the 468 windows,
since a window can come up in more than one draw. We did not count the
repeats. The other windows have not been checked by the deck.

::

   PASS  drc          3 of 3 items passed, 1279 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 83580 markers lie in 12 rules that stock blocks break too, and are not judged

Mutants
-------

``signoff run signoff/ifs.toml --only bench,mutants --seed 2 -j 3`` on the
frozen RTL failed the mutant bar:

::

   PASS  bench        14 of 14 items passed, 218 s
   FAIL  mutants      1 of 2 items passed, 1000 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

Six mutants survived this draw, five in the whole-design draw and one in
control logic:

=====================  =================================================
survivor               mutation
=====================  =================================================
ifs_fma.sv:41          one bit of lane 3's leading-zero count inverted
ifs_xin.sv:196         tile 1, port 5 taken as unmapped in the voltage
                       group
ifs_assemble.sv:125    an invalid link end taken as valid in assembly
ifs_fma.sv:221         lane 2's infinite-operand flag stuck at 0
ifs_lane.sv:945        one bit of lane 3's reciprocal tag inverted
ifs_incidence.sv:102   an old link's end index kept on an incidence
                       rewrite (control)
=====================  =================================================

A third draw (``--seed 3``, ``-j 4``) did worse:

::

   PASS  bench        14 of 14 items passed, 105 s
   FAIL  mutants      1 of 2 items passed, 885 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

=====================  =================================================
survivor               mutation
=====================  =================================================
ifs_fma.sv:40          lane 2's leading-zero count takes one half as
                       never empty
ifs_incidence.sv:71    one bit of a removed link end's index stuck at 1
ifs_stream.sv:572      row bound of lane 1's load check off by one
ifs_clock_gate.sv:12   one vector-word gate of lane 1 not forced on in
                       reset
ifs_recip.sv:77        bit 40 of the reciprocal's first addend inverted
ifs_fma.sv:221         lane 3's NaN-operand flag stuck at 0
ifs_xin.sv:243         tile 4, port 5 taken as unmapped in the full-block
                       test
ifs_xin.sv:243         one mask entry ignored in the full-block test
ifs_lane.sv:977        bit 3 of lane 1's bus tag write condition
                       inverted (control)
ifs_axi.sv:139         the core's pending reset ignored when a request
                       is raised (control)
=====================  =================================================

The default draw caught 28 of 30, so the bench measured about 83% over
the three draws together (75 of 90). No run showed a difference at the
ports for these mutations. Each was read against the RTL, and most point
at a gap in the testbench. The RTL stays as it is.

New tests
---------

Each new test was seen to fail with its mutation applied by hand to a
scratch copy of the RTL, while it ran as a case of its own, and passes on
the frozen RTL. The mutant check's own runs of the draws (below) confirm
the catches in the final runs. No existing case changed.

The sign-off's bench allows twelve runs at most, so the two cases written
for the draw with seed 2 share one run, ``rewrites_numbers``: the incidence
rewrites first, then both resets, then the number corners with their own
random draw. The banks keep their words through the resets, and the
reference model keeps them too. A third run, ``coverage2``, answers the
draw with seed 3.

The number corners (32 links in 2 x 2 coupled pairs, then 6 links) make the
forward update of rows 3, 11, 19 and 27 cancel so deeply that lane 3's
sums put their leading one at product bits 0 to 4 and at 15 higher
positions, where ordinary sums stay at bit 46 or above. Then they send
+inf and -inf voltages, so that lane 2 multiplies an infinity by a
reciprocal below 1.

- ifs_fma.sv:41 is caught: all 74 variants of the inverted bit (37 pairs,
  both inputs) failed on scratch copies, the drawn one with ``BENCH FAIL
  cycle 28042: beat 21072ac4c6934102dec8, line 1325 expects
  210727c1bf954102dec8``.
- ifs_fma.sv:221 (lane 2's infinity flag) is caught: lane 2 then reads an
  infinity as 2^128, and z(5) came out 0x7DF47CE0 instead of +inf
  (``BENCH FAIL cycle 30484``).

The rewrites (32 links) change the incidence table three times with the
solver disabled: one end per link with link 12 unmapped and tile 1 port 4
free, a second end for every link, then every link's first end removed
(entries cleared, or moved to another link without a clear), then more
ends cleared. Each phase runs a switching step and a solve, and one solve
sends tile 1's port 5 voltage alone, 200 cycles after the rest.

- ifs_xin.sv:196 is caught: tile 1's voltage group completes without port
  5, the solve starts early and uses the last step's voltage (``BENCH
  FAIL cycle 27405``).
- ifs_assemble.sv:125 is caught: the unused end slot of a one-ended link
  still points at tile 0, port 0 from reset, and rows with ends in tile 0
  pick up extra terms. The mutation failed for each of the 32 links on
  scratch copies.
- ifs_incidence.sv:102 is caught: the old link keeps the index of its
  removed first end. It failed for each of the 32 links.

ifs_lane.sv:945 (lane 3's reciprocal tag) still survives. The tag is read
only to tell whether the reciprocal of a pivot has arrived. The operand
itself comes from the reciprocal store, which does not use the tag. With
the mutation, bit 3 of slot 2's tag toggles each cycle, so a waiting
operation may wait one more cycle, and the toggled tag (the pivot plus or
minus 8) never names another slot-2 pivot. On a scratch copy all runs
passed with identical beats, and only latencies moved (the workload's
switching step by -12 cycles, links by at most +12 in 8 of 95 steps). The
specification leaves the cycles between beats free, so no test was added.

``coverage2`` maps every port of tiles 4 and 10 and sends 128 steps, each
with one entry of one block missing, which must end with no currents and
the no-solution event. It also loads a late base word in lane 1's second
context, and hands writes and a read to the core just before an AXI reset
alone.

- ifs_xin.sv:243, tile 4 port 5 taken as unmapped, is caught: a block
  without row or column 5 counted as full and the step solved (``BENCH
  FAIL line 3236: 1 expectations left after 48 cycles``).
- ifs_xin.sv:243, one mask entry ignored, is caught. The netlist shows the
  entry as tile 10, p = 0, q = 6, which the ``masks`` run never left out.
- ifs_stream.sv:572 is caught. With the bound of 3 in place of 2, lane 1's
  second context finishes loading without row 2 of a three-row block. A
  word is lost only when that row loads last and a result write holds its
  last slot, and a search over configurations found one (15 links, link 14
  alone with tile contributions, four switching steps 0 to 3 idle cycles
  apart). The factor then waits for the word forever (``BENCH FAIL line
  6111: 8 expectations left after 8000 cycles``).

Four of the draw's survivors were read against the RTL and left without a
test:

- ifs_clock_gate.sv:12 leaves lane 1's vector word 6 unclocked in reset.
  Every solve starts by writing +0 to every vector word, nothing reads the
  vector before that, and xout_data is 0 when it sends nothing. The
  ``resets``, ``workload`` and ``coverage2`` runs pass on a scratch copy.
- ifs_recip.sv:77 adds 2^40 to the 41-bit product sum in the first Newton
  step. Bit 40 is read only in the second step, where the seed's leading
  one already sets it, and the other steps read bits 30 and below. The
  mutant is equivalent, and the proof likely ran out of time on the
  multiplier.
- ifs_lane.sv:977 corrupts the tag of bus index 31 once index 32 is
  written. Index 31 is needed only in one backward step for n of 31 or
  less, and index 32 comes at least 7 cycles after the operations that
  wait for 31 have issued. A monitor on scratch copies found no case in
  ``links`` or in 8 trial configurations. This rests on timing and runs,
  not on a proof.
- ifs_axi.sv:139 drops the request at the slave's first AXI reset edge.
  The core takes a request within 1.5 aclk cycles of the handshake, and
  the first reset edge comes at least 2 aclk cycles after it, so the
  access completes in the core either way. ``coverage2`` now checks writes
  and a read in flight across an AXI reset alone, and passes on a scratch
  copy with the mutation.

The draw's other survivors, ifs_fma.sv:40 (lane 2's leading-zero count),
ifs_fma.sv:221 (lane 3's NaN flag) and ifs_incidence.sv:71 (a removed
end's index bit), have no test of their own. The number corners' NaN
results catch the second.

After the tests
---------------

All three draws again, on commit 61afb23 (twelve runs), side by side at
``-j 5`` each: ``signoff run signoff/ifs.toml --only bench,mutants,coverage
-j 5`` for the default draw and ``--only bench,mutants --seed S -j 5`` for
the others.

=======  ====================  ====================  =========================
draw     before, whole design  after, whole design   after, control
=======  ====================  ====================  =========================
default  28 of 30              28 of 30 (93.3%)      19 of 20 (95%)
seed 2   25 of 30              28 of 30 (93.3%)      20 of 20 (100%)
seed 3   22 of 30              26 of 30 (86.7%)      18 of 20 (90%)
=======  ====================  ====================  =========================

::

   PASS  coverage     3 of 3 items passed, 83 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 652 s

Coverage rose from 99.16% to 99.38% of lines and from 97.67% to 98.11%
of branches. The bench's twelve runs take 19.4 s together
(tests/run_bench.sh).

Survivors left in the three draws:

- default: ifs_stream.sv:629, ifs_lane.sv:171 and ifs_axi.sv:140, as in
  runs/mutants.rst.
- seed 2: ifs_lane.sv:945, read above, and ifs_stream.sv:471 (lane 0's
  second stream, a slot's part field left stuck in place of IDLE). The
  first run of this draw proved the second one equivalent, and the later
  runs did not decide it within the proof's time limit, so its verdict
  depends on the machine's load. It was not read further.
- seed 3: ifs_fma.sv:40, ifs_incidence.sv:71, ifs_clock_gate.sv:12,
  ifs_recip.sv:77, ifs_lane.sv:977 and ifs_axi.sv:139. The last four are
  read above. The first two get tests below.

Last two survivors
------------------

``coverage2`` gained a last part, after both resets, so that the bench
keeps its twelve runs. The lines before it are unchanged.

- ifs_incidence.sv:71 forces index bit 6 of link 14's second end slot to
  1 (tiles 8 to 15) where a removal reads it. The rewrites above removed
  only first ends whose second ends were on tiles 8 to 11, where the bit
  is 1 anyway. The new part joins tile 1 port 6 to tile 5 port 2 on link
  14, then rewrites the first end with the other sign, clears it, and
  moves another port onto link 14 and away to link 13, each followed by
  a switching step and a solve. On a scratch copy: ``BENCH FAIL cycle
  23303: beat 210343a11d8cc227fcb6, line 6585 expects
  21034390b701c2000e10``.
- ifs_fma.sv:40 takes one pair of lane 2's leading-zero tree as never
  empty. Lane 2's forward rows are 5, 13, 21 and 29, and five solves put
  their sums' leading one at bits 0 to 70 in steps that give every pair
  of levels 1 to 6 a case with an empty upper half. Deep cancellation
  gives the low bits, and a voltage far above the product the high ones.
  All 36 reachable pairs failed on scratch copies (for example level 6,
  index 0: ``BENCH FAIL cycle 50702``).

The voltage search of this part can fail for other random draws (``no
voltages for position 1`` in one scratch layout), so a change to the
case's draws may need another seed. The committed case builds and passes.

``signoff run signoff/ifs.toml --only bench,mutants --seed 3 -j 6`` on
commit 0e83759:

::

   PASS  bench        16 of 16 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 506 s

It caught 28 of 30 (93.3%) and 18 of 20 in control logic. The survivors
are the four read above as unreachable or equivalent.

The three draws on commit 0e83759, the default one from a clean-clone run
of the CI script (744 s in all):

=======  ====================  ==================  ================
draw     whole design          control             survivors
=======  ====================  ==================  ================
default  28 of 30 (93.3%)      19 of 20 (95%)      as in mutants.rst
seed 2   29 of 30 (96.7%)      20 of 20 (100%)     ifs_lane.sv:945
seed 3   28 of 30 (93.3%)      18 of 20 (90%)      the four above
=======  ====================  ==================  ================

In this run of seed 2 the proof settled ifs_stream.sv:471 as equivalent
again. Coverage stays at 99.38% of lines and 98.11% of branches, and the
twelve runs took 22.0 s together in the CI run.


Release 1.1's RTL
-----------------

The draws with seeds 2 and 3 again, on the RTL of commit a35f45f (the
banks' and FMA stages' clock gates) with the locked bench, at commit
2c04420: ``signoff run signoff/ifs.toml --only bench,mutants --seed S -j 3``,
each with its own ``--out``, one after the other beside the base's release
run.

=======  ====================  ==================  =========
draw     whole design          control             time
=======  ====================  ==================  =========
default  28 of 30 (93.3%)      19 of 20 (95%)      recorded run
seed 2   28 of 30 (93.3%)      20 of 20 (100%)     855 s
seed 3   28 of 30 (93.3%)      18 of 20 (90%)      974 s
=======  ====================  ==================  =========

::

   PASS  bench        16 of 16 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 855 s
           note: survivor 30 (all): rtl/ifs_stream.sv:471: ... part[0] stuck at 0 in 'after[take].part = IDLE;'
           note: survivor 32 (all): rtl/ifs_lane.sv:946: bit 13 of the value after 'if (recip_valid) begin' inverted

   PASS  bench        16 of 16 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 974 s
           note: survivor 12 (all): rtl/ifs_clock_gate.sv:12: ... force_on stuck at 0 in 'enable | force_on'
           note: survivor 14 (all): rtl/ifs_recip.sv:77: bit 40 of '{41{valid[1]}} & {10'd0, error, 4'd0}' inverted
           note: survivor 93 (control): rtl/ifs_lane.sv:978: bit 3 of 'bus_tag[bus_index[1:0]] <= bus_index' inverted
           note: survivor 103 (control): rtl/ifs_axi.sv:139: '~core_reset_pending' stuck at 0

Every survivor is one read above. The lane's statements moved down one
line when the FMA gained its scan_en port, so ifs_lane.sv:945 and :977 are
now :946 and :978. Seed 2 left ifs_stream.sv:471 undecided this time, as
the earlier runs under load did. Neither draw took a mutant of the new
gates' enables in ifs_sram.sv or ifs_fma.sv, apart from a bank's scan_en
term, which the check set aside by its scan-mode rule (mutants.csv of seed
2, number 17). The bench is locked, so
no test was added, and the survivors stay listed with the reasons above.

The DRC draws on release 1.1's layouts, on the build of the recorded run of
commit 4561deb after both release runs: ``signoff run signoff/NAME.toml
--only drc --seed S -j 6``, the two revisions side by side:

========  ========  ================  ==========================  ========
revision  seed      windows           result                      time
========  ========  ================  ==========================  ========
base      default   94 of 468         PASS, 3 of 3 items          release
base      2         94 of 468         PASS, 3 of 3 items          1,650 s
base      3         94 of 468         PASS, 3 of 3 items          1,546 s
ECO       default   94 of 468         PASS, 3 of 3 items          release
ECO       2         94 of 468         PASS, 3 of 3 items          1,667 s
ECO       3         94 of 468         PASS, 3 of 3 items          1,539 s
========  ========  ================  ==========================  ========

As before, the three draws judged at most 282 of the 468 windows of each
revision, and the rest were not checked by the deck.

The survivor at ifs_stream.sv:471
---------------------------------

We ran the draw with seed 2 once more on the working tree of commit
6677b12, whose RTL and bench are those of release 1.1, with ``signoff run
signoff/ifs.toml --only mutants --seed 2 -j 4`` and an ``--out`` folder
outside the checkout. This time the proof settled the mutant as
equivalent, and its row of mutants.csv gives the change in full:

::

   PASS  mutants      2 of 2 items passed, 486 s
           note: survivor 32 (all): rtl/ifs_lane.sv:946: bit 13 of the value after 'if (recip_valid) begin' inverted ...

   30,all,equivalent,,"rtl/ifs_stream.sv:471: u_solver.g_lane[0].u_lane.g_stream[1].u_stream.part[0]
   stuck at 0 in 'after[take].part = IDLE;', in the logic of u_solver.g_lane[0].u_lane.g_stream[1].u_stream.after
   (Yosys's $mux, pin A, bit 0 of 4)"

The draw caught 29 of 30 (96.7%) and 20 of 20 in control logic.

The mutated cell is the multiplexer of ``if (store_done)`` in lane 0's
second context. Its pin A carries the current part, which is kept while
stores are outstanding. The for loop over ``take`` gives two such cells in
each context, and in the check's own netlist the mutated one drives bit 70
of ``after``, which is ``after[1].part[0]``. Only the state taken when the
context issues is changed, and ``after[0]`` is untouched. While the context
is in STORE (4'b1011) with ``store_done`` low, ``after[1].part`` reads
SCALE_NEXT (4'b1010) instead of STORE. In every other cycle both cells
agree.

The mutant changes no output of the block from any state, reachable or
not, because a context never issues in STORE:

- ``after[1]`` and ``offer[1]`` are read only where the registers load
  ``after[issue]`` and ``offer[issue]`` (ifs_stream.sv lines 494 and 495).
- The mutated value reaches ``after[1].part`` only when ``part`` is STORE
  and neither ``rst``, ``clear`` nor ``start`` is high (lines 453 to 471).
- ``running`` is low whenever ``part`` is STORE (line 514).
- The lane's ``issue`` to the context is ``pick_stream[c]`` (ifs_lane.sv
  line 745), which is set only when ``ready[c]`` is high (lines 737 to
  740), and ``ready[c]`` needs ``s_running[c]`` (line 695).

So the registers load ``after[0]`` in every cycle where the two versions
differ, and every register, beat, step_done, AXI response, irq and counter
stays the same. The verdict rests on these lines and not on the proof,
whose outcome has varied with the machine's load.

We also simulated scratch copies of the RTL outside the checkout, with the
bench built and run as tests/run_bench.sh does. Each copy printed a digest
of every output port at every clk and aclk edge, and a monitor counted the
cycles of each context in STORE.

=============================================  ==============================
copy                                           bench runs
=============================================  ==============================
frozen RTL                                     12 pass
drawn mutant (``after[1]``, lane 0 context 1)  12 pass, port digests equal to
                                               the frozen RTL's in all 12
same bit in ``after[0]``                       11 fail, ``axi_regs`` passes
=============================================  ==============================

Over the twelve runs lane 0's second context spent 3,540 cycles in STORE,
3,362 of them with ``store_done`` low, where the mutated value differs. No
context issued in any of the 32,080 STORE cycles of the eight contexts. The
copy with the bit in ``after[0]`` leaves STORE for SCALE_NEXT with stores
outstanding, and the runs that factor fail (``BENCH FAIL line 1405: 50
expectations left after 8000 cycles`` in ``links``, and the solver's
assertion at ifs_solver.sv line 314 in ``partial``). ``axi_regs`` never
factors. The bench therefore reaches the cycles in question, and the
survivor is equivalent and not a gap in the bench.

We read the Steps, Latency and Results sections of the interface
specification and the Schedule section of the plan, which the argument
does not need, because no register changes. We did not run the netlist
simulations or coverage, and did not repeat the default draw or the draw
with seed 3.

Release 1.2, the speed grade's DRC
----------------------------------

The grade is a new layout, so after its release run we ran two other DRC
draws on the same build (the recorded clean checkout of b8f581b), side by
side at -j 4 each: ``signoff run signoff/ifs_1056.toml --only drc --seed S
-j 4`` with seeds 2 and 3, each with its own ``--out`` folder.

========  ========  ================  ==========================  ========
config    seed      windows           result                      time
========  ========  ================  ==========================  ========
grade     default   94 of 468         PASS, 3 of 3 items          release
grade     2         94 of 468         PASS, 3 of 3 items          1,070 s
grade     3         94 of 468         PASS, 3 of 3 items          1,036 s
========  ========  ================  ==========================  ========

::

   PASS  drc          3 of 3 items passed, 1070 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 82248 markers lie in 12 rules that stock blocks break too, and are not judged

As for the 960 MHz revisions, the three draws judged at most 282 of the
468 windows, the repeats were not counted, and the other windows have not
been checked by the deck. The base and the ECO revision of release 1.2 had
only their default draws.
