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
the three draws together (75 of 90). Each survivor points at a gap in the
testbench, since no run shows a difference at the ports for these
mutations. The RTL stays as it is. Tests for them follow below as they
are written.
