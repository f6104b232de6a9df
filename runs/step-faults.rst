Abandons and step latencies
===========================

Four faults of the RTL were found at the ports against the interface note
and the requirements: an abandoned factor could write into the factor in
use, a step_start or disable in a drain's last cycles gave both outcomes at
once, and legal layouts missed both latency bounds. Each now has a test of
its own on the project's benches, seen to fail on the RTL before its mend
(commit 9787ef5) and to pass after it. The figures below are from
``bash tests/run_bench.sh`` and ``bash tests/unit/step_end.sh`` on RTL; the
per-step figures of failing runs come from a copy of the bench with its
budgets raised, kept outside the project.

Abandoned factor
----------------

The sequencer chose the factor set from its phase, and the phase left
FACTOR at the same edge that registered ``clear``. A lane's bank request is
registered, so a store granted in the cycle before an overrun or a disable
was presented one cycle later, with the set in use selected. The set being
built now stays selected for that cycle (commit d4b6738).

The case ``abandon`` builds a factor from eight full tiles, then cuts 24
good switching factors at offsets from 100 to 2,170 cycles after their
solve start, by overrun and by disable in turn, each followed by a step
whose pivot is refused, so that it is solved with the first factor. Before
the mend it failed at the first overrun, 280 cycles in::

    BENCH FAIL cycle 31717: beat 230343a44a2a422f865a, line 2577 expects 230343a44a2a422f8639

After the mend every fallback current is bit-exact.

End of a drain
--------------

A step_start or a disable in the DRAIN phase was counted as an overrun even
after the exchange output had committed the last beat, and with it
step_done, which the registered abandon could no longer stop. The exchange
output now tells the sequencer when the step's end is committed, and a
step_start or disable from then on ends the step: no OVERRUN, no abandon,
no flush, and BUSY only until that step_done (commit 7ebebc5).

The unit bench ``step_end`` puts the next step_start, and separately an
ENABLE = 0 write, at each offset from 12 cycles before step_done to 2 after,
and judges each trial against the ended and the abandoned outcome.

==================  ===============================  ========================
RTL                 result                           offsets that mixed
==================  ===============================  ========================
before the mend     39 passed, 6 failed              step_start at -2 and -1
                                                     (both slot phases),
                                                     disable at -5 and -4
after the mend      45 passed, 0 failed              none
==================  ===============================  ========================

Solve-only latency
------------------

A lane read an end's voltage only when that voltage's vector bank came round
in the rotation, once in four cycles, so a lane whose ends shared one bank
collected for up to 64 cycles before its forward pass. Every voltage is now
also written to the bank of the other tile parity, and a lane reaches every
end in every second cycle (commit 4d0dbea).

==============================================  ========  ========
layout (n = 32)                                 before    after
==============================================  ========  ========
link 0 empty, link l on entries 2l-2 and 2l-1   605, 606  576
links 0 to k-1 empty, k = 2 to 6                602       574
link 5 empty                                    609       579
every end of a lane's rows in one bank          614       582
every end on an even port                       593       581
locked cases banks, workload                    580, 579  566, 566
==============================================  ========  ========

Switching latency
-----------------

The assembler sent each contribution to the lane that owns its column, with
two deliveries outstanding a lane against a round trip of about five
cycles, so one lane took about two contributions in five cycles. In a ring
of eight full tiles the hits of one row's pass all fall in one lane, and
block 0 spent 146 cycles on 64 contributions.

Three kinds of mend were tried on scratch copies of the RTL before the one
that was kept, each measured on the same layouts:

=========================================  =====  =====  =====  ========  =====
variant                                    banks  heavy  share  pairings  rings
=========================================  =====  =====  =====  ========  =====
RTL before the mend                        3,788  3,902  3,854  3,826     3,866
lane intake 8 deep, 8 credits              3,788  3,802  3,810  3,793     3,802
rows in turn within a pass                 3,806  3,798  3,834  3,814     3,822
credit back in the cycle of the take       3,802  3,806  3,822  3,810     3,810
rows in turn and 8-deep intake             3,798  3,782  3,798  3,790     3,790
=========================================  =====  =====  =====  ========  =====

"heavy" puts each row of block 0 against the columns of one lane, "share"
sends 40 of block 0's 64 contributions to lane 0. The deep intake costs
about 44 um2 an entry for the four lanes and still missed. The mend that was
kept (commits 913c297, 5d98f23, 2215e0d and f767b2d) removes the credits
instead: the lane applies a contribution on arrival, and the assembler sends
only to a word that will be free then, lets the rows take turns in groups
of eight links behind the base load, and holds one contribution aside. A
block starts its factor once its first row is complete. On packed layouts a
row's contributions all sit in one group, and its walk through the three
empty groups kept row 0 from completing for 12 cycles (link 5 empty: 3,809
cycles), so the first row of a block now walks its empty groups at once.
The lane's intake shrinks from two entries to one and the credits go, 69
flops fewer in all.

==================  ==============  ===============  ============  ============
case                switch before   switch after     solve before  solve after
==================  ==============  ===============  ============  ============
banks (locked)      3,788           3,786            580           566
workload (locked)   3,731           3,702            579           566
latency_rings       3,866           3,788            581           566
latency_pairs       3,842           3,798            582           571
latency_gaps        3,817           3,793            606           579
latency_lanes       3,900 (first)   3,790            not measured  582
==================  ==============  ===============  ============  ============

"first" is the first step over the bound, where the bench stopped; the
solve steps of latency_lanes were not measured on the RTL before the mends,
and the scratch layout of the same kind gave 614. The worst figures were 582
and 3,798 cycles against 600 and 3,800. A review of the amended plan then
found a layout at 3,830 cycles (tile k holds links k, k + 8, k + 16 and
k + 24 with both ends, case ``latency_elements``): each row's
contributions fall four to an element, one element in each group of eight
links, so the row waits a round trip between them and block 0 took 132
cycles to assemble. Release 1.4's recorded run (commit c74590b) was built
from that RTL, with the case listed in signoff/pending.

Two senders
-----------

The factor starts on block 0, and from there it runs at the pace of its
pivot chain and its busiest lane, whatever the layout. The switching
latency therefore moves with the time that block 0 takes to assemble. On
the RTL of c74590b that was 80 cycles for the banks layout and 132 for
latency_elements, against a floor of about 40, set by the base load of row
0 (one bank, 32 words) and by up to four contributions to one element, a
round trip apart.

The assembler was reworked in four steps on one scratch copy of the RTL,
each measured on the latency cases:

- Passes by pair of ends instead of groups of links: the hits of a pass go
  to different elements, so any free one may go, and a row does not wait a
  round trip inside a group. latency_elements 3,830 to 3,804, but
  latency_pairs 3,798 to 3,810.
- The first unfinished row keeps the assembler while it sends: 3,790 and
  3,798, but 36 draws of 20 random layouts (tiles drawn from sixteen,
  random pairings of tiles 0 to 7, the tiles of one parity, block 0's rows
  meeting in one tile) reached 3,810.
- Two senders, on the even and the odd rows, each with a read port on the
  tile banks and its own lane in a cycle: block 0 assembled in 50 to 72
  cycles, and the draws stayed within 3,786.
- A lane context starts its block without waiting for the end of its base
  load, since every word is pending until its base lands: pivot 0's
  reciprocal now starts 9 cycles after row 0 is complete, where it waited
  for the last base word before (37 against 66 cycles into the banks
  layout's factor).

Synthesis then put the assembler on the critical path: the 960 MHz estimate
missed by 126 ps and the 1,056 MHz one by 356 ps, and the grade's placement
of that netlist read -239.6 ps, against -34.6 ps for c74590b. Each sender
now proposes into a register and sends from there once the other does not
meet it on a bank or a lane, the lanes' ready and loaded counts reach the
senders from registers, the entry's sign is looked up at the send, and the
row's turn and the end of its pass are judged without the other sender. The
960 MHz estimate then missed by 15 ps at the exchange output, as before.

===================  =============  =============  ========  ========
case                 c74590b        two senders    rows of   rows of
                                                   block 0   block 0
                                                   before    after
===================  =============  =============  ========  ========
banks (locked)       3,786          3,750          80        51
workload (locked)    3,702          3,711
latency_rings        3,788          3,780
latency_pairs        3,798          3,778
latency_gaps         3,793          3,785
latency_lanes        3,790          3,778
latency_elements     3,830          3,784          132       69
latency_draws        3,796          3,788
36 draws (scratch)   3,830 (first)  3,792
===================  =============  =============  ========  ========

The draws were made by a scratch script from the case generator's layout
functions, with seeds 1 to 36; the three slowest draws on the final RTL are
kept as ``latency_draws``. On c74590b 12 of the 36 draws had a step over
the bound, and the bench stopped at the first. A layout's figure moves by
up to 4 cycles with the state that earlier steps leave (the bank rotation's
phase at the factor's start and the order of the beats): the same layout as
draw 5's slowest gave 3,784 to 3,786 over eight phases in latency_draws'
setting, and 3,792 in the scratch run. On these layouts the switching bound
is met by 8 cycles at least, and no bound is argued for every layout.

Both ends on one tile
---------------------

Layouts with both ends of every link on one tile, four links to a tile,
missed the switching bound on the RTL of cc8641f. The case
``latency_own_tiles`` holds two fixed layouts (A on tiles 8 to 15, B on
tiles 0 to 7), each after configuration, after four steps of another
layout and with new blocks started one to four cycles later, the ring of
eight full tiles between them, and 24 random layouts of the kind. On
cc8641f it fails at its first step (layout A, 3,838 cycles).

A trace of block completion in the assembler showed the cause. Each row's
sixteen contributions fall four to an element on the four links of its
tile, so a pass has only four hits and each waits for the last pass's sum
to the same element. The element in the highest column waits for its base
word, which the lane reads last, about 32 cycles after the factor starts,
and the held slot takes one element only, so the row's other elements wait
with it. In layout A block 0's rows were complete 42, 101, 54 and 119
cycles after the factor started. The step's start cycle sets the phase of
the base loads' bank rotation against block 0's rows, and the same layout
moved by 35 cycles over four start cycles.

Three mends were tried, the first two on scratch copies of the RTL, with
the bench's budget lifted in a scratch copy of the testbench. The first let
each row keep two passes open, so that a late element holds back only its
own later contributions (the held slot removed). Block 0 of layout A was
then complete at 85 cycles, but the other families became 4 to 8 cycles
slower and the bound was still missed. The second (39cad3a) allocated the
lanes' contexts on blocks 0 and 1 in the collect phase once the factor was
seen not to be current, so that the base loads were done before the factor
started. A review of that plan found the step whose factor turns not
current late, on a one-entry block sent as the second-to-last beat, which
then lost the overlap, and the case got such steps. The third (8a6cdb3),
which was taken, allocates the contexts in every step's collect phase and
releases them when no factor follows. Block 0 is then complete 45 to 68
cycles after the factor starts on these layouts.

=======================================  ============  ============  ============  ============
steps of ``latency_own_tiles``           cc8641f       two passes    contexts      contexts in
                                                       open a row    when not      every
                                                                     current       collect
                                                                     (39cad3a)     (8a6cdb3)
=======================================  ============  ============  ============  ============
layout A, seven steps                    3,803-3,838   3,787-3,802   3,767-3,778   3,767-3,778
layout B, ten steps                      3,798-3,829   3,796-3,813   3,774-3,781   3,774-3,781
ring of eight full tiles, one step       3,776         3,784         3,744         3,744
one-entry block last, ten steps          3,786-3,834   3,781-3,802   3,766-3,817   3,763-3,774
24 random layouts                        3,774-3,820   3,772-3,806   3,754-3,788   3,754-3,788
steps over 3,800                         21 of 52      12 of 52      6 of 52       none
=======================================  ============  ============  ============  ============

Worst switching step of the other cases, before and after the taken mend:

===================  =======  =======
case                 cc8641f  8a6cdb3
===================  =======  =======
latency_draws        3,788    3,766
latency_elements     3,784    3,760
latency_gaps         3,785    3,785
latency_lanes        3,778    3,758
latency_pairs        3,778    3,764
latency_rings        3,780    3,750
banks (locked)       3,750    3,754
workload (locked)    3,711    3,682
===================  =======  =======

Scratch searches on 8a6cdb3 besides the case:

- 82 random own-tile layouts, each as a first switching step and with three
  steps of new blocks (328 steps): 3,740 to 3,782 cycles.
- 51 layouts (the case's 24 random own-tile layouts, the seven packed
  layouts of ``latency_gaps`` and the 20 pairings of ``latency_draws``'
  draw 5), each at five start cycles (255 steps): 3,693 to 3,788 cycles,
  with up to 22 cycles between the start cycles of one layout.
- Nine layouts (A, B, the ring and six random own-tile layouts), each as a
  first switching step and four times as a switching step with voltages
  only after a LINK_COUNT write, which gives the shortest collect phase of
  full tiles (32 beats), at four start cycles (45 steps): 3,743 to 3,781.
- Layouts at n = 32 with one end a link (16 voltage beats) or with four
  links alone, as above (20 switching steps): at most 3,649 cycles.

The searches were not kept as cases. ``latency_gaps`` did not move, and the
cause of its 3,785 cycles (link 5 empty) was not traced.

Layouts found by search
-----------------------

The sweeps above drew layouts from families. A local search then looked
for the longest switching step over every legal layout, on the RTL of
8a6cdb3, in a scratch copy of the bench with its switching budget lifted
and a command that starts a step at a chosen cycle modulo 4. Each layout
was scored by its worst step over the four start cycles. Moves swapped two
ends, moved an end to an empty port, swapped link numbers, and swapped two
tiles or two ports of a tile. The search ran from the families below and
from its own best layouts, about 42,800 layouts and 172,000 switching
steps in two hours, and no step failed the bench's comparison of currents.

====================================  =========  ============  ============
family searched from                  layouts    best drawn    best after
                                                               moves
====================================  =========  ============  ============
rings of stride 1 to 6                624        3,750         3,781
random pairings of full tiles         1,288      3,765         3,809
the ``latency_elements`` layout       304        3,770         3,811
tiles of one parity                   2,952      3,775         3,816
own-tile layouts A and B, variants    3,912      3,793         3,840
random own-tile layouts               6,736      3,786         3,843
the search's best layouts             22,932     n/a           3,850
n = 30 and 31                         968        3,677         3,686
====================================  =========  ============  ============

The table counts the 39,716 layouts scored at all four start cycles. The
first 3,072 layouts of the search were scored on four steps that did not
cover every start cycle, and none of them was longer.

The drawn layouts stay within the bound, as in the sweeps above, but the
search finds layouts over it from every family but the rings. The worst found is 3,850 cycles, and none of its 3,262 neighbours
by one move is longer. It is now the case ``latency_mixed_tiles``, which
fails the bench and is listed in signoff/pending:

::

  latency_mixed_tiles      MISS    712 ms  BENCH FAIL step at line 1094: switch latency 3850 cycles, over 3800

Its 32 links fill eight tiles with seven or eight ports each. About 22 of
them have both ends on one tile, the rest join two full tiles, and links 2
and 29 each have one end alone on a tile of its own. Its steps take 3,835
to 3,850 cycles, moving with the start cycle alone. Steps after other
layouts, after overruns and disables, with gaps, with other tile orders and
with only some blocks sent (about 650 steps) gave no more.

We traced the lanes in a scratch build of this RTL with trace prints, on
the worst layout, layout A of ``latency_own_tiles`` and the ring, on the
first step at one start cycle. Every lane issues the same factor
operations on all three (2,872 to 2,896), but idles 284 to 310 cycles on
the worst layout, against 209 to 233 on layout A and 177 to 201 on the
ring. The factor takes 3,305 cycles against 3,233, and the substitutions
and the drain are the same.

The assembler is not the cause. A contribution takes an FMA issue slot in
the lane that owns its column, ahead of the factor's operations. On the
worst layout one lane owns about half of a block's contributions, and they
arrive while the block before it is still doing its updates ahead of its
pivots. That lane finishes those updates last, the pivot chain waits for
it, and the other three lanes idle. Blocks are numbered from 0:

=======  ======================  ======================  ======================  ======================
block    contributions, lanes    contributions, lanes    last update before the  last update before the
         0 to 3, worst           0 to 3, layout A        block's pivots, lanes   block's pivots, lanes
                                                         0 to 3, worst           0 to 3, layout A
=======  ======================  ======================  ======================  ======================
0        6 / 34 / 6 / 10         24 / 8 / 20 / 12
1        27 / 16 / 15 / 5        20 / 12 / 12 / 20       373 / 358 / 349 / 346   323 / 334 / 333 / 332
2        30 / 16 / 12 / 5        16 / 24 / 16 / 8        706 / 683 / 683 / 683   645 / 656 / 644 / 633
3        31 / 9 / 19 / 4         20 / 24 / 16 / 4
=======  ======================  ======================  ======================  ======================

On the ring every lane takes 16 contributions of every block. Lane 0 ends
block 1's updates 15 cycles after the next lane, while it takes 30 of
block 2's contributions, and block 2's 23 cycles after, while it takes 31
of block 3's. Block 1's pivots take 127 cycles against 95 on layout A, and
the gap before block 2's first pivot adds 15. From then on the lag moves
by only a few cycles a block, and reaches 71 cycles at the last pivot. The
later blocks are assembled in 62 to 84 cycles from their context's start,
as on layout A (67 to 87), but their contexts start later, since a context
opens when the block two earlier retires. Block 0's rows complete out of
order (rows 0, 2, 1 and 3 at 39, 40, 54 and 77 cycles after the factor
starts, against 36, 45, 54 and 59), because its two heaviest rows share one
sender, which loses every clash to the other, but its pivots have nearly
caught up by pivot 3.

Two scratch variants of the lanes tested the cause on the same three
layouts:

=====================================================  =============  =============  =============
variant                                                worst          layout A       ring
=====================================================  =============  =============  =============
this RTL                                               3,835-3,850    3,767-3,778    3,743-3,749
contributions on a second FMA a lane                   3,659-3,668    3,641-3,650    3,627-3,634
older block first, intake queue without limit          3,840-3,847    3,784-3,793    3,723-3,730
=====================================================  =============  =============  =============

Taking the contributions off the factor's FMA removes the difference
between the layouts almost whole, and changing their order removes little.
A second FMA a lane, used as an adder, passed every case bit for bit, gave
3,669 cycles at most over 1,336 layouts (the search's best layouts and
draws from its families) and 3,664 over the bench's cases, and left the
solve-only figure at 582. Unit synthesis gives it about 4,000 cells and
520 um2 a lane, so about 2,090 um2 for four, which would raise the starting
utilization in the fixed outline from 0.532 to about 0.58. It was
therefore not taken.

A dedicated FP32 adder a lane, in scratch, then took the second FMA's
place: three stages that order, align and add, normalize, and round with
the FMA's flush, NaN and overflow rules, and three stages that only delay
the result, so that the round trip stays at seven cycles. A unit bench
compared it with the FMA at a = 1 and a = -1 over about 125 million
operations, weighted towards subnormals, cancellation and overflow, with no
mismatch, and it caught four planted faults. An equivalence proof of the
adder against the FMA was tried and ended undecided, so it stands on
simulation alone. Every step of every case took exactly the cycles that it took
with the second FMA, 3,668 at worst, and every case passed the bench with
its own 3,800 budget. The same synthesis of one lane and of the block gave
these estimates:

===========================================  ===========  ============  ==============  ===============
variant                                      lane (um2)   block, added  worst switch,   block's worst
                                                          (um2)         cases and       path at
                                                                        searches        synthesis
===========================================  ===========  ============  ==============  ===============
this RTL                                     2,617.9                    3,850           +5 ps
second FMA a lane                            3,147.5      +2,305        3,668           -16 ps
dedicated adder a lane                       2,821.8      +965          3,668 / 3,668   -16 ps
adder, one sender in the assembler           2,821.8      +461          3,676 / 3,685   -44 ps
adder, the assembler before its second       2,821.8      +498          3,746 / 3,758   +5 ps
sender (f767b2d)
===========================================  ===========  ============  ==============  ===============

With the adder the second sender buys little, and one sender keeps the
bound with about 115 cycles of margin on the cases and the short searches
run. Even then the block gains about 460 um2, so the starting utilization
in the fixed outline would rise from 0.532 to about 0.542, against its
ceiling of 0.53. One adder shared by the four lanes, which one sender
would allow, might save another 400 um2, but it was not written. Any of
these changes the plan's schedule (a contribution no longer takes the FMA
ahead of the factor), needs a review of the amended plan and closure of the
new paths, and trades the switching bound against a larger miss of the
starting utilization. The choice was not made here.

Contributions on an adder
-------------------------

The switching bound is a target to be met in RTL simulation, and a miss
loses currents, while the outline's area is fixed and a higher starting
utilization in it is reported as measured. We therefore took the adder with
one sender (commit d123d92). Each lane issues a contribution to its own
FP32 adder (``ifs_add``) instead of its FMA. The contribution still reads
its word through its context's read port, so that context waits a cycle,
but the other context and the substitution keep the FMA. The adder's three
stages and three of delay give the FMA's round trip, so the two never write
one context in the same cycle, and the lane asserts this in simulation. The
assembler went back to one sender and one tile-bank read port, and now
broadcasts the word and value to the lanes with a deliver bit for each.

The first build hung every switching step: the adder's tag pipeline kept
the word and context of cycles with no contribution, so no lane ever read
as quiet and the factor never ended. The engine's unit bench and every
solving case of the bench failed on a timeout. The tag is now zero unless
a contribution issues, as the FMA's is.

The adder's unit bench (``tests/unit/run_arith.sh``) compares it with the
reference model's s * v + c for s = 1 and -1 on 200,763 vectors (special
operands at every combination, cancellation, exponent gaps around the
guard bits, ties, both ends of the range and short fractions). It passed,
and a planted fault (round half up instead of half to even) failed 13,180
of them. The bench, ``bash tests/run_bench.sh``, before and after:

======================  ==============  ==============
run                     99192d4         d123d92
======================  ==============  ==============
latency_mixed_tiles     3,850 (fails)   3,670
latency_own_tiles       3,788           3,674
latency_gaps            3,785           3,669
latency_draws           3,766           3,676
latency_pairs           3,764           3,674
latency_elements        3,760           3,670
latency_lanes           3,758           3,670
banks                   3,754           3,670
rewrites_numbers        3,752           3,668
latency_rings           3,750           3,668
collect_abandons        3,749           3,663
workload                3,682           3,646
links                   3,682           3,646
worst solve-only step   582             582
======================  ==============  ==============

Every run passed with its own budgets, and every current matched the
model bit for bit. The spread between layouts fell from 168 cycles to 30.

We ran the local search of the section above again on the RTL of
bb4ac20, in a scratch copy of the bench with its switching budget lifted,
with the same moves, from the same families and then from its own best
layouts. Each layout was scored by its worst step over the first switching
step after the configuration and four more after 0 to 3 idle cycles, as in
``latency_mixed_tiles``, whose own layout scored 3,670 there as in the
bench. It scored 22,325 layouts and 111,625 switching steps in about three
hours, and no step failed the bench's comparison of currents:

====================================  =========  ============  ============
family searched from                  layouts    best drawn    best after
                                                               moves
====================================  =========  ============  ============
rings of stride 1 to 6                599        3,670         3,678
random pairings of full tiles         665        3,680         3,681
the ``latency_elements`` layout       763        3,670         3,684
tiles of one parity                   1,338      3,679         3,683
own-tile layouts A and B, variants    979        3,674         3,680
random own-tile layouts               956        3,674         3,683
the ``latency_mixed_tiles`` layout    337        3,670         3,681
n = 30 and 31                         1,643      3,580         3,581
the search's best layouts             15,045     n/a           3,688
====================================  =========  ============  ============

The worst is 3,688 cycles, 112 inside the bound, on a layout of ten tiles
(six full, two with six ports, two with one end each), whose steps take
3,682 to 3,688 cycles. 2,016 layouts reached 3,688, every one of them in a
step that starts at cycle 0 modulo 4, and every scored layout lies between
3,572 and 3,688, so the start cycle now moves the figure more than the
layout does. The search did not cover everything:

- Idle gaps of 0 to 3 cycles reached all four start cycles in only 2,604
  layouts. Rescoring 180 layouts with gaps of 0 to 7 raised 18 of them by
  3 cycles, to at most 3,687, so the table's figures may be up to about 3
  cycles low.
- About 29% of the worst layout's 6,678 one-move neighbours were left
  unscored. The 6,677 neighbours of the 3,687 layout that it came from
  were all scored.
- No move flipped the sign of an end, layouts with an empty link at n = 32
  and the ``latency_lanes`` layouts were not searched, and steps after
  other layouts, overruns, disables, gaps or partial blocks were not tried.

Synthesis of the block at d123d92 gives 105,085 cells and 16,414.0 um2 of
standard cells before scan in the base (15,909 um2 before), which puts the
starting utilization in the fixed outline at 0.543, and 16,710.1 um2 and
0.550 in the speed grade (15,968 um2 and 0.533 before). Each adder is 1,244
cells, and the assembler 4,067.

Not checked here
----------------

Timing, area and equivalence of the new RTL are judged in the sign-off of
the new layouts (runs.rst). No proof of the adder against the FMA was
made, so their agreement rests on the unit bench and on the bench's
bit-exact currents.
