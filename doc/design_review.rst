Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had only the requirements and the plan, and the plan was fixed. Later
changes to the plan and to the port specification got the same kind of
review, and the specification was amended. A second set of cases, found by
reading the plan against the requirements, was settled in the specification
and the model. Each row names the test or run that covers it.

First review of the architecture plan
-------------------------------------

===  ============================================================  ========  ==============================================  ===========================
#    failing case                                                  severity  fix                                             covered by
===  ============================================================  ========  ==============================================  ===========================
1    Tiles 0, 4, 8 and 12 send their blocks back to back. Both     high      Each beat writes its two values into two        bench case ``banks``
     values of an impedance beat went to one single-port bank, so            banks (tile banks by q and t parity, voltages
     entries were lost. Voltage beats of links k and k+4 collided            by p parity).
     the same way.
2    After an overrun, a core reset or a rewrite of the base       high      Factor flags *valid* and *current*, a           bench cases ``overrun``,
     matrix or incidence table, later voltage-only steps were                completeness mask for each tile block, and a    ``resets``, ``factor``
     solved with a stale factor or none, and unsent blocks were              defined step with no solution.
     read as unknown.
3    Rows dealt to lanes by i mod 4 loaded lane 3 with 3,040 of    high      Folded row order, budget on the busiest lane,   schedule model report;
     11,408 operations, and the switching step came to 3,745 to              a cycle-level schedule model before the RTL.    bench ``workload``
     3,889 cycles against 3,800.                                                                                             (switch_latency_cycles)
4    With 24 links configured, rows 24 to 31 held only Zb and      medium    A link count n; only the leading n x n system   bench case ``partial``
     pivot 24 aborted every factor.                                          is read.
5    A synchronous reset did not reach registers behind a closed   high      ifs_clock_gate is forced on while its domain's  bench case ``resets``;
     clock gate.                                                             reset is applied.                               four-state simulation
6    Software cleared enable during assembly and wrote Zb, which   medium    Disable abandons the step and discards the      bench case ``overrun``
     met the assembly's read, and the mixed matrix became the                factor; BUSY; configuration writes return
     factor in use.                                                          SLVERR while enabled or busy.
7    A late voltage beat counted for the next step, and an         medium    A parity bit in every beat; even p in voltage   bench case ``drops``
     impedance beat with q = 7 wrote into another tile's block.              beats; column pairs; each malformed class
                                                                             dropped and counted.
8    During a core reset the AXI slave answered SLVERR, so the     medium    Ready outputs low while the core is in reset.   bench case ``resets``;
     port took transfers while the logic behind it was in reset.                                                             register unit bench
9    Sixteen banks with 8 um channels took 198 of 205 um in the    medium    Base and tile banks in a west cluster; twelve   floorplan check script;
     north row, and 8 um channel rows get no taps.                           north banks in facing pairs with 14 um          early sign-off tap rule
                                                                             channels.
10   The west column held lane 0, incidence, AXI, registers and    medium    Lanes east of the west cluster, which keeps     placement density by
     assembly at twice the average density.                                  assembly, incidence, AXI and registers.         region in the run records
===  ============================================================  ========  ==============================================  ===========================

Cases from reading the plan
---------------------------

===  ============================================================  ========  ==============================================  ===========================
#    failing case                                                  severity  fix                                             covered by
===  ============================================================  ========  ==============================================  ===========================
11   A step_start cut a tile's block in half. The old half stayed  high      A received mask for each tile, cleared by its   bench case ``factor``
     valid, so new rows 0 to 3 were factored with old rows 4 to              first impedance beat of a step, a late beat
     7 and every later step sent wrong currents.                             and incidence writes; a block counts only
                                                                             when every mapped entry has arrived.
12   After a core reset alone that followed an odd number of       high      A step_parity input, sampled with step_start.   bench case ``resets``
     steps, the block's parity toggle stayed inverted and every
     beat was dropped as late.
13   A reconfiguration whose first factor aborted fell back to     high      Writes of the link count, incidence or base     bench case ``factor``
     the previous configuration's factor and sent its currents.              matrix clear *valid* as well as *current*.
14   An AXI access already handed to the core when rst_n           medium    The slave lowers ready before the core's        register unit bench;
     asserted was lost and hung the bus, or ran twice.                       reset applies and ends an outstanding access    bench case ``resets``
                                                                             with SLVERR, never repeated.
15   Paths between clk and aclk had no allowance for skew between  medium    The specification limits the pin skew to        constraints (func mode);
     the two pins.                                                           20 ps, and the constraints add it to the        timing sign-off
                                                                             uncertainty between the clocks.
===  ============================================================  ========  ==============================================  ===========================

Review of the amended plan and specification
--------------------------------------------

===  ============================================================  ========  ==============================================  ===========================
#    failing case                                                  severity  fix                                             covered by
===  ============================================================  ========  ==============================================  ===========================
16   rst_n synchronized in both domains could resolve a short      high      One synchronizer in clk; the slave sees the     register unit bench
     pulse differently, so the slave missed a core reset or                  core's request and delay chain on a timed       (short-pulse test)
     answered SLVERR to a write that the core kept.                          path; a minimum pulse of four cycles.
17   The slave's ready could rise before the core left reset.      high      Ready is held while any flop of the core's      register unit bench
                                                                             reset chain is set.
18   The delay of the core's reset was not in the specification,   medium    The specification gives the 10 to 11 cycle      bench case ``resets``
     so a testbench would flag beats in that window.                         windows and leaves events in them free.
19   An abandoned step's writes could land in the banks after the  medium    An abandon cancels every bank write of its      bench case ``overrun``
     next step's voltages had been stored.                                   step in the same cycle.
20   A beat with step_start, a step_start at step_done, and an     medium    A beat with step_start belongs to the new       cases keep clear of the
     impedance beat at the last voltage had two readings.                    step; the specification names the windows       free windows (generator
                                                                             where the order is free.                        guard)
21   A step with no beats or no solution had no step_done time     medium    step_done after the solve, not counted in       bench case ``axi_regs``,
     or STEP_COUNT rule.                                                     STEP_COUNT; 16 cycles for an incomplete block.  ``factor``
22   The moment a write takes effect, and a clear that meets a     medium    Effect between the W handshake and bvalid;      register unit bench
     new event, were unstated.                                               the new event wins.
23   LINK_COUNT reserved bits, unaligned addresses, TILE reads     low       Whole-word LINK_COUNT, SLVERR on unaligned      bench case ``axi_regs``
     and rewriting ENABLE had two readings.                                  addresses, TILE only while idle, ENABLE a
                                                                             level.
24   DROPPED was not set by a drop at a saturated counter.         low       DROPPED on every drop.                          model self-test (the bench
                                                                                                                             does not reach 65,535
                                                                                                                             drops)
25   The budgets were not recomputed for the drain after the       low       The schedule model includes the drain and the   schedule model report;
     backward pass, nor the cell estimate for the masks.                     input pipeline; cell counts from synthesis.     first synthesis record
===  ============================================================  ========  ==============================================  ===========================

Layout against the plan
-----------------------

===  ============================================================  ========  ==============================================  ===========================
#    failing case                                                  severity  fix                                             covered by
===  ============================================================  ========  ==============================================  ===========================
26   The plan put each lane below its factor pair, but the routed  low       The plan describes the crossbar's data flow     flow/measure_lanes.tcl; run
     base has the lanes in bands across the lane area (lane 3 in             (every lane reaches every bank) and the         record "Lane placement of
     and under the north row, lane 0 below it, lanes 1 and 2 to              measured bands, wire and slack, and the         the signed-off base"
     the south), so the plan did not describe the layout.                    floorplan and placement comments match. No
                                                                             fences, since timing is met.
===  ============================================================  ========  ==============================================  ===========================

Cases found after the RTL freeze
--------------------------------

===  ============================================================  ========  ==============================================  ===========================
#    failing case                                                  severity  fix                                             covered by
===  ============================================================  ========  ==============================================  ===========================
27   rst_n and aresetn overlapped, aligned to one aclk edge or     medium    The interface note gives the outcome: no B or   bench case ``resets``; the
     released in either order, while a read or a write was with              R for the old access once the AXI reset acts,   mutant at ifs_axi.sv:140
     the core. The specification gave each reset alone, so the               readies low until both resets are over, the     still survives (run record
     port's outcome (a late B or R, readies, the next access) was            next access served. The RTL already behaves so  "Surviving mutants")
     undefined, and no bench run covered it.                                 and is unchanged.
28   Hold repair after the tree and at global route linked the     medium    Every stage that repairs hold links the fast    run record "Hold repair
     slow corner first. The platform's RVT XOR2 and XNOR2 cells              corner first; the tree is still built in its    with the fast corner
     at FF have an arc that the slow library lacks, so the                   own session. FF hold then equals a fast         linked first"; sign-off
     session dropped it and read hold through them up to 8.6 ps              session alone, and SS setup moves by under      slack check of the rebuilt
     better than the sign-off (123 of 400 sampled paths).                    0.1 ps.                                         base
29   Hold buffers were counted by an instance-name prefix, so      low       Each hold repair lists the cells it adds, and   targets' check
     buffers added by another command or under another name                  the targets' check counts the listed cells      (flow/check_targets.py),
     (the ECO round's) were not counted, and no check failed on              still in the design. SLVT share, hold-buffer    run record "Targets check"
     a miss of the SLVT, hold-buffer or clock-transition                     area, clock and data transition at SS, TT and
     targets.                                                                FF, outline and utilization fail the run.
30   The sign-off reads the scan enable's buffer tree with the     medium    The ECO round repairs slew with the scan        ECO sign-off slew check;
     scan controls free. The base's flow reports held scan_en                controls free, as the base's placement and      run record "ECO round"
     constant, so they showed no net over 120 ps, while the                  routing do, and the survey and the targets'
     revision's first sign-off found 270 pins up to 144 ps at SS.            check read transitions the same way.
31   CI ran the tests and the flow in sequence and took 1,328 s    low       .ci/run runs make -j3 ci, so the tests run      CI dry run in a clean
     against the 20-minute aim.                                              beside the flow through placement.              clone (runs/runs.rst)
===  ============================================================  ========  ==============================================  ===========================

Review of the clock gating change
---------------------------------

The banks' and FMA stages' clock gates changed the clocking after the RTL
freeze, so the plan's section on them got the same kind of review, from the
requirements and the plan alone. The ECO round's hold repair was found
while rebuilding the revision.

===  ============================================================  ========  ==============================================  ===========================
#    failing case                                                  severity  fix                                             covered by
===  ============================================================  ========  ==============================================  ===========================
32   The plan gave scan_en as the test enable of the bank gates    high      Every FMA stage gate has scan_en as its test    scan shift simulation
     only. With a 0 shifted into an FMA valid flop, the next                 enable, as every gate in the RTL does; the      through all 16 chains of
     stage's gate would stay shut in shift, and its registers                plan now says so.                               the routed netlist
     would drop bits from every chain through the lanes.
33   The plan fed the bank gate from a leaf net in one section     medium    The gate is fed from the net that drives leaf   sign-off hold at the
     and from the net above the leaf buffers in another. From a              buffers, in LVT at x4, and the plan says so in  banks' inputs, FF and SS
     leaf net the bank's pin trails the registers that feed it by            both places.                                    (run record "Power
     the gate's delay, and hold at the bank's inputs needs that                                                              recovery")
     much more delay.
34   An RVT ICGx4 at SS reaches about 95 ps into the bare 25 fF    medium    The flow uses ICGx4_ASAP7_75t_L.                sign-off clock transition
     pin, against the 100 ps clock-transition limit, and the                                                                 at SS; targets' check
     wrapper's ICGx1 about 357 ps.
35   The 84 mW aim would still pass with ten of twenty bank gates  low       The power record compares each bank's power     run record "Power
     never closing, so the aim alone does not show that the                  with its access share from the workload's       recovery"
     gates work.                                                             activity.
36   The FMA gating saves at most about 3.8 mW, and a stage-1      low       in_valid comes from a register (x_valid), so    sign-off setup slack
     enable taken from the issue logic would move a critical                 the enable path is short; the saving is
     endpoint onto a gate's earlier clock.                                   measured in the power record.
37   The ECO round added 2,081 hold buffers for 10 endpoints       medium    The round repairs only the endpoints that miss  ``make eco-probe``; run
     below its 3 ps margin. Its survey and its repair session saw            the margin (the option is in the tools'         record "ECO round"
     the same slacks (a scan input at 7.65 ps in both); the                  include), and the survey reads both modes. On
     router's hold repair pads endpoints that meet the margin                the new base the round adds 4 hold buffers.
     unless told not to, and the record had blamed the margin.
===  ============================================================  ========  ==============================================  ===========================

Review of the 1,056 MHz speed grade
-----------------------------------

The speed grade got the same kind of review, from the requirements, the
architecture plan, the plan and the interface note's sections "Speed grade",
with the constraints, the flow's scripts and the sign-off configuration read
beside them. The budgets were worked again by hand, and the step control,
AXI and shift budgets, the cycle budgets and the SLVT and hold-buffer caps
gave no failing case. Rows 51 to 54 come from a read of release 1.1 and are
fixed or being fixed.

===  ============================================================  ========  ==============================================  ===========================
#    failing case                                                  severity  fix                                             covered by
===  ============================================================  ========  ==============================================  ===========================
38   At SS the exchange inputs' 237 ps, less the flop's setup      high      Setup is repaired at SS alone, the register     the grade's whole sign-off
     (15), the pin buffer (30), OCV on both clocks with no                   paths' hold at both corners, and port hold      in make signoff;
     common-path credit (29) and a port register 35 ps ahead of              once, on the global routes, at FF alone and     runs/speed-grade.rst
     the mean (as in release 1.1), leave 128 ps. Input hold at FF            only where it misses. The routed stages are
     then needs about 34 ps of buffers, some 85 ps at SS. The                reported in the open timer, which gives the
     plan counts neither, and port hold is repaired at FF alone              sign-off's port paths within 0.01 ps.
     with no port setup repair after it. A trial layout of the
     grade missed by 34.9 ps on xin_data[49], behind five hold
     buffers.
39   The grade's configuration takes design.json, where clk is     high      The grade's configuration reads a design        the bench at 0.947 ns
     1.041 ns, so the workload runs at 960 MHz. The power check              description that make writes from design.json   (design and bench passed);
     needs clk at the SDC's 0.947 ns within 1%, so the grade's               with the clocks of the grade's rules            the grade's whole sign-off
     power and IR checks fail, or judge 960 MHz activity against             (flow/grade_design.py).
     84.0 mW.
40   ``make grade-views`` also builds the ECO revision's views.    high      The ECO rules name the base's folder            make -n grade-views runs no
     The ECO round writes to build/ifs_eco but starts from                   (flow/eco.mk), and make grade-views builds the  ECO round
     IFS_DIR's database, so it runs on the grade's layout and                grade's own views alone.
     overwrites the 960 MHz revision (``make -n`` shows the
     round's start as build/ifs_1056/6_final.odb).
41   ``make dropin`` compares the grade's abstract with the base   medium    Release 1.1's floorplan, rebuilt from its       runs/speed-grade.rst; make
     rebuilt from the same floorplan script, which now fixes the             commit, gives the same abstract as the base     dropin in make signoff
     outline and lane width. A change to those, the pin order or             and the grade (outline, 322 pins), and make
     the grid moves both alike and passes, though the                        signoff then compares the grade's abstract
     specification names release 1.1's abstract.                             with the base's.
42   Only the abstract is compared. The chip's tree is balanced    medium    The integration notes give the grade's mean     a read of the integration
     to the base's mean arrival (270 ps for clk, 280 ps for aclk,            arrival (273 and 304 ps against 279 and 303     notes, section "Speed
     at SS) and the budgets count from it, so a grade whose mean             ps) and require the chip to read and balance    grade"
     differs by d moves the chip's side of every exchange path by            to the grade's own views.
     d. The grade's arrival, timing views and power are given
     nowhere.
43   The plan keeps an RTL change for a path that the flow cannot  medium    The grade closed with no RTL change, so the     the RTL's history since
     close, but the grade shares its RTL with both frozen                    freeze at a35f45f stands for all three          a35f45f (no change)
     revisions. An added input or drain stage also moves the                 configurations. A later change would keep
     interface note's four-cycle windows, although the 20 and 12             every cycle figure of the interface note.
     cycle margins would absorb it.
44   The ECO round repairs slew 5% inside 120 ps, because the      medium    Placement and the global routes repair slew to  the grade's sign-off slew
     sign-off's extraction reads a few picoseconds above the                 5% inside the limit, in every configuration.    check; targets' check at
     router's. The grade repairs to 120 ps with no margin at                                                                 120 ps
     placement and on the global routes, and nothing repairs slew
     after detailed routing.
45   The grade keeps 1.2 mW a bank for power and IR drop. If that  low       None: the specification's 1.2 mW a bank stands  the grade's ir check
     is the bank's power at 960 MHz, it is 1.32 mW at 1,056 MHz,             for every configuration, and the grade is
     2.4 mW more in all. The drop (0.71% in release 1.1) stays               judged with it.
     far below 3%, so no check fails.
46   Of release 1.1's 50.34 mW, 24 mW is the banks' fixed figure,  low       The grade's power record compares each bank's   runs/speed-grade.rst
     and the rest (26.3 mW) comes to about 29 mW at 1,056 MHz, so            power with its access share, as release 1.1's
     the grade should draw about 53 mW. The 84.0 mW goal still               did, and gives the expected figure.
     passes with ten bank gates never closing (about 80 mW).
47   The aclk chain's scan_in and scan_out are timed in func from  low       The interface note gives 377 ps for the aclk    the grade's sign-off setup
     clk to aclk, with 50 ps of setup uncertainty, so their 520              chain's scan ports.                             in func
     ps leave 377 ps, not the interface note's 397 (471 at 960
     MHz, not 491). The flow's port reports time the scan input
     pins with scan_en at 0, so the plan's "held by case
     analysis" is wrong.
48   The grade's configuration binds clk at 0.947 ns and 10 ps of  low       A goal period_aclk_ns of at most 1.894. The     the goals check; the
     hold uncertainty. aclk binds only at the limits' 2.082 ns,              view check still reads only the hold            between-clock figures stay
     and the 50 and 30 ps between the clocks only in the SDC, so             uncertainty within a clock.                     open
     an SDC with aclk at 2,082 ps or without the 20 ps pin skew
     would pass. The 120 ps data-net limit binds through the SDC
     and the targets' check.
49   Software cannot tell the grade from the 960 MHz block. ID     low       None in the block, which is the same RTL. The   a read of the interface
     reads 0x49465301 in both and no register differs, so a                  interface note says so, and the chip's records  note, section "Speed grade"
     bring-up check of ID passes with the wrong block fitted.                identify the grade.
50   The plan's floorplan section gives a 166.6 um lane area and   low       The section gives the fixed values.             a read of the plan against
     a 26.2 um west band, but the floorplan script fixes 166.037                                                             the floorplan log
     um (26.8 um), the value from release 1.1's 11,649 um2 of
     lane cells.
51   README cited the plan's section "Clock gating and power",     low       The section is restored with release 1.1's      a read of the citations,
     which an earlier revision of the plan had dropped.                      figures, and every section that README cites    listed in the commit
                                                                             exists.
52   The worst-path record opened with release 1.0's run as "the   low       The record is titled by release and run.        a read of the record's
     signed-off base".                                                                                                       titles
53   The mutant survivor at ifs_stream.sv:471 had not been read.   low       It was read in full and changes no specified    run record "Other draws of
                                                                             output.                                         the sampled checks",
                                                                                                                             section "The survivor at
                                                                                                                             ifs_stream.sv:471"
54   The flow's sessions read the constraints before their         medium    Every session that repairs or reports port      the flow's and the
     extraction, or with three corners linked, so the port                   paths reads the extraction or its estimate      sign-off's five worst input
     budgets' reference register differed from the sign-off's and            first and has one corner, and sessions with     and output port paths on
     input hold read 0.9 to 5.4 ps better than the sign-off (run             two corners leave port paths out of repair      one layout
     record "ECO round").                                                    (flow/setup.tcl leave_out_port_paths,           (runs/speed-grade.rst)
                                                                             cts_repair.tcl, route.tcl, report_timing.tcl).
                                                                             The ECO round (flow/eco.tcl) reads the
                                                                             extraction first but still repairs with three
                                                                             corners linked, port paths included.
===  ============================================================  ========  ==============================================  ===========================

Review of release 1.3 (spare cells, metal-programmable revision, metal fix)
---------------------------------------------------------------------------

A read of release 1.2 and a review of the job's plan, before its first layout, gave rows 55 to
61. A second review of the fabric's plan, the revision's specification and the metal-fix stage,
which worked cases through the placed base with the fabric, gave rows 62 to 68.

===  ==============================================================  ========  ================================================  ==============================
#    failing case                                                    severity  fix                                               covered by
===  ==============================================================  ========  ================================================  ==============================
55   No layout carried spare cells or a revision that metal can      high      A fabric of 48 clusters (918 cells) in every      the spare check on every
     change, so any functional change after tape-out needed every              layout, and the ID's revision byte read from      layout; the metal-fix
     mask again.                                                               kept tie pairs (plan, section "Spare cells").     revision's sign-off
56   README said hold is repaired to 5 ps over the uncertainty, but  medium    The margin's path from the repair's view to the   run record "Worst paths",
     the sign-off read +1.1 ps (grade) and +1.4 ps (base) on one-              sign-off's was measured and README says what the  release 1.3 section
     stage scan links in the lanes' queues.                                    runs show.
57   An abort in the cycle of an EVENTS clear, or in a step          high      The interface note's section "Metal-fix           register unit bench, both
     abandoned later, could not be written as a case, and the model            revision" defines both; the model records an      revisions
     set PIVOT_ROW only at step_done.                                          abort when the pivot is refused; the generator    (tests/unit/run_regs.sh);
                                                                               writes aborts in abandoned steps.                 cases ``axi_regs_rev2``,
                                                                                                                                 ``resets_rev2``
58   Revision 2 could not run the locked axi_regs and resets cases   high      Revision-2 copies of both, with aborts around     the revision-2 cases in the
     (ID 0x49465301), so the fixed unit lost its register and reset            both resets; the revision is an argument of the   bench, mutants and coverage of
     tests; the register table said 0x49465301 in every                        generator and the model; the locked cases         revision 2; the regeneration
     configuration.                                                            regenerate byte for byte; the register table and  test
                                                                               the speed grade's note amended.                   (tests/test_locked_cases.py)
59   Synthesis could fold the revision's constants into the read     high      Tie cells and their nets kept (dont_touch)        the spare check's revision
     mux and leave the tie cells driving nothing, while equiv and              through synthesis and layout; models for the      items on every final netlist
     rtl still passed.                                                         bench.
60   Spare registers in the synthesized netlist pushed the grade's   high      The fabric enters after global placement and      trial sign-off of equiv, rtl
     starting utilization (0.524) past its bound; outside it they              scan stitching, outside the chains, and is        and structure on the placed
     might fail equiv or rtl; stitched into the chains, a spare                counted apart in the utilization checks; the      and routed base; the floorplan
     flop drives the next flop's scan input.                                   area goals are restated.                          check
61   Spare flops on clk's tree alone cannot serve a fix in aclk      medium    A clk flop in each cluster and an aclk flop in    the spare check's list of
     logic.                                                                    the six west-band clusters.                       flops by clock
62   The fix's enable logic never reads ~pivot_error_q at the        high      The stage follows the register's output through   the metal-fix stage's log;
     register: placement repair put an inverter pair between them,             buffers and inverters with their polarity,        equiv of the metal-fix
     and the stage's name patterns missed the database's escaped               matches plain names, and rewires exactly the six  revision
     names.                                                                    pins in the row registers' cones.
63   The spares, their tie nets and the revision's ties keep         high      The stage clears dont_touch on exactly the cells  the metal-fix stage
     dont_touch in the routed database, so every edit was refused.             and nets that it edits.
64   The spare check read the revision's net by name and took a      medium    The stage swaps the pair's cells between their    the spare check on the metal-
     used spare as untied, so it could not pass revision 2.                    nets, so the read net keeps its name; the check   fix revision
                                                                               takes the fix's list of used spares.
65   The [frozen] layers named only the grid's masks, which no       medium    The layers are those that the fix's own run left  the frozen check of the metal-
     router change touches, so the entry could never fail.                     unchanged, read from its DEF against the ECO      fix revision
                                                                               revision's.
66   The base's cell-area goal (release 1.1's) failed with the       medium    The goals are restated as release 1.2's area and  the goals check
     fabric.                                                                   the fabric's.
67   The ECO's moved-cell goal was 3% of release 1.2's base.         low       Recomputed from the base with the fabric.         the goals check
68   The scan check passes every fabric flop by name, so a fix that  low       The plan states that a fix which uses a spare     the plan's section "Spare
     used spare flops would leave working registers out of scan                flop leaves it out of scan, and the run record    cells"; the metal-fix run
     unseen.                                                                   of each fix says so.                              record
===  ==============================================================  ========  ================================================  ==============================

Review of release 1.4 (voltage copies, assembly order, latency claims)
----------------------------------------------------------------------

One review read the requirements and the amended plan alone, after the mends
of the abandon faults and of the two step latencies, and worked cases
through the doubled voltage writes, the new assembly order and the latency
claims. It found no fault in the voltage copies: a beat's two values and
their copies land in four different banks, once each, and the copies use
words that nothing else uses.

===  ==============================================================  ========  ================================================  ==============================
#    failing case                                                    severity  fix                                               covered by
===  ==============================================================  ========  ================================================  ==============================
69   Tile k holds links k, k + 8, k + 16 and k + 24 with both ends,  high      None in this release: the bound is listed as not  case ``latency_elements``
     so each row's contributions fall four to an element, one                  met (signoff/pending, README), and the levers     (3,830 cycles), run by
     element a group, and the first blocks assemble slowly.                    are named in the plan's section Schedule.         tests/run_bench.sh
70   Block b + 1's contributions crowd lane 0 while block b runs     high      None needed: the lane applies a contribution on   case ``latency_elements``
     its pivots, and the plan did not say how they share the FMA.              arrival, ahead of the factor's operations, and    (blocks 1 to 3 crowded,
                                                                               the send rule holds because nothing waits in      3,784 to 3,786 cycles)
                                                                               the lane; the plan says so.
71   The switching claim of 3,798 cycles had 2 cycles of margin, no  high      The claim is withdrawn: the plan and README say   case ``latency_elements``
     bound, and rows 69 and 70 lay outside the layouts measured.               the bound is not met, with the worst figure.
72   "Row complete" was not defined, so an operation could read a    medium    Complete once the row's last contribution has     every bench case, bit for bit
     word whose last contribution was still in the FMA.                        issued; an operation also waits for its word's
                                                                               pending write, as every operation does.
73   An abandon during assembly left contributions in flight and     medium    The plan states that an abandon clears the        cases ``abandon`` and
     the held slot undefined.                                                  pipeline, the held slot and the intake, and that  ``overrun``
                                                                               the 12-cycle flush outlasts the FMA's round
                                                                               trip.
74   With fewer than seven rows a lane, the two updates of a row's   medium    The plan states that the second update waits on   case ``partial``
     e could issue one cycle apart.                                            the first's pending write.
75   "None of the last seven sends" read as a count of sends could   low       Worded as seven cycles, which the assembler       every bench case
     never free a held contribution at a row's end.                            counts.
76   The speed grade section still gave latency margins of 20 and    low       It refers to the section Schedule.                none needed
     12 cycles.
77   The plan said a lane holds row i, while the assembly has the    low       The lane holds the block's four rows in its       none needed
     lane own columns.                                                         eight columns.
===  ==============================================================  ========  ================================================  ==============================

Review of the assembly with two senders
---------------------------------------

The assembly was reworked once more for the switching bound, and one review
read the requirements and the amended plan alone. It found no fault in the
order of contributions to one element, in the senders' tie-break, at n = 1
and n = 5, in the 12-cycle flush or in the collect argument. Its findings
on the RTL's side were questions of wording, and the plan now answers them.

===  ==============================================================  ========  ================================================  ==============================
#    failing case                                                    severity  fix                                               covered by
===  ==============================================================  ========  ================================================  ==============================
78   A register-window access or an impedance beat meets a sender    high      None needed: the interface note keeps them apart  cases ``axi_regs`` (TILE read
     on a tile bank, and only the two senders were arbitrated.                 (window only while ENABLE and BUSY are 0, late    refused while enabled),
                                                                               impedance beats dropped, a new step abandons the  ``overrun`` and ``abandon``
                                                                               factor first); the plan says so.
79   A row with no contribution (n = 32, link 28 empty) never        medium    None needed: a row is complete once its sender    case ``latency_gaps`` (empty
     completes, so its block never starts.                                     has walked its four passes, hits or none, and     links), ``partial`` (odd n)
                                                                               nothing of it is in flight, and all four lanes
                                                                               are told; the plan says so.
80   An update of a word whose base read is not yet issued reads     medium    None needed: every word of a context is pending   every bench case, bit for bit
     the old word, and the base lands on its result.                           from the context's start until its base is
                                                                               written; the plan says so.
81   The switching claim of 3,788 cycles has a margin of 12 cycles,  medium    The plan gives the worst figures and says that    case ``latency_draws``
     no bound, and single layouts move it by several cycles.                   no bound is argued. A later search found 3,850    and ``latency_mixed_tiles``,
                                                                               cycles, mended by the lanes' adders (row 89).     the local search
82   The senders' arbitration on the tile banks' enable path,        low       None needed: the send is registered as the        the sign-off's timing of the
     already one leaf buffer short, or a losing proposal's read.               bank's read, so the bank decode alone stays       banks' gate enables
                                                                               before the gate and a waiting proposal reads
                                                                               nothing.
===  ==============================================================  ========  ================================================  ==============================

Review of the collect-phase contexts
------------------------------------

The lanes' contexts were moved into the collect phase for the switching
bound, and one review read the requirements and the amended plan alone. It
found no fault in the beats against the early loads, in the assembler's
use of the tile banks, in a collect phase that ends without a factor, in a
reset of either domain, or in the budget figures. Its first two findings
changed the RTL before the layout was built.

===  ==============================================================  ========  ================================================  ==============================
#    failing case                                                    severity  fix                                               covered by
===  ==============================================================  ========  ================================================  ==============================
83   A step_start abandons a running factor and the next step        high      None needed in the RTL: the allocation waits for  cases ``abandon`` (24 abandons,
     allocates its contexts a cycle later, so an update issued                 the abandoned step's flush, as the solve did;     each followed by a step),
     before the abandon returns from the FMA onto a new base word.             the plan now says so. A factor never runs past    ``overrun``, ``collect_abandons``
                                                                               a step_start, which abandons it.
84   A step whose factor turns not current late (a one-entry block   high      Every step allocates its contexts in the collect  case ``latency_own_tiles``
     sent on the second-to-last beat) loses the collect phase's                phase, whatever the factor's state, and releases  (steps with the block sent
     overlap, since the contexts started only once the factor was              them when no factor follows. 3,817 cycles         last)
     seen not to be current.                                                   before, 3,763 to 3,773 after.
85   At n of 4 or less context 1 starts on a block that does not     medium    None needed: the lanes allocate only the blocks   cases ``partial``, ``links``
     exist, and a LINK_COUNT write in the collect phase changes n              below n, and LINK_COUNT is refused while ENABLE
     under the contexts.                                                       is 1 (interface note, SLVERR).
86   A disable in the collect phase lets a register-window access    medium    The interface note's section Ordering gives the   case ``collect_abandons``
     meet the lanes' last base reads, which nothing ordered.                   outcome: the window access has the bank and its   (base writes at once after a
                                                                               outcome is as if the solver were idle; the        disable in the collect phase)
                                                                               solver discards what it read. A disable in the
                                                                               cycle of the allocation wins over it.
87   The latency claim did not name its events, and only two         low       The plan names the interface note's count and     scratch runs of 51 layouts at
     layouts were swept over start cycles.                                     gives a sweep of 51 layouts at five start         five start cycles
                                                                               cycles (up to 22 cycles apart, worst 3,788).
88   "Starts" had two meanings, the solve had two start rules, and   low       Allocation and running are named apart, one       none needed
     "the collect argument" pointed at the new paragraph.                      start rule is given, and the argument for the
                                                                               solve-only bound is named.
===  ==============================================================  ========  ================================================  ==============================

Review of the contribution adder
--------------------------------

The tile contributions were moved off the lanes' FMAs onto an adder of each
lane's own, and the assembler went back to one sender, because on a layout
in which one lane owns about half of a block's contributions they held back
the block before and the switching step took 3,850 cycles. One review read
the requirements and the amended plan alone. It found no fault in the
context's write port (an adder result and an FMA result never meet on one
context, since the contribution takes its context's read port in its issue
cycle and both round trips are seven cycles), in the order of contributions
to one element, in the held slot, in the adder's results against fma(s, v,
c) for s = 1 and -1 (flushed sums, signs of zero, infinity minus
infinity), in the 12-cycle flush against a stale sum, or in the schedule
model's new figures.

===  ==============================================================  ========  ================================================  ==============================
#    failing case                                                    severity  fix                                               covered by
===  ==============================================================  ========  ================================================  ==============================
89   The amended plan gave no figure for the layout that it was      high      The plan gives that case's figure on the new RTL  cases ``latency_mixed_tiles``
     made for (``latency_mixed_tiles``, 3,850 cycles before) nor               at four start cycles, the worst of a new local    (four start cycles),
     for a search, and dropped the start-cycle sweep and the step              search over every family and its best layouts,    ``latency_own_tiles`` (steps
     that turns not current late. Its 3,676 cycles covered only                and the own-tile runs with late and shifted       started later, a block sent
     the drawn families.                                                       steps.                                            last), the local search
90   The area text blamed the miss of the starting utilization on    medium    The synthesized figures are restated (0.543 in    the floorplan check and the
     the second sender, which is gone, and left out the adders:                the base, 0.550 in the speed grade) with their    row ``starting_utilization``
     by the plan's own estimate the figure rises to about 0.541                cause, in the plan and in signoff/pending. No     of signoff/pending
     and 0.544.                                                                area was recovered: about half of the adders'
                                                                               cells are the delay stages that keep the round
                                                                               trip equal to the FMA's.
91   The clock-gating section still named the assembly unit's two    low       Now one tile read.                                none needed
     tile reads.
92   "Rounds, flushes and saturates as the FMA does" contradicts     low       The plan lists the rules: inputs flushed with     the adder's unit bench
     the number format: the largest finite number added to itself              their sign, one rounding to nearest even,         (``tests/unit/run_arith.sh``),
     is an infinity, and a NaN with a payload (0xFFFFFFFF) gives               results below the range flushed, above it         whose special operands hold
     0x7FC00000. Input flushing and the sign of a zero sum were not            infinite, every NaN 0x7FC00000, a zero sum -0     both cases
     stated.                                                                   only from two -0 addends.
===  ==============================================================  ========  ================================================  ==============================
