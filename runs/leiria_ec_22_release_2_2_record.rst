Top run 22: release 2.2 recorded, the answer kept through rst_n and views with OCV
====================================================================================

Run leiria_ec_22 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=7
THREADS=8`` on a fresh clone of commit d4bcd70. It records the frozen and
ECO layouts of both levels at both grades (runs tile_engine_14,
tile_engine_1100_05, leiria_ec_22, leiria_ec_1100_05, tile_engine_eco_08,
tile_engine_eco_1100_05, leiria_ec_eco_08 and leiria_ec_eco_1100_04). It
took 2 h 33 min with the layouts built from scratch::

   SIGNOFF PASS tile_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_eco_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leiria_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_eco_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The own checks, the last step of the run, failed on the same three items
as in release 2.1::

   --- arbiter-proof passed in 1 s
   --- check-floorplan passed in 2 s
   --- top-check-floorplan passed in 2 s
   --- slvt-share passed in 1 s
   --- idle-power passed in 176 s
   --- idle-power-1100 passed in 178 s
   --- sram-idle-clock passed in 2 s
   --- flat-timing FAILED in 15 s
   --- hold-buffers FAILED in 1 s
   --- reset-sim passed in 1 s
   --- reset-sim-netlist passed in 2 s
   --- scan-sim passed in 7 s
   --- top-equiv passed in 10 s
   --- test-top-equiv passed in 13 s
   --- eco-engine-equiv passed in 73 s
   --- eco-top-equiv passed in 23 s
   --- eco-targets FAILED in 425 s
   --- views passed in 25 s
   --- lef-check passed in 1 s
   --- spare-report passed in 4 s
   --- eco-spare-report passed in 5 s
   --- eco-masks passed in 52 s
   ci: 19 passed, 3 failed

What changed
------------

An AHB access whose answer was crossing back to ``hclk`` when ``rst_n``
fell could end OKAY with its read data lost (0 in place of ID, STATUS or
the window word) or with its refusal lost (a FRAME_START with TILE_COUNT 0
or during a frame, a WINDOW_DATA access during a frame). The register file
cleared ``response_data`` and ``response_error`` in the same reset branch
as ``acknowledge``, while the slave sees ``acknowledge`` through a
two-flop synchronizer, up to two ``hclk`` edges after the reset has
cleared it, and takes the answer on that late copy. The block bench's
``reset_both`` run now sweeps ``rst_n`` in 250 ps steps over the answer of
an ID read and of a refused FRAME_START. The two registers left the reset,
so they hold the last answer for as long as the slave can still see its
acknowledge. No other crossing clears data that the other clock takes on a
synchronized qualifier: the slave's request fields have no reset.

Synthesis now holds the answer registers behind a clock gate instead of
through their load gates, so the top's ECO script finds bit 28's read
term in an AO32 and bit 29's window term in a NOR2, and builds bit 29's
read-back from a spare NAND2, NOR2 and AO22 of one module. It still reads
the older form of release 2.1's layouts.

The timing views of the engine and of the block were written from
constraints without their derates, on the reasoning that the level above
derates the views' arcs as those of any cell. The derates of cell and net
delays reach no check arc, and the setup and hold arcs at a view's inputs
hold the clock insertion and the input paths inside it, so the top timed
the engine boundary, and a chip the block's, without OCV. Written from the
derated constraints, the check arcs come from derated paths, and the delay
arcs are still written without derates, so the level above derates them
once. Against views written without derates from the same layouts (built
from the same commit outside the run, with equal figures):

============================  ======================  ======================
Arcs                          Engine views            Block views
============================  ======================  ======================
setup at SS, inputs           +16.1 to +22.3 ps       +12.6 to +46.5 ps
                              (``sym_`` +17.7 to      (``sym_`` +27.4 to
                              +21.7, ``scan_en``      +39.1,
                              +70.8)                  ``m_axis_tready``
                                                      +36.7)
hold at FF, inputs            +7.8 to +11.0 ps        +6.5 to +24.6 ps
                                                      (``sym_`` +16.4 to
                                                      +20.4,
                                                      ``m_axis_tready``
                                                      +15.9)
clock to output, clock tree   unchanged               unchanged
path
============================  ======================  ======================

The engine's layout is release 2.1's, rebuilt unchanged (its figures equal
run leiria_ec_21's). The top was laid out again against the new engine
views: its repair met the engine inputs' larger hold arcs with 822 hold
buffers (574 in release 2.1).

Release 2.1 against 2.2
-----------------------

============================================================  ==================  ====================  ====================  ====================  ====================
Target                                                        Limit               2.1 at 995 MHz        2.1 at 1.1 GHz        2.2 at 995 MHz        2.2 at 1.1 GHz
============================================================  ==================  ====================  ====================  ====================  ====================
Engine throughput                                             497 / 550 Msym/s    497.51 Msym/s         550.06 Msym/s         497.51 Msym/s         550.06 Msym/s
Block throughput                                              1990 / 2200 Msym/s  1990.05 Msym/s        2200.22 Msym/s        1990.05 Msym/s        2200.22 Msym/s
Top's own cells, synthesized netlist                          28,000              15,596                (same layout)         15,629                (same layout)
Spare modules, top                                            plan: 20 um reach   57 (969 cells)        (same layout)         61 (1,037 cells)      (same layout)
Spares' share of placed cells, engine / top                   about 2%            2.65% / 3.57%         (same layout)         2.65% / 3.76%         (same layout)
Worst register distance to a complete module, engine / top    20 um               18.95 / 18.87 um      (same layout)         18.95 / 19.36 um      (same layout)
ECO cells added, removed, resized, moved                      0                   0, 0, 0, 0            (same)                0, 0, 0, 0            (same)
ECO spares used, engine / top                                                     5 / 15                (same)                5 / 14                (same)
Masks that the ECO changes, engine / top                      fewest              10 / 12               (same)                10 / 12 (M2 to M6 /   (same)
                                                                                                                              M7)
Setup slack, SS, func, engine / top                           0 ps                +120.2 / +71.3 ps     +31.8 / +22.3 ps      +120.2 / +70.5 ps     +31.8 / +21.5 ps
                                                                                  (ECO +121.2 / +72.4)  (ECO +31.8 / +23.4)   (ECO +121.2 / +69.5)  (ECO +31.8 / +20.5)
Hold slack, SS, engine / top                                  0 ps                +15.6 / +17.1 ps      (same)                +15.6 / +4.8 ps       (same)
Hold slack, FF, engine / top                                  0 ps                +1.9 / +3.0 ps        (same)                +1.9 / +2.7 ps (ECO   (same)
                                                                                                                              engine +1.8)
Setup slack, SS, shift, engine / top                          0 ps                +3,718 / +717 ps      (same)                +3,718 / +739 ps      (same)
Flat setup slack, SS, func                                    0 ps                +59.4 ps              +10.4 ps              +53.4 ps (ECO +53.3)  +4.4 ps (ECO +4.3)
Flat hold slack, SS / FF, both modes                          0 ps                +15.6 / +0.4 ps (ECO  (same)                +4.9 / +0.4 ps (ECO   (same)
                                                                                  -0.6)                                       -0.6, missed);
                                                                                                                              annotation check
                                                                                                                              failed
SLVT share, engine / top                                      35%                 10.0% / 4.4%          (same)                10.0% / 7.4%          (same)
Static drop, engine / top                                     0.8% / 2.2%         0.28% / 1.97%         0.31% / 2.18%         0.28% / 1.97%         0.31% / 2.18%
Idle power against workload                                   12%                 10.37%                10.32%                10.28% (2.927 /       10.22% (3.216 /
                                                                                                                              28.475 mW)            31.467 mW)
Idle power, ECO layouts                                       12%                 10.38%                10.33%                10.29%                10.23%
Standard-cell power of the workload                           30.16 mW (1.0)      28.55 mW              31.56 mW              28.48 mW              31.47 mW
Power of the workload, block                                  221.0 mW (1.0)      198.0 mW              218.6 mW              198.0 mW              218.6 mW
DRC, LVS, router markers                                      none                0, pass, 0            (same)                0, pass, 0            (same)
Hold buffers, engine / top                                    500 / 1,000         501 (missed) / 574    (same layout)         501 (missed) / 822    (same layout)
Global-route overflow, engine / top                           0 (flow aim)        3 / 15, open          (same)                3 / 5, open           (same)
============================================================  ==================  ====================  ====================  ====================  ====================

The top's worst hold at SS is now a scan path inside the assembler's
staging (+4.8 ps, ``word_data[13]`` into the scan input of
``word_data[42]``), where release 2.1 had +17.1 ps; the run does not say
what moved it. The SLVT share of the top rose from 4.4% to 7.4%, which the
run does not break down by cause either. After the ECO the top has 55 complete modules of 61;
the worst register distance to a complete module is then 27.57 um (a save
port register), as the ECO's own report gives.

What failed or went unchecked
-----------------------------

- Hold buffers: the engine has 501 against 500, the layout of release 2.1.
- Flat timing fails its own guard on unannotated drivers: 2,379 cell pins,
  3.0% of the cells, against 2%. Every slack of the frozen layouts is at
  or above 0 ps. On the ECO layouts hold at FF misses by 0.6 ps on
  ``ld_data_q[80]`` into the pair B SRAM's ``wd_in[80]`` in each engine
  copy, as in release 2.1. So no passing check times the engine boundary
  flat with OCV.
- The SRAMs' 10% derate applies to their delay arcs; their own setup and
  hold check arcs are not derated, at either level.
- ``make boundary-budget`` and the insertion delay were not run on these
  layouts.

The bench's sweep fails on the register file as it was: ``signoff run
signoff/leiria_ec.toml --only bench`` on commit 69c771f with the change of
the register file taken back gave 15 of its 16 items passed and
``test=reset_both`` failed with 40 errors, each of them a read of ID that
ended OKAY with 00000000 or a FRAME_START with TILE_COUNT 0 that ended
OKAY, with ``rst_n`` falling 9.25 to 14.5 ns after the address phase::

   ERROR 132059.950 ns cycle 131403: read of ID with rst_n 9750 ps after its address phase: OKAY with 00000000
   ERROR 132102.450 ns cycle 131445: FRAME_START with TILE_COUNT 0 and rst_n 9750 ps after its address phase: OKAY
   summary: 40 errors

With the change, the same run passes in this record's sign-off at both
grades, with the bench's other runs.

Pictures: the layout picture ``runs/leiria_ec_layout.png`` is of this
run's top, and ``runs/leiria_ec_22_spares_leiria_ec.svg`` shows the top's
ECO layout with its modules. The engine's picture is that of run
leiria_ec_21, whose layout this run rebuilt unchanged.

.. image:: leiria_ec_22_spares_leiria_ec.svg
   :width: 400
   :alt: The top's 61 spare modules, six of them used by the ECO

Release run
-----------

The release run, ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=7
THREADS=8`` from a fresh clone of commit 69c771f, which holds this record
(runs tile_engine_15, tile_engine_1100_06, leiria_ec_23,
leiria_ec_1100_06, tile_engine_eco_09, tile_engine_eco_1100_06,
leiria_ec_eco_09 and leiria_ec_eco_1100_05), rebuilt every layout and gave
SIGNOFF PASS on all eight configurations under the release bars, each
with its record check passed and the same setup and hold slacks and cell
areas as this run::

   SIGNOFF PASS tile_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS leiria_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS leiria_ec_eco_1100: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its last step, the own checks, was stopped before its end, so the own
checks of this record stand for release 2.2.
