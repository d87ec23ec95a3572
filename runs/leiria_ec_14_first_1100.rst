Top run 14: first layouts at 909 ps
===================================

Both levels were synthesized and laid out to the 1.1 GHz grade's
constraints (``sdc/tile_engine_func_1100.sdc`` and
``sdc/leiria_ec_func_1100.sdc``) on commit 8bce638, with the scan flops,
clock gates, derates and uncertainty of release 1.1 and no other change
(runs tile_engine_09 and leiria_ec_14). The layouts were then judged at
both grades by ``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions``::

   tile_engine:      period_ns=1.005 setup_slack_ns=0.12854 hold_slack_ns=0.002177
   tile_engine_1100: period_ns=0.909 setup_slack_ns=0.042378 hold_slack_ns=0.002177
   leiria_ec:        period_ns=1.005 setup_slack_ns=0.090386 hold_slack_ns=0.002046 port_skew_ns=0.0394
   leiria_ec_1100:   period_ns=0.909 setup_slack_ns=0.041386 hold_slack_ns=0.002046 port_skew_ns=0.0394

Every check of those groups passed at both grades. The benches pass at
909 ps with 550.06 Msymbols/s per engine and 2,200.2 for the block
(``--only lock,design,bench`` of both 1.1 GHz configurations).

Placed paths by class
---------------------

``make classes top-classes`` reads the placed database at SS under each
grade's constraints, with ideal clocks. Each cell gives the worst slack in
ps and, in brackets, the endpoints under 0 ps. Release 1.1's databases
were built for 1,005 ps and are read under both sets of constraints,
the new ones were built for 909 ps.

=============================  =============  =============  =============
Class                          1.1 at 1005    1.1 at 909     new at 909
=============================  =============  =============  =============
Engine register to register    +28.9          -67.1 (105)    +37.0
Engine SRAM read               +538.2         +442.2         +479.4
Engine SRAM write              +327.0         +231.0         +184.9
Engine inputs                  +226.7         +188.7         +171.7
Engine outputs                 +77.5          +39.5          +70.7
Engine ``rst_n`` bound         +304.0         +266.0         +274.9
Engine, shift mode (worst)     +3,675.5       +3,675.5       +3,706.7
Top register to register       +77.9          -18.1 (1)      +43.5
Top SRAM read                  +521.6         +425.6         +223.0
Top SRAM write                 +174.1         +78.1          +86.4
Top inputs                     +131.9         +82.9          +131.6
Top outputs                    +231.4         +177.4         +202.4
Top to engine                  +405.1         +309.1         +333.5
Engine to top                  +443.9         +347.9         +326.1
Top ``rst_n`` bound            +783.3         +687.3         +544.6
Crossings ``clk`` / ``hclk``   +688.9         +592.9         +631.6
Top, shift mode (worst)        +3,597.8       +3,597.8       +3,564.8
=============================  =============  =============  =============

Only release 1.1's register-to-register classes miss at 909 ps, and
synthesis at 909 ps closes them without an RTL change. The worst engine
path runs from ``u_path.lane_rate_step`` into ``u_path.write_data``, the
worst top path from ``u_core_reset.stage2`` into
``u_assembler.record_sent``. The placed table shows no class that needs a
change of RTL, so the RTL stays as frozen.

What failed
-----------

The top's hold buffers rose from release 1.1's 703 to 1,152, over the
1,000 that release 1.1 set (``make hold-buffers``). A count of the hold
cells by the path that they pad, on both routed tops:

====================================  =======  ======
Path                                  1.1      run 14
====================================  =======  ======
Engine output to top register         53       352
Logic to top SRAM input               164      273
Input port to register                210      236
Register to scan input                218      223
Other                                 43       68
====================================  =======  ======

The engines' outputs took most of the rise. The top's registers were
clocked 16.7 ps after the engines' at FF (303.7 against 287.0 ps, ``make
clock-latency``), where release 1.1 had 10.4 ps, and the 909 ps build's
faster cells left less delay on the boundary paths. Run leiria_ec_15
takes this up at the clock. The insertion delay was 583.4 ps to the top's
registers and 549.6 ps to the engines' at SS, both over release 1.1's
558.3 and 541.9 ps. The engine's own hold buffers were 368, under its 500.
