Operation fields off the issue path
===================================

Placement of commit 45691a1 missed the clock at SS by 76.8 ps. Every path
within 52 ps of the worst started at a lane context's state and ended at the
lane's operand registers:

::

   -76.8  u_solver.g_lane[3].u_lane.g_stream[0].u_stream.low[1]$_DFFE_PP_/QN
          -> u_solver.g_lane[3].u_lane.a_operand[25]$_DFF_P_/D
   -68.3  ... low[1] -> a_operand[26]
   -55.3  ... low[1] -> a_operand[24]

The path has 24 gate stages: the context adds low and index and compares
the column with k + 1 to form the operation's word and broadcast flags
(300 ps), the lane checks readiness against the pending bits, multiplier
tags and the step guard (to 620 ps), then the pick steers the operand
multiplexer (to 1,059 ps).

We register the operation fields. Each context computes the state that
follows this cycle, once without and once with an issue, forms the
operation of each, and registers the one that the issue selects, so the
readiness check starts at flops. The state registers take the same
selection, so the registered fields always equal those of the current state
and the behaviour does not change: all bench runs passed with the same
latencies (solve 579, switch 3,731 in the workload).

=========================  ===========  ===========
figure                     45691a1      51fedc8
=========================  ===========  ===========
placement WNS at SS        -76.8 ps     -16.1 ps
synthesized cells          93,750       97,713
=========================  ===========  ===========

The worst placed path is now the store read of a context (block or
store_pointer to c_operand, -16.1 ps), which repair after the tree closes.
