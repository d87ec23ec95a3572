Top run 11: power and clock breakdown of the ECO database
=========================================================

This run splits the idle and workload power of release 1.0's ECO database
(run leiria_ec_eco_01, commit a970ea7) by clock group, level and Vt class,
and measures the clock insertion delay at each level of the tree. It reads
the ECO sign-off netlists and parasitics and the activity that the ECO
tree's idle-power check recorded, with the functional constraints of
a970ea7 (``git show a970ea7:sdc/leiria_ec_func.sdc``)::

   make power-breakdown BREAKDOWN_BUILD=RELEASE_BUILD BREAKDOWN_SDC=RELEASE_SDC \
      BREAKDOWN_UNBOUND_SYNTH=UNBOUND_NETLIST

``RELEASE_BUILD`` is the build folder of a970ea7, ``RELEASE_SDC`` that
commit's constraints, and ``UNBOUND_NETLIST`` the top synthesized from them
without the ``rst_n`` bound and with a zero input delay on ``test_mode``.

   power_breakdown: 5 timer sessions, at most 4 at once, 4 threads each
   power_breakdown: 5183 registers gated in the synthesis without the rst_n bound
   power_breakdown: idle: 81901 instances, 28.905 mW in all, activity on 100.0% of the pins
   power_breakdown: workload: 81901 instances, 100.073 mW in all, activity on 100.0% of the pins
   power_breakdown: PASS, every instance classified and every report read

Power is at TT. The instances add up to the check's own figures: 4.399 mW
of standard cells idle and 30.155 mW under the workload (14.59%), as in
the check's log. SRAM figures are estimates, because the macros have
typical-only views.

Idle power
----------

Nine tenths of the idle standard-cell power is on the top's ungated clock
leaves: the buffers of those leaves and the registers that hang on them.
The engines are stopped whole, so their gates, trees and registers draw
leakage only.

============================================  ======  ========  ========  ========  ========
Group, idle window                             Cells  Internal   Switch.   Leakage     Total
                                                          (mW)      (mW)      (mW)      (mW)
============================================  ======  ========  ========  ========  ========
Clock, ungated, the top's own leaves             246     0.907     1.559     0.000     2.466
Clock, ungated trunk to the engine gates           4     0.016     0.039     0.000     0.055
Clock, hclk tree                                  24     0.027     0.016     0.000     0.043
Top's own gates (ICGs) and their trees         1,222     0.195     0.000     0.000     0.195
Engine gates, their trees, engines' clocks     3,628     0.001     0.000     0.001     0.002
Registers, top, on ungated leaves              1,252     1.512     0.000     0.001     1.513
Registers, top, gated, and engines            16,919     0.000     0.000     0.014     0.014
Logic and hold buffers                        58,582     0.000     0.000     0.110     0.110
Standard cells in all                         81,877     2.659     1.613     0.126     4.399
SRAMs of the top (estimate)                        8    21.413     0.000     1.031    22.444
SRAMs of the engines (estimate)                   16     0.000     0.000     2.062     2.062
============================================  ======  ========  ========  ========  ========

Idle leakage by Vt class is 13.2 uW RVT, 9.0 uW LVT and 104.0 uW SLVT.
Under the workload the engine gates and the engines' trees take 7.75 mW
and the engines' registers 7.06 mW, and the ungated clock buffers draw
the same 2.56 mW as when idle. Each engine draws 6.13 to 6.20 mW of standard cells.

The clocks of the eight top SRAMs run in the idle window (8,000 toggles in
the 4,000 cycles, on every macro) and draw 22.44 mW, as much as under the
workload (22.45 mW). The engines' sixteen SRAMs see no clock edge and keep
their 0.129 mW of leakage each.

Each macro draws the same power in both windows, by kind:

=================================  =====  ========  ==========  ========  ============  ========
SRAM (estimate)                    Count  Leakage   Clock pin,  Idle      Workload      Rising
                                          (mW)      idle (mW)   (mW)      (mW)          edges,
                                                                                        idle
=================================  =====  ========  ==========  ========  ============  ========
Store, ``fakeram7_256x256``            4     0.129       2.677     2.806         2.806     4,000
Staging, ``fakeram_256x64``            4     0.129       2.677     2.806         2.808     4,000
Engine bank, ``fakeram_256x128``      16     0.129       0.000     0.129  2.91 to 3.01         0
=================================  =====  ========  ==========  ========  ============  ========

The clocks of the store and the staging buffers keep running while their
units are idle, because each macro hangs on a leaf of the ungated register
tree. The engines' macros stop with their engine's clock.

Ungated registers of the top
----------------------------

Of the 1,252 top registers on ungated leaves (1,238 on ``clk``, 14 on
``hclk``), 604 get a gate in a synthesis without the ``rst_n`` bound
(``set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1005``)
and with a zero input delay on ``test_mode``, which then gates 5,183 bits
instead of 4,579:

=================  =====  ===========  =========  ==========  =====  ========
Unit               Regs   Core reset   No enable  Set < 8     Other  Idle mW
=================  =====  ===========  =========  ==========  =====  ========
u_assembler          921          500         69          44    308     1.112
u_distributor        167           62         49          48      8     0.208
u_registers           79           33          7           7     32     0.099
u_store               58            9         43           6      0     0.071
u_ahb                 14            0          7           7      0     0.007
the rest              13            0          9           0      4     0.016
All                1,252          604        184         112    352     1.513
Idle mW                         0.732      0.222       0.135  0.425
=================  =====  ===========  =========  ==========  =====  ========

"Set < 8" is a register with an enable in a vector under 8 bits, which
``-min_bits 8`` leaves ungated. "Other" holds registers with an enable that
stay ungated without the bound too, most of them the four staging units'
64-bit ``pack`` words (256 bits), ``u_registers.response_data`` (32) and
``u_assembler.head_beat`` (20), and the four ECO spare flops.

Insertion delay
---------------

Clock arrival of the rising edge, midway between early and late, on the
flat top with its engines. The three corners share one extraction, so
they differ by the libraries alone.

==============================  ======  =================  =================  =================
Level (mean, min to max, ps)      Pins  SS                 TT                 FF
==============================  ======  =================  =================  =================
Engine gates' CLK                    4  243.2 (238-248)    167.1 (164-170)    124.8 (122-127)
Engine gates' GCLK                   4  277.2 (270-284)    190.4 (186-195)    141.8 (138-145)
Gates inside the engines         1,460  479.6 (427-520)    336.8 (300-363)    256.5 (229-277)
Registers inside the engines    12,340  541.9 (528-568)    379.1 (369-398)    287.4 (279-303)
Engine SRAMs                        16  564.3 (557-573)    396.5 (391-401)    302.5 (299-307)
Top registers, clk               5,742  558.3 (536-610)    392.0 (375-426)    297.8 (283-322)
Top's own gates' CLK               575  501.5 (433-518)    353.3 (303-363)    269.5 (230-281)
Top SRAMs                            8  554.1 (547-560)    389.7 (385-394)    296.8 (294-301)
Top registers, hclk                 89  257.9 (253-281)    177.9 (174-192)    133.0 (130-141)
==============================  ======  =================  =================  =================

Of the engine registers' insertion delay, 243.2 of 541.9 ps at SS (45%),
167.1 of 379.1 ps at TT (44%) and 124.8 of 287.4 ps at FF (43%) lies
above the engine gates.

What the figures show
---------------------

The fixes come in this order:

1. The ``rst_n`` bound in synthesis. The core reset reaches the register
   enables through the scan bypass from ``rst_n`` and ``test_mode``, and
   synthesis gates no enable on a path under an exception or without a
   delay. Without the bound, and with a zero input delay on ``test_mode``,
   604 more registers get a gate, worth 0.73 mW of register power and part
   of the 2.47 mW of the leaf buffers that serve them. That synthesis
   misses the 1,005 ps clock by 18 ps in its own estimate (release
   synthesis: met by 1 ps), on a path from ``hresetn`` into
   ``u_ahb.hrdata``, which the layout must then close.
2. The "other" registers (352, 0.43 mW), chiefly the staging ``pack``
   words, which keep no gate even without the bound.
3. The top SRAMs' clocks, 22.44 mW (estimate) in the idle window. The 15%
   target counts standard cells only, so this fix does not move the
   target, but it is the largest idle load of the block.

Registers without an enable and small sets (296, 0.36 mW) stay ungated
by nature and by the 8-bit rule.
