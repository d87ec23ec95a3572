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
bench, so the ECO engine runs ``same_row`` and ``reload`` together:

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
  level. Ports, logic, clock tree, pins, pin order, outline and placement
  must be unchanged, except for the new flops and the registers that take
  the flag.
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
