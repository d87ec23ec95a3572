Top run 08: signed off from a clean clone
=========================================

This run is ``make signoff SIGNOFF_RECORD=1`` from a fresh clone of commit
cb88242 with an empty build folder, 45 minutes end to end. Both levels gave
SIGNOFF PASS (engine run tile_engine_05), and every own check passed on the
same layouts::

   SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leiria_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: func: setup at slow: worst slack 16.3 ps, 0 failing endpoints, pass
   flat_timing: func: hold at fast: worst slack 1.8 ps, 0 failing endpoints, pass
   idle_power: idle is 14.59% of the workload's standard-cell power, at most 15%
   slvt_share: PASS, SLVT at most 35% of the standard cells at each of 2 levels
   ci: 8 passed, 0 failed

Against run 07, the engine's M6 straps are back at 5.4 um, the inputs' hold
is timed early in both levels' layout constraints, the top's hold repair
aims 8 ps, and a last repair on the top's extracted routes buffered the one
input that setup repair had left bare and mended hold::

   drt: before hold repair, hold at fast -2.7 ps, at slow -5.3 ps
   drt: 1 inputs without a buffer: {s_ahb_hwdata[19]}
   drt: 47 cells added on the extracted routes, 91 nets routed again
   drt: after hold repair, hold at fast 8.1 ps, at slow 16.6 ps

Global route of the top ends 45 tracks over the reserve at the first route
and 36 after the repairs, each on an edge with free tracks (M2 6, M3 2,
M4 18, M6 17, M7 2 at the first route). This is listed in
``signoff/pending``.

=================================  ==============  ==============
Figure                             Run 05 and 06   Run 08
=================================  ==============  ==============
Hold buffers, tree / GRT / route   5,708 in all    1,304 / 645 / 46
Global-route overflow, final       8,313           45 (36 after
                                                   repair)
Setup slack, func, SS              +62.8 ps        +7.7 ps
Hold slack, FF                     +9.3 ps         +5.9 ps
Flat setup / hold                  +48.2 / +9.0    +16.3 / +1.8 ps
Top's own cells (synthesis)        16,359          15,967
Cell area                          4,236.9 um2     4,055.3 um2
Wire length                        602,953 um      582,681 um
Power (workload)                   221.3 mW        221.0 mW
Idle power against workload        14.3%           14.59%
Static drop                        2.02%           2.07% (14.5 mV)
SLVT share, engine / top           6.9% / 4.6%     9.0% / 3.8%
Router and DRC markers             0 and 0         0 and 0
=================================  ==============  ==============

The top's setup slack fell to +7.7 ps at SS (run 06: +62.8 ps). The worst
path runs from ``rst_n`` into the reset logic (endpoint ``_20307_/A``),
which this run did not analyse further. Every figure
that rests on the SRAMs is an estimate, since their views are typical only.

Late ECO on this engine
-----------------------

The engine's ECO (disable_cdf_update) ran on this run's frozen engine with
``make eco-engine-layout eco-engine-equiv``, and its sign-off
configuration ran whole from the ECO tree with ``--record``::

   eco: spare group 3: flop spare_3_14, NOR2 spare_3_6, AO22 spare_3_13, AND2 spare_3_10, BUF spare_3_2
   eco: detailed route: 0 violations
   eco: routed, fast: setup 227.1 ps, hold 1.7 ps
   eco: outline, pins and cells unchanged, 0 new cells
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS tile_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its setup slack is +27.6 ps at SS and hold +1.8 ps at FF, at 497.51
Msymbols/s on the patched bench. The top's ECO script stopped on this
run's top, whose FRAME_CONFIG hold term is a NOR2 where the script expects
an AND2, so the top's ECO is not done (README, status).
