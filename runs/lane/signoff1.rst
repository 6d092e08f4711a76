.. ============================================================================
.. signoff1.rst : lane, first sign-off of the routed database
.. ============================================================================

==============================================
Lane, first sign-off of the routed database
==============================================

1. Run
======

The routed lane of commit 3bebc21 (before its timing ECO) was signed off
with ``signoff run signoff/lane.toml -D run=build/lane/results/asap7/lane/base
-j 4``. The run had not ended when the first full pass was recorded: the
checks below had reported, and power, drop, gate simulation, DRC, mutants
and coverage had not.

2. Results
==========

The following checks passed: lock, placement, grid, design, size, equiv,
lvs, parasitics, macros, slack (36 of 36 items, both modes, SS, TT and FF),
corners, crossings, exceptions, clocks, constrained and sdc.

Two failed:

::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail slew/func/SS: 31 pins over; worst _099586_/A1 0.3379 ns (at most 0.32), _099566_/A1 0.3377 ns (at most 0.32)

The lane takes its reset already synchronised from the top, so
``test_mode`` is unread, and it is now listed under ``[[allow]]`` with
that reason. The slew misses are at SS only; the timing ECO buffered the 11
nets that its own slew check found, and whether that covers these 31 pins
is left to the ECO database's sign-off.
