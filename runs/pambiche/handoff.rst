.. ============================================================================
.. handoff.rst : hand-off views of stepping A
.. ============================================================================

==============================
Hand-off views of stepping A
==============================

1. Run
======

``make handoff-A HANDOFF_JOBS=1`` (the rules of commit 456e844) wrote the
hand-off of stepping A in ``build/handoff/A`` from the final databases named
in ``flow/final.txt``: the lane's ``vt`` variant, the accumulation
partition's ``eco`` variant and the top's ``eco`` variant. It took 288 s on
one job. Each corner of each level is one OpenROAD run on one thread, which
extracts the SPEF, reads it and writes the Liberty, and the slow run also
writes the LEF. The runs took the following times.

========  ========  ===========  ================
Level     Corner    Elapsed (s)  Peak memory (MB)
========  ========  ===========  ================
lane      slow      69.6         1,334
lane      fast      54.6         1,157
lane      typical   50.0         1,158
accum     slow      17.7         640
accum     fast      16.0         594
accum     typical   15.8         596
pambiche  slow      21.2         813
pambiche  fast      18.3         689
pambiche  typical   22.7         689
========  ========  ===========  ================

2. Files
========

The folder holds 33 files and ``manifest.csv``: for each level its GDS,
netlist, LEF, the SDC of both modes, and a Liberty and a SPEF at each of the
three corners. The manifest lists each file's size, SHA-256, source and
stepping.

The partitions' Liberty and LEF files are byte for byte those that the top
was built on (``build/pambiche/views`` of top route 6). Every SPEF equals
the flow's ``6_final.spef`` of its database except for the ``*DATE`` line,
because the kit has one set of extraction rules and the flow's final report
extracts with them too. The three SPEF files of a level therefore carry the
same parasitics. The timing views hold the following pins and arcs at SS.

========  ====  =====  ====
Level     Pins  Buses  Arcs
========  ====  =====  ====
lane      220   9      368
accum     299   17     527
pambiche  381   8      608
========  ====  =====  ====

3. Pins of the top
==================

The pins in ``pambiche.lef`` (414 x 276 um) are listed below, with the
extent of their centres along the edge, counted from the die's south-west
corner. Every signal pin is 0.024 x 0.084 um.

==============================  =====  =====  =====  ====================
Ports                           Count  Side   Layer  Extent (um)
==============================  =====  =====  =====  ====================
s_axis_*                        160    west   M4     y 134.700 to 196.620
m_axis_*                        67     east   M4     y 96.204 to 179.820
p*, irq                         84     north  M5     x 1.068 to 14.412
clk, rst_n                      2      north  M5     x 211.980, 202.092
scan_en, test_mode, scan_*      66     south  M5     x 6.060 to 306.924
==============================  =====  =====  =====  ====================

VDD and VSS are written as the ends of the M8 and M9 straps at the die's
edges (137 shapes each, 2 x 0.04 um), and the abstract obstructs every layer
from M1 to M9 over the whole die. A chip that places bumps on the block
therefore takes the bump sites from elsewhere: the top's sign-off
configuration (``signoff/pambiche.toml``) holds 390 feed points for each
rail, three for each bump, which is 130 VDD and 130 VSS bump sites.

4. Stepping B rules, dry run
============================

Stepping B has no database yet. To run its rules once, the lane's and the
top's ``stepb`` folders were made as links to stepping A's final databases,
and ``make handoff-B HANDOFF_JOBS=1`` wrote 33 files and their manifest.
Every Liberty and LEF came out with the SHA-256 of stepping A's, the top's
views were cut with stepping B's lane views, and the accumulation files were
copied from stepping A's with ``A and B`` as their stepping. The six runs took
17 to 60 s each. The links and the folder were then removed.

5. Missing database
===================

``make handoff`` without stepping B's databases stops before it writes
anything, with exit status 2:

::

   handoff: stepping B has no .../build/lane/results/asap7/lane/stepb/6_final.odb
   handoff: stepping B has no .../build/lane/results/asap7/lane/stepb/6_final.gds
   handoff: stepping B has no .../build/lane/results/asap7/lane/stepb/6_final.v
   handoff: stepping B has no .../build/pambiche/results/asap7/pambiche/stepb/6_final.odb
   handoff: stepping B has no .../build/pambiche/results/asap7/pambiche/stepb/6_final.gds
   handoff: stepping B has no .../build/pambiche/results/asap7/pambiche/stepb/6_final.v
   make: *** [flow/handoff.mk:103: handoff] Error 1

6. Not done
===========

Stepping B's hand-off waits for its databases. The top's views were not
read back into a chip-level run, and the Liberty of the top was not compared
with flat timing.
