.. ============================================================================
.. xor.rst : GDS XOR check, stepping A against itself and a bad copy
.. ============================================================================

==========================================================
GDS XOR check, stepping A against itself and a bad copy
==========================================================

1. Check
========

``scripts/gds_xor.py`` compares two GDS files of a level layer by layer,
flattened from the level's top cell, and gives each layer's differing area
and the number of differing texts. Layer names come from the platform's
KLayout layer properties (``asap7.lyp``), read at run time. M2 to M9 and V1
to V9 may differ in a metal-only change. Every other layer, from the wells
to M1 and V0 with the Vt and boundary layers, and any layer that the map
does not name (31/0 and 235/0 in these files), must be equal. The script
exits with 1 when such a layer differs and with 2 when it cannot run.

``make xor-lane`` and ``make xor-pambiche`` compare stepping A's final GDS
with stepping B's and write ``build/xor/LEVEL.txt``. ``XOR_B`` names another
GDS in place of stepping B's. ``make xor-LEVEL-bad`` writes a copy of
stepping A's GDS in which the lowest inverter of the top cell is moved four
sites (0.216 um) east (``scripts/gds_move_cell.py``), runs the XOR on it,
and fails unless the XOR exits with 1 and names the differing layers.

2. Runs
=======

The runs below used the scripts of commit edff34e on two threads, on a
machine shared with other runs (load 9 to 12 on 15 cores).

=========  ================================  ======  ======  ========  ==========
Level      B                                 Mode    Result  Time (s)  Peak (MB)
=========  ================================  ======  ======  ========  ==========
pambiche   stepping A (``XOR_B``)            deep    pass    199.6     1,757
pambiche   stepping A (``XOR_B``)            tiled   pass    912.4     1,565
pambiche   inverter moved (``-bad``)         deep    fail    282.6     1,708
lane       stepping A (``XOR_B``)            deep    pass    72.9      586
lane       inverter moved (``-bad``)         deep    fail    101.9     614
=========  ================================  ======  ======  ========  ==========

Against itself, every one of the top's 47 layers and the lane's 33 read an
XOR area of 0 and no differing text. Of the top's 199.6 s, 7.1 s went to
reading, 92.5 s to the XOR and 94.9 s to the flat comparison of texts, which
are the standard cells' pin labels. Deep mode works on the hierarchy, so a
cell placed many times, such as the lane, is processed once. Tiled mode (40
um tiles) flattens each tile and took 810.3 s for the XOR with about the
same memory, so deep mode is the default. An earlier tiled run of the lane's
bad copy gave the same table as deep mode.

3. Bad copy
===========

The top's bad copy moves ``INVx1_ASAP7_75t_L`` at (87.534, 6.210) um. The
XOR failed on 17 layers, with the following lines among them.

::

     2/0     fin drawing            base             0.011340      0  (87.534, 5.950) to (87.696, 6.200)
     7/0     Gate drawing           base             0.015570      0  (87.551, 5.945) to (87.679, 6.205)
    18/0     V0 drawing             base             0.001944      0  (87.589, 5.967) to (87.867, 6.183)
    19/0     M1 drawing             base             0.019692      0  (87.552, 5.967) to (87.894, 6.183)
    19/251   M1 pin                 base             0.000000     24
    20/0     M2 drawing             upper            0.000000      0
    98/0     LVT drawing            base             0.043740      0  (87.534, 5.940) to (87.696, 6.210)
   100/0     BOUNDARY drawing       base             0.043740      0  (87.534, 5.940) to (87.696, 6.210)
   FAIL layers through M1 and V0 differ: 1/0, 1/251, 2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 18/0, 19/0, 19/251, 88/0, 98/0, 100/0
   XOR failed on the moved cell, as it must

The lane's bad copy moves ``INVx1_ASAP7_75t_R`` at (10.314, 1.080) um and
failed on 16 layers, the same ones less LVT. Every layer above M1 read 0 in
both, since a moved cell with unchanged routing changes no wire.

4. Not done
===========

Stepping B's GDS does not exist yet, so ``make xor-lane`` and ``make
xor-pambiche`` have not run on it, and ``runs/lane/xor.txt`` and
``runs/pambiche/xor.txt`` are still to be written from them.
