Top runs 17 and 18: clock-gating bound and engine hold budget, recorded at both grades
======================================================================================

Run leiria_ec_16 left two figures open on the 2.0 layouts. The idle share
at 995 MHz was 12.003%, over the 12% aim, and the top's earliest arrivals
at the engine's inputs at FF (15.9 ps on ``ld_``, 19.2 ps on ``rst_n``,
with the 12.5 ps driver) were under the engine's minimum input delays of
15 and 10 ps. Run leiria_ec_17 holds the trials that changed both, and
run leiria_ec_18 records the layouts at both grades.

Engine minimum input delays
---------------------------

The engine's constraints now count its earliest inputs from 3 ps on data
and 5 ps on ``rst_n`` in every mode, under the arrivals of run
leiria_ec_16 (commit 4168925). The engine's hold repair then covers them,
with 439 hold buffers against 368 before.

Clock-gating bound
------------------

The idle power of the 8-bit layout by group (gate-level activity of the
idle window, TT, 995 MHz) was 2.635 mW in the clock network, 0.827 mW in
registers and 0.153 mW in other cells. A gate's clock pin is 2.19 fF
against 0.47 fF for a register's, and every gate drives a net of its own
with its own leaf buffers, so on the top's small sets a gate costs more
clock power than it saves. Synthesis now takes its bound per top module
(commit cd1a8db). Trial layouts at 995 MHz, each with the new engine
delays (run leiria_ec_17):

=========================  =========  ===========  ==================  ==========  ============  ===================
Trial                      Top gates  Idle share   Workload, cells     Idle cells  Hold buffers  Setup at 909 ps
                                                                                   (top)         (flow extraction)
=========================  =========  ===========  ==================  ==========  ============  ===================
8 bits                     665        12.07%       29.944 mW           3.615 mW    973           +17.3 ps
8 bits, trunk BUFx12f      665        12.05%       29.952 mW           3.609 mW    1,559         not routed
4 bits                     903        12.94%       30.284 mW           3.918 mW    1,241         not routed
12 bits                    452        11.21%       29.683 mW           3.328 mW    756           not routed
16 bits (kept)             348        10.28%       29.345 mW           3.016 mW    940           +53.3 ps
=========================  =========  ===========  ==================  ==========  ============  ===================

The stronger trunk cell clocks the capture registers later, so the input
ports' hold repair grew past the limit of 1,000. The 4-bit and 12-bit
trials stopped at the trial figures. The 16-bit layout gives 1.868 mW in
the clock network, 0.993 mW in registers and 0.154 mW in other cells, so
the clock network carries the saving, and the ungated registers cost
0.17 mW of it back. The engine stops as a whole at its gate in the
strip, so its own bound stays at 8 bits.

The change had a review before this layout, by a reader given only the
requirements and the changed plan (rows K1 to K7 of the design review).
None of its findings changed the design. The integration notes now ask
for both reset pins to be held steady through scan capture.

Recorded sign-off
-----------------

Run leiria_ec_18 is ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=7
THREADS=8`` on a fresh clone of commit adebb8e, whose sign-off runs a level beside its
ECO. It took 2 h 35 min, with the layouts built in 6 minutes::

   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_engine_eco_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leiria_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS leiria_ec_eco_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   ci: 19 passed, 0 failed

Some report lines of ``leiria_ec_1100`` and ``tile_engine_1100``::

   setup/func/SS         0.052931 ns (at least 0), m_axis_tready to u_assembler.head_beat[19]$_SDFFE_PP0P_/D
   hold/func/FF          0.003397 ns (at least 0), u_assembler.g_staging[2].u_staging.word_data[21]$_DFFE_PP_/QN to ...u_sram.u_macro/wd_in[21]
   drop/VDD              2.1826 % (at most 2.2), 15.3 mV at u_engine3 (179.658, 268.023)
   port_skew/func/FF/clk 0.011068 ns (at most 0.04545), u_distributor.g_engine[1].u_channel.in_data[6]$_DFFE_PP_/CLK at 0.317, mean 0.306
   setup/func/SS         0.06488 ns (at least 0), u_path.lane_value_raise[7]$_DFFE_PP_/QN to u_path.write_data[131]$_DFFE_PP_/D
   drop/VDD              0.603 % (at most 0.8), 4.22 mV at _12229_ (77.517, 84.51)

The own checks, on the frozen and ECO layouts with the sign-off's
parasitics::

   idle_power: idle is 10.32% of the workload's standard-cell power, at most 12%   (2.989 / 28.958 mW)
   idle_power: idle is 10.25% of the workload's standard-cell power, at most 12%   (909 ps)
   idle_power: idle is 10.31% of the workload's standard-cell power, at most 12%   (ECO layouts)
   flat_timing: func_1100: setup at slow: worst slack 45.5 ps, 0 failing endpoints, pass
   flat_timing: func_1100: hold at fast: worst slack 1.8 ps, 0 failing endpoints, pass
   pass: 439 hold buffers, limit 500
   pass: 940 hold buffers, limit 1000
   slvt_share: tile_engine: SLVT 14.16% against at most 35%, pass
   slvt_share: leiria_ec: SLVT 6.45% against at most 35%, pass

The late ECO
------------

The engine's ECO wired the new flag with 10 new cells. Routed, it missed
setup by 78.6 ps at SS and 909 ps in the flow's extraction, and its
buffer-only repair brought it to +29.3 ps (sign-off: +37.1 ps at 909 ps,
+75.1 ps at 995 MHz). The top's ECO needed 2 new cells, copies of the
FRAME_CONFIG load gate (an AO33 at 909 ps), and kept +53.3 ps at 909 ps.
The flow's extraction reads the engine's hold at FF as -1.0 ps before and
after its ECO, where sign-off reads +2.9 ps on the same layout.

The engine's inputs
-------------------

``make boundary-budget`` on the recorded ECO layouts of run leiria_ec_18
gives the earliest arrivals at FF, after the engine's mean register clock and including the
top's driver:

============  ==============  ==============  ======================
inputs        run 16 (ps)     run 18 (ps)     margin over -min + 12.5
============  ==============  ==============  ======================
``sym_``      27.7            26.4            10.9 ps
``ld_``       15.9            22.4            6.9 ps
``sv_req``    58.3            59.4            43.9 ps
``bs_ready``  36.1            34.4            18.9 ps
``rst_n``     19.2            26.9            9.4 ps
============  ==============  ==============  ======================

Run 16 against run 18
---------------------

=====================================  ==================  ==================  ==================  ==================
Figure                                 run 16, 995 MHz     run 18, 995 MHz     run 16, 1.1 GHz     run 17, 1.1 GHz
=====================================  ==================  ==================  ==================  ==================
Setup slack, SS, engine / top          +128.5 / +71.7 ps   +142.9 / +101.9 ps  +42.4 / +22.7 ps    +64.9 / +52.9 ps
Setup slack, SS, ECO, engine / top     +74.8 / +72.1 ps    +75.1 / +100.5 ps   +36.8 ps / open     +37.1 / +51.5 ps
Hold slack, FF, engine / top           +2.2 / +2.3 ps      +2.9 / +3.4 ps      (same)              (same)
Flat setup, SS / hold, FF              +73.1 / +1.6 ps     +94.5 / +1.8 ps     +24.1 / +1.6 ps     +45.5 / +1.8 ps
Static drop, engine / top              0.55% / 1.97%       0.55% / 1.98%       0.60% / 2.18%       0.60% / 2.18%
Workload power, engine / block         37.43 / 198.56 mW   37.53 / 198.39 mW   41.33 / 219.22 mW   41.45 / 219.02 mW
Idle share (standard cells)            12.00%              10.32%              11.95%              10.25%
Hold buffers, engine / top             368 / 908           439 / 940           (same layout)       (same layout)
Synthesized cells, engine / top        10,631 / 15,830     10,631 / 15,625     (same layout)       (same layout)
Cell area, engine / top (um2)          2,231.4 / 4,108.4   2,245.1 / 3,812.8   (same layout)       (same layout)
SLVT share, engine / top               7.01% / 6.78%       14.16% / 6.45%      (same layout)       (same layout)
Insertion delay, SS, top / engine      563 / 559 ps        558 / 567 ps        (same layout)       (same layout)
=====================================  ==================  ==================  ==================  ==================

The insertion delay comes from ``make power-breakdown`` on the ECO
layouts, which also gives the engine gates' clock pins at 185 ps at SS,
a third of the engine registers' 567 ps. The engine's SLVT share doubled
with its new hold repair and stays far under the 35% limit. The global
route of this build ended with 5 gcell edges one track over at the top
and 2 in the engine (the flow's congestion report).

Not done in these runs
----------------------

The release run of 2.0 followed on commit df6587e, which holds this
record (run record leiria_ec_19). The insertion delay
stays over the aim of a quarter less than release 1.1, and mutant 16 of
the top still survives the block bench (``signoff/pending``).
