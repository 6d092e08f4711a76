.. ============================================================================
.. route.rst : lane, clock tree to GDS
.. ============================================================================

===============================
Lane, clock tree to GDS
===============================

1. Run
======

The lane was rebuilt from the floorplan with the bank rows 4.32 um inside
the core edges, soft blockages over the corridors and channels, and M5
straps 2.7 um apart (commit 3bebc21), then taken to GDS with
``make lane-place lane-cts lane-grt lane-route lane-final`` on 8 threads.

=====================  =======================================  ==========
Stage                  Result                                   Time (min)
=====================  =======================================  ==========
global placement       360 spare clusters on a 7 um grid        8.6
detailed placement     worst slack -51.3 ps, TNS -539.4 ps      n/a
clock tree             setup at its 20 ps margin, hold +4.2 ps  12.5
global route           no overflow, worst slack -0.4 ps         30.4
detailed route         0 violations                             76.1
final report, GDS      worst slack +5.8 ps, TNS 0               6.4
=====================  =======================================  ==========

2. Notes
========

Hold repair at the clock tree added 991 cells, against 50 on the fifth
placement, which had 5.4 um straps and a slightly different placement. The
worst hold endpoints are the window data pin registers, as before. The
design area after fill is 11,319 um2 (69% of the core with the macros).

Global route used 29.5% of the tracks, with none over capacity. The
corridors carry the nets that cross the bank rows, and the channels only
the banks' pin wires and buffers. Detailed routing peaked at 19.8 GB.

The slacks above are the flow's own, on its extraction with vias of no
resistance. The timing ECO (``make lane-eco``) buffered 11 nets that its
slew check found and rerouted 22 nets. Sign-off of the routed database
before the ECO and of the ECO's result are recorded with the next run.
