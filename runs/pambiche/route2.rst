.. ============================================================================
.. route2.rst : top level, route 2 with the fixes from route 1's sign-off
.. ============================================================================

====================================================
Top level, route 2 with the fixes from route 1's sign-off
====================================================

1. Inputs
=========

Route 2 starts from synthesis, because one of route 1's sign-off failures
called for an RTL change (runs/pambiche/route1.rst, section 5):

- ``pam_core_regs``: the table word half (``table_upper``) is taken only
  with ``access_start``, like the selects, so that the held APB address
  reaches the core domain only through a register enabled by the
  synchronised request (crossings, ``qualified/u_apb.u_bridge_apb.held_address``).
  The top's function checks pass on it: bench 16 of 16, coverage, mutants
  (``signoff run signoff/pambiche.toml --only lock,design,bench,mutants,coverage``).
- The spare grid starts at 16 um instead of 18 um (the corner 20.0 um from a
  spare flip-flop); the partitions' grids (7.0 and 12.5 um) are unchanged.
- The partitions tapped at the clock root get repeaters at most 100 um apart
  on the way to their clock pins (0.485 ns of slew at ``macro_clkbuf_1/A``).
- The top repairs hold with a margin of 50 ps instead of 15 ps (45 ps lost
  between global routing and sign-off).
- The top's synthesis stage counts the partitions' LEF, so the lane master
  in its database is the current one (route 1's was older, the likely
  cause of its LVS shorts).
- The accumulation partition's views come from its ECO 4 database.

The port skew (the gated and ungated trees about 100 ps apart at the port
registers) is not addressed.

2. Results
==========

Flow figures in ps (``make pambiche-place`` to ``pambiche-final``, 8
threads):

================  ========  ========  ======  =========  ===============
Stage             WNS       TNS       Hold    Overflow   Cells (area)
================  ========  ========  ======  =========  ===============
placement         -10.9     -10.9     -22.3   n/a        21,678 (2,174.6)
global route      -3.0      -3.8      +1.9    0          27,773 (2,751.9)
================  ========  ========  ======  =========  ===============

The 16 um grid placed 468 spare clusters (368 on route 1). Hold repair
after global routing reached +1.9 ps, not the 50 ps margin, with setup at
-3.0 ps.
