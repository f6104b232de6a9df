RTL check out of memory
=======================

The ``rtl`` check of the sign-off reads the RTL itself. In the first whole
sign-off its reader was killed after 500 s. Run alone on commit 51fedc8 it
grew to 43 GB in 14 minutes, with the machine at 47 GB, and was stopped.

We ran the reader's own script by hand on one module at a time:

==========  =================  ===============  ===========
module      gates as read      synthesized      memory
==========  =================  ===============  ===========
ifs_stream  1,302,126          1,117            4.7 GB
ifs_sweep   1,566,790          535              5.4 GB
ifs_lane    5,059,550          17,575           18.0 GB
==========  =================  ===============  ===========

The reader maps each division, remainder and product to a full 32-bit
array before any constant is folded. The lanes' index maps (lane of a row,
column of a block, first column right of the diagonal, word of a row and
column) were integer arithmetic on LANES inside functions, called in every
loop: 360 dividers, 385 remainders and 659 multipliers in all.

Commit a2ad1aa fills those maps into constant tables at elaboration, from
the same formulas, and looks up the tables. After it:

==========  =================  ===========
module      gates as read      memory
==========  =================  ===========
ifs_stream  28,438             0.1 GB
ifs_sweep   21,526             0.1 GB
ifs_lane    331,484            1.2 GB
ifs         3,644,821          12.5 GB, 414 s
==========  =================  ===========

The bench gives the same results and latencies, the solver unit runs pass,
and the placed netlist is proved equal to the RTL. Placement WNS at SS
moved from -16.1 ps to -0.05 ps, and the routed design has +33.9 ps setup
and +2.2 ps hold in the flow. This is the frozen RTL.
