Top run 16: recorded sign-off of both grades
============================================

This run is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 THREADS=8``
on a clone of commit eb7ad17, whose layouts were built to the 1.1 GHz
grade's constraints with the clock tree of run leiria_ec_15 (port buffer,
and a cell after each engine gate). The four frozen configurations passed
and were recorded (runs tile_engine_10, tile_engine_1100_01, leiria_ec_16
and leiria_ec_1100_01)::

   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leiria_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some report lines of the 1.1 GHz configurations::

   setup/func/SS         0.042378 ns (at least 0), u_coder.shift_count[0]$_DFFE_PP_/QN to u_coder.low[23]$_DFFE_PP_/D
   hold/func/FF          0.002177 ns (at least 0), u_issue.armed_word[10]$_DFFE_PP_/QN to u_fifo.storage[6][8]$_DFFE_PP_/SI
   drop/VDD              0.60243 % (at most 0.8), 4.22 mV at _12229_ (77.517, 84.51)
   setup/func/SS         0.022737 ns (at least 0), m_axis_tready to u_assembler.head_beat[13]$_SDFFE_PP0P_/D
   hold/func/FF          0.002263 ns (at least 0), u_registers.wdata[26]$_DFFE_PP_/QN to u_store.g_macro[0].u_sram.u_macro/wd_in[154]
   drop/VDD              2.1779 % (at most 2.2), 15.2 mV at u_engine3 (179.658, 268.023)
   port_skew/func/FF/clk 0.013194 ns (at most 0.04545), g_save_port[3].u_port.row_data[249]$_DFFE_PP_/CLK at 0.2887, mean 0.3019
   total                 219.2 mW on the run test=workload, mode func, corner TT

The late ECO
------------

The run stopped at the engine's ECO. Synthesis at 909 ps builds the
write-back and forward enable as before (a NOR2 of the QN of
``lane_valid`` and ``lane_update``), but ``write_pending`` now loads it
through an AND2 whose other input is ``reset_n AND lane_valid``, where the
ECO script expected ``reset_n`` alone (FLW-0985). The script now accepts
either form. Once wired, the ECO missed setup by 76.0 ps at SS and 909 ps,
from ``sym_valid`` through its port buffer and the AND2 that loads
``sym_valid_q`` to the spare AO22 and flop of the new flag, because that
AND2 then drove 20.9 fF out to the spare group. The ECO's repair could
only have worked by resizing and removing frozen cells, and it stopped on
one that it had removed. It now holds every frozen cell and may only add
buffers, which took the routed ECO to +30.5 ps with 6 new cells.

With the script fixed, the run went on from the engine's ECO (runs
tile_engine_eco_04 and tile_engine_eco_1100_01)::

   SIGNOFF PASS tile_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_eco_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top's ECO stopped as well. Its script copies the load gate of
``u_registers.init_bank`` for the new FRAME_CONFIG bit, and expects that
gate to take the register's value straight from its QN. At 909 ps
synthesis feeds the hold term through a NOR2 with the write decode
(``AO32 _23476_``), so the script stopped (FLW-0962). It now gives the new
bit a spare NOR2 of its own QN and the same decode, and it finds registers
among clocked cells only, because a tie cell now shares the name of
``u_core_reset.stage2``. The top's ECO then routed with 5 new cells and
+9.7 ps at SS and 909 ps, and its sign-off at 995 MHz passed (run
leiria_ec_eco_04)::

   SIGNOFF PASS leiria_ec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.072128 hold_slack_ns=0.002315 power_mw=198.592

The sign-off of ``leiria_ec_eco_1100`` had not finished when this work
stopped, and the own checks on the ECO layouts did not run. Both are open
in ``signoff/pending``.

Own checks
----------

The own checks that need no top ECO ran on the frozen layouts, and the
engine's ECO equivalence on its ECO layout: 14 passed and 1 failed. The
idle share at 995 MHz is 12.003% (3.498 against 29.144 mW), over the 12%
aim by 0.003 points. The LEF of each level, written from the frozen
layouts and the engine's ECO layout, matches release 1.0's outline and
pins::

   idle_power: idle is 12.00% of the workload's standard-cell power, at most 12%
   idle_power: FAIL, idle standard-cell power at most 12% of the sustained workload's, block level
   idle_power: idle is 11.95% of the workload's standard-cell power, at most 12%   (909 ps)
   flat_timing: func_1100 setup slow 24.1 ps, hold slow 9.2 ps, hold fast 1.6 ps
   908 hold buffers (314 HB2xp67_ASAP7_75t_R, 233 HB1xp67_ASAP7_75t_R, ...), pass, limit 1000
   LEF CHECK PASSED: leiria_ec in leiria_ec_frozen.lef matches tests/cases/lef/leiria_ec.pins

The record now holds release 2.0's figures for seven configurations. The
bench figures did not move with the flush tiles of block case
``update_reuse`` and engine case ``flush_round``, which run outside the
workload. The setup slack, hold slack, cells, area, power and wire length
moved with the 909 ps layouts.

1.1 against 2.0
---------------

=====================================  ==================  ==================  ==================
Figure                                 1.1                 2.0 at 995 MHz      2.0 at 1.1 GHz
=====================================  ==================  ==================  ==================
Setup slack, SS, engine / top          +39.3 / +14.3 ps    +128.5 / +71.7 ps   +42.4 / +22.7 ps
Setup slack, SS, ECO, engine / top     +39.3 / +15.1 ps    +74.8 / +72.1 ps    +36.8 ps / open
Hold slack, FF, engine / top           +1.1 / +3.4 ps      +2.2 / +2.3 ps      +2.2 / +2.3 ps
Flat setup, SS / hold, FF              +20.7 / +0.8 ps     +73.1 / +1.6 ps     +24.1 / +1.6 ps
Static drop, engine / top              0.44% / 1.97%       0.55% / 1.97%       0.60% / 2.18%
Workload power, engine / block         37.44 / 198.49 mW   37.43 / 198.56 mW   41.33 / 219.22 mW
Idle share (standard cells)            11.68%              12.00%              11.95%
Hold buffers, engine / top             343 / 703           368 / 908           (same layout)
Synthesized cells, engine / top        10,391 / 15,820     10,631 / 15,830     (same layout)
Cell area, engine / top                2,227.6 / 3,883.6   2,231.4 / 4,108.4   (same layout)
SLVT share, engine / top               9.53% / 3.01%       7.01% / 6.78%       (same layout)
Port registers from the mean, top      about 58 ps (FF)    13.2 ps             13.2 ps
Insertion delay, SS, top / engine      558 / 542 ps        563 / 559 ps        (same layout)
=====================================  ==================  ==================  ==================

The engine's minimum input delays
---------------------------------

``make boundary-budget`` on the recorded layouts puts the top's earliest
arrivals at FF, after the engine's mean register clock, at 15.9 ps on
``ld_`` and 19.2 ps on ``rst_n``, under the 27.5 and 22.5 ps that the
engine was closed for. A trial build with the minimum delays at 3 ps on
data and 5 ps on ``rst_n``, from the same commit, gave the engine 439 hold
buffers and the top 973, with +59.2 and +12.5 ps of setup at 909 ps and
3.5 and 5.5 ps of hold at FF from the flow's extraction. The change was not
recorded in this run and is open in ``signoff/pending``.
