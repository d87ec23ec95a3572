Tile engine run 04: hold and routing room, signed off from a clean clone
========================================================================

This run is the engine half of ``make signoff SIGNOFF_RECORD=1`` from fresh
clones of commits e904e3d and 39f5ad8, each with an empty build folder,
which built the same engine. It is the first engine built with the hold and
global-route changes of review rows F4 and F5. The top half is run
leiria_ec_07, which failed.

::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

Hold repair
-----------

Each repair now lists its hold endpoints by class before it starts. Before
the repair after the clock tree, at the fast corner and under the 3 ps aim::

   holdclass cts_before_repair: 302 endpoints under 3 ps at the fast corner
   holdclass cts_before_repair: input_port    274  median -20.6  worst -35.4  skew 19.8
   holdclass cts_before_repair: scan_in        27  median   1.3  worst -25.5  skew -9.7
   holdclass cts_before_repair: sram_input      1  median   2.7  worst   2.7  skew -9.4

With the old aim of 10 ps the same point listed 190 scan inputs and 82 SRAM
inputs, nearly all of which met hold and were repaired only for the aim.
The input ports are the one real class. Port budgets count from the mean
clock arrival, and the input registers along the north edge are clocked
about 20 ps after the mean, so an input with the minimum budget of 0 ps
needs about 28 ps of delay. A tree with a skew bound of 10 ps in place of
25 clocked them 24 ps late and needed 808 buffers, so the bound stays.
Global routing left 33 endpoints under the aim (14 input ports, 19 scan
inputs), and its repair added 31 buffers.

Global route
------------

The M6 straps stood at 10.8 um in this run, and M5 and M6 keep a tenth of
their tracks in reserve in place of a quarter. The first global route ends with no
overflow::

   Total           997236        333827           33.48%             0 /  0 /  0
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The second line is the route after the repair on global routes: one gcell
edge beside the pin edge of SRAM ``u_pair_a_low`` at (37.6, 65.0) um is
one track over its reserve, with free tracks left. A placement density of
0.58 or 0.55 in place of 0.62, and a cell-free strip in front of each SRAM
pin edge, each ended the first route with 1 to 18 tracks over, so neither
was kept.

Results
-------

=================================  ==============  ==============
Figure                             Run 02 and 03   Run 04
=================================  ==============  ==============
Hold buffers, tree / global route  1,836 in all    667 / 31
Global-route overflow, final       722             0 (1 after repair)
Setup slack, func, SS / TT / FF    +48.8 / +202.7  +55.2 / +196.0
                                   / +246.4 ps     / +237.9 ps
Hold slack, SS / TT / FF           +29.1 / +20.2   +14.2 / +7.4
                                   / +9.0 ps       / +2.0 ps
Clock skew, pin slew at TT         28.3, 38.5 ps   29.6, 40.3 ps
Cell area                          2,349.3 um2     2,235.2 um2
Wire length                        203,311 um      191,116 um
Power (workload)                   37.6 mW         37.3 mW
Static drop                        0.41%           0.54% (3.7 mV)
Router and DRC markers             0 and 0         0 and 0
=================================  ==============  ==============

The hold slack at FF is 2.0 ps, on a scan path into the symbol FIFO. Repair
aims 3 ps over the 8 ps uncertainty, and sign-off read 1.0 ps under the aim
here, as in runs 02 and 03. The static drop rose with the wider M6 pitch. It
stays under the engine's 0.8% share, but the top's drop rose to 2.54% with
it (run leiria_ec_07), so the M6 straps are back at 5.4 um in run
tile_engine_05. Power is the sign-off command's workload figure,
of which 31.8 mW is the SRAMs' typical-only estimate.
