Leiria-EC integration notes
===========================

Leiria-EC is the AV1 entropy encoder of one 8K60 stream, a hard block in
ASAP7 with a 995 MHz core clock, and a 1.1 GHz speed grade of the same
layout. Your chip carries one block per stream.
The block takes four symbol streams from the tokenizer at its west edge and
sends coded tiles to the DMA at its east edge, and firmware drives it over
AHB-Lite at its north edge. The ports, registers and the outcome of every
access are specified in *Leiria-EC ports and registers*, and the design, floorplan and
budgets in *Leiria-EC specification*.


Pins by edge
------------

============ ============================================ ======= ===============================
edge         pins                                         layer   budget in ``func``
============ ============================================ ======= ===============================
west         ``sym_valid[3:0]``, ``sym_ready[3:0]``,      M4      450 ps input and output delay
             ``sym_data[127:0]``                                  on ``clk``
east         ``m_axis_tvalid``, ``m_axis_tready``,        M4      500 ps output delay, 500 ps
             ``m_axis_tdata[127:0]``,                             input delay on ``tready``,
             ``m_axis_tkeep[15:0]``, ``m_axis_tlast``,            on ``clk``
             ``m_axis_tid[1:0]``, ``m_axis_tuser``
north        ``s_ahb_*``, ``irq``, ``hclk``, ``hresetn``  M5      1.0 ns input and output delay
                                                                  on ``hclk``
south        ``clk``, ``rst_n``, ``scan_en``,             M5      4.0 ns on ``scan_in`` and
             ``test_mode``, ``scan_in[19:0]``,                    ``scan_out`` in ``shift``
             ``scan_out[19:0]``
============ ============================================ ======= ===============================

The budgets above are those of the 995 MHz grade. At 1.1 GHz (909 ps) the
``sym_`` budgets are 408 ps and the ``m_axis_`` budgets 453 ps, the same
share of the cycle, and the ``hclk`` and scan budgets are unchanged.

The pins of the west and east edges lie within the height of the block's
central strip, and those of the north and south edges at the block's two
channels, near the middle of each edge. The exact positions are in the
block's LEF. Every port is timed with a BUFx4 driver and a 5 fF load, so
drive each input with a cell of that strength or stronger and keep the
load on each output near 5 fF, or add a buffer next to the pin.


Clocks and resets
-----------------

=========== ================================ =====================================
port        clock or reset                   notes
=========== ================================ =====================================
``clk``     995 MHz (1.005 ns), or           the core, with four gated engine
            1.1 GHz (909 ps) in the faster   trees rooted in the block
            grade
``hclk``    400 MHz (2.5 ns)                 AHB-Lite, asynchronous to ``clk``
``rst_n``   ``clk`` domain, active low,      at least 16 ``clk`` cycles, with
            asserted asynchronously          ``clk`` running
``hresetn`` ``hclk`` domain, active low,     at least 4 ``hclk`` cycles, with
            released synchronously to        ``hclk`` running
            ``hclk``
=========== ================================ =====================================

``rst_n`` is synchronized inside the block, so you can drive it from any
source. Drive ``hresetn`` from the bus's own reset, which AHB-Lite releases
synchronously to ``hclk``. It has the 1.0 ns input budget of the other bus
inputs. The AHB slave takes a transfer at the first rising ``hclk`` edge
after ``hresetn`` rises, so the master can start as soon as it leaves
reset. Either reset can be asserted alone. A ``rst_n`` reset abandons the
running frame and withdraws a beat that waits for ``m_axis_tready``, so
assert it only with the DMA stopped or reset with it. In functional mode
tie ``scan_en`` and ``test_mode`` to 0. In scan test, ``test_mode`` 1 takes
both resets straight from their pins, and both clocks run at 10 ns. Hold
``rst_n`` and ``hresetn`` steady through each capture cycle, because their
paths in that state are not timed.

The SRAMs are not part of the scan test. Scan shift opens their clock
gates, so a shift leaves their contents undefined, and the CDF store must
be written again after scan test.

The block has 20 scan chains. Chains 0 to 15 are the four chains of each
engine (chain 4e + c is chain c of engine e), chains 16 to 18 hold the
top's ``clk`` flops and chain 19 its ``hclk`` flops. The chain lengths are
given in the README's results table.


Hardened partition and views
----------------------------

The block contains four instances of the hardened partition ``tile_engine``
(``u_engine0`` to ``u_engine3``). It is signed off on its own with M1 to M6
and its supply pins on M6, and then within the top, which routes M1 to M7
and keeps M8 and M9 for power. Both levels are closed flat with extracted
parasitics. Four SRAM macros sit inside each engine and eight in the top,
24 in all.

``make views`` builds these views of the block and of the partition from
their ECO layouts, in ``build/handoff/leiria_ec`` and
``build/handoff/tile_engine``, with a ``MANIFEST`` of their checksums:

============= =====================================================================
view          contents
============= =====================================================================
GDS           the layout, macros and partitions merged
LEF           outline, pins and obstructions (M1 to M7 obstructed, M8 and M9
              supply straps as pins)
Liberty       timing models at SS (0.63 V, 100 C), TT and FF, one file per
              corner, each written with that corner's cells and partition
              views alone. The setup and hold arcs at the inputs hold the
              block's OCV (5% on cells and nets, 10% on the SRAMs' delay
              arcs). The delay arcs to the outputs are not derated: derate
              them as your chip's other cells
netlist       Verilog after routing, with the scan chains
SPEF          extracted parasitics, one file per corner. The kit has one set of
              extraction rules, so the three files hold the same wires.
SDC           the constraints of each grade and mode (``func`` at 995 MHz,
              ``func_1100`` at 1.1 GHz, ``shift`` at both), with the port
              budgets resolved to the registers that they count from
============= =====================================================================

Both grades use the same GDS, LEF, netlist, SPEF and Liberty views, which
hold no clock period. Time the block with the SDC of the grade that your
chip runs.

The SRAM macros have typical timing views only, so every timing figure
that rests on them, in the Liberty views too, is an estimate. The
release, its run and whether it is signed off are stated in the README.


Power grid
----------

The top carries M8 and M9 as a mesh over the whole block (M8 horizontal,
M9 vertical) and joins the partitions' M6 supply pins through M7 straps.
The mesh is fed from your chip's bumps directly above the block. The
block's analysis assumes bumps on a 50 um pitch in both directions, with
columns of VDD and VSS bumps alternating, and takes these points on M9 as
the supply sources for sign-off:

====== ================================ ==========================================
net    x (um, from the block's origin)  y (um)
====== ================================ ==========================================
VDD    25, 125, 225, ... (every 100)    25, 75, 125, ... (every 50) within the
                                        outline
VSS    75, 175, ... (every 100)         25, 75, 125, ... (every 50) within the
                                        outline
====== ================================ ==========================================

The power grid places an M9 strap of the right net at each of these x
positions. If your bumps lie elsewhere, or further apart, the static drop
of the block changes and must be analysed again with your bump map. The limit of
3% of the supply is shared as 0.8% inside a partition and 2.2% in the top,
including the top's M8 and M9 mesh. The drop in the bumps and the package
is outside this budget.

The SRAM power in the analysis is an estimate at 995 MHz: 5 mW per engine
SRAM, 8 mW per store SRAM and 3 mW per staging SRAM, 124 mW for the 24
macros. The 1.1 GHz grade's analysis scales them to 5.53, 8.85 and 3.32 mW,
137 mW in all. The block's power at the sustained workload and at idle is given
in the README's results table. The idle power (engines drained, clock
running) must stay within 15% of the sustained-workload figure.


DMA
---

The DMA takes the AXI4-Stream at the east edge and builds each tile group
in memory. Its duties:

- Separate the beats by ``m_axis_tid``. Beats of different engines
  interleave freely, and each engine's beats come in tile order.
- Write the bytes that ``m_axis_tkeep`` marks in each data beat
  (``m_axis_tuser`` 0) as the tile's data. ``m_axis_tlast`` marks the
  tile's last data beat.
- For each patch record (``m_axis_tuser`` 1), place the tile by its tile
  number (``tdata[47:32]``), and write ``tdata[31:0]``, which is
  tile_size_minus_1, unchanged into the tile's size field, as the
  TileSizeBytes little-endian bytes that AV1 puts before every tile but the
  last of a tile group (AV1 Bitstream and Decoding Process Specification,
  section 5.11.1). Do not add or subtract one.
- Keep ``m_axis_tready`` high as much as possible. While it is low, the
  staging SRAMs fill, and then the engines and the symbol streams stall.


Firmware
--------

To code a frame, firmware does the following:

1. After reset, read ID and check that it is 0x4C454331.
2. Load the initial context into the CDF store through the register window.
   Write WINDOW_ADDR with the context in bit 12 and 0 below it, then write
   WINDOW_DATA 4096 times (512 rows of 8 words, each row from bit 0
   upwards). WINDOW_ADDR advances by itself.
3. Write FRAME_CONFIG with TILE_COUNT, UPDATE_TILE (AV1's
   context_update_tile_id) and INIT_BANK (the context loaded in step 2).
   When the frame header sets disable_frame_end_update_cdf, write an
   UPDATE_TILE of TILE_COUNT or more, and no context is saved.
4. Write 1 to IRQ_ENABLE, then 1 to CONTROL (FRAME_START). An ERROR
   response means that the block is still busy with the previous frame.
5. Let the tokenizer stream the tiles, and wait for ``irq``.
6. Write 1 to IRQ_STATUS to clear FRAME_DONE.

The frame's adapted context is then in context 1 - INIT_BANK, with its
counters cleared. If the next frame starts from it, skip step 2 and set
INIT_BANK to that context. Otherwise load the next frame's context through
the window, which is possible only while no frame runs. The store keeps its
contents through a ``rst_n`` reset.


Late ECO
--------

Support for the frame header's disable_cdf_update flag comes as a late ECO
on the signed-off layouts. The RTL change is kept as a patch, and layout
scripts wire spare cells into the routed database of each level, so the
ECO changes no pin, outline or macro position, and the LEF, the port
budgets and the bump assumptions above hold for both layouts. From
release 2.1 the ECO is a metal-only change: it adds, removes, moves and
resizes no cell, and the base layers and fill of each level are those of
the frozen layout.

With the ECO, FRAME_CONFIG bit 29 is DISABLE_CDF_UPDATE. It reads back as
written, is 0 after a ``rst_n`` reset, and is taken with the other frame
settings at FRAME_START, so a write while a frame runs takes effect with
the next frame. Write it with the frame header's flag. The engines then
code the frame without adapting the CDFs, and the update tile's save
writes the rows as they were loaded, with the counters cleared. Without
the ECO the bit reads 0 and ignores writes, so firmware can write it in
either case. The block replaces bit 21 of every word with the frame's
flag, so the tokenizer's value has no effect.

The ECO layouts are the ones that ``make views`` hands off. Release 1.0
signed them off with the first figures below (runs tile_engine_eco_01 and
leiria_ec_eco_01), and release 1.1 with the second (its release run,
tile_engine_eco_03 and leiria_ec_eco_03, which repeats the recorded runs
tile_engine_eco_02 and leiria_ec_eco_02). Both keep release 1.0's
outlines, pins and layers (``make lef-check``):

=================================  ====================  ====================
Figure                             Engine, 1.0 / 1.1     Block, 1.0 / 1.1
=================================  ====================  ====================
Spare cells used, cells added      5, none / 5, none     13, 5 / 10, 8
Setup slack, SS, func              +27.6 / +39.3 ps      +7.8 / +15.1 ps
Hold slack, FF                     +1.8 / +1.2 ps        +5.9 / +3.4 ps
Static drop                        0.42% / 0.44%         2.07% / 1.97%
Workload power                     37.5 / 37.4 mW        221.0 / 198.5 mW
Idle power against workload        not measured          14.59% / 11.68%
Throughput                         497.51 Msym/s         1990.05 Msym/s
=================================  ====================  ====================

Release 2.0 rebuilds both levels for the 1.1 GHz grade and signs the same
ECO layouts off at both grades (recorded runs tile_engine_eco_05,
tile_engine_eco_1100_02, leiria_ec_eco_05 and leiria_ec_eco_1100_01),
with release 1.0's outlines, pins and layers:

=================================  ====================  ====================
Figure                             Engine, 995 MHz /     Block, 995 MHz /
                                   1.1 GHz               1.1 GHz
=================================  ====================  ====================
Spare cells used, cells added      5, 10                 10, 2
Setup slack, SS, func              +75.1 / +37.1 ps      +100.5 / +51.5 ps
Hold slack, FF                     +2.9 ps               +3.4 ps
Static drop                        0.55% / 0.60%         1.98% / 2.18%
Workload power                     37.5 / 41.5 mW        198.4 / 219.1 mW
Idle power against workload        not measured          10.31% / 10.25%
Throughput                         497.51 / 550.06       1990.05 / 2200.22
                                   Msym/s                Msym/s
=================================  ====================  ====================

The 1.1 GHz idle figure is that of the frozen layout, which differs from
the ECO layout only in the ECO's cells.

Release 2.1 redoes the ECO as a metal-only change on new frozen layouts
with spare modules (recorded run leiria_ec_21, commit 63f9198, which had
no release run):

=================================  ====================  ====================
Figure                             Engine, 995 MHz /     Block, 995 MHz /
                                   1.1 GHz               1.1 GHz
=================================  ====================  ====================
Spare cells used, cells added      5, none               15, none
Masks changed                      10 (M2 to M6)         12 (M2 to M7)
Setup slack, SS, func              +121.2 / +31.8 ps     +72.4 / +23.4 ps
Hold slack, FF                     +1.8 ps               +3.0 ps
Static drop                        0.28% / 0.31%         1.97% / 2.18%
Idle power against workload        not measured          10.38% / 10.33%
Throughput                         497.51 / 550.06       1990.05 / 2200.22
                                   Msym/s                Msym/s
=================================  ====================  ====================

Release 2.2 keeps the engine's layouts and lays the top and its ECO out
again, with the answer registers kept through ``rst_n`` and the engine's
views carrying its OCV (recorded run leiria_ec_22, commit d4bcd70):

=================================  ====================  ====================
Figure                             Engine, 995 MHz /     Block, 995 MHz /
                                   1.1 GHz               1.1 GHz
=================================  ====================  ====================
Spare cells used, cells added      5, none               14, none
Masks changed                      10 (M2 to M6)         12 (M2 to M7)
Setup slack, SS, func              +121.2 / +31.8 ps     +69.5 / +20.5 ps
Hold slack, FF                     +1.8 ps               +2.7 ps
Static drop                        0.28% / 0.31%         1.97% / 2.18%
Idle power against workload        not measured          10.29% / 10.23%
Throughput                         497.51 / 550.06       1990.05 / 2200.22
                                   Msym/s                Msym/s
=================================  ====================  ====================

Flat timing of the ECO layouts misses hold at FF by 0.6 ps on one path
inside each engine (``ld_data_q[80]`` into an SRAM's write data), which
``signoff/pending`` lists with its planned fix.


Spare cells
-----------

Each level carries spare modules in its base layers, so that a later
change needs metal masks alone. A module holds 17 RVT cells: ``INVx1``,
``INVx3``, two ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``OA22x2``, ``XOR2x1``, ``AO222x2``,
a scan flop ``SDFHx1`` and two tie-low cells. Every input is tied low,
every output is open, and the flop's clock pin is tied low as well. The
cells are named ``spare_NN_kind_K`` by module, so a script finds them by
name and place.

=====================================  ==================  ==================
Figure (frozen layouts, run            Engine              Top
leiria_ec_22)
=====================================  ==================  ==================
Modules, spare cells                   24, 408             61, 1,037
Share of placed cells, fill left out   2.65%               3.76%
Worst register distance to a complete  18.95 um            19.36 um
module (x plus y, farthest cell)
=====================================  ==================  ==================

In the engine, modules stand at the ``sym_`` port row (module 00, beside
``sym_data[21]``), at the load and save row, at each SRAM's pins and
wherever else a register would otherwise have none within 20 um. In the
top they stand at each engine's symbol pins, at the store and staging
SRAMs' pins, and wherever else a register would otherwise have none within
20 um, the channels between the store SRAMs included. ``make
spare-report`` lists every module with its place.

A later ECO takes its cells from the modules nearest the logic that it
changes and wires them in metal. A spare flop becomes a register when its
``D``, ``QN`` and ``CLK`` are wired, its clock from the leaf net of a
register nearby that comes from ``clk`` through buffers alone, so no cell
of the clock tree changes. It has no reset pin and is outside the scan
chains, so a reset goes through its data input, and a register that must
be scanned also takes ``SE`` and ``SI`` in metal. Hold misses are mended
with the nearest free ``BUFx2``, and long nets with a ``BUFx4``. The
scripts of ``flow/eco`` do all of this for disable_cdf_update, and stop if
a cell would be added, moved or resized.

disable_cdf_update takes 5 spares in each engine (the flag flop, its AO22
and NOR2, the ``BUFx4`` of ``sym_data[21]`` from module 00 and the enable's
``AND2x2``) and 14 at the top (the two flops, their load terms from
``AND2x2``, ``AO22x1`` and the inverters, the read-back from a
``NAND2x1``, a ``NOR2x1`` and an ``AO22x1``, the write inverter's
``NOR2x1``, and a ``BUFx4`` for each side of the strip). Neither needed
a spare for hold. After it, each engine has 20 complete modules of 24 and
the top 55 of 61 (run leiria_ec_22):

=========================  =================  =================
Left after the ECO         Engine             Top
=========================  =================  =================
SDFHx1                     23                 59
BUFx2                      48                 122
BUFx4                      23                 59
AND2x2                     23                 59
AO22x1, NOR2x1             23, 23             58, 59
NAND2x1                    24                 60
INVx1, INVx3               24, 24             60, 60
Every other kind           24                 61
=========================  =================  =================

The ECO changes 10 masks in the engine (M2 to M6 and V1 to V5) and 12 at
the top (M2 to M7 and V1 to V6), from a layer-by-layer comparison of the
frozen and ECO GDS (``make eco-masks``). M1 and the base layers are equal.
The masks above M6 in the engine and above M7 at the top are held, and the
sign-off's frozen table checks them. The others stay open because the
changed nets, and the neighbours that the router moves to route them, use
them, up to M6 in the engine and up to M7 for the frame's copy across the
strip at the top.
