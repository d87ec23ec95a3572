Tile engine run 05: signed off from a clean clone with M6 at 5.4 um
===================================================================

This run is the engine half of ``make signoff SIGNOFF_RECORD=1`` from a
fresh clone of commit cb88242 with an empty build folder. The top half is
run leiria_ec_08. Against run 04, the engine's M6 straps are back at 5.4 um
(the top's drop, run leiria_ec_07), and the layout's constraints time the
hold of the data inputs 8 ps early, since sign-off read a scan input 3.5 ps
worse than repair had.

::

   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

Hold repair
-----------

Hold endpoints under the 3 ps aim at the fast corner, before each repair::

   holdclass cts_before_repair: input_port    292  median -33.1  worst -46.7  skew 32.9
   holdclass cts_before_repair: scan_in        18  median   0.4  worst -33.1  skew -7.3
   holdclass cts_before_repair: sram_input     22  median   0.3  worst  -6.7  skew -3.0
   holdclass grt_before_repair: input_port      6  median   1.7  worst   0.1  skew 27.4
   holdclass grt_before_repair: scan_in        20  median  -0.3  worst  -8.0  skew -7.5
   holdclass grt_before_repair: sram_input      2  median   2.5  worst   1.3  skew  3.5

Nine tenths of the endpoints are inputs. The registers behind them are
clocked about 30 ps after the mean clock arrival, from which the input
budget of 0 ps counts, and the layout adds the 8 ps of early timing, so
each input takes two to three hold buffers. The tree added 980 buffers and
the repair on global routes 38.

Global route
------------

With M6 at 5.4 um the first route ends 6 tracks over the reserve, on six
gcell edges (M2, M3, M5, M6) that still have free tracks, and the route
after repair ends the same::

   Total           975558        346839           35.55%             2 /  2 /  6
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Results
-------

=================================  ==============  ==============
Figure                             Run 02 and 03   Run 05
=================================  ==============  ==============
Hold buffers, tree / global route  1,836 in all    980 / 38
Global-route overflow, final       722             6
Setup slack, func, SS / TT / FF    +48.8 / +202.7  +27.5 / +202.2
                                   / +246.4 ps     / +243.0 ps
Hold slack, SS / TT / FF           +29.1 / +20.2   +19.5 / +10.5
                                   / +9.0 ps       / +1.8 ps
Clock skew, pin slew at TT         28.3, 38.5 ps   27.8, 38.5 ps
Cell area                          2,349.3 um2     2,283.3 um2
Wire length                        203,311 um      198,127 um
Power (workload)                   37.6 mW         37.5 mW
Static drop                        0.41%           0.42% (3.0 mV)
Router and DRC markers             0 and 0         0 and 0
=================================  ==============  ==============

Power is the sign-off command's workload figure, most of which is the
SRAMs' typical-only estimate.
