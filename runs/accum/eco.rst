.. ============================================================================
.. eco.rst : accumulation partition, second run and timing ECO
.. ============================================================================

==================================================
Accumulation partition, second run and timing ECO
==================================================

1. Second run
=============

The partition was rebuilt from the floorplan with M5 straps 2.7 um apart
(commit 3bebc21, 6 threads): global route with no overflow, detailed route
clean after 44.5 minutes. Its sign-off
(``make accum-signoff``) passed every check but these:

::

   fail setup/func/SS: -0.025539 ns (at least 0), ctb2_q[14] to lane_q[56]$_DFF_P_/D; 8 of 5691 endpoints miss, by 0.1155 ns in all
   fail slew/func/SS: 6 pins over; worst spare_6_2_sdfh/SE 0.3326 ns (at most 0.32), spare_5_2_sdfh/SE 0.3319 ns (at most 0.32)
   fail drop/VDD: 0.60657 % (at most 0.6), 4.25 mV at macro_clkbuf_9 (17.118, 80.73)

The denser straps took the drop from 1.20% to 0.607% on VDD, and VSS now
passes. The setup misses are again contribution-bus pin paths, where the
flow's own parasitics read -20.3 ps. The six slew misses are the spare
flip-flops' scan enable, one net of 25 loads over 38 x 52 um, driven by a
BUFx16f.

2. ECO
======

``make accum-eco`` repairs the routed database in the flow's eco variant
(``flow/eco/eco.tcl``). The first version swapped the Vt of the eight
failing paths' cells, buffered three nets that its own slew check found,
and rerouted four nets; detailed routing ended with no violation. Its
sign-off passed setup (36 of 36 slack items) and left the slew and drop
misses as they were.

The spare scan enable was not repaired because the repair commands work on
the resizer's own parasitics, and without an estimate they fall back to wire
load models. Two changes were tried for it and dropped:

- Extracting the wires again with the via resistances that sign-off applies
  left the flow's slacks unchanged (-20.3 ps) and found the six pins at 335
  ps, but the repair still did not see them.
- Estimating from the incremental global route made the repair remove 12
  buffers on setup paths, and detailed routing then read 246,989 violations
  half way through its first pass. The run was stopped.

The first version was restored and rerun. The slew and drop misses stay in
``signoff/pending``.
