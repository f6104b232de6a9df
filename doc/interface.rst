Interface solver: ports, registers and results
==============================================

The interface solver (level ``ifs``) joins the sixteen subnetwork tiles of the
real-time EMT chip. In each step of the network (200 kHz at 960 MHz) it
collects the Thevenin voltages of the tiles' link ports, and after a switching
event their impedance blocks, on the exchange input. It solves the interface
system of up to 32 links and sends each link current back to the tile ports at
both ends of the link on the exchange output. Configuration and status sit
behind an AXI4-Lite slave.

This note is what is seen at the ports and registers. The testbench and the
reference model are written from it, so every rule that affects an output bit
or a register value is stated here once.

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled and outputs are
driven on the rising edge of the clock given.

=================  ====  =====  ==============================================================================
port               dir   clock  function
=================  ====  =====  ==============================================================================
clk                in           core clock, 1,041 ps in the 960 MHz block (see Speed grade)
aclk               in           AXI clock, 2,082 ps in the 960 MHz block, rising edges on every second clk edge
rst_n              in    async  core reset, active low
aresetn            in    async  AXI reset, active low
step_start         in    clk    one-cycle pulse at the start of each step
step_parity        in    clk    parity of the step that step_start opens, sampled with it
step_done          out   clk    one-cycle pulse after the step's last current beat
xin_valid          in    clk    exchange input beat valid
xin_data[77:0]     in    clk    exchange input beat
xout_valid         out   clk    exchange output beat valid
xout_data[77:0]    out   clk    exchange output beat
s_axi_aw*          in    aclk   awvalid, awaddr[15:0], awprot[2:0]; awready out
s_axi_w*           in    aclk   wvalid, wdata[31:0], wstrb[3:0]; wready out
s_axi_b*           out   aclk   bvalid, bresp[1:0]; bready in
s_axi_ar*          in    aclk   arvalid, araddr[15:0], arprot[2:0]; arready out
s_axi_r*           out   aclk   rvalid, rdata[31:0], rresp[1:0]; rready in
irq                out   aclk   level interrupt, EVENTS and IRQ_ENABLE
scan_en            in    clk    scan shift enable, 0 in functional mode
scan_mode          in    clk    scan test mode, 0 in functional mode
scan_in[15:0]      in    clk    scan chain inputs
scan_out[15:0]     out   clk    scan chain outputs
=================  ====  =====  ==============================================================================

The exchange ports have no back-pressure. A beat is taken in every cycle in
which xin_valid is 1. xout_data holds 0 in every cycle in which xout_valid is 0.

Exchange beats
--------------

Both exchange ports use one 78-bit format.

=======  ============================================================
bits     field
=======  ============================================================
31:0     value 0, FP32
63:32    value 1, FP32
64       value 0 present
65       value 1 present
66       step parity
68:67    column pair b (impedance beats)
71:69    port p
75:72    tile t
77:76    type: 0 voltage, 1 impedance, 2 current, 3 reserved
=======  ============================================================

A voltage beat carries the voltages of ports p and p+1 of tile t, and p must
be even. An impedance beat carries Z_t(p, 2b) in value 0 and Z_t(p, 2b+1) in
value 1. A current beat (output only) carries the currents of ports p and p+1
of tile t, with b = 0.

Links and mapping
~~~~~~~~~~~~~~~~~

The incidence table has one entry for each tile t (0 to 15) and port p (0 to
7): a valid bit, a link number and a sign. A port is *mapped* when its entry is
valid and its link is below the link count n. A tile is mapped when any of its
ports is mapped. A link has at most two valid entries (see SLVERR), so at
most two mapped ends.

Input rules
~~~~~~~~~~~

The block takes beats only while CONTROL.ENABLE is 1, the core is out of reset
and a step has started since ENABLE was last set. Other beats are ignored and
not counted. A taken beat is judged in this order, and a dropped beat or value
increments exactly one counter.

1. Type 2 or 3 drops the beat (RESERVED_COUNT).
2. A step parity that differs from the current step's drops the beat as late
   (LATE_COUNT). A beat sampled in the same cycle as step_start belongs to the
   new step. An impedance beat that arrives after the step's last needed
   voltage beat is also dropped as late, and in a step with no mapped port
   every impedance beat is late. For an impedance beat in the four cycles
   after that voltage beat the order is free: it is either stored or dropped
   as late.
3. A voltage beat with odd p drops the beat (ODD_PORT_COUNT).
4. Each present value is then judged alone. A value for an unmapped port
   (voltage beats) or for an entry whose row port p or column port q is
   unmapped (impedance beats) is dropped (UNMAPPED_COUNT). A voltage for a
   port whose voltage has already arrived in this step is dropped
   (REPEAT_COUNT). Every other value is stored. An impedance entry that
   arrives twice in a step is overwritten, and nothing is counted.

A late impedance beat clears the mask of its tile (below) although nothing
is stored.

Tile blocks
~~~~~~~~~~~

Each tile has a stored impedance block and a received mask of one bit for each
entry (p, q). The first impedance beat of a tile in a step, that is not
dropped in rules 1 to 3, clears the tile's mask before it is stored. Every
stored entry sets its bit. A tile's block is *complete* when the bit of every
entry (p, q) with both p and q mapped is set. The mask is also cleared by
rst_n, by a write to any incidence entry of that tile, and by the late rule
above. A block that was partly resent, or never sent, is therefore never used.

Steps
~~~~~

step_start opens a step, and the block's step parity is loaded from
step_parity in the same cycle (also while disabled). The chip's step
controller drives both ports, so the block and the tiles never disagree on
parity after a reset of either side.

A step runs in four phases: collect, solve, drain and done. In the collect
phase the block takes beats by the input rules. The solve starts in the cycle
after the voltage of every mapped port has arrived, which is at once if no
port is mapped. At that point the block checks that every mapped tile's block
is complete and that a factor can be had. The outcome is one of:

=====================================  ========================================================
condition at solve start               outcome
=====================================  ========================================================
a mapped tile's block is incomplete    no currents, EVENTS.NO_SOLUTION, step_done
factor current                         solve with the factor in use
factor not current                     switching step: assemble M and factor it (below)
=====================================  ========================================================

In a switching step the new factor replaces the factor in use only when it
finishes without error, and the block then marks it valid and current. When a
pivot is not accepted the factor is aborted, EVENTS.PIVOT_ERROR is set and
PIVOT_ROW records the row. The step is then solved with the factor in use if
one is valid (it stays not current, so the next step factors again), and
otherwise ends with no currents and EVENTS.NO_SOLUTION. A step that ends with
no currents still pulses step_done.

Once the backward substitution has finished, the drain sends one current beat
for each tile t and even port p at which port p or port p+1 is mapped, in
order of t and then p, both ascending. A value is present when its port is
mapped, and an absent value is 0. The beat carries the step's parity. The
cycles between beats are free. step_done pulses in the cycle after the last
beat, and STEP_COUNT then increments. A step that sends no beat (no mapped
port, or no solution) pulses step_done once its solve has ended and does not
count in STEP_COUNT. A step whose mapped tile has an incomplete block pulses
step_done within 16 cycles of its solve start.

A step_start that arrives before step_done of the step in progress is an
overrun. The old step is abandoned, an unfinished factor is discarded, and
EVENTS.OVERRUN is set. Beats already in the output pipeline may still leave
in the four cycles after step_start, and no later beat or step_done of the
old step does. Every bank write of the abandoned step is cancelled, so
nothing of it meets the new step. An overrun during a switching factor
leaves the factor not current, so the next step assembles and factors again.

A step_start in the four cycles before the step's step_done is the
exception, and which of two outcomes it has is free. Either the step ends
normally (its step_done, STEP_COUNT if it sent currents, no OVERRUN, and
BUSY falling as after any step_done), or it is abandoned as an overrun with
every effect above. An abandoned step never sends its last current beat.

Factor flags
~~~~~~~~~~~~

The factor in use is *valid* once a factor has finished without error. It is
*current* while it was built from the stored base matrix, incidence table,
link count and tile blocks. Both flags are cleared by rst_n and by any
accepted write to LINK_COUNT, an incidence entry or the base matrix, so a
factor of an earlier configuration is never used. A stored impedance entry,
and a discarded or aborted factor, clear *current* only.

Latency
~~~~~~~

With the factor current, the last current beat of a step leaves within 600
cycles of the step's last needed voltage beat, and in a switching step
within 3,800 cycles of it. Both are counted in clk edges, from the edge at
which the block samples that voltage beat to the edge at which the chip
samples the last current beat. A step with no mapped port sends no beat,
and it pulses step_done within the same bounds, counted from its solve
start. A step that aborts its factor has no latency bound.

Results
-------

The outputs are defined bit for bit by the operations below, in the order
given. The order of the updates of each element is fixed, so any schedule of
the hardware that keeps it gives the same bits.

Number format
~~~~~~~~~~~~~

Values are IEEE 754 binary32. Every operation is a fused multiply-add
fma(a, b, c), computed exactly and rounded once to a 24-bit significand,
round to nearest even, with an unbounded exponent.

- An input with a zero exponent field is read as a zero of its sign.
- A rounded result of magnitude below 2^-126 becomes a zero of its sign.
- A rounded result beyond the largest finite number becomes an infinity.
- An exact zero sum has the sign of its two terms when they agree, and is +0
  otherwise.
- A NaN input, 0 times infinity, and infinities of opposite signs in the sum
  give the quiet NaN 0x7FC00000.

mul(a, b) is fma(a, b, -0). add(s, v, c) with s = +1 or -1 is fma(s, v, c).
recip(d) is 1/d rounded to nearest even, for an accepted pivot. A pivot d is
accepted when its sign is 0 and its biased exponent is between 1 and 252, so
that d and 1/d are both normal. Negation flips the sign bit.

Assembly
~~~~~~~~

For i, j below n, M(i, j) starts as the base matrix entry Zb(i, j). Then, for
each tile t ascending, port p ascending and port q ascending, where p and q
are mapped with links i and j::

    M(i, j) = fma(sigma, Z_t(p, q), M(i, j))

sigma is -1 when exactly one of the two ports has the negative sign, else +1.
The right-hand side starts as e(i) = +0 for each link, and for each mapped
port (t, p) ascending, with link i and sign s::

    e(i) = fma(s, v_t(p), e(i))

Factor
~~~~~~

M is factored in place as L D U, unit lower L, diagonal D and unit upper U,
with no pivoting. A(i, j) is the working value, initially M(i, j). For k from
0 to n-1:

- d = A(k, k). If d is not an accepted pivot, the factor aborts at row k.
- r(k) = recip(d).
- U(k, j) = mul(A(k, j), r(k)) for j > k.
- L(i, k) = mul(A(i, k), r(k)) for i > k.
- A(i, j) = fma(-A(i, k), U(k, j), A(i, j)) for i > k and j > k, where
  A(i, k) is the value before scaling.

The factor holds r(k) on the diagonal, U above it and L below it.

Substitution
~~~~~~~~~~~~

Forward, with y = e: for k from 0 to n-1, y(i) = fma(-L(i, k), y(k), y(i))
for i > k, and z(k) = mul(y(k), r(k)).

Backward, with x = z: for k from n-1 down to 0, x(i) = fma(-U(i, k), x(k),
x(i)) for i < k.

The current of a mapped port with link i is x(i), negated when the port's sign
is negative.

Registers
---------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Only whole
aligned words are accessed: an address whose two low bits are not 0, or a
write whose wstrb is not 1111, returns SLVERR and changes nothing. awprot and
arprot are not used. Reserved bits read 0 and ignore writes, except in
LINK_COUNT, whose whole word is the value. CONTROL.ENABLE is a level:
writing 1 while it is 1 changes nothing.

=========  ==============  ======  ==========  ===========================================
address    name            access  reset       contents
=========  ==============  ======  ==========  ===========================================
0x0000     ID              RO      see below   0x494653 in bits 31:8, the revision in bits 7:0
0x0004     CONTROL         RW      0           bit 0 ENABLE
0x0008     STATUS          RO      0           bit 0 BUSY, bit 1 VALID, bit 2 CURRENT
0x000C     EVENTS          RW1C    0           bit 0 PIVOT_ERROR, bit 1 NO_SOLUTION,
                                               bit 2 OVERRUN, bit 3 DROPPED
0x0010     IRQ_ENABLE      RW      0           bits 3:0, as EVENTS
0x0014     LINK_COUNT      RW      32          bits 5:0, n from 1 to 32
0x0018     STEP_COUNT      RO      0           steps that sent currents, wraps at 2^32
0x001C     PIVOT_ROW       RO      0           bits 4:0, row of an aborted factor (below)
0x0020     LATE_COUNT      RW      0           bits 15:0, saturating; a write clears it
0x0024     UNMAPPED_COUNT  RW      0           as LATE_COUNT
0x0028     REPEAT_COUNT    RW      0           as LATE_COUNT
0x002C     ODD_PORT_COUNT  RW      0           as LATE_COUNT
0x0030     RESERVED_COUNT  RW      0           as LATE_COUNT
0x0100     INCIDENCE       RW      0           entry 8t+p at 0x0100 + 4(8t+p): bit 0 VALID,
                                               bits 5:1 LINK, bit 6 NEGATIVE
0x1000     BASE            RW      none        Zb(i, j) at 0x1000 + 4(32i+j)
0x2000     TILE            RO      none        Z_t(p, q) at 0x2000 + 4(64t+8p+q)
=========  ==============  ======  ==========  ===========================================

- ID reads 0x49465301 in revision 1 (the base, the ECO revision and the
  speed grade) and 0x49465302 in the metal-fix revision.
- In revision 1, PIVOT_ROW holds the row of the last aborted factor. The
  metal-fix revision keeps the first one instead (see Metal-fix revision).
- A dropped beat or value is counted, and EVENTS.DROPPED set, at the fourth
  clk edge after the edge at which the block samples the beat. DROPPED is
  set also when the counter is saturated.
- irq is 1 while any bit of EVENTS & IRQ_ENABLE is 1, and follows a change
  of either register within three clk cycles.
- BUSY is 1 from the start of a step's solve and reads 0 from the second
  cycle after its step_done. After a step is abandoned by an overrun or a
  disable, BUSY stays 1 until every pipeline of that step is empty (at most
  32 cycles).
- The base and tile-block windows are SRAM. Their contents are not reset, and
  only entries with i and j below n are ever read by the solver. A tile-block
  entry that was never stored reads as whatever the SRAM holds.

SLVERR
~~~~~~

An access returns SLVERR, with no effect and read data 0, when:

- the address is outside the table, or within it on a word that has no
  register;
- wstrb is not 1111;
- it writes a read-only register or the TILE window;
- it writes LINK_COUNT, INCIDENCE or BASE, or reads BASE or TILE, while ENABLE
  or BUSY is 1;
- it writes LINK_COUNT with 0 or a value above 32 (the whole word);
- it writes an incidence entry valid with a link that already has two other
  valid entries. The block keeps at most two ends for each link, whatever n
  is.

CONTROL, EVENTS, IRQ_ENABLE, the counters, ID, STATUS, STEP_COUNT and
PIVOT_ROW can be accessed whenever the core is out of reset. Writing
ENABLE = 0 abandons the step in progress as an overrun does (no step_done,
and no beat after the four cycles of the output pipeline) and discards an
unfinished factor, but it does not set EVENTS.OVERRUN. A disable that takes
effect in the four cycles before step_done either lets the step end normally
or abandons it, as a step_start in that window does (Steps). Writing
ENABLE = 1 makes the block wait for the next step_start.

Ordering
~~~~~~~~

The slave serves one access at a time. Its readies are registered, so it
chooses the next access one aclk edge before the handshake. A write whose
address and data are each valid, or already taken, at that edge goes ahead
of a read. A read that was chosen before the write's valids rose is served
first. Each access is handed to the core's register file and completes there
before its response is sent, so a write's effect is visible to every later
access. A write takes effect in the core at some cycle between its W
handshake and its bvalid, and what the core does in those cycles (a beat, a
drop, an event) may fall before or after it. A read returns the registers
as they stand in one clk cycle between its AR handshake and its rvalid.
When a write clears a counter or an EVENTS bit in the same cycle as a new
drop or event, the new one is kept (the counter reads its increment, the
bit stays 1). Writing ENABLE = 0 during a drain stops the beats within four
cycles of the write taking effect.

Where requests meet on one resource:

- Exchange input and assembly share the tile and vector banks. They never
  overlap, because assembly starts only after the collect phase has ended and
  impedance beats after that point are dropped.
- AXI and the solver share the base and tile banks. AXI reaches them only
  while ENABLE and BUSY are 0. The solver also reads the base banks during
  a step's collect phase, and its last reads there may fall in the first
  cycles after ENABLE is cleared. A window access in such a cycle has the
  bank and its outcome is as if the solver were idle. The solver discards
  what it read.
- The drain reads the solved currents only after the backward substitution
  has ended.
- An overrun or a disable during a factor discards the factor being built.
  The factor in use is never written by a factor in progress.

Resets
------

rst_n and aresetn are asynchronous at the pins and must stay low for at
least four cycles of their own clock. Each is synchronized by two flops in
the clk domain (rst_n) or the aclk domain (aresetn). The core's reset takes
effect 10 or 11 clk cycles after rst_n falls and ends 10 or 11 cycles after
it rises. A beat, step_start or output in those windows may fall either way.

- rst_n alone returns the core, its configuration, its counters and both
  factor flags to their reset values. While the core is in reset, exchange
  beats and step_start are ignored, and xout_valid and step_done stay 0. The
  AXI slave holds awready, wready and arready at 0 from at least one aclk
  cycle before the core's reset is applied until the core is out of reset, so
  an access that arrives meanwhile waits and completes afterwards. The slave
  learns of the reset from the core's own synchronizer, on a timed path,
  so the two never disagree. An access that the slave has taken but not
  answered when it sees the reset is ended with SLVERR and read data 0, and
  is never repeated. Its effect on the core, if any, is wiped by the reset,
  except that a base-matrix write may or may not have reached its SRAM,
  which the reset does not clear.
- aresetn alone resets only the AXI slave and irq's register, and the core
  keeps solving. An access already handed to the core completes there, and
  its response is dropped. The slave takes no new access until the core has
  finished the old one.
- Both resets may overlap in either order, and their edges may fall in the
  same aclk cycle. Each then has its own effect as above. When an AXI access
  is with the core as aresetn falls, the port shows the following.

  ==========================  ================================================
  signal                      outcome
  ==========================  ================================================
  bvalid, rvalid              0 from the third aclk edge after aresetn falls
                              until a new access has been taken. A response
                              to the old access can only show before that
                              edge, while the master is in reset.
  awready, wready, arready    0 until aresetn has ended and the core is out of
                              reset, whichever comes later, in both orders of
                              release.
  first access afterwards     served normally, with its own response and data
  ==========================  ================================================

  The core either completes the access that was with it or drops it when
  the core's reset is seen, and the order is free. rst_n then wipes its
  effect, except that a base-matrix write may or may not have reached its
  SRAM.
- After either reset ends, or both, an access in the first aclk cycle in
  which the slave's ready is 1 is served normally.

Clocks
------

clk and aclk are synchronous. aclk is divided from clk outside the block,
and its rising edges coincide with every second rising edge of clk at the
pins. Paths between the two are timed, with no synchronizer. The chip must
hold the skew between the clk and aclk pins within 20 ps in either direction.
The block's constraints add this to the uncertainty of every path between the
two clocks.

Speed grade
-----------

A faster product steps the network at 220 kHz with the same 4,800 cycles a
step, so the block also comes as a 1,056 MHz speed grade. It is delivered in
release 1.2 beside the two 960 MHz revisions, the base and the ECO revision.
The speed grade is a new layout for the next stepping and is signed off under
that stepping's rules from the start, not by an ECO. It has the ports,
registers and behaviour of this note, and it must drop into the chip in place
of the 960 MHz block.

The latency bounds of Latency are counted in cycles and stay as they are,
and the time they allow shrinks with the period. Each lane keeps six stages
or fewer, with a dependent issue within 7 cycles.

The ID register reads 0x49465301 in the speed grade as in the 960 MHz base
and ECO revision, so software cannot tell the speed grade from the 960 MHz
block. The chip identifies the grade that it carries.

Clocks and timing rules
~~~~~~~~~~~~~~~~~~~~~~~

clk and aclk keep the relation given in Clocks, and scan shift stays at
100 MHz.

=======  =========  ========
clock    frequency  period
=======  =========  ========
clk      1,056 MHz  947 ps
aclk     528 MHz    1,894 ps
=======  =========  ========

Setup is checked at SS, 0.63 V and 100 C, with OCV and the same derates as
the 960 MHz revisions. Hold is checked at every corner, FF included. The
uncertainties below apply at every corner, and those between clk and aclk
include the pin skew allowed in Clocks.

======================================  ======
rule                                    limit
======================================  ======
setup uncertainty within a clock        30 ps
hold uncertainty within a clock         10 ps
setup uncertainty between clk and aclk  50 ps
hold uncertainty between clk and aclk   30 ps
data-net transition                     120 ps
clock-net transition                    100 ps
======================================  ======

Port budgets
~~~~~~~~~~~~

The outside delays are those of the 960 MHz revisions in ps, because the
exchange network's wires and the tiles' flops get no faster with the block.
They count from the mean clock arrival at the registers. What is left inside
is the period less the outside delay and the setup uncertainty.

=======================  ========  =========  ========
port                     outside   period     inside
=======================  ========  =========  ========
xin_*, xout_*            680 ps    947 ps     237 ps
step_start, step_parity  470 ps    947 ps     447 ps
step_done                420 ps    947 ps     497 ps
s_axi_*, irq             1,000 ps  1,894 ps   864 ps
scan_* (func)            520 ps    947 ps     397 ps
all (shift)              4,000 ps  10,000 ps  5,970 ps
=======================  ========  =========  ========

The scan chain on aclk takes its scan_in and scan_out budgets from clk, so
its two ports are timed between the clocks with 50 ps of setup uncertainty
and keep 377 ps inside.

Layout and targets
~~~~~~~~~~~~~~~~~~

The speed grade keeps the outline of the 960 MHz block (256.50 x 171.72 um),
the same pin places and pin order, and the same layers. Its LEF abstract has
the outline, pin names, pin shapes and pin layers of release 1.1's base
revision.

==============================================  ================
target                                          limit
==============================================  ================
SLVT cells                                      32% of cells
hold buffers                                    10% of cell area
static IR drop, with 1.2 mW per bank            3% per rail
signal routing                                  M1 to M7
power on the testbench's workload               84.0 mW
==============================================  ================

The power is measured on the testbench's workload run at the speed grade's
period, in functional mode at the typical corner.

Metal-fix revision
------------------

The metal-fix revision (revision 2) is the ECO revision changed in its metal
layers alone. It has the ports, timing and behaviour of revision 1 but for
two registers.

- ID reads 0x49465302.
- PIVOT_ROW holds the row of the first factor aborted since
  EVENTS.PIVOT_ERROR was last cleared, not of the last one, so that
  software that reads it after several aborts sees where the trouble began.

A factor is aborted in the cycle in which its pivot is refused, and
EVENTS.PIVOT_ERROR is set and PIVOT_ROW written then, in both revisions, not
at step_done. An abort therefore counts even when its step is abandoned
later by an overrun or a disable. A factor that is discarded before a pivot
is refused is not aborted.

In revision 2 an abort writes PIVOT_ROW only while PIVOT_ERROR is 0, or in
the cycle in which a write that clears PIVOT_ERROR takes effect. That abort
is the first since the clear: PIVOT_ERROR stays 1 (see Ordering) and
PIVOT_ROW takes its row. At the ports, an abort during a clearing write, which
takes effect at some cycle between its W handshake and its bvalid, may fall
either way: PIVOT_ERROR then reads 0 with PIVOT_ROW unchanged, or 1 with the
new abort's row.

==========================================  ================  ================
sequence                                    revision 1        revision 2
==========================================  ================  ================
aborts at rows 5 and then 9, no clear       PIVOT_ROW 9       PIVOT_ROW 5
abort at 5, clear PIVOT_ERROR, abort at 9   9                 9
abort at 5, rst_n, abort at 9               9                 9
abort at 5, aresetn alone, abort at 9       9                 5
a clear of PIVOT_ERROR, no abort since      last row kept     first row kept
==========================================  ================  ================

rst_n sets PIVOT_ROW to 0 and clears PIVOT_ERROR in both revisions. aresetn
alone changes neither.
