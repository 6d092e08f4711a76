.. ============================================================================
.. route3.rst : lane, route 3 and its sign-off
.. ============================================================================

==================================
Lane, route 3 and its sign-off
==================================

1. Inputs
=========

Route 3 rebuilt the lane from synthesis (``make lane-gds``, 8 threads, commit
e58cd54) with two changes against route 2, each from route 2's sign-off
(runs/lane/signoff2.rst):

- A canonicalize hook (``flow/lane/canonicalize.tcl``) maps the unpacked
  register arrays word by word before synthesis. Route 2's synthesis had
  taken them as memories and merged their words, so that, for example,
  ``u_interp.range_base`` became flip-flops named ``range_base[0][0]`` to
  ``[0][63]`` and ``[1][0]`` to ``[1][63]``, and 790 registers did not pair
  with the RTL's in the rtl comparison.
- Slew repaired to 80% of the limit (``SLEW_MARGIN = 20``): route 2 had met
  it in the flow and missed it at sign-off on 31 pins by up to 5.6%.

The RTL is unchanged. Synthesis gave 0.9% less area, so the outline that the
floorplan generator derives from it shrank from 135.27 x 125.01 um to
134.622 x 124.200 um (16,720 um2) at 54.0% starting utilization.

2. Flow
=======

=================  ========  ==========  ====================================
Stage              WNS (ps)  TNS (ps)    Notes
=================  ========  ==========  ====================================
placement          -36.3     -149.0      flow report
global route       +0.5      0           no overflow
detailed route     n/a       n/a         18,396, 2,425, 1,591, 37, 7, 7, 0
                                         violations in 91 minutes
final report       +9.6      0           the flow's parasitics
=================  ========  ==========  ====================================

3. Sign-off
===========

``signoff run signoff/lane.toml --record -j 8`` (signoff 1.6d, build folder
``build/signoff/lane_r3``): 26 checks pass, the rtl comparison fails, and
the record in ``runs/signoff.csv`` was renewed from this run.

============================  ===========  ===========
Figure                        Route 3      Route 2
============================  ===========  ===========
setup slack at SS             +9.6 ps      +5.8 ps
hold slack at FF              +9.9 ps      +6.2 ps
slew                          pass         31 pins over
static IR drop                0.506%       0.51%
power at TT                   96.1 mW      96.7 mW
cell area                     8,783.7 um2  8,977.9 um2
die area                      16,720 um2   16,910 um2
mutants                       90% / 70%    pass
============================  ===========  ===========

DRC (on the sampled windows), LVS, gate simulation of every bench run,
equivalence, bench, crossings, clocks, exceptions and the rest pass.

The rtl comparison improved from 790 to 129 registers whose next states
differ, and from 1,140 to 136 RTL registers without a partner::

   fail registers: 129 of 7310 registers' next states differ from the RTL: ctb_index[0], ctb_index[1], ctb_index[2], u_ctrl.issue_bank[0], u_ctrl.issue_bank[1] and 124 more
   fail macros: 42 of 1168 macro inputs differ from the RTL: u_banks.u_bank7/raddr_in[6], u_banks.u_bank6/raddr_in[0], ...
   note: 136 registers of the RTL have no partner: u_mapper.square[2][0], u_mapper.square[1][0], u_mapper.square[0][0], u_mapper.square_group[2][160], u_mapper.square_group[1][160] and 131 more

The RTL registers without a partner (``build/signoff/lane_r3/rtl/points.txt``)
are 42 bits of ``u_banks.read_address``, whose rows for banks with the same
parity bit are equal, the low bits of ``u_interp.range_low``,
``azimuth_low`` and ``elevation_low``, and single bits of the mapper's
squares and of the rotator's gain products. They are missing from the
netlist; the likely cause is that synthesis merged each with an equal
register or dropped it as constant, and the registers that read them then
compare against a free input. Commit f1c4e91 keeps every register through
synthesis (a keep attribute on each register in the canonicalize hook); a
trial synthesis kept all 56 read address bits with 3.2% more area. The
comparison stays open until a lane laid out with it passes
(``signoff/pending``).

4. Own checks
=============

- Figures (``make lane-figures``): SLVT 16.5% of 64,641 cells; synthesised
  utilization 54.0%, placed 63.1%; register clock latency at FF 171.6 to
  204.1 ps (spread 32.5 ps).
- Spares (``make lane-spares``): 3.01% of the cell area without taps, each
  kind within 9.1 um of every placeable point; passes.
- Scan shift (``make lane-scan-shift``): passes through every chain.

5. Picture
==========

``runs/lane/routed.png`` (route 3's final database).
