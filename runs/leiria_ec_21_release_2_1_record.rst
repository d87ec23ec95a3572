Top run 21: release 2.1 recorded, spare modules and a metal-only ECO at both grades
===================================================================================

Run leiria_ec_21 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=7
THREADS=8`` on a fresh clone of commit 63f9198, which holds the spare
modules of run record leiria_ec_20, the engine's M5 straps every 2.7 um,
the buffering of long test nets at the top and the metal-only ECO. It
records the frozen and ECO layouts of both levels at both grades (runs
tile_engine_13, tile_engine_1100_04, leiria_ec_21, leiria_ec_1100_04,
tile_engine_eco_07, tile_engine_eco_1100_04, leiria_ec_eco_07 and
leiria_ec_eco_1100_03). It took 2 h 42 min with the layouts built from
scratch::

   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_eco_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leiria_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_eco_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The own checks, the last step of the run::

   --- arbiter-proof passed in 1 s
   --- check-floorplan passed in 2 s
   --- top-check-floorplan passed in 3 s
   --- slvt-share passed in 0 s
   --- idle-power passed in 186 s
   --- idle-power-1100 passed in 164 s
   --- sram-idle-clock passed in 1 s
   --- flat-timing FAILED in 13 s
   --- hold-buffers FAILED in 1 s
   --- reset-sim passed in 0 s
   --- reset-sim-netlist passed in 2 s
   --- scan-sim passed in 6 s
   --- top-equiv passed in 8 s
   --- test-top-equiv passed in 10 s
   --- eco-engine-equiv passed in 69 s
   --- eco-top-equiv passed in 17 s
   --- eco-targets FAILED in 370 s
   --- views passed in 23 s
   --- lef-check passed in 2 s
   --- spare-report passed in 4 s
   --- eco-spare-report passed in 5 s
   --- eco-masks passed in 69 s
   ci: 19 passed, 3 failed

Release 2.0 against 2.1
-----------------------

============================================================  ==================  ====================  ====================  ====================  ====================
Target                                                        Limit               2.0 at 995 MHz        2.0 at 1.1 GHz        2.1 at 995 MHz        2.1 at 1.1 GHz
============================================================  ==================  ====================  ====================  ====================  ====================
Engine throughput                                             497 / 550 Msym/s    497.51 Msym/s         550.06 Msym/s         497.51 Msym/s         550.06 Msym/s
Block throughput                                              1990 / 2200 Msym/s  1990.05 Msym/s        2200.22 Msym/s        1990.05 Msym/s        2200.22 Msym/s
Engine cells, synthesized netlist                             44,000              10,631                (same layout)         10,631                (same layout)
Top's own cells, synthesized netlist                          28,000              15,625                (same layout)         15,596                (same layout)
Spare modules, engine / top                                   plan: 20 um reach   4 groups / 1 block    (same layout)         24 / 57 (408 / 969    (same layout)
                                                                                                                              cells)
Spares' share of placed cells, engine / top                   about 2%            0.5% / 0.1%           (same layout)         2.65% / 3.57%         (same layout)
Worst register distance to a complete module, engine / top    20 um               not planned           (same layout)         18.95 / 18.87 um      (same layout)
ECO cells added, removed, resized, moved                      0 (2.1)             10 / 2 added          (same)                0, 0, 0, 0            (same)
ECO spares used, engine / top                                                     5 / 10                (same)                5 / 15                (same)
Masks that the ECO changes, engine / top                      fewest              all layers            (same)                10 / 12 (M2 to M6 /   (same)
                                                                                                                              M7)
Setup slack, SS, func, engine / top                           0 ps                +142.9 / +101.9 ps    +64.9 / +52.9 ps      +120.2 / +71.3 ps     +31.8 / +22.3 ps
                                                                                  (ECO +75.1 / +100.5)  (ECO +37.1 / +51.5)   (ECO +121.2 / +72.4)  (ECO +31.8 / +23.4)
Hold slack, SS, engine / top                                  0 ps                +13.8 / +13.4 ps      +13.8 / +13.4 ps      +15.6 / +17.1 ps      +15.6 / +17.1 ps
Hold slack, FF, engine / top                                  0 ps                +2.9 / +3.4 ps        +2.9 / +3.4 ps        +1.9 / +3.0 ps (ECO   +1.9 / +3.0 ps (ECO
                                                                                                                              engine +1.8)          engine +1.8)
Setup slack, SS, shift, engine / top                          0 ps                +3,741 / +753 ps      (same)                +3,718 / +717 ps      (same)
Flat setup slack, SS, func                                    0 ps                +94.5 ps              +45.5 ps              +59.4 ps (ECO +59.3)  +10.4 ps (ECO +10.3)
Flat hold slack, SS / FF, both modes                          0 ps                +13.5 / +1.8 ps       +13.5 / +1.8 ps       +15.6 / +0.4 ps (ECO  +15.6 / +0.4 ps (ECO
                                                                                                                              +14.6 / -0.6,         +14.6 / -0.6,
                                                                                                                              missed); annotation   missed); annotation
                                                                                                                              check failed          check failed
SLVT share, engine / top                                      35%                 14.2% / 6.5%          (same)                10.0% / 4.4%          (same)
Engine utilization (floorplan)                                52%                 51.9%                 (same)                52.4%                 (same)
Channel width                                                 12 um               10.044 um             (same)                10.044 um             (same)
Static drop, engine / top                                     0.8% / 2.2%         0.55% / 1.98%         0.60% / 2.18%         0.28% / 1.97%         0.31% / 2.18%
Idle power against workload                                   12%                 10.32% (2.989 /       10.25% (3.281 /       10.37% (2.962 /       10.32% (3.256 /
                                                                                  28.958 mW)            31.999 mW)            28.554 mW)            31.555 mW)
Idle power, ECO layouts                                       12%                 10.31%                10.25% (frozen)       10.38%                10.33%
Standard-cell power of the workload                           30.16 mW (1.0)      28.96 mW              32.00 mW              28.55 mW              31.56 mW
Power of the workload, block                                  221.0 mW (1.0)      198.4 mW              219.0 mW              198.0 mW              218.6 mW
DRC, LVS, router markers                                      none                0, pass, 0            (same)                0, pass, 0            (same)
Hold buffers, engine / top                                    500 / 1,000         439 / 940             (same layout)         501 (missed) / 574    (same layout)
LEF outline, pins, layers                                     release 1.0         equal to 1.0          (same)                equal to 1.0          (same)
Insertion delay at SS, top / engine registers                 aim 419 / 407       558 / 567 ps          (same)                not measured          (same)
Global-route overflow, engine / top                           0 (flow aim)        2 / 5, open           (same)                3 / 15, open          (same)
============================================================  ==================  ====================  ====================  ====================  ====================


The ECO as a metal-only change
------------------------------

The sign-off's frozen table of each ECO configuration keeps ports, logic,
clock tree, pins, pin order, outline, placement and the base layers, and
holds the layers that no ECO net uses. At both levels it reads::

   frozen ports, logic, clock_tree, pins, pin_order, outline, placement,
   base_layers: 0 changes at both levels
   held layers: V6, M7, V7, M8, V8, M9 (engine); V7, M8, V8, M9 (top): 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 at both levels

The engine's ECO takes the flag flop and its AO22 and NOR2 from the modules
nearest the input register's load, the buffer of ``sym_data[21]`` from the
module at the ``sym_`` row and the enable's AND2 from the module nearest
the enable's driver. At 1.1 GHz its worst setup slack is that of the
frozen engine (+31.8 ps), where release 2.0's all-layer ECO fell from
+64.9 to +37.1 ps on ``sym_valid`` into the flag flop. The top's ECO takes
15 spares from four modules and rebuilds the two load gates of release
2.0's copies from spare AND2 and AO22 cells. Neither level needed a hold
repair after routing, so no spare buffer went to hold.

``make eco-masks`` compares the frozen and ECO GDS layer by layer::

   mask_diff: [  11.3 s] 10 layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
   mask_diff: [  55.3 s] 12 layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The engine's M7 and above and the top's M8 and above are held, and the
frozen table checks them. The ECO's nets and the neighbours that the
router moves for them use the layers up to M6 in the engine and M7 at the
top, so those stay open. M1 itself is equal, but its vias to M2 change, so
the sign-off counts it as open.

What failed or went unchecked
-----------------------------

- Hold buffers: the engine has 501 against 500 (``make hold-buffers``).
  The count moved between 412 and 704 across the trials of run record
  leiria_ec_20, and the pending row gives the attempts.
- Flat timing (``make flat-timing`` and its run in ``make eco-targets``)
  fails its own guard on unannotated drivers: 2,323 cell pins, 2.9% of the
  cells, against 2%. Every slack of the frozen layouts is at or above 0 ps
  (setup +59.4 and +10.4 ps, hold +15.6 ps at SS and +0.4 ps at FF). On the
  ECO layouts hold at FF misses by 0.6 ps on ``ld_data_q[80]`` into the
  pair B SRAM's ``wd_in[80]`` in each engine copy, which the engine alone
  holds at +1.8 ps. Both stay in ``signoff/pending``.
- ``make boundary-budget`` stopped on its inputs after the run (exit 2),
  so the engine's minimum input delays were not derived again on these
  layouts (review row L9 stays open).
- The insertion delay was not measured again.
- The release run from a fresh clone of the commit that holds this record
  has not run yet.

Pictures of the ECO layouts with their spare modules (``make
spare-pictures``): ``runs/leiria_ec_21_spares_tile_engine.svg`` and
``runs/leiria_ec_21_spares_leiria_ec.svg``.

.. image:: leiria_ec_21_spares_tile_engine.svg
   :width: 400
   :alt: The engine's 24 spare modules, four of them used by the ECO

.. image:: leiria_ec_21_spares_leiria_ec.svg
   :width: 400
   :alt: The top's 57 spare modules, five of them used by the ECO
