Top run 12: idle power and hold buffers of release 1.1
======================================================

This run rebuilt both levels and their late ECO with the changes below and
recorded the sign-off of all four configurations (``make signoff
SIGNOFF_RECORD=1``, runs tile_engine_07, leiria_ec_12, tile_engine_eco_02
and leiria_ec_eco_02). Run leiria_ec_11 decided the order of the fixes: nine
tenths of release 1.0's idle standard-cell power sat on the top's ungated
clock leaves, the eight top SRAMs were clocked in every cycle, and most
hold buffers sat on the engine's inputs, the top's input ports and the
scan paths::

   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leiria_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leiria_ec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   ci: 17 passed, 0 failed
   figures: ... synth_cells=15820 ... cell_area_um2=3883.6 ... power_mw=198.49 ... setup_slack_ns=0.014349 hold_slack_ns=0.00344

Causes and fixes
----------------

Registers whose enable reads the core reset got no clock gate. The core
reset passes the scan bypass from ``rst_n`` and ``test_mode``. Synthesis
gates no enable on a path under an exception (the ``set_max_delay`` bound
on ``rst_n``) or from a port without a delay (``test_mode``, held only by
case analysis), and its note SEQ-011 does not count such registers. Small
test designs showed both conditions apart. Synthesis now reads the
constraints without the bounds from input ports, and ``test_mode`` has a
zero input delay in the functional mode. The top gates 5,183 register bits
instead of 4,579, with 665 gates instead of 585.

The tree stage moved each engine's clock gate from the root out to its
engine (``u_engine_gate0`` from x = 100.4 to 65.4 um), so the long span to
each engine ran ungated. The gates are now held FIRM from the tree stage
on, and stand at x = 100.4 um on the routed layout.

The eight top SRAMs hung on leaves of the ungated register tree and were
clocked in every cycle. Each now takes its clock through a gate of its own
in its wrapper, enabled by ``ce``. The change went through both benches,
coverage and mutants, the reset and scan simulations and both reviews
(rows H1 to H5 of the design review) before its layout.

The engine timed the hold of every input from 0 ps against its mean clock
arrival. Flat timing of release 1.0 gave at least 33.1 ps at FF on the
data inputs and 24.5 ps on ``rst_n``, so the engine now counts from 15 ps
and 10 ps in both modes. A first run with the functional mode alone
changed failed one shift-mode hold check by 1.5 ps (``ld_row[7]`` into
``ld_row_q[7]``), because the shift constraints still counted from 0 ps.

Hold repair used buffers alone, two to five a path. It now frees the HB
delay cells for hold repair only. Freeing them for every step was tried
first and dropped: the router then used them as port, clock and repair
buffers (2,159 HB cells in the top, 703 of them as rebuffers). The top's
hold aim is now 4 ps on estimates and 5 ps on extracted routes, down from
8 ps, which had padded some 200 partition outputs that met hold by 2 ps.

The top's ECO script matched the AND2 and NOR2 terms of release 1.0's
FRAME_CONFIG logic, which the gated synthesis no longer gives (an AO33,
then an AO32 with other terms). It now copies INIT_BANK's load gates for
the new bit and its frame copy. A first version tapped the active-high
core reset at the root of its tree, and the slew buffer that the flow then
put on that net cost every register behind it 102 ps at SS (setup
-75.8 ps), so that version was dropped.

The first recorded build failed one own check, ``lef-check``: the IO
placer had put 347 of the top's pins elsewhere than in release 1.0, since
it follows the placement. That build signed off with +64.7 ps of setup and
749 hold buffers at the top. The top now fixes every signal pin at release
1.0's position before placement (``flow/leiria_ec/pin_positions.tcl``,
written by ``scripts/lef_pins.py pins`` from release 1.0's pin table), and
the record was taken again on that layout. The fixed pins cost the top
about 50 ps of setup on the ``m_axis_tready`` paths.

Figures
-------

Release 1.0 from run leiria_ec_10 and its ECO run leiria_ec_eco_01,
release 1.1 from this run's frozen sign-off. Hold buffers are the cells
that hold repair adds (``make hold-buffers``). Idle power is the ECO
layout's, from the own checks of the same run (frozen layout: 11.68% as
well). Flat timing gave +20.7 ps of setup at SS and +0.8 ps of hold at FF
on the frozen layouts, and +21.9 and +0.9 ps on the ECO layouts. The ECO
top took ten spares, two copied load gates and six buffers, with +15.1 ps
of setup and +3.4 ps of hold at sign-off.

=====================================  ==================  ==================
Figure                                 1.0                 1.1
=====================================  ==================  ==================
Hold buffers, engine / top             1,018 / 1,995       343 / 703
Top register bits behind a gate        4,579               5,183
Top SRAMs clocked while idle           8 of 8              0 of 8
Idle power against workload            14.59%              11.68%
Idle, workload standard cells          4.40 / 30.16 mW     3.41 / 29.17 mW
Idle, workload SRAMs (estimates)       24.51 / 69.92 mW    3.09 / 48.87 mW
Power of the workload, block           221.0 mW            198.5 mW
Setup slack, SS, func, engine / top    +27.5 / +7.7 ps     +39.3 / +14.3 ps
Hold slack, FF, engine / top           +1.8 / +5.9 ps      +1.1 / +3.4 ps
Cell area, engine / top                2,283.3 / 4,055.3   2,227.6 / 3,883.6
                                       um2                 um2
Static drop, engine / top              0.42% / 2.07%       0.44% / 1.97%
Global-route overflow, top, first /    45 / 36             10 / 21
after repair
=====================================  ==================  ==================

The top's worst setup path still starts at ``m_axis_tready`` and ends at
``u_assembler.head_beat``, through HB cells, with +14.3 ps. The
input ports' capture leaves are still clocked about 58 ps after the mean
arrival at FF before repair, so those inputs keep their delay cells. The
insertion delay and that skew were left as they are in this release.
Leakage, which run leiria_ec_11 put at 0.126 mW of the 4.40 mW idle figure,
was not swapped to higher thresholds.
