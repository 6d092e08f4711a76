.. ============================================================================
.. spares_b.rst : spare map of both steppings, test on stepping A
.. ============================================================================

==================================================
Spare map of both steppings, test on stepping A
==================================================

1. Method
=========

Given stepping A's and stepping B's databases of a level, ``spare_map.py
--base`` marks every spare whose connections differ: for each signal pin,
the driver of an input's net and the loads of an output's net, named by
instance and pin. A tie cell counts only where it gained a load, because it
loses one whenever a change takes a spare input that it held. A taken spare
is ringed in the map, and the table gains the columns ``taken`` and
``changed_pins``. A spare of stepping A that is missing in stepping B fails
the check.

2. Test
=======

Stepping B has no database yet. ``make LEVEL-spares-test`` (commit b11f05d)
copies stepping A's final database, reconnects input A of the spare NAND2
nearest the die's centre from its tie net to the output net of the nearest
logic cell (``scripts/spare_reconnect.py``), and runs the map on the copy
against stepping A. It passes only if the map reports that spare alone.

=========  ================  ======================================  =====
Level      Spare             Pin A moved to                          Taken
=========  ================  ======================================  =====
lane       spare_9_8_nand2   ``_006742_``, driven by a mapper flop   1
pambiche   spare_12_7_nand2  ``net3879``, driven by ``wire3880``     1
=========  ================  ======================================  =====

The lane's run printed the following lines.

::

   Taken         1 spares whose connections differ from stepping A
     spare_9_8_nand2              NAND2x1_ASAP7_75t_L    pins A  at (65.934, 59.805)
   PASS the map reports spare_9_8_nand2 alone

Each copy also passes share and reach with one spare fewer free (lane 3.12%
of cell area without taps, worst reach 9.2 um; top 14.93%, 17.7 um). The
map of the lane's stepping A against itself (``make lane-spares-b`` with
``ODB`` set to stepping A's database) reports 0 spares taken. Each test
takes about 8 s.

3. Not done
===========

The maps of stepping B (``make lane-spares-b``, ``make pambiche-spares-b``)
wait for its databases.
