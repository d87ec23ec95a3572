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
``disable_cdf_update_tests.patch``  model, test cases and testbenches
=================================== ============================================

Applying the patches
--------------------

Copy the tracked tree and apply each patch in its root:

.. code-block:: bash

   mkdir -p build/eco/tree
   git archive HEAD | tar -x -C build/eco/tree
   for patch in eco/*.patch; do
       patch -p1 -d build/eco/tree < "$patch"
   done

Run the targets in that copy as in the repository.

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
(and the stalls run, which  no effect
includes it)
block, frames               writes FRAME_CONFIG[29] and expects it to read  FAIL
                            0
=========================== =============================================== ========

These tests follow the frozen design and change with the tests patch.
