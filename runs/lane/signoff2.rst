.. ============================================================================
.. signoff2.rst : lane, route 2 sign-off
.. ============================================================================

==========================
Lane, route 2 sign-off
==========================

1. Run
======

Route 2 rebuilt the lane from synthesis on a fresh build folder with the
flow settings of route 1 (8 threads, ``make lane-gds``, from commit
80f669a). The lane's RTL was unchanged, and the run repeated route 1's
figures: global route at -0.4 ps with no overflow, detailed route with no
violation after 75 minutes, +5.8 ps at the final stage.

2. Sign-off
===========

``make lane-signoff SIGNOFF_ARGS="-j 4"`` (build/signoff/lane_full) passed
25 checks. Route 1's sign-off had stopped before power, IR drop, gate
simulation, DRC and mutants; all of these pass on route 2.

============================  ===========
Figure                        Route 2
============================  ===========
setup slack at SS             +5.8 ps
hold slack at FF              +6.2 ps
static IR drop, VDD           0.51%
power at TT                   96.7 mW
cell area                     8,977.9 um2
============================  ===========

Three checks fail or stay open.

::

   fail slew/func/SS: 31 pins over; worst _099586_/A1 0.3379 ns (at most 0.32)
   fail registers: 790 of 6322 registers' next states differ from the RTL: ctb_index[0], ctb_index[1], ctb_index[2], u_ctrl.issue_bank[0], u_ctrl.issue_bank[1] and 785 more
   fail macros: 42 of 1168 macro inputs differ from the RTL: u_banks.u_bank7/raddr_in[0], ...
   error run: runs/signoff.csv has no row for lane

The comparison with the RTL also reports 1,140 RTL registers and 793
netlist registers without a partner. The equivalence of the final netlist
with the synthesised one passes, and every bench run passes on the final
netlist in gate simulation, but the cause of the RTL comparison's
differences was not found. The slew ECO was not run on the lane, because it
stops in the router on the accumulation partition.

The project's own checks on route 2 passed: spare cells 3.07% of the cell
area with each kind within 9.3 um, SLVT 14.7% of the cells, utilization
53.9% of the synthesised area, and the scan shift through all six chains
(451 s in Icarus).
