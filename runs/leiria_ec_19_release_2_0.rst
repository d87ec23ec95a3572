Top run 19: release 2.0
=======================

This run is ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=7 THREADS=8`` on
a fresh clone of commit df6587e with an empty build folder, 2 h 35 min
end to end (runs tile_engine_12, tile_engine_1100_03, leiria_ec_19,
leiria_ec_1100_03 and their ECO runs). Commit df6587e holds the record of
run leiria_ec_18, whose layouts it builds again. The run rebuilt both
levels to GDS, ran the late ECO of each on its routed database, judged
all eight configurations under ``signoff run --release`` and ran every
own check on the frozen and ECO layouts::

   SIGNOFF PASS tile_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_engine_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_engine_eco_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS leiria_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS leiria_ec_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS leiria_ec_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS leiria_ec_eco_1100: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ci: 19 passed, 0 failed

The record check passed in every configuration, so the rebuilt layouts
repeat the recorded figures of run leiria_ec_18. The rows of
``signoff/pending`` name no check of the sign-off command, and the
release bars accepted them. Some report lines::

   setup/func/SS    0.052931 ns (at least 0), m_axis_tready to u_assembler.head_beat[19]$_SDFFE_PP0P_/D   (leiria_ec_1100)
   setup/func/SS    0.037071 ns (at least 0), sym_valid to spare_3_14/D   (tile_engine_eco_1100)
   hold/func/FF     0.002924 ns (at least 0), u_issue.armed_word[10]$_DFFE_PP_/QN to u_fifo.storage[6][8]$_DFFE_PP_/SI
   drop/VDD         2.183 % (at most 2.2), 15.3 mV at u_engine3 (179.658, 268.023)   (leiria_ec_eco_1100)
   record           18 of 18 items passed (engines), 19 of 19 (tops)
   idle_power: idle is 10.32% of the workload's standard-cell power, at most 12%
   idle_power: idle is 10.25% of the workload's standard-cell power, at most 12%   (909 ps)

Release 1.1 against 2.0
-----------------------

Release 1.1's figures come from its release run (leiria_ec_13 and its ECO
runs), release 2.0's from this run. Each cell gives the frozen layout, then
the ECO layout where they differ.

=====================================  ==================  ==================  ==================
Figure                                 1.1 (995 MHz)       2.0 at 995 MHz      2.0 at 1.1 GHz
=====================================  ==================  ==================  ==================
Setup slack, SS, func, engine          +39.3 ps            +142.9 / +75.1 ps   +64.9 / +37.1 ps
Setup slack, SS, func, top             +14.3 / +15.1 ps    +101.9 / +100.5 ps  +52.9 / +51.5 ps
Hold slack, SS, engine / top           +18.0 / +17.2 ps    +13.8 / +13.4 ps    (same)
Hold slack, FF, engine / top           +1.1 / +3.4 ps      +2.9 / +3.4 ps      (same)
Setup slack, SS, shift, engine / top   +3,740 / +742 ps    +3,741 / +753 ps    (same)
Flat setup, SS / hold, FF              +20.7 / +0.8 ps     +94.5 / +1.8 ps     +45.5 / +1.8 ps
Static drop, engine / top              0.44% / 1.97%       0.55% / 1.98%       0.60% / 2.18%
Workload power, engine / block         37.44 / 198.49 mW   37.53 / 198.39 mW   41.45 / 219.02 mW
Idle power against workload            11.68%              10.32%              10.25%
Hold buffers, engine / top             343 / 703           439 / 940           (same layout)
Cell area, engine / top (um2)          2,227.6 / 3,883.6   2,245.1 / 3,812.8   (same layout)
SLVT share, engine / top               9.53% / 3.01%       14.16% / 6.45%      (same layout)
Insertion delay, SS, top / engine      558 / 542 ps        558 / 567 ps        (same layout)
Throughput, block                      1990.05 Msym/s      1990.05 Msym/s      2200.22 Msym/s
=====================================  ==================  ==================  ==================

Open after the release
----------------------

The insertion delay did not come down by a quarter, global routing still
ends with a few gcell edges over the routing reserve, and the block bench
does not check the output arbiter's order among engines (arbiter proof
instead). All three stay in ``signoff/pending``.
