Leiria-EC late ECOs
===================

The RTL in ``rtl/`` is frozen at sign-off. A change after that is kept here
as a patch, and the build applies it to a copy of the repository, so the
frozen design still rebuilds from ``rtl/`` as it stands.

disable_cdf_update
------------------

This ECO adds AV1's disable_cdf_update for a frame. Firmware sets
FRAME_CONFIG[29] (DISABLE_CDF_UPDATE), and FRAME_START copies it with the
other frame settings. The distributor sends the frame's copy to the engines
in bit 21 of every symbol word, in place of the tokenizer's bit 21. In the
engine, a normal symbol with the flag set is coded as before, but it neither
writes its adapted row back nor sets the forward valid bit. The update
tile's save then writes the rows as loaded, with the counter slots cleared.
The register, the engine boundary rule for bit 21 and the save are
described in *Leiria-EC ports and registers*, and the structure and the new
registers in *Leiria-EC specification* (Late ECO).

=================================== ============================================
patch                               contents
=================================== ============================================
``disable_cdf_update_rtl.patch``    ``rtl/engine``: the flag flop in
                                    ``tile_engine`` and the gated enables in
                                    ``cdf_path``; ``rtl/top``: the register
                                    bit, its copy at FRAME_START and bit 21 of
                                    each symbol channel
``disable_cdf_update_tests.patch``  model, generated test cases, testbenches and
                                    the ECO design descriptions
                                    (``designs/tile_engine_eco.json``,
                                    ``designs/leiria_ec_eco.json``)
=================================== ============================================

The tests patch is the difference of ``designs``, ``model``, ``tb`` and
``tests`` from the main branch with the RTL patch applied. Its cases come
from ``model/gen_cases.py`` of the patched copy, so regenerate them there
after a change to the generator and take the patch again.

The ECO tree
------------

``make eco-tree`` builds ``build/eco/tree``, which holds the tracked files
of HEAD with the RTL patch and then the tests patch applied. The patches
must apply without fuzz, and a patch that does not apply fails the target.
The tree is built again only when the content of HEAD or of a patch
changes. ``make test-eco-tree`` builds it from a patch whose context was
changed, and passes only if that build fails.

Run the targets in the tree as in the repository.

The benches of the ECO tree keep every run and case of the main branch.
The ECO adds the engine cases ``no_update`` and ``update_turns`` and the
block case ``no_update``, which the stalls run of each bench also plays
with random stalls. The sign-off command takes at most twelve runs a
bench, so the ECO engine runs ``same_row`` and ``reload`` together, and the
ECO block runs ``update_reuse`` and ``flush`` together:

======== ===================================== ====================================
bench    ECO run                               contents
======== ===================================== ====================================
engine   ``+test=cases +case=no_update,``      bit 21 set, frames with the flag in
         ``update_turns``                      turn, and saves of the rows as loaded
engine   ``+test=stalls +seed=3``              every case, the ECO cases included
block    ``+test=no_update_frames``            FRAME_CONFIG[29] read back, frames
                                               with the flag in turn while the
                                               register changes, reset of the flag
block    ``+test=stalls +seed=5``              the ``frames``, ``update_reuse`` and
                                               ``no_update`` cases
block    ``+test=update_reuse,flush``          the main branch's two runs, one
                                               after the other
======== ===================================== ====================================

Sign-off of the ECO
-------------------

``signoff/tile_engine_eco.toml`` and ``signoff/leiria_ec_eco.toml`` include
the same locked limits as the frozen configurations and differ from them
only as follows:

- ``design`` names the ECO design description.
- ``[files]`` names the ECO layout in ``build/eco/tile_engine`` and
  ``build/eco/leiria_ec``: ``tile_engine_eco.v``, ``tile_engine_eco.def``
  and ``tile_engine_eco.gds``, and the same names for ``leiria_ec``.
- ``[frozen]`` compares the ECO layout with the frozen final DEF of its
  level. Ports, logic, clock tree, pins, pin order, outline, placement and
  the base layers, fill included, must be unchanged, except for the spare
  flops that become the new registers and the registers that take the
  flag. The layers that no ECO net uses are held too: above M6 in the
  engine and above M7 at the top.
- The top takes the ECO engine as its partition, with its views in
  ``build/eco/tile_engine/views`` and the report of its own sign-off run
  in ``build/signoff/tile_engine_eco``.
- ``sym_data[21]`` is no longer an unread input of the engine.

Run them from the tree. Their paths reach the repository's build folder
through the variable ``build``, which is ``../..`` from ``build/eco/tree``.
Name another folder with ``-D build=FOLDER``.

``make eco-function`` builds the tree and runs the lock, design and bench
checks of both configurations, with the results in
``build/signoff/eco_function_tile_engine_eco`` and
``build/signoff/eco_function_leiria_ec_eco``. CI runs it.

============================ ====== ====== ===================== =============
configuration                lock   design bench                 Msymbols/s
============================ ====== ====== ===================== =============
``tile_engine_eco``          PASS   PASS   PASS, 12 of 12 runs   497.51
``leiria_ec_eco``            PASS   PASS   PASS, 12 of 12 runs   1,990.05
============================ ====== ====== ===================== =============

Both throughputs are those of the frozen design and meet the limits of 497
and 1,990 Msymbols/s. The ECO layout is not built yet, so the checks that
read it, the frozen table among them, have not run.

Results of the RTL patch
------------------------

The patched RTL passes lint with the macro and clock-gate models of
``tb/models``. The only new lint warning with every warning on is the
unused bit 21 of the symbol channel's FIFO head, which the top now
replaces. Synthesis of each level, against the frozen netlists:

================== ========== ========== ========= ========= =====================
level              cells,     cells,     registers registers note
                   frozen     ECO        frozen    ECO
================== ========== ========== ========= ========= =====================
``tile_engine``    10,391     10,404     3,081     3,082     +13 cells, +1 flop
``leiria_ec``      15,937     16,215     5,827     5,809     +278 cells, +2 flops,
                                                             20 flops dropped
================== ========== ========== ========= ========= =====================

The top's frozen figure is a synthesis of the current main branch, because
run leiria_ec_06 (16,359 cells, 5,829 registers) came before the AHB slave
took ``hresetn`` as a synchronous reset. The top's
register count changes by the two new flops and the 20 flops of the
tokenizer's bit 21 in the symbol channels, which lose their load. The rest
of the top's cell difference is the synthesis of the whole level
re-mapping its logic, and in particular the AHB slave's path from
``hresetn``, which misses the clock estimate by 24 ps in the frozen run and
meets it in the ECO run. The new logic itself is a few gates per level.

With the RTL patch alone, the engine and block testbenches pass every test
but those that check the old rule for the bits that the ECO takes over:

=========================== =============================================== ========
test                        reason                                          result
=========================== =============================================== ========
engine, case out_of_range   sets bit 21 at random in each word and expects  FAIL
(in the run with            no effect
multi_tile and save, and in
the stalls run)
block, frames               writes FRAME_CONFIG[29] and expects it to read  FAIL
                            0
=========================== =============================================== ========

These tests follow the frozen design and change with the tests patch.

Layout ECO
----------

The layout ECO changes the frozen routed databases of both levels in metal
alone, with the spare modules that each level carries in its base layers
(see *Leiria-EC specification*, Spare cells). The scripts in ``flow/eco``
trace the nets that the change joins from register names, check that the
logic around them is what they expect, and stop with an error where it is
not. They take each spare from the module nearest the logic that it joins,
wire it, take the wires off the nets whose pins changed, route those nets
again and extract the result. A hold miss that the ECO makes is mended with
the nearest free ``BUFx2`` in front of its endpoint, in up to three rounds,
and a setup miss stops the script. The scripts end by comparing every cell,
filler and pin with the frozen database, and stop on any cell that was
added, removed, moved or resized. The GDS comes from the flow's own merge,
on a results folder whose final DEF is the ECO's.

The targets are in ``eco/layout.mk``. Point them at a copy of the signed-off
results with ``ENGINE_ECO_FROZEN`` and ``TOP_ECO_FROZEN`` (the folders with
``6_final.odb``, ``.sdc`` and ``.spef``) and at the synthesis folders with
``ENGINE_ECO_FROZEN_SYNTH`` and ``TOP_ECO_FROZEN_SYNTH``:

=========================== ===================================================
target                      result
=========================== ===================================================
``eco-engine-layout``       ``build/eco/tile_engine/tile_engine_eco``
                            (``.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``)
``eco-engine-views``        LEF and slow, typical and fast Liberty of the ECO
                            engine in ``build/eco/tile_engine/views``
``eco-top-layout``          ``build/eco/leiria_ec/leiria_ec_eco`` with the
                            same five files, timed on the ECO engine's views
                            and with the ECO engine's GDS in each instance
``eco-top-timing``          setup and hold of the top ECO in each mode
``eco-top-equiv``           equivalence of the top ECO netlist and the patched
                            RTL
=========================== ===================================================

The ECO engine's LEF is the frozen one, because the ECO moves no pin and
changes no blockage. Its Liberty changes by the new arcs of
``sym_data[21]``.

Top
~~~

The top takes 14 spares from the modules nearest the registers that they
feed (in run leiria_ec_22, ``spare_14`` for FRAME_CONFIG[29], its load
terms and the copy's inverter, ``spare_60`` and ``spare_17`` for the
frame's copy, ``spare_41`` for the read-back, and ``spare_19`` and
``spare_43`` for the buffers):

============================== ==============================================
cells                          function
============================== ==============================================
``SDFHx1``, ``AND2x2``,        FRAME_CONFIG[29] (``u_registers``), which
``AO22x1``, ``INVx1``,         loads through the terms of INIT_BANK's AND-OR
``NOR2x1``                     gate rebuilt from an AND2 and an AO22, with the
                               flop's value and bit 29 of the write data in
                               place of bit 28's, and the NOR2 inverting
                               ``wdata[29]``
``NAND2x1``, ``NOR2x1``,       bit 29 of the register response: the NAND2 of
``AO22x1``                     the FRAME_CONFIG select that bit 28 reads
                               INIT_BANK with, the NOR2 of it and the flop's
                               QN, and the AO22 that ANDs that with the read
                               flag and ORs in the old window term of
                               ``response_data[29]`` (both B pins on its net)
``SDFHx1``, ``AND2x2``,        the frame's copy in the distributor, which
``AO22x1``, ``INVx3``          loads at FRAME_START through the terms of the
                               gate of the distributor's INIT_BANK copy
``BUFx4`` (two)                the copy to bit 21 of the west and east
                               channels, each half way to its channels
============================== ==============================================

Each new flop takes its clock from the leaf net of the register that it
follows (``u_registers.init_bank`` and ``u_distributor.init_bank``), which
the script checks to be an ungated leaf of ``clk``. Synthesis gives
INIT_BANK's load gate whatever AND-OR form suits the netlist (an AO32 or an
AO33), so the script rebuilds its terms: a term of three inputs takes an
``AND2x2`` for two of them, and two terms go into an ``AO22x1``. It checks
that one term takes the register's value and another the write data, and
that the other inputs reach the core reset's synchronizer.

The answer registers (``response_data``, ``response_error``) keep their
value through ``rst_n`` and hold it behind a clock gate, so bit 28 loads
through an AO32 whose three-input term ANDs the FRAME_CONFIG select (two
inputs) with an AND2 of INIT_BANK and the read flag, and bit 29 through a
NOR2 of the window data and its select. The script finds that form, or the
older one in which each bit holds through an inverted OR-AND gate (the
frozen layouts up to release 2.1, where the answer was reset with the
domain), and stops on any other.

The D pin of each channel's ``engine_data[21]`` takes the copy. These
registers load behind the channel's clock gate, so no hold term is needed.
The old drivers of those pins and of ``response_data[29]`` stay in place
without a load, as do the 20 flops of the tokenizer's bit 21. In release
1.1 the four nets into the engines' ``sym_data[21]``, the write data of
bit 29 and the copy's net to the east channel were slower than the 250 ps
aim of the routed flow, so they got six new buffers (BUFx6f). Detailed
routing left no violation, and no cell moved.

Slack of the router's own report on the final parasitics of release 1.1,
with the engines on the ECO views, before and after the ECO, in the
functional mode:

====== =============== =============== =============== ===============
corner setup, frozen   setup, ECO      hold, frozen    hold, ECO
====== =============== =============== =============== ===============
slow   9.1 ps          9.1 ps          16.6 ps         16.6 ps
fast   237.4 ps        237.4 ps        5.1 ps          5.1 ps
====== =============== =============== =============== ===============

The equivalence check compares the engines and SRAMs at their pins, from
the ECO engine's slow view and the SRAMs' views, and starts both designs
from ``rst_n`` and ``hresetn`` held low for four cycles, with ``clk`` and
``hclk`` as clocks and ``scan_en`` held low. The scan outputs are taken off
both designs, because chains 16 to 19 exist only in the layout.

The check proves the ECO netlist equivalent to the patched RTL (verdict
EQUIVALENT, exit 0), with the registers free rather than paired one to
one, registers that no reset sets chosen after the reset, and the clock
gates taken as enables. An undecided point or a budget run out ends with
exit 2, which ``make eco-top-equiv`` counts as a failure.
