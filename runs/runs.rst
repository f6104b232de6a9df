Runs
====

One row for each layout or sign-off run, all at 8 threads (sign-off at the
jobs given). Layout slack is the flow's own, setup at SS and hold at FF
after the stage named, with parasitics estimated before routing and
extracted after it. Sign-off rows give the command's own figures. Overflow
counts global-route edges over their real capacity. Cells count standard
cells with the clock tree and repair buffers, fill and taps left out.

===================  =========  ==============  ========  ========  =========  ========  ===  =======  ==========
run                  commit     stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cells    cell area
===================  =========  ==============  ========  ========  =========  ========  ===  =======  ==========
trial netlist        earlier    routed, GDS     +16.8     0         +7.0       0         0    121,901  19,316 um2
voltage-flag fix     45691a1    placed          -76.8     n/a       n/a        n/a       n/a  n/a      n/a
voltage-flag fix     45691a1    routed, GDS     +24.2     0         +6.2       0         0    113,734  18,693 um2
first sign-off       45691a1    whole, FAIL     +36.9     0         +6.3       0         0    113,734  18,693 um2
operation fields     51fedc8    placed          -16.1     n/a       n/a        n/a       n/a  97,713   n/a
operation fields     51fedc8    routed, GDS     +18.0     0         +6.0       0         0    n/a      n/a
north row flush      b69dbba    routed, GDS     +22.3     0         +1.3       0         0    117,910  19,183 um2
index tables         a2ad1aa    placed          -0.05     -0.05     n/a        n/a       n/a  97,785   n/a
index tables         a2ad1aa    routed, GDS     +33.9     0         +2.2       0         0    119,353  19,372 um2
recorded sign-off    a2ad1aa    whole, FAIL     +43.0     0         +2.5       0         0    119,353  19,372 um2
confirming sign-off  a2ad1aa    whole, PASS     +43.0     0         +2.5       0         0    119,353  19,372 um2
fast-first repair    d317e65    routed, GDS     +34.8     0         +4.8       0         0    118,510  19,343 um2
base slack check     d317e65    slack, PASS     +46.9     0         +4.4       0         0    118,510  19,343 um2
ECO round            cec0dcc    routed, GDS     +34.8     0         +5.9       n/a       0    120,591  19,503 um2
ECO first check      cec0dcc    slew, FAIL      n/a       n/a       n/a        n/a       n/a  120,591  19,503 um2
ECO round, scan_en   2703378    routed, GDS     +34.8     0         +5.9       n/a       0    120,602  19,505 um2
ECO check            2703378    three, PASS     +46.9     0         +5.9       n/a       0    120,602  19,505 um2
base sign-off        e1fc71d    whole, PASS     +46.9     0         +4.4       0         0    118,510  19,343 um2
ECO sign-off         e1fc71d    whole, PASS     +46.9     0         +5.9       n/a       0    120,602  19,504 um2
base release         0634756    release, PASS   +46.9     0         +4.4       0         0    118,510  19,343 um2
ECO release          bdf9f27    release, PASS   +46.9     0         +5.9       n/a       0    120,602  19,504 um2
bank gates, ICGx1    a35f45f    placed          -53.4     -1,745.5  n/a        n/a       n/a  97,009   n/a
bank gates, ICGx1    a35f45f    tree, repaired  +8.2      0         +5.1       n/a       n/a  n/a      n/a
bank gates, ICGx4    023735d    tree, repaired  +30.9     0         +5.1       n/a       n/a  116,010  19,121 um2
bank gates           023735d    routed, GDS     +21.0     0         +6.3       0         0    117,962  19,266 um2
base sign-off try    4561deb    whole, killed   +31.8     0         +6.2       0         0    117,962  19,266 um2
ECO round, misses    4561deb    routed, GDS     +21.0     0         +3.1       n/a       0    117,973  19,267 um2
ECO check            4561deb    three, PASS     +31.8     0         +2.2       n/a       0    117,973  19,267 um2
base sign-off 1.1    4561deb    whole, PASS     +31.8     0         +6.2       0         0    117,962  19,266 um2
ECO sign-off 1.1     4561deb    whole, PASS     +31.8     0         +2.2       n/a       0    117,973  19,267 um2
base release 1.1     2c04420    release, PASS   +31.8     0         +6.2       0         0    117,962  19,266 um2
ECO release 1.1      259e883    release, PASS   +31.8     0         +2.2       n/a       0    117,973  19,267 um2
grade trial 1        work tree  placed          -36.2     -720      n/a        n/a       n/a  98,679   n/a
grade trial 2        work tree  routed, GDS     -34.9     -914.5    +2.1       0         0    128,421  20,053 um2
grade trial 3        work tree  three, FAIL     +3.0      0         -1.7       0         0    n/a      n/a
grade trial 5        work tree  routed, GDS     +22.4     0         +2.0       0         0    129,774  20,108 um2
base trial 5         work tree  routed, GDS     +25.1     0         +0.1       0         0    118,428  19,329 um2
grade trial 7        work tree  three, FAIL     +19.4     0         +1.2       0         0    128,878  20,033 um2
base trial 7         work tree  three, PASS     +35.6     0         +1.3       0         0    117,815  19,284 um2
grade trial 9        work tree  routed, GDS     +7.6      0         +1.1       0         0    128,848  20,031 um2
base trial 9         work tree  routed, GDS     +29.7     0         +1.4       0         0    117,851  19,251 um2
base first 1.2       d58a40b    whole, FAIL     +29.7     0         +1.4       0         0    117,851  19,251 um2
grade first 1.2      d58a40b    whole, PASS     +7.6      0         +1.1       0         0    128,848  20,031 um2
ECO first 1.2        d58a40b    whole, PASS     +29.7     0         +3.0       n/a       0    117,948  19,259 um2
grade sign-off 1.2   b8f581b    whole, PASS     +7.6      0         +1.1       0         0    128,848  20,031 um2
base sign-off 1.2    b8f581b    whole, PASS     +29.7     0         +1.4       0         0    117,851  19,251 um2
ECO sign-off 1.2     b8f581b    whole, PASS     +29.7     0         +3.0       n/a       0    117,948  19,259 um2
grade release 1.2    b8f581b    release, PASS   +7.6      0         +1.1       0         0    128,848  20,031 um2
base release 1.2     b8f581b    release, PASS   +29.7     0         +1.4       0         0    117,851  19,251 um2
ECO release 1.2      b8f581b    release, PASS   +29.7     0         +3.0       n/a       0    117,948  19,259 um2
fabric base trial    work tree  routed, GDS     +25.2     0         +3.2       n/a       0    117,903  19,329 um2
metal-fix trial      18cf4c6    three, PASS     n/a       n/a       n/a        n/a       0    n/a      n/a
extracted hold       6f35ab4    routed          n/a       n/a       +5.6       n/a       0    n/a      n/a
grade slew repair    6a63d71    routed, GDS     +7.4      0         +5.1       0         0    131,360  20,433 um2
grade sign-off 1.3   6a63d71    whole, PASS     +9.9      0         +5.1       0         0    131,360  20,433 um2
base sign-off 1.3    6a63d71    whole, PASS     +25.2     0         +5.6       0         0    117,907  19,329 um2
ECO sign-off 1.3     6a63d71    whole, PASS     +25.2     0         +2.0       n/a       0    117,950  19,333 um2
metal sign-off 1.3   6a63d71    whole, PASS     +25.2     0         +2.0       n/a       0    117,950  19,333 um2
metal release 1.3    6d7c7d3    release, PASS   +25.2     0         +2.0       n/a       0    117,950  19,333 um2
base release 1.3     6d7c7d3    release, PASS   +25.2     0         +5.6       0         0    117,907  19,329 um2
ECO release 1.3      6d7c7d3    release, PASS   +25.2     0         +2.0       n/a       0    117,950  19,333 um2
grade trial 1.4      work tree  routed, FAIL    n/a       n/a       n/a        0         0    n/a      n/a
grade trial 1.4 b    work tree  routed, GDS     n/a       n/a       n/a        0         0    n/a      n/a
base trial 1.4 c     work tree  routed, FAIL    +29.3     0         +5.2       0         0    n/a      n/a
grade trial 1.4 c    work tree  routed, GDS     +11.2     0         +5.3       0         0    n/a      n/a
grade sign-off 1.4   c74590b    whole, PASS     +6.5      0         +5.0       0         0    129,937  20,116 um2
base sign-off 1.4    c74590b    whole, FAIL     +26.9     0         +5.4       0         0    119,467  19,379 um2
ECO sign-off 1.4     c74590b    whole, FAIL     +26.9     0         +2.1       n/a       0    119,517  19,383 um2
metal sign-off 1.4   99a7907    whole, FAIL     +26.9     0         +2.1       n/a       0    119,517  19,383 um2
grade sign-off 1.4b  cad7ef3    whole, FAIL     +2.8      0         +5.1       0         0    134,162  20,741 um2
base sign-off 1.4b   cad7ef3    whole, FAIL     +6.2      0         +5.0       0         0    121,820  19,685 um2
ECO sign-off 1.4b    cad7ef3    whole, FAIL     +3.2      0         +0.7       n/a       0    121,884  19,691 um2
metal sign-off 1.4b  cad7ef3    whole, FAIL     +3.2      0         +0.7       n/a       0    121,884  19,691 um2
grade sign-off 1.5   cc2cc91    whole, PASS     +4.9      0         +5.1       0         0    133,349  20,573 um2
base sign-off 1.5    cc2cc91    whole, OPEN     +22.4     0         +5.4       0         0    123,692  19,721 um2
ECO sign-off 1.5     cc2cc91    whole, OPEN     +22.4     0         +2.2       n/a       0    123,742  19,725 um2
metal sign-off 1.5   cc2cc91    stopped         n/a       n/a       n/a        n/a       n/a  123,742  19,725 um2
metal sign-off 1.5b  636877f    whole, OPEN     +22.4     0         +2.2       n/a       0    123,742  19,725 um2
base placed 1.6      bb4ac20    placed          -23.9     -153.1    n/a        n/a       n/a  105,085  n/a
base layout 1.6      bb4ac20    routed, GDS     +18.1     0         +5.1       0         0    126,882  20,410 um2
grade layout 1.6     bb4ac20    routed, GDS     +12.2     0         +5.1       0         0    139,498  21,460 um2
ECO round 1.6        bb4ac20    routed, GDS     +18.5     0         +1.4       n/a       0    126,955  20,417 um2
base sign-off 1.6    fee2ac1    whole, OPEN     +18.0     0         +5.1       0         0    126,882  20,410 um2
ECO sign-off 1.6     fee2ac1    whole, OPEN     +18.5     0         +1.4       n/a       0    126,955  20,417 um2
===================  =========  ==============  ========  ========  =========  ========  ===  =======  ==========

The rows of 1.4 come after the mends of the RTL (runs/step-faults.rst).
Grade trial 1.4 ran the whole flow in the working tree at four threads on
the RTL with the two sequencer mends: its spare check failed, because the
repair after the tree moved 113 cells off the supply rails that sag most,
spares and revision ties among them (farthest register 45 to 49 um from a
spare of each kind, tie pairs 23 to 37 um apart). Trial 1.4 b locked the
spares and ties after placement and passed the spare check (104) and the
floorplan check (172). Trial 1.4 c built the base and the grade at six
threads on the RTL with the assembly's second round: the base's spare check
failed on the aclk fix reach (95.8 um against 95 um), whose bound was then
derived from the aclk flops' own column (120 um). The sign-off rows of 1.4
are the recorded ``make signoff`` of a clean checkout of c74590b (build/ a
fresh link, the lock folder beside it, make -j3, each judgement alone at -j
8). The base failed one goal, its cell area (19,379 um2 against release
1.3's goal of 19,345 um2), and the ECO revision one too (19,383 against
19,352 um2); signoff/pending now lists both. The metal-fix revision
(judged on its stage run again at 99a7907) passed 27 checks, frozen among
them, failed the same goal, and its rtl check ended in an error because its
reader was killed for memory while a partial sign-off ran beside it.

The rows of 1.4b are the assembler with two senders (runs/step-faults.rst,
section "Two senders"), the recorded ``make signoff`` of a clean checkout
of cad7ef3 (build/ a fresh link, make -j3, each judgement alone at -j 8).
The four configurations were built in about 40 minutes, and each judgement
took 31 to 38 minutes. In all four the rtl check ended in an error: its
reader was killed for memory (exit -9) while the other checks ran at
eight jobs, with nothing else on the machine. The grade passed its 26 other
checks, the base 26 and the ECO and metal-fix revisions 27 each, [frozen]
among them, and the three 960 MHz revisions missed their listed cell-area
goals (OPEN). Every own check passed but the targets' check, whose version
of that commit did not yet read signoff/pending and failed the starting
utilization and the spare fabric's room on each. Run alone afterwards on
the same build, the grade's rtl check passed its 7 items in 1,829 s and
the base's in 1,736 s, and the grade's lock check passed. The rtl checks of
the ECO and metal-fix revisions were not run again.

The rows of 1.5 are the lanes' contexts allocated in the collect phase
(runs/step-faults.rst, section "Both ends on one tile"), the recorded
``make signoff`` of a clean checkout of cc2cc91 (build/ a fresh link, the
lock folder beside it, make -j3, each judgement alone at the Makefile's
three jobs). Three earlier starts of the same run, on commits aca8222,
8a6cdb3 and 483abd6, were stopped during the build because the RTL or the
case changed, and none of their results is kept. The build took about 25
minutes and each judgement about 90. The grade passed all 28 checks, its
rtl check among them. The base passed 27, and its cell-area goal, which
signoff/pending lists, reads OPEN. The ECO revision passed 28, [frozen]
among them, with the same goal OPEN. The metal-fix stage left three data
pins at 131 ps against 120 ps (runs/metal-fix.rst), and its judgement was
stopped before it ended. Every own check passed on the three judged, the
floorplan and targets checks with their two listed misses.

Row 1.5b is the metal-fix stage run again at commit 636877f, with a spare
buffer beside the hold term's gate, on the same build (``make metal`` in
the same clean checkout, moved forward to that commit, then ``make
signoff-metal SIGNOFF_FLAGS=--record`` at three jobs, with no other
judgement beside it, about 85 minutes). It passed 28 checks, [frozen]
among them, with the listed cell-area goal OPEN, and every own check passed
(runs/metal-fix.rst, section "Buffer on the hold term"). runs/signoff.csv
holds the figures of the grade, the base and the ECO revision from the
recorded run and those of the metal-fix revision from this judgement.

The rows of 1.6 are the lanes' contribution adders with one sender
(runs/step-faults.rst, section "Contributions on an adder"). A clean
checkout of bb4ac20 (build/ a fresh link, the lock folder beside it) built
the base and the speed grade side by side at eight threads each, then the
ECO round and the metal-fix stage on the base, in about 40 minutes in all.
The base's placement read -23.9 ps, on paths from a lane's pending-word
flags through the issue pick into the FMA's operand registers, and the
repair after the tree left +23.7 ps. Both routed with no overflow and no DRC
violation. The ECO round added 73 cells, resized 61 and moved 14
(build/ifs_eco/reports/eco_changes.txt), and the metal-fix stage took three
spares (a buffer 13.4 um, an inverter 10.0 um and a NAND2 8.2 um from the
logic) and rerouted 13 nets with no DRC violation. The checkout was then
moved forward to fee2ac1, which changes only the schedule model and the
text of signoff/pending, and ``make signoff-base SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` judged the base alone in about 130 minutes: 27 checks
passed, rtl among them, and the listed cell-area goal reads OPEN. Every own
check passed. ``make signoff-eco`` with the same flags then judged the ECO
revision alone in about 120 minutes: 28 checks passed, [frozen] and rtl
among them, and its listed cell-area goal reads OPEN; every own check
passed. Its worst hold, +1.4 ps at FF against 10 ps of uncertainty, is a
scan link from the incidence table into the drain's pending flags. The speed grade and the metal-fix revision were not
judged by the command; their own checks, run on the same build as their
sign-off targets run them, passed.

Placed rows give the synthesized cell count. The first routed run of
51fedc8 failed the floorplan check, and its counts were not kept. The ECO
rows give hold against the revision's 10 ps uncertainty. Their route is
incremental, so no overflow figure of their own is kept. The check rows are
partial sign-offs (--only): slack and electrical for the base, and the three
checks frozen, electrical and slack for the revision. The revision's first check passed
frozen and slack and failed slew at SS (270 pins of the scan enable's tree
over 120 ps, up to 144.3 ps), and its figures were not kept. The second
passed all three: 6 cells moved, data slew 111.0 ps at SS, hold +5.9 ps at
FF against 10 ps of uncertainty. The two sign-off rows are the recorded
``make signoff`` of a clean checkout, which built and judged both revisions
in one run. The release rows are ``signoff run --release`` of each
revision in the working tree, on the same bit-identical build, which also
compared the lock and the record. The base's took 4,266 s and passed 29
checks, the ECO revision's 5,296 s and 30, its [frozen] table among them.

The bank-gate rows are release 1.1's. The ICGx1 rows kept the wrapper's
gate cell at the banks, whose 174 ps into the bank's clock pin pushed the
banks' clock 490 ps after the root and hold repair to 3,604 buffers; the
flow then gave the gates ICGx4 (run record "Power recovery"). The placed
WNS of the new RTL is on the assembly unit's current row into lane 0's
operand registers, and repair after the tree closes it. The whole base
sign-off of 4561deb in the working tree was killed for memory after its
checks through drc had passed, because a partial sign-off of the revision
ran beside it. Its base layout is bit-identical to the clean checkout's.
The global router's 52 edges over the adjusted capacity all have free
tracks (63 in release 1.0), so the overflow column stays 0.

The two sign-off rows of 1.1 are the recorded ``make signoff`` of a clean
checkout of 4561deb (build/ a fresh link, the lock folder beside it, -j 8,
10,050 s), the first whole run with the twelve-run bench. Both ended
SIGNOFF PASS (28 and 29 checks), lock and goals among them, and every own
check passed; runs/signoff.csv is its record. Power was 50.34 mW in both.
The release rows of 1.1 are ``signoff run --release -j 8`` of each
revision in the working tree, one after the other, on that clean run's
build. Their commits differ from 4561deb only in documents and run
records. The base's took 4,946 s and passed 29 checks, the revision's
5,093 s and 30, lock, goals and record among them. Each run's largest
resident size was 22.6 and 23.8 GB. Power was 50.344 and 50.345 mW.

The trial rows are the speed grade's and the rebuilt base's runs in the
working tree between commits 6677b12 and 9d2c510, at 6 to 8 threads (trial
9 at 8), with the flow changes that the record "Speed grade: 1,056 MHz"
gives by number. Their routed rows are the flow's own figures, trial 9's
from the open timer's reports. Their check rows are ``--only
slack,clocks,electrical`` on the same layouts: trial 3 failed hold on one
scan link, and trials 5 and 7 failed the grade's slew at 120 ps (4 and 12
pins) while their slack and the base's checks passed. Trial 9's layouts are
bit-identical to those of the clean checkout's build at d58a40b.

The sign-off rows of 1.2 come from one clean checkout (build/ a fresh
link, the lock folder beside it) and its build. ``make signoff
SIGNOFF_FLAGS=--record`` built the three configurations at ca80697 in
33 minutes. The grade's floorplan check then failed on its own trace, which
stopped at a clock inverter on a scan link, and the run was resumed at
e524e2a with the fix, and again at d58a40b, whose Makefile wrote the
grade's design description; no layout stage ran again. Its judgements ran
two at a time at six jobs each, which the 47 GB machine does not hold: the
base's and the ECO revision's RTL-check readers were killed for memory, and
then the grade's whole run (the command's process had reached 15 GB). The
base's run ended with 27 checks passed and rtl failed, and every own check
of the three passed. The grade (48 minutes, -j 5) and the ECO revision
(41 minutes, -j 6) were then judged alone with ``make signoff-grade`` and
``make signoff-eco`` in the same checkout, each with --record: SIGNOFF PASS
with 28 and 29 checks, goals included, and their own checks passed. The
layouts are bit-identical to trial 9's (base and grade). The base's RTL check was
then rerun alone on the same build (``signoff run signoff/ifs.toml --only
rtl``, 26 minutes): PASS, 7 of 7 items.

The rows "first 1.2" are that run. The rows "sign-off 1.2" are a second
``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of b8f581b,
whose commits since d58a40b changed only documents and run records (build/
a fresh link, the lock folder beside it, make -j3). It built the three
configurations in 17 minutes, with layouts bit-identical to those of
d58a40b's build, and then judged them one after the other, each alone at
-j 6: the command took 2,931 s on the grade, 2,627 s on the base and
2,720 s on the ECO revision, and the own checks a few minutes after each.
The whole run took 9,546 s and ended "make signoff: every check passed",
with SIGNOFF PASS for each (28, 28 and 29 checks, lock and goals among
them) and every own check passed on each, the grade's drop-in check
included. Its record left runs/signoff.csv unchanged, since the figures
equal those of d58a40b's build. Its check lines are in
runs/signoff-pass.txt as of commit b8f581b.

The release rows of 1.2 are ``signoff run --release -j 8`` of each
configuration in that clean checkout, on its build, one after the other
and with no other run beside them: the grade in 2,445 s with 29 checks, the
base in 2,373 s with 29 and the ECO revision in 2,077 s with 30, lock,
goals and record among them, and the revision's [frozen] table. The
machine's memory in use peaked at 40.0 GB while they ran (47 GB in all).

CI, as .ci/run in a clean clone with an empty HOME: 1,328 s with the steps
in sequence (commit a2ad1aa, a quiet machine), 1,178 s with make -j2 ci
(commit cec0dcc) and 700 s with make -j3 ci (commit e1fc71d), both while a
whole sign-off or other layout runs kept the machine's load near 12. With the twelve
bench runs, 744 s with make -j3 ci (commit 0e83759) while a mutant draw
ran beside it, 765 s (commit 4561deb) while the clean make signoff ran
beside it, and 1,015 s (commit 36fc31d) with an empty environment apart
from PATH and HOME, while two DRC draws ran beside it. At commit 30ba151 (release
1.2's flow, with the speed grade's placement, early checks and floorplan
check added to make ci), 632 s in a clean clone with an empty environment
apart from PATH and HOME, while the ECO revision's whole sign-off ran
beside it. At commit 7c05133 (release 1.2 declared), 673 s in a clean
clone with an empty environment apart from PATH and HOME, while two DRC
draws of the grade ran beside it.

Records:

- first-signoff.rst: the first whole sign-off and its two misses.
- operation-fields.rst: the lane issue path and the registered operation.
- north-row.rst: the north banks one pin-grid step below the core edge.
- rtl-reader.rst: the RTL check's reader out of memory, and the index tables.
- mutants.rst: the seven surviving mutants and the tests that followed.
- freeze-signoff.rst: the recorded whole sign-off of the frozen RTL.
- signoff-pass.txt: the check lines of release 1.3's clean-checkout make
  signoff of the four configurations. Earlier releases' lines are in the
  file's history.
- metal-fix.rst: the metal-fix revision's stage, changes, touched paths and
  sign-off.
- worst-paths.rst: the five worst setup and hold paths of each release's
  signed-off layouts.
- speed-grade.rst: the 1,056 MHz speed grade's runs, the flow's sessions by
  corner and the flow's view against the sign-off's.
- lane-placement.rst: where the lanes sit, and why, with measured figures.
- targets-check.rst: the targets' check and the inputs it was seen to fail on.
- fast-corner-hold.rst: hold repair with the fast corner linked first.
- eco-round.rst: the ECO round, its survey, changes, sign-off and figures.
- review-draws.rst: other draws of the DRC windows and of the mutants.
- power-recovery.rst: release 1.0's power by group, the banks' and FMA
  stages' clock gates, and the figures before and after.

The fabric base trial is the base with the spare fabric, routed by the flow
of release 1.2 in the working tree; its hold is the open timer's at FF, and
its overflow was not read. The metal-fix trial is the metal-fix stage on that
base's ECO revision, judged by ``signoff run --only frozen,equiv,structure``
(runs/metal-fix.rst). The extracted-hold row is the same base routed again
from its global routes with the new hold stage on the detailed routes'
extraction: the open timer's worst hold at FF after routing, before fill
and the final reports, which were not run. The grade slew-repair row is
the speed grade with the fabric, routed again from its global routes in
the working tree once the stage on the detailed routes' extraction also
repaired slew (commit 6a63d71). Before it the same layout had 10 data pins
over 120 ps at SS, worst 154.8 ps on a lane net that the router took 80 um
over the banks for a 14 um gap; the stage resized 4 cells and added 2
buffers, and the targets' check then read none over, worst 108.8 ps. Its
slack is the open timer's after the final reports.

The sign-off rows of 1.3 are one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` of a clean checkout of 6a63d71 (build/ a fresh link, the
lock folder beside it, make -j3, an empty environment apart from PATH,
HOME and the kit's two variables). It built the four configurations in about
31 minutes and judged them one after the other, each alone at -j 8: the
grade, the base, the ECO revision and the metal-fix revision, the command
taking 32 to 43 minutes on each. The whole run took 12,200 s and ended "make signoff: every check
passed", with SIGNOFF PASS for each (28, 28, 29 and 29 checks, lock and
goals among them, [frozen] for both revisions) and every own check passed
on each, the spare check and the grade's drop-in check included. The
machine's memory in use peaked at 41.1 GB (47 GB in all). The grade's
layout is bit-identical to the grade slew-repair row's. Its record is
runs/signoff.csv and its check lines are in runs/signoff-pass.txt. The
metal-fix stage in this run gave the same change and the same figures as
its first run (runs/metal-fix.rst). ``make views`` and ``make grade-views``
then wrote and checked the four configurations' views on the same build.

The release rows of 1.3 are ``signoff run --release -j 8`` of each
configuration in that clean checkout, moved on to commit 6d7c7d3, which
adds the run's record and changes no build input, on the same build, one
after the other and with no other run beside them: the metal-fix revision
in 2,318 s with 30 checks, the base in 2,470 s with 29 and the ECO
revision in 2,651 s with 30, lock, goals and record among them.
