Top run 10: release 1.0
=======================

This run is ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=12`` on a fresh
clone of commit a970ea7 with an empty build folder, 82 minutes end to end. It
rebuilt both levels to GDS, ran the late ECO of each on its routed
database, judged all four configurations under ``signoff run --release``
and ran every own check on the frozen and the ECO layouts::

   SIGNOFF PASS tile_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS leiria_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS leiria_ec_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ci: 14 passed, 0 failed

The lock check is not applicable in the ECO tree, which has no lock beside
it. The tree's build compared both limits files with the repository's
before the ECO runs.

The frozen levels repeat runs tile_engine_05 and leiria_ec_08, and the ECO
levels runs tile_engine_eco_00 and leiria_ec_eco_00, to the last digit, as
the release bars ask of the recorded figures. The overflow row of
``signoff/pending`` names no check of the sign-off command, and the
release bars accepted it.

=================================  ==================  ==================
Figure                             Frozen              ECO
=================================  ==================  ==================
Setup slack, SS, func, engine      +27.5 ps            +27.6 ps
Setup slack, SS, func, top         +7.7 ps             +7.8 ps
Hold slack, SS, engine / top       +19.5 / +20.3 ps    +19.5 / +20.3 ps
Hold slack, FF, engine / top       +1.8 / +5.9 ps      +1.8 / +5.9 ps
Setup slack, SS, shift, engine     +3,724 ps           +3,663 ps
Setup slack, SS, shift, top        +536.5 ps           +535.6 ps
Flat setup, SS / hold, FF          +16.3 / +1.8 ps     +16.3 / +1.8 ps
Static drop, engine / top          0.42% / 2.07%       0.42% / 2.07%
Workload power, engine / block     37.48 / 220.99 mW   37.49 / 221.00 mW
Idle power against workload        14.59% (4.40 /      14.59% (4.40 /
                                   30.14 mW)           30.16 mW)
SLVT share, engine / top           8.98% / 3.79%       8.98% / 3.81%
Engine utilization (floorplan)     51.9%               51.9%
Channels                           10.044 um           10.044 um
Cells added, nets rerouted         none                engine 0 and 44,
                                                       top 5 and 100
Router and DRC markers             0 and 0             0 and 0
Throughput, engine / block         497.51 / 1990.05    497.51 / 1990.05
                                   Msym/s              Msym/s
Hand-off views                     none                22 files
=================================  ==================  ==================

Late ECO
--------

The engine's ECO uses five spare cells and adds none. The top's ECO uses
13 spare cells and adds five buffers: one for the frame's copy of the flag
on its way to the east channels, and one on each net into an engine's
``sym_data[21]``, which the ECO engine loads with 19 fF where the frozen
engine left the pin open. The first recorded try of the ECO top, without
those four buffers, failed the slew check at the engines' pins::

   fail slew/func/SS: 5 pins over; worst u_engine2/sym_data[21] 0.3236 ns (at most 0.2813), u_engine3/sym_data[21] 0.3062 ns (at most 0.2813)

Both ECO netlists are proved equal to the patched RTL, and the frozen
routed top to the frozen RTL. The proof of a routed top with one read data
bit inverted ends not equivalent, as it must::

   top-equiv:        Verdict: EQUIVALENT (exit 0)
   test-top-equiv:   Verdict: NOT-EQUIVALENT (exit 1)
   eco-engine-equiv: Verdict: EQUIVALENT (exit 0)
   eco-top-equiv:    Verdict: EQUIVALENT (exit 0)

Not checked
-----------

Glitches on clocks and resets and the ``clk`` to ``hclk`` crossings are
not proved by the top's equivalence runs, and the crossings check of the
sign-off command stands for them. The SRAM figures are estimates, since the
SRAMs have typical-only views. The hand-off SPEF files of the three
corners hold the same wires, because the kit has one set of extraction
rules.
