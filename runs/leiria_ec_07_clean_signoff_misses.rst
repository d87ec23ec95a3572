Top run 07: first sign-off from a clean clone, three misses
===========================================================

``make signoff SIGNOFF_RECORD=1`` ran twice from fresh clones with empty
build folders, on the hold and global-route changes of review rows F4 and
F5 and the synchronous ``hresetn`` of row F1. Both engines were signed off
(run tile_engine_04). The top was not.

The first clone (commit e904e3d, 30 minutes end to end) stopped at the top's
sign-off, which found no typical view of the engine: the top's layout flow
needs only the slow and fast views, and the working tree had the typical
one from an earlier ``make views``. The top's sign-off target now builds
every view of the engine first (commit 39f5ad8). The second clone ran the
top's whole sign-off, which failed three checks::

   FAIL  sdc    input_delay/func: hresetn: no [[timing.port]] gives input_ns
                (the SDC has [0, 1] ns against the mean clock arrival at SS)
   FAIL  slack  hold/func/FF: -0.001455 ns (at least 0), m_axis_tready to
                u_assembler.skid_valid$_SDFFE_PP0P_/D; 1 of 14660 endpoints miss
   FAIL  ir     drop/VDD: 2.5386 % (at most 2.2), 17.8 mV at u_engine3 (179.658, 270.723)

The project's own checks then ran on the same layout. Flat timing missed
hold on the top's inputs::

   flat_timing: func: hold at fast: worst slack -11.9 ps, 6 failing endpoints, FAIL

Causes and fixes
----------------

``hresetn`` is now a bus input timed against ``hclk`` (row F1), and the
top's sign-off configuration had no budget for it. It now has the AHB
inputs' budget of 0 to 1.0 ns (commit 88edf51).

The hold misses are all on ``clk``-domain data inputs (``m_axis_tready``,
``sym_data``). Their budget counts from the mean clock arrival at the
block's registers. Repair at the top saw only the top's registers, sign-off
read the routed tree 4.5 ps later, and flat timing, which also counts the
engines' registers, another 10.4 ps later. Repair aimed 3 ps over the
uncertainty, which this shift of the reference overran. The layout's
constraints now time the hold of these inputs 20 ps early (commit 75ba54e).

The static drop rose from 2.02% (run leiria_ec_06) to 2.54% at the same
point inside engine 3. The engine's M6 straps, which are its supply pins,
had gone from 5.4 to 10.8 um, so each engine's current met the top's M7
straps at half the crossings. The engine alone read 0.54% against 0.41%.
The engine's M6 straps are back at 5.4 um (commit 964e631); the top's own
M6 straps over the strip stay at 10.8 um.

Third and fourth clones
-----------------------

A third clone (commit 75ba54e), with the fixes above, signed off no
engine: sign-off read the engine's scan input 3.5 ps worse than its repair
had, for the same reason as the top's inputs::

   fail hold/func/FF: -0.000451 ns (at least 0), scan_in[2] to
        u_context.read_row[7]$_DFFE_PP_/SI; 1 of 7074 endpoints miss

The engine's layout constraints now time the hold of its data inputs 8 ps
early (commit 5f58822). The top of that clone, signed off by hand on the
failed engine to see the top's checks, passed the drop and the inputs, and
missed hold into a staging SRAM::

   fail hold/func/FF: -0.003363 ns (at least 0),
        u_assembler.g_staging[2].u_staging.word_data[0]$_DFFE_PP_/QN to
        u_assembler.g_staging[2].u_staging.u_sram.u_macro/wd_in[0];
        5 of 14660 endpoints miss

The SRAM clock pin there hangs at the end of a leaf of 16 loads, and
sign-off read the path 6.4 ps worse than the repair on global routes.
The top's hold repair now aims 8 ps over the uncertainty (commit 595c946),
and the fourth clone, started on commit 5f58822, was stopped for it.

Hold repair and global route
----------------------------

Hold endpoints at the top under the 3 ps aim, at the fast corner::

   holdclass cts_before_repair: 455 endpoints under 3 ps at the fast corner
   holdclass cts_before_repair: input_port         89  median -31.7  worst -33.8  skew 33.2
   holdclass cts_before_repair: partition_output  118  median  -0.5  worst  -6.6  skew -0.1
   holdclass cts_before_repair: scan_in           105  median  -2.1  worst -13.1  skew  6.2
   holdclass cts_before_repair: sram_input        143  median  -4.4  worst -23.4  skew  3.9
   holdclass grt_before_repair: 399 endpoints under 3 ps at the fast corner
   holdclass grt_before_repair: partition_output  337  median  -5.9  worst -22.9  skew 12.7
   holdclass grt_before_repair: scan_in            46  median  -2.2  worst -17.5  skew 26.2
   holdclass grt_before_repair: sram_input         16  median   1.8  worst  -0.3  skew 10.4

Global route, first route and after the repairs on global routes::

   M2    415199   126772   30.53%   1 / 0 / 30
   M4    421509   170580   40.47%   1 / 0 / 66
   M6    672519   249976   37.17%   1 / 0 / 22
   Total 3449320  1034952  30.00%   3 / 2 / 120
   [INFO GRT-9010] 241 gcell edges exceed the adjusted capacity by 248 tracks; all have free tracks.

=================================  ==============  ==============
Figure                             Run 05 and 06   Run 07
=================================  ==============  ==============
Hold buffers, tree / shift / GRT   5,708 in all    878 / 1 / 734
Global-route overflow, final       8,313           120 (248 after
                                                   repair)
Setup slack, func, SS              +62.8 ps        +115.2 ps
Hold slack, FF                     +9.3 ps         -1.5 ps
Top's own cells (synthesis)        16,359          16,065
Cell area                          4,236.9 um2     4,010.5 um2
Wire length                        602,953 um      586,027 um
Power (workload)                   221.3 mW        220.2 mW
Static drop                        2.02%           2.54%
Router and DRC markers             0 and 0         0 and 0
=================================  ==============  ==============

The top's own cells fell by 294 with the reset synchronizer of ``hresetn``
gone (row F1). Every other check of the top passed.
