Top run 13: release 1.1
=======================

This run is ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=12 THREADS=8``
on a fresh clone of commit 13a3bdc with an empty build folder, 99 minutes
end to end (runs tile_engine_08, leiria_ec_13, tile_engine_eco_03 and
leiria_ec_eco_03). Commit 13a3bdc holds the record of runs tile_engine_07,
leiria_ec_12, tile_engine_eco_02 and leiria_ec_eco_02 and adds only the
layout picture to it. The run rebuilt both levels to GDS, ran the late ECO
of each on its routed database, judged all four configurations under
``signoff run --release`` and ran every own check on the frozen and the
ECO layouts::

   SIGNOFF PASS tile_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS leiria_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS leiria_ec_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ci: 17 passed, 0 failed

The record check passed at every level, so the rebuilt layouts repeat the
recorded runs' figures. The overflow row of ``signoff/pending`` names no
check of the sign-off command, and the release bars accepted it. Some
report lines::

   setup/func/SS    0.014349 ns (at least 0), m_axis_tready to u_assembler.head_beat[4]$_SDFFE_PP0P_/D
   hold/func/FF     0.00344 ns (at least 0), u_assembler.g_staging[2].u_staging.word_valid$_SDFF_PP0_/QN to ...
   hold/func/FF     0.001105 ns (at least 0), u_path.write_data[126]$_DFFE_PP_/QN to u_bank.u_pair_a_low.u_macro/wd_in[126]
   drop/VDD         1.9723 % (at most 2.2), 13.8 mV at u_engine3 (179.658, 268.023)
   idle_power: idle is 11.68% of the workload's standard-cell power, at most 12%
   703 hold buffers (243 HB3xp67_ASAP7_75t_R, 198 HB2xp67_ASAP7_75t_R, 164 HB1xp67_ASAP7_75t_R, ...)
   LEF CHECK PASSED: leiria_ec in build/handoff/leiria_ec/leiria_ec.lef matches tests/cases/lef/leiria_ec.pins
   SRAM IDLE CLOCK PASSED: 0 of 24 SRAMs clocked while idle

Release 1.0 against 1.1
-----------------------

Release 1.0's figures come from its release run (leiria_ec_10 and its
ECO runs), release 1.1's from this run. Each cell gives the frozen layout,
then the ECO layout where they differ.

=====================================  ====================  ====================
Figure                                 1.0                   1.1
=====================================  ====================  ====================
Setup slack, SS, func, engine          +27.5 / +27.6 ps      +39.3 ps
Setup slack, SS, func, top             +7.7 / +7.8 ps        +14.3 / +15.1 ps
Hold slack, SS, engine / top           +19.5 / +20.3 ps      +18.0 / +17.2 ps
Hold slack, FF, engine / top           +1.8 / +5.9 ps        +1.1 (ECO +1.2) /
                                                             +3.4 ps
Setup slack, SS, shift, engine / top   +3,724 / +536 ps      +3,740 / +742 ps
Flat setup, SS / hold, FF              +16.3 / +1.8 ps       +20.7 / +0.8 ps,
                                                             ECO +21.9 / +0.9 ps
Static drop, engine / top              0.42% / 2.07%         0.44% / 1.97%
Workload power, engine / block         37.48 / 220.99 mW     37.44 / 198.49 mW
Idle power against workload, ECO       14.59% (4.40 /        11.68% (3.41 /
                                       30.16 mW)             29.17 mW)
Hold buffers, engine / top             1,018 / 1,995         343 / 703
Cell area, engine / top                2,283.3 / 4,055.3     2,227.6 / 3,883.6
                                       um2                   (ECO 3,884.7) um2
SLVT share, engine / top               8.98% / 3.79%         9.53% / 3.01%
                                                             (ECO 3.03%)
Cells that the ECO adds, engine / top  0 / 5                 0 / 8
Nets that the ECO reroutes             44 / 100              18 / 77
Router and DRC markers                 0 and 0               0 and 0
Throughput, engine / block             497.51 / 1990.05      497.51 / 1990.05
                                       Msym/s                Msym/s
LEF outline, pins and layers           as released           equal to 1.0
=====================================  ====================  ====================

The ECO configurations report 13,600 and 22,532 cells as ``synth_cells``,
because they count the routed netlists with the tree, buffers, taps and
spares. The synthesized netlists of the frozen levels hold 10,391 and
15,820 cells.

Not checked
-----------

Glitches on clocks and resets and the ``clk`` to ``hclk`` crossings are
not proved by the top's equivalence runs, and the crossings check of the
sign-off command stands for them. The SRAM figures, the block's power
among them, are estimates, since the SRAMs have typical-only views. The
hand-off SPEF files of the three corners hold the same wires, because the
kit has one set of extraction rules.

The top's mutant run of this release left two mutants alive: the output
arbiter's pointer bit 1 stuck at 0, and bit 5 of the range coder's flush
rounding constant inverted. Both got tests after this commit. Tiles that
flush in the window where the constant matters now catch the second, and a
proof of the arbiter (``make arbiter-proof``) stands for the first, because
the block testbench does not check the order among engines. Rows I1 and I2 of the design review
give the cases.
