Top run 09: worst paths, the ECO script and the release bars
============================================================

This run rebuilt both frozen levels from the design files of commit
cb88242 on a new machine (``make engine-signoff SIGNOFF_RELEASE=1``, then
``make top-signoff SIGNOFF_RELEASE=1``) and gave the same figures as runs
tile_engine_05 and leiria_ec_08 to the last digit, so the flow repeats::

   SIGNOFF PASS tile_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.027487 hold_slack_ns=0.001785 ...
   figures: ... setup_slack_ns=0.007739 hold_slack_ns=0.005909 ... power_mw=220.99

Release bars
------------

``signoff run --release`` accepted the engine with the overflow row of
``signoff/pending`` in place, since the row's key names no check. The top's
release run failed one check, gatesim, because the block cases in
``tests/cases/block`` were being rewritten in the same checkout while it
ran::

   FAIL  gatesim      20 of 22 items passed, 1442 s
           fail synth/test=idle: ... cannot open tests/cases/block/frames/frames_count.hex
   SIGNOFF FAIL leiria_ec (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, and no line named the open row. A first
release run from a clean clone with ``SIGNOFF_RECORD=1`` as well stopped
before any check, since the release bars compare the figures with the
record that an earlier run wrote::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO top was therefore recorded first (run leiria_ec_eco_00), and the
release run of record is the one from a clean checkout of the commit that
holds that record (run leiria_ec_10).

Worst setup path of the top
---------------------------

The +7.7 ps of run 08 is not on the ``rst_n`` path. The sign-off report
lists the ``path delay`` group first, whose worst path runs from ``rst_n``
into the test-mode bypass of the core reset synchronizer (``_20307_``, a
NAND2 whose other input is ``test_mode``) with +189.2 ps. With
``test_mode`` held low the bypass gate's output is constant, so the path
ends at its input. The same buffers (``rebuffer384``, ``rebuffer4663``,
``load_slew6528``, ``rebuffer4664``, 174 ps at SS) reach the
synchronizer's RESETN pins with +205.3 and +221.6 ps.

The worst ``clk`` path runs from ``m_axis_tready`` to
``u_assembler.head_beat[17]``, with +7.7 ps at sign-off and +4.3 ps on
``head_beat[1]`` in the layout's own report (``make top-reset-paths``)::

   599.4  599.4   clock network delay (propagated)
   500.0 1099.4 v input external delay
    49.3 1164.9 v hold8958/Y (BUFx4_ASAP7_75t_R)
    42.0 1206.9 v hold7511/Y (BUFx4_ASAP7_75t_R)
    27.9 1294.0 ^ hold7627/Y (BUFx2_ASAP7_75t_R)
    46.3 1340.3 ^ hold7628/Y (BUFx2_ASAP7_75t_R)
    28.8 1470.6 v hold9048/Y (BUFx2_ASAP7_75t_R)
   515.3 1520.3   clock network delay (propagated)
           4.3   slack (MET)

The input budget counts from the mean clock arrival of the block, engines
included (599.4 ps at SS, 276.0 ps at FF). The ``head_beat`` registers hang
on an ungated leaf that is clocked 84 ps before that mean at SS and 44 ps
after it at FF. The same input therefore needs hold buffers at FF and
pays for them in setup at SS. Repair on the global routes and again on the
extracted routes put 194 ps of hold buffers on the path at SS and left
hold at FF 53.8 ps over its need (``head_beat[4]``). The tree is neither
badly placed nor badly buffered. The layout stays as signed off, because
every corner meets its limit and both ECOs start from this database.

The ``rst_n`` bound of 1,005 ps is kept as a bound on the wire from the
pin to the synchronizer. Assertion reaches the core only through the
synchronizer's asynchronous clear, and the core's logic takes the
synchronized reset, so no setup requirement follows from it. Removal is
not checked, because release is resynchronized.

=========================================  ==============  ==============
Path at SS, func                           Sign-off        Layout report
=========================================  ==============  ==============
``rst_n`` to the test-mode bypass          +189.2 ps       +191.5 ps
``rst_n`` to the synchronizer's RESETN     +205.3 ps       +207.7 ps
``m_axis_tready`` to ``head_beat``         +7.7 ps         +4.3 ps
Register to register                       not listed      +83.9 ps
=========================================  ==============  ==============

The worst register-to-register path runs in the byte staging of engine 2,
from ``far_keep[0]`` to ``tile_bytes[23]``.

The top's ECO script
--------------------

The script now finds FRAME_CONFIG's hold and load terms in either polarity
and the read-back terms of any OR-AND gate. On the signed-off top::

   eco: core reset net1954 from _20308_, FRAME_CONFIG hold net3811 (NOR2x1_ASAP7_75t_R), load _13829_ (AND2x6_ASAP7_75t_R)
   eco: FRAME_CONFIG read select (low) net3810, bit 28 read-back _23419_ (OA332x1_ASAP7_75t_R), bit 29 read-back _23421_
   eco: detailed route: 0 violations
   eco: slow net frame_disable_cdf_update_east at u_distributor.g_engine[3].u_channel.engine_data[21]$_DFFE_PP_/D
   eco: repaired, slow: setup 10.9 ps, hold 16.6 ps
   eco: repaired, fast: setup 243.6 ps, hold 8.1 ps
   eco: outline, pins and macros unchanged, no cell moved, 0 resized, 1 new cells

On a copy of the frozen top whose hold term was turned into an OR2
(``make test-eco-top-script``), the script stopped at the check::

   mutant: _23427_ changed from NOR2x1_ASAP7_75t_R to OR2x2_ASAP7_75t_R
   [ERROR FLW-0962] The hold term of FRAME_CONFIG is _23427_ (OR2x2_ASAP7_75t_R), not NOR2*
   test-eco-top-script: the changed hold term stopped the ECO, as it must

Floorplan checks on routed layouts
----------------------------------

Run on the routed DEFs for the ECO, both floorplan checks failed on their
own walks, not on the layouts. The engine's chain walk did not pass the
clock inverters (``CKINVDCx16``) that timing repair put into one scan path,
and the top's walk from a flop to ``clk`` stopped after 12 stages, fewer
than the built tree has. Both now pass those cells and depths. The top's
clock-root rule (each engine's clock gate within 25 um of the strip
centre) holds at placement only, because the tree stage moves the gates
toward the engines (``u_engine_gate0.u_cell`` from x = 100.4 um to 65.4 um),
so a routed DEF is read with ``--routed`` and the rule is not judged there.
