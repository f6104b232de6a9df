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
