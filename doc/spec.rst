Leiria-EC specification
=======================

Leiria-EC is the AV1 entropy encoder of one 8K60 stream, built in ASAP7 for
a 995 MHz core clock. The tokenizer delivers one symbol per luma pixel on
four streams, and four tile engines code four tiles at once, each at one
symbol every two cycles, so the block codes 1.99 Gsymbols/s. The tile
engine (``tile_engine``) is one hardened partition placed four times
(``u_engine0`` to ``u_engine3``). The top (``leiria_ec``) feeds the engines
their symbols and initial contexts, saves the context of the context-update
tile for the next frame, and merges the coded tiles onto one AXI4-Stream.

Everything that you can see at the ports and registers, including the
symbol word, the row layout and the outcome of every request, is in
*Leiria-EC ports and registers*. This document gives the structure behind it, the coding
rules, the floorplan, the clocking and the budgets. The Python model in
``model/`` is the reference for every coded bit.


Data flow
---------

A symbol word of stream s enters at the west edge and passes through the
distributor to engine s, once the engine has loaded the tile's initial
context. The engine queues the word in its symbol FIFO, reads the word's CDF
row from its CDF bank, codes the symbol in its range coder, adapts the CDF
and writes the row back. Its byte packer resolves carries and sends the
tile's bytes to the bitstream assembler in the top, which stages them in
one SRAM per engine and sends them as 128-bit beats at the east edge,
followed by a patch record with the tile's size.

At the start of every tile, the CDF store reads the frame's initial context
(512 rows of 256 bits) and broadcasts it on one 256-bit load bus. After the
context-update tile, the engine's rows go back over the save path into the
store's other context, where the next frame can load them. Firmware reaches
the registers and the store over AHB-Lite on ``hclk``.


Levels, clocks and modes
------------------------

========== ================ ==================== ========== ================
level      module           instances            cells      layers
========== ================ ==================== ========== ================
partition  ``tile_engine``  ``u_engine0`` to     10,400     M1 to M6
                            ``u_engine3``
top        ``leiria_ec``    one                  16,000 of  M1 to M7, M8 and
                                                 its own    M9 for power only
========== ================ ==================== ========== ================

The cell counts are those of the first synthesis at the slow corner. The
plan had 22,000 cells for the engine and 14,000 for the top's own logic.
The engine came out at half its plan with every unit complete, so its
planned size was corrected to the synthesized count rather than padded. The
top is 15% over its plan, mostly in the flops of the registered 256-bit load
and save buses. The counts after placement and routing are given in the
README's results table, which names the run.

========= ========= ================== ===========================================
clock     port      period             domain
========= ========= ================== ===========================================
``clk``   ``clk``   1.005 ns (995 MHz) the engines and all top logic except the
                                       AHB slave
``hclk``  ``hclk``  2.5 ns (400 MHz)   the AHB slave and ``irq``, asynchronous
                                       to ``clk``
========= ========= ================== ===========================================

Speed grades
~~~~~~~~~~~~

One layout of each level serves two speed grades, which differ only in the
period of ``clk``. The layouts are built to the 1.1 GHz grade's
constraints, the tighter of the two, and each grade has its own sign-off
configurations, which judge the same layout files:

========================= ====================== ===================================
item                      995 MHz grade          1.1 GHz grade
========================= ====================== ===================================
``clk`` period            1,005 ps               909 ps
functional constraints    ``*_func.sdc``         ``*_func_1100.sdc``
configurations            ``tile_engine``,       ``tile_engine_1100``,
                          ``leiria_ec``,         ``leiria_ec_1100``,
                          ``*_eco``              ``*_eco_1100``
``sym_`` in and out       450 ps                 408 ps
``m_axis_`` out, and      500 ps                 453 ps
``m_axis_tready`` in
engine boundary, outside  603 ps                 545 ps
the engine
throughput, engine /      497.5 / 1,990 Msym/s   550 / 2,200 Msym/s
block
SRAM power for IR (mW),   5.0 / 8.0 / 3.0        5.53 / 8.85 / 3.32
256x128 / 256x256 /
256x64
========================= ====================== ===================================

The tokenizer and the DMA run on the core clock, so the top's port budgets
keep the same share of the cycle at both grades (44.8% on ``sym_`` and
49.8% on ``m_axis_``), rounded up to the next picosecond. The engine's
boundary budget keeps the 60/40 split of the cycle, as derived under
Engine boundary below, at both grades. ``hclk`` (2.5 ns), the AHB budgets
(1.0 ns), scan shift (10 ns), the uncertainty and the static-drop shares
are the same at both grades. Throughput is one symbol every two cycles
per engine, so it scales with the clock. The testbenches take the period
as ``+period_ns``, and the 1.1 GHz configurations run them at 0.909 ns.

There are two modes. In ``func``, both clocks run at their own periods, and
``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. The clock
uncertainty is 30 ps for setup and 8 ps for hold in both modes. Setup is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.

The SRAM macros (``fakeram_256x128``, ``fakeram7_256x256``,
``fakeram_256x64``) have typical timing views only. Their arcs carry a 10%
derate at every corner, and every figure in this document that rests on
them is marked as an estimate.

The timing views of the engine and of the block are written from their
constraints with the derates in them, one corner a session. The setup and
hold arcs at a view's inputs are thus timed over the derated paths inside
it (data late and clock early for setup, the reverse for hold), which the
derates of the level above cannot reach, since the derates of cell and net
delays reach no check arc. The views' delay arcs are written without
derates, and the level above derates them as those of any cell.


Tile engine
-----------

Symbol path
~~~~~~~~~~~

A word passes the engine's input register into the symbol FIFO. A
free-running phase bit divides time into symbol slots of two cycles, and a
symbol issues at the start of a slot when the FIFO is not empty, the range
coder has room for it, and no load, save or end-of-tile flush is running. Once a symbol issues, its path is fixed in
time and never stalls. In the table, edge n starts cycle n, and symbol k
issues so that its row is read at edge 0.

========= ================================================ =====================================
edge or   symbol k                                         symbol k+1
cycle
========= ================================================ =====================================
cycle -1  issue: the FIFO head's row drives the bank
          address
edge 0    SRAM read of row k
cycle 0   pair select, forwarding select, lane extract,
          register the lane
cycle 1   adaptation, register the merged row, select the
          two bounds of the symbol and register them
edge 2                                                     SRAM read of row k+1
cycle 2   range coder stage 1: the two 8x9 products        forward merged row k if the forward
                                                           condition holds, lane extract
edge 3    SRAM write of row k
cycle 3   range coder stage 2: subtraction, normalization  adaptation, bounds
          shift, low update, byte emission
========= ================================================ =====================================

Reads use even edges and writes odd edges, so the single-port bank serves
one read and one write in every slot. Only symbol k+1 can read a row before
symbol k has written it, and it takes the merged row from a register
instead. Symbol k+2 reads at edge 4, after the write.

Forwarding
~~~~~~~~~~

The merged-row register has a valid bit. It is set when a symbol that
writes its row registers the merged row, behind the single enable
``forward_enable``, and is cleared after the write, by a load, by a save
and by a reset. With disable_cdf_update set, ``forward_enable`` stays 0
(added by the late ECO), so the next symbol on the row reads the bank.
Symbol k+1 (normal or derive) takes the merged row of symbol k when the
valid bit is set, both name the same row, and k+1 issues exactly two cycles
after k. The compare is on the row number alone, not the lane, because the
write-back writes the whole row. A symbol that issues four or more cycles
after k reads the written row from the bank, so a raw symbol between two
symbols on one row needs no forward.

CDF bank
~~~~~~~~

The bank holds 512 rows of 256 bits in four ``fakeram_256x128`` macros
behind the ``sram_256x128`` wrapper. Rows 0 to 255 are in pair A and rows
256 to 511 in pair B (row bit 8 selects the pair). Within a pair, bits
127:0 of a row are in one macro and bits 255:128 in the other, at address
row[7:0]. Both macros of a pair are accessed together. The row layout
(quarters, lanes and counter slots) is in *Leiria-EC ports and registers*. Because every
counter slot sits at bits 63:58 of a quarter, the save path clears the
counters without knowing which alphabets a row holds.

The SRAM model returns read data in the cycle after an edge with chip
enable high and write enable low, and its output is unknown otherwise, so
the engine captures read data only in that cycle.

Adaptation
~~~~~~~~~~

For a normal symbol s of an alphabet of N with counter cnt, the engine
applies the AV1 update (AV1 Bitstream and Decoding Process Specification,
section 8.2.6):

- rate = 3 + (cnt > 15) + (cnt > 31) + min(floor(log2(N)), 2)
- for i = 0 to N-2: if i >= s, c[i] += (32768 - c[i]) >> rate, otherwise
  c[i] -= c[i] >> rate
- cnt = min(cnt + 1, 32)

A lane that holds a valid CDF (*Leiria-EC ports and registers*) keeps one. The merged row is the read row with the
lane's values and counter replaced, and it is written back at the odd edge
behind the single enable ``writeback_enable``, which is 1 for a normal
symbol and 0 for raw and derive symbols. Bits outside the lane are written
back unchanged. A normal symbol coded while the engine holds
disable_cdf_update (bit 21 of the symbol word, added by the late ECO)
still computes the merged row, but ``writeback_enable`` and
``forward_enable`` are both 0, so the bank keeps the row as loaded and its
counter is not stepped.

Derive symbols (split_or_horz and split_or_vert) form psum from the lane in
cycle 1 and code one bit with c[0] = 32768 - psum, as *Leiria-EC ports and registers*
gives. They never write back, never set the forward valid bit and leave the
counter unchanged.

Range coder
~~~~~~~~~~~

The coder is bit-exact with libaom's encoder (od_ec_encode_q15,
od_ec_enc_normalize and od_ec_enc_done). Its state is the range R (16 bits,
32768 to 65535), the low register and the bit count cnt (starting at -9),
and it restarts at the start of every tile. With f(i) = 32768 - c[i],
f(-1) = 32768 and f(N-1) = 0, a symbol s of an alphabet of N is coded as:

- u = R when s = 0, otherwise ((R >> 8) * (f(s-1) >> 6) >> 1) + 4 (N - s)
- v = 0 when s = N - 1, otherwise ((R >> 8) * (f(s) >> 6) >> 1) + 4 (N - 1 - s)
- low += R - u, and R' = u - v
- d = 15 - floor(log2(R')), R = R' << d, low <<= d

Bytes leave as libaom's normalization emits them, up to two per symbol,
each as a 9-bit value whose bit 8 is the carry into the bytes before it.
After the ``last`` symbol the coder flushes as od_ec_enc_done does, with
e = ((low + 0x3FFF) & ~0x3FFF) | 0x4000, so the tile ends with AV1's
trailing bit. A raw bit is coded with N = 2 and c[0] = 16384.

The bounds are selected in cycle 1 and registered, so the loop splits into
two registered stages of one cycle each. Stage 1 holds only the two 8x9
products (R >> 8 by f >> 6), and stage 2 the subtraction, the leading-zero
count, the shift, the low update and the byte emission. The loop closes
within the two cycles of a slot with no multicycle path.

Byte packer
~~~~~~~~~~~

The packer holds the last byte that is not 0xFF (or none yet) and a 24-bit
count of the 0xFF bytes received after it, enough for a whole tile. For
each new byte b with carry c:

- With c = 1, the held byte plus one is released, then ``count`` bytes of
  0x00, and b (its low 8 bits) is then taken as below with no carry.
- With b = 0xFF and no carry, the count increments.
- Otherwise the held byte and ``count`` bytes of 0xFF are released, b
  becomes the held byte and the count is cleared.

The first byte of a tile never carries. The two bytes of one symbol are
applied in order, and only the first of them can carry: like libaom's
``od_ec_enc_normalize``, the coder masks its low register after the first
byte. At
the end of the tile the held byte and its run are released. The packer
drives up to four bytes a cycle on ``bs_``, with ``bs_last`` on the final
beat. While a long run is released, the coder's room falls and issue
waits.

Symbol FIFO
~~~~~~~~~~~

The FIFO is built from flops, with depth ``FIFO_DEPTH`` (8 to 32). Its
depth is the main lever on engine size, and its default is set at the first
synthesis to bring the engine nearest its planned size, because a hardened
partition is instantiated with no parameter override. Each entry costs about
64 cells, so no legal depth reaches the planned 22,000 cells. The default is
32, the nearest (10,875 cells with the macros, against 9,386 at a depth of 8). ``sym_ready`` is high while at least 4 entries
are free beyond the words already on their way (boundary rule in
*Leiria-EC ports and registers*). With words waiting, issue sustains one symbol every two
cycles with no bubble, which is 497.5 Msymbols/s at 995 MHz.

Load and save
~~~~~~~~~~~~~

The load and save sequencer writes each load row into the bank as it
arrives. For a save, it reads rows 0 to 511 on consecutive edges
and drives them on ``sv_`` one a cycle. Neither runs while a tile is coding
(the top ensures it), so both may use every edge. A load or a save clears
the forward valid bit, so a row adapted in an earlier tile is never
forwarded into the next one.


Top
---

Frame operation
~~~~~~~~~~~~~~~

A frame starts with an accepted FRAME_START, which copies TILE_COUNT,
UPDATE_TILE, INIT_BANK and DISABLE_CDF_UPDATE and clears each stream's tile
count. For each tile of engine e (tiles e, e+4, e+8 and so on below
TILE_COUNT), the distributor runs one sequence: request a load, pass stream
e's words into the engine once the load has finished and until the word
with ``last`` has passed, wait for ``st_tile_done``, and, if the tile's
number equals UPDATE_TILE, request a save and wait until it has sent row
511. The next tile of that engine then begins with its load. The frame is
done when every tile's last data beat and patch record are out and the
save, if any, has written row 511.

Distributor
~~~~~~~~~~~

The distributor registers each stream at the west pins, with ordinary
valid/ready there, and keeps up to four words of each stream in a small
FIFO. It passes words to the engine's ``sym_`` port by the boundary rule
only while the engine's tile is in its coding step, and stops after the
word with ``last``. It counts each stream's tiles by their ``last`` words,
which gives the tile number s + 4k of the k-th tile of stream s. Bits 31:24
go to the engine as 0. Bit 21 of every word goes to the engine as the
frame's copy of DISABLE_CDF_UPDATE, and the tokenizer's bit 21 is dropped
(added by the late ECO).

Engine clock enables
~~~~~~~~~~~~~~~~~~~~

Each engine's clock is gated by one ``clock_gate`` (ICGx2) at the clock
root. The enable is on while the engine is not idle (``st_idle`` low),
while a load or save for it is requested or running, while a valid is in
either boundary register of its ``sym_`` or ``bs_`` port, and for 4 cycles
after the last of these, which covers the round trip of ``st_idle``. It is
also on during a ``clk`` reset and for 8 cycles after, so each engine sees
its reset. A drained engine thus stops its whole clock tree, which is how
the idle power is held within 15% of the sustained-workload figure.

CDF store
~~~~~~~~~

The store holds two contexts of 512 rows in four ``fakeram7_256x256``
macros. Context b keeps rows 0 to 255 in macro 2b and rows 256 to 511 in
macro 2b+1. A load pass reads the 512 rows of context INIT_BANK, one a
cycle, and broadcasts them on one 256-bit bus (``ld_row``, ``ld_data``)
with one ``ld_valid`` per engine. A pass serves every engine whose request
is waiting when it starts. Within a frame, loads read one context and the
save writes the other, and no frame starts while a save runs, so a load and
a save never meet on one macro. Firmware reaches the store through the
register window only while no frame and no save runs.

Save path
~~~~~~~~~

The save path takes the four ``sv_`` buses through a registered 2:1 stage
beside each engine pair (engines 0 and 1, engines 2 and 3) and a registered
2:1 stage at the store. It clears the counter slots (bits 63:58 of each
quarter) on the way and writes the rows into context 1 - INIT_BANK, chosen
when the save starts. Only one engine saves in a frame, so the stages never
see two rows at once.

In a frame with DISABLE_CDF_UPDATE set (added by the late ECO), no row of
the update tile is written back, and the engine saves its bank as loaded.
The save then writes each row of context INIT_BANK into context
1 - INIT_BANK with its counter slots cleared and every other bit unchanged.
This matches AV1, where disable_cdf_update = 1 forces
disable_frame_end_update_cdf = 1 (AV1 Bitstream and Decoding Process
Specification, section 5.9.2), so the next frame starts from this frame's
initial CDFs.

Bitstream assembler
~~~~~~~~~~~~~~~~~~~

Each engine has one ``fakeram_256x64`` staging FIFO (256 words of 64 bits,
2 KB). The assembler packs the engine's bytes into 64-bit words, byte i of a
word in bits 8i+7:8i in stream order, and counts the tile's bytes. A beat
is ready when the FIFO holds 16 bytes of the tile, or the tile's last byte.
The output arbiter picks among the engines with a beat ready, round-robin
per beat, and holds each beat until ``m_axis_tready``. After an engine's
last data beat of a tile it sends that tile's patch record. When a staging
FIFO is nearly full, ``bs_ready`` to its engine falls by the boundary rule.

AHB slave and clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on ``hclk`` and checks size and alignment itself. The
registers live in the ``clk`` domain, so every other access crosses by a
four-phase request and acknowledge handshake. The slave holds address,
write flag and write data stable while its request is high, and the
``clk`` side holds the read data and the error flag stable while its
acknowledge is high and through a ``rst_n`` reset, which clears the
acknowledge but not the answer, because the slave may still take the
answer on an acknowledge that it saw before the reset. So only the request
and the acknowledge pass through synchronizers, each a
``sync_2ff_no_reset`` of two flops without reset. ``sync_2ff``, the
library's two-flop synchronizer with a synchronous active-low reset, is not
used in the block. A status bit that is 1 while the ``clk`` domain
is out of reset crosses the same way, and the slave answers ERROR while it
is 0. The interrupt level is formed from ``clk`` registers, crosses through
a synchronizer and drives ``irq`` from an ``hclk`` register. A WINDOW_DATA
write is a read-modify-write of the 256-bit row in the ``clk`` domain.

Each crossing is constrained with a maximum delay of one period of the
receiving clock, data path only, because the synchronizer and the held
data need no more. No other path crosses between the clocks.


Resets
------

``rst_n`` is an asynchronous input. It passes a ``reset_sync``, which
asserts at once and releases at the second rising ``clk`` edge, and then
acts as a synchronous reset, because the ASAP7 scan flop has no
asynchronous reset. The synchronizer's two flops are the only ones with an
asynchronous reset, and with ``test_mode`` 1 it is bypassed so that the
tester controls the reset. AHB-Lite releases ``hresetn`` synchronously to
``hclk``, so the slave takes the pin as a synchronous reset with no
synchronizer, and takes an address phase at the first edge after the
release.
The engines take a registered copy of the ``clk`` domain's reset, and each
engine registers it once more before use.

Each reset can act alone. ``rst_n`` clears the whole ``clk`` domain but
the answer of the last access (see above), and keeps the SRAM contents.
``hresetn`` clears the slave and its side of the handshake, and the
``clk`` side completes any request that has reached it, so neither domain
is left waiting for the other. The minimum lengths are 16
``clk`` cycles for ``rst_n`` and 4 ``hclk`` cycles for ``hresetn``, and
*Leiria-EC ports and registers* derives them and gives what every port shows during and
after each reset.


Floorplan and clocking
----------------------

Utilization, as this project defines it, is the standard-cell area (scan
flops and tap cells included) over the core area less the macros and their
halos. The kit's own figure counts the macros as cells and reads much
higher. The outlines are rectangles, fixed at RTL freeze, and the final
figures are given in the README's results table.

Engine
~~~~~~

========================= =================================================
item                      value
========================= =================================================
cells                     about 10,400, 1,953 um2 with scan flops
macros                    4 x ``fakeram_256x128``, 16.72 x 84.0 um each,
                          5,618 um2 together
halo                      2 um on the macro sides that face logic
utilization               52%
========================= =================================================

The macros stand along the edge away from the ports in two facing pairs,
each pair around a logic column that takes both macros' pins. The width
follows from that row: 4 x 16.72 um of macros and two logic columns of
about 22 um give a core 110.916 um wide. The first synthesis gives
1,953 um2 of cells with scan flops, and the taps add about 41 um2, so the
area left for cells must be 1,994 / 0.52 = 3,835 um2. Adding the macros and
their halos (6,784 um2) gives a core of 10,631 um2, which at 110.916 um wide
is 95.850 um high. The die is 113.076 x 98.010 um. The macro row then leaves
a band of about 8 um along the port edge, and the logic columns carry most
of the cells. The utilization at the floorplan is 51.8%.

In the engine's own orientation the port edge is north. The positions are
the macros' lower-left corners in die coordinates, as the layout places
them (the core starts at x = 1.080 um):

====================== ========== ========== ====================================
macro                  x (um)     orient     holds
====================== ========== ========== ====================================
pair A, bits 255:128   1.080      MY         rows 0 to 255, pins east
pair A, bits 127:0     37.800     R0         rows 0 to 255, pins west
pair B, bits 255:128   58.520     MY         rows 256 to 511, pins east
pair B, bits 127:0     95.276     R0         rows 256 to 511, pins west
====================== ========== ========== ====================================

All four sit at y = 1.104 um, on the core's lower edge. The pair muxes and the write data registers of each
pair are placed in its column, and the rest of the logic in the band along
the port edge. Every signal pin is on the port edge, on M5. The load and
save buses are in the middle of the edge, the clock pin at its centre, the
symbol port towards its west end and the byte stream and status towards
its east end. The scan and reset pins sit beside the clock pin.

Top
~~~

The top is two engine widths plus one 10 um channel wide, and two engine
heights plus a central strip of about 120 um high. The east engines start
on a 0.432 um grid, where the M5 tracks meet the row sites, so the channel
is 10.044 um and the die is 2 x 113.076 + 10.044 = 236.196 um wide. The
strip is 444 rows (119.88 um) high, so the die is 2 x 98.010 + 119.88 =
315.90 um high. The engines sit at the four corners, flush with the core
edge:

============= ============ ======== ========================================
instance      corner       orient   port edge
============= ============ ======== ========================================
``u_engine0`` south-west   R0       north, facing the strip
``u_engine1`` south-east   R0       north, facing the strip
``u_engine2`` north-west   MX       south, facing the strip
``u_engine3`` north-east   MX       south, facing the strip
============= ============ ======== ========================================

Each engine pair of the save path (0 and 1, 2 and 3) thus shares one side
of the strip, and its 2:1 stage sits in the strip between the two engines'
bus pins. The strip holds, from
west to east, the distributor at the symbol pins, the CDF store and the
assembler with its staging SRAMs at the AXI pins. The store's four
``fakeram7_256x256`` macros (33.25 x 84.0 um) form two facing pairs, one
per context, each around a 14 um logic column, which takes about 161 um of
width. The four ``fakeram_256x64`` macros (16.72 x 42.0 um) stand in two
stacks of two facing one 14 um column, about 47 um wide. With the
distributor, the strip needs about 230 um of the 234. If the first
floorplan needs more, the extra width goes to the west and east edges,
never into the channels.

The two channels between engines (north and south) are 10 um wide, within
the 12 um limit, and blocked for placement. The north channel carries the
AHB bus to the slave, which sits at the top of the strip below it. The
south channel carries the clock, the resets and the scan signals.

========= ================================================ ==========
edge      pins                                             layer
========= ================================================ ==========
west      ``sym_``, in the strip's height                  M4
east      ``m_axis_``, in the strip's height               M4
north     ``s_ahb_``, ``irq``, ``hclk``, ``hresetn``,      M5
          at the north channel
south     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  M5
          ``scan_in``, ``scan_out``, at the south channel
========= ================================================ ==========

Clock
~~~~~

``clk`` enters through the south channel to a root at the centre of the
strip, where the four engine clock gates sit. Each gated clock runs to its
engine's clock pin in the middle of the port edge, so each engine's tree
starts at the root and a stopped engine stops all of it. The root is the
8 um gap between the two store pairs, on the strip's centre line, where
the four gates stand in adjacent rows (x = 100.4 um, y = 157.4 to
158.8 um). The gates are placed there before the tree is built and are
held there to the end of the layout, because the tree builder would
otherwise move each gate out to its engine and leave the long span to the
engine ungated. The tree builder buffers each gated span and balances it
against the engine's insertion delay from the engine's timing view. Each engine
builds its own tree inside the partition, and the top's tree serves its own
flops and macros. ``hclk`` enters from the north and serves only the slave.

Release 2.0 changes two things in the top's tree, none of them in its
structure. The gates, the root and the route of each gated span stay as
they were.

- A strong buffer (``BUFx16f``) stands at the ``clk`` port, and the two
  buffers of the trunk from the channel to the root are sized to the same
  cell. The port's driver then carries a short wire instead of the 98 um up
  the channel, and every sink of ``clk`` gets its edge about 18 ps earlier
  at SS.
- One ``BUFx4`` follows each engine gate at the root, so each engine is
  clocked about 16 ps later at FF. The tree builder balances the top's
  registers against the longest clock path of the engine's timing view,
  which runs to the last SRAM clock pin and lies about 30 ps at SS over the
  mean of the engine's registers. Without the cell, the top's registers
  were clocked about 15 ps after the engines' at FF, and 365 paths from
  engine outputs into top registers took a hold cell (run leiria_ec_15).
  With it, the mean clock arrivals of the two levels' registers lie within
  10 ps of each other at SS and 2 ps at FF (557.6 and 567.2 ps at SS,
  306.1 and 304.3 ps at FF, run leiria_ec_18).

Both changes move whole branches of the tree. Sign-off times them as any
other clock path, and flat timing checks the boundary in both directions.

Synthesis gives a clock gate to every set of 16 or more top register bits
that share an enable, including the enables that read the core reset
(``if (!rst_n) ... else if (load)``), and in the engine to every set of 8 or
more. Registers without an enable (valid flags, counters and pointers that
move every cycle) and smaller sets stay on ungated leaves. The idle figure
then comes mostly from the ungated part of the top's tree, the ungated
registers and the top's gates, as the power breakdown shows (``make
power-breakdown``).

A gate's clock pin loads the tree about as much as five register clock
pins (2.19 fF against 0.47 fF), and it draws clock power in every cycle,
enabled or not. At the top, where most registers hold their value in the
idle window and under the workload, a gate therefore pays only on a large
set. Release 2.0 raised the top's bound from 8 to 16 bits:

=========  ==========  ===========  ================  ============
Bound      Top gates   Idle share   Workload, cells   Hold buffers
=========  ==========  ===========  ================  ============
4 bits     903         12.94%       30.28 mW          1,241
8 bits     665         12.07%       29.94 mW          973
12 bits    452         11.21%       29.68 mW          756
16 bits    348         10.28%       29.35 mW          940
=========  ==========  ===========  ================  ============

(trial layouts of run leiria_ec_17 at 995 MHz, idle share against the
workload's standard-cell power). The engine stops as a whole at its gate
in the strip, so its own bound does not move the idle figure and stays at
8 bits.

Each SRAM of the top (the store's four ``fakeram7_256x256`` and the
staging buffers' four ``fakeram_256x64``) takes its clock through a clock
gate of its own in its wrapper, enabled by the macro's ``ce``, so a macro
sees a clock edge only in a cycle in which it is read or written. The
macro draws its clock power at every edge whether ``ce`` is set or not,
and in release 1.0 the eight macros drew 22.4 mW in the idle window, as
much as under the workload (estimates from typical-only views). The idle
target counts standard cells alone, so the gates save block power and
leave that target to the register gates above. The
gate's test enable is joined to ``scan_en`` by the layout, as for every
other clock gate. The layout hangs each gate's clock pin on the top's
register tree, and the gate drives the macro's clock pin alone. A macro's
read data stay as they were after a cycle without access, where the
model makes them unknown, and the design reads them only in the cycle
after a read.

Power grid
~~~~~~~~~~

Inside the engine the standard-cell rails are joined by M5 straps every
2.7 um and M6 straps every 5.4 um, which also reach the macros' M4 supply
pins, and the M6 straps are the engine's supply pins. Release 2.1 halved
the M5 pitch, because with the spare modules the tree builder put its root
buffer beside the right column's SRAM, where the drop reached 0.91% with
M5 straps every 5.4 um and 0.28% with straps every 2.7 um (run record
leiria_ec_20). The top joins them with M7 straps and carries M8 and
M9 as a mesh over the whole block, fed from the chip's bumps as
*Leiria-EC integration notes* states. The static-drop limit of 3% of the supply is
shared between the levels, because their drops add: 0.8% inside a
partition and 2.2% at the top. The SRAM power used for the analysis is an
estimate at 995 MHz: 5 mW per ``fakeram_256x128``, 8 mW per
``fakeram7_256x256`` and 3 mW per ``fakeram_256x64``.


Timing budgets
--------------

A stage of logic gets what the period leaves after the fixed costs:

================================================== ==========
item                                               ps
================================================== ==========
period                                             1,005
setup uncertainty                                  -30
scan flop clock-to-output and setup, RVT at SS,    -140
with the derate
clock tree variation                               -15
left for logic, derated                            820
logic at SS before the 5% derate (820 / 1.05)      about 780
================================================== ==========

============================= ======== =============================================
stage                         ps       contents
============================= ======== =============================================
cycle 0 (estimate)            450      SRAM read (218, 240 with the 10% derate),
                                       pair and forwarding selects, lane extract
cycle 1                       550      adaptation, bound select
coder stage 1                 650      two 8x9 products
coder stage 2                 500      subtraction, leading zeros, shift, low
============================= ======== =============================================

These are planning figures. The slack measured at each stage of the flow is
given in the README's results table.

Engine boundary
~~~~~~~~~~~~~~~

Both sides of the engine boundary register their signals, so every
boundary path runs from a register in one level to a register in the
other. The period is split 40/60. The engine's constraints put 60% of the
period (603 ps) outside its ports as input and output delay, so the
engine's own part, a pin and one register with its wire, gets 40% (402 ps).
At the top, the part from a top register to the engine pin, or from the
pin to a top register, also fits in 40%, and the remaining 20% (201 ps)
covers the long wires of the 256-bit buses across the strip. Flat timing
across both levels checks the whole path.

For hold, the engine's constraints count its inputs from the top's real
launch rather than from 0 ps. The earliest arrival at each engine pin at
FF, with the 5% early derate and after the engine's mean register clock
arrival, is a top register's clock-to-output on a leaf clocked near that
mean, plus the top's cells and the channel's wire (``make
boundary-budget``). The engine's driving cell adds about 12.5 ps to its
input delay, so each minimum input delay is the earliest arrival less
12.5 ps, rounded down, in both modes.

Release 2.0 clocks the engines about 13 ps later at FF against the top's
registers than release 1.1 did (see Clock). On the first 2.0 layouts
(run leiria_ec_16) the earliest arrivals were 27.7 ps on ``sym_``,
15.9 ps on ``ld_``, 58.3 ps on ``sv_req``, 36.1 ps on ``bs_ready`` and
19.2 ps on ``rst_n``, where release 1.1's top had given 32.9 ps or more.
The minimum delays follow the lowest data arrival and ``rst_n``:

========================== ========== =====================================
inputs                     -min (ps)  margin under the arrival of run
                                      leiria_ec_16
========================== ========== =====================================
``sym_``, ``ld_``,         3          0.4 ps (``ld_``)
``sv_req``, ``bs_ready``
``rst_n``                  5          1.7 ps
``scan_in``                0          (shift mode only, from the top's
                                      ports)
========================== ========== =====================================

Release 1.1 used 15 ps and 10 ps. The engine's layout flow takes 8 ps
less on the data inputs, so its hold repair covers a top that launches
a little earlier. On the recorded layouts of run leiria_ec_18 the
earliest arrivals are 26.4 ps on ``sym_``, 22.4 ps on ``ld_``, 59.4 ps on
``sv_req``, 34.4 ps on ``bs_ready`` and 26.9 ps on ``rst_n``, which leave
6.9 ps or more. Flat timing at SS and FF checks the whole path, so a
top that launches earlier still shows as a flat hold miss.

At 1.1 GHz the engine's constraints put 545 ps outside its ports (60% of
909 ps), and the top's part of each boundary path gets 364 ps (40%) with
the remaining 20% for the strip's wires, as at 995 MHz. The engine's
placed inputs and outputs keep +171.7 and +70.7 ps of setup at 909 ps
(run leiria_ec_14), and flat timing at SS times the whole path at both
grades.

The top's own ports carry the budgets of the chip: 450 ps of input and
output delay on ``sym_``, 500 ps on ``m_axis_`` outputs and on
``m_axis_tready``, and 1.0 ns on ``s_ahb_`` and ``irq`` against ``hclk``,
and at 1.1 GHz 408 ps on ``sym_`` and 453 ps on ``m_axis_``. Every port
budget, maximum and minimum, counts from the mean clock arrival at the
level's registers.


RTL freeze
----------

The RTL is frozen, and both outlines are fixed rectangles:

=============== ===================== =====================
level           die (um)              core (um)
=============== ===================== =====================
``tile_engine`` 113.076 x 98.010      110.916 x 95.850
``leiria_ec``   236.196 x 315.900     236.196 x 315.900
=============== ===================== =====================

The engine's core is held by the floorplan setting ``ENGINE_FROZEN_CORE``,
so a change of cell area no longer moves it, and the top follows from the
engine's outline, the 10.044 um channel and the 444 rows of the strip. From
here on, an RTL change needs a reason from a report, a review or a failing
test, which its commit names. The late ECO changes the RTL only as a patch
applied to a copy, so the frozen design still rebuilds.


Spare cells
-----------

After tape-out, a change that keeps the base layers costs only the metal
masks that it touches, so each level carries spare cells in its base
layers, spread over its standard-cell area in modules. A late change takes
its gates, and the buffers of its timing and hold repair, from the modules
nearest the logic that it changes, and reaches them through metal alone.

One module holds the cells that a small change of control logic needs:

=========== ===== ==================================================
cell        count use
=========== ===== ==================================================
INVx1       1     an inverted term, a polarity fix
INVx3       1     a stronger inverted term
BUFx2       2     hold repair, a short branch
BUFx4       1     a long branch, such as a term sent to four channels
NAND2x1     1     two-input terms
NOR2x1      1     two-input terms, a held value
AND2x2      1     a gated enable
AOI22x1     1     a mux with an inverted output
OAI22x1     1     its dual
AO22x1      1     a load mux
OA22x2      1     a held value with a set and a clear
XOR2x1      1     a parity or compare bit
AO222x2     1     a three-way select
SDFHx1      1     a register
TIELOx1     2     the tied inputs
=========== ===== ==================================================

Every input of a module is tied low through its two tie cells, which take
19 loads each, and every output is left open. The gates and ties are held
from timing repair by ``dont_touch``. The flop is left free for the tree
builder, which stops on a held flop.

The spare flops are not in a scan chain, and their clock pins are tied
low with ``D``, ``SE`` and ``SI``, so each level's clock tree and its idle
power are those of the function. A late change wires the flop's ``CLK`` to
the leaf net of the register that it joins, which must come from ``clk``
through buffers alone, and its ``D`` and ``QN``. The leaf gains one pin,
and no cell of the tree changes. Trial layouts with the spare flops on the
tree had up to 1,217 hold buffers at the top against 940 in release 2.0
(run record leiria_ec_20).

A spare flop has no reset pin, so a register that needs one takes the
reset through its data input, as the design's own registers do. A change that also needs the register in a
scan chain wires ``SE`` to ``scan_en`` and ``SI`` from a neighbour in the
chain, in metal as well, and the scan simulation then checks the longer
chain.

The modules are placed after detailed placement by a script that finds its
places by query. It puts one module first at each point that a late change
is most likely to reach: in the engine at the middle of the ``sym_`` port
row, at the middle of the load and save row (one module, because the two
buses share one interleaved row) and at the middle of each SRAM's pins,
and in the top at each engine's symbol pins, which the distributor drives,
and at the pins of each store SRAM and each staging SRAM of the assembler.
It then adds modules where they reach the most registers that no module
reaches yet, until every register lies within 15 um of a module's middle.
The distance is counted in x plus y. Each module's cells take the free
sites nearest its middle, so no placed cell moves, and are fixed there.
Modules keep 2 um from every macro and 6 um from the level's clock ports
and every macro's clock pin, where the tree puts its first buffers and the
SRAM clock leaves.

A spare at distance *d* adds about 2 *d* of wire to the path that it
joins. At SS an x1 gate slows by about 6.4 ps for each fF of load, and the
wire carries about 0.17 fF per um, so each um of distance costs about
2.2 ps. The gate's own delay (25 to 35 ps at SS) is paid wherever the
spare stands, because the change needs the gate, so the distance rule
budgets only the detour. At 20 um the detour is about 44 ps, two thirds of
the engine's worst setup slack at 1.1 GHz in release 2.0 (+64.9 ps). The
specification therefore requires every register of the frozen layout to
have a complete unused module within 20 um, measured from the register's
middle to the farthest cell of the module. The script aims at 15 um to the
module's middle, which leaves 5 um for the module's own extent and for
the moves of the registers in the later repairs. A path that needs a longer reach
takes the module's ``BUFx4``. A path with less slack than a gate's delay
and its detour is out of reach of a metal-only change, and a change there
needs new base layers.

The spares are RVT cells, so they add nothing to the SLVT share, and they
are the only cells of the layout that do not serve the function until a
late change takes them. Their count, share and worst distance are given
in the README's targets table, from ``make spare-report`` on the frozen
layouts.

Release 2.1 removes release 2.0's spare groups (four groups of 15 cells
beside the engine's adaptation unit and one block of 20 beside the top's
distributor), because the modules serve the same logic.


Late ECO (disable_cdf_update)
-----------------------------

The frame header's disable_cdf_update flag was added after sign-off as an
ECO. When the flag is set, the engine skips both the write-back and the
forwarding of every normal symbol, and the coding is unchanged. The RTL
change is a patch that the build applies to a copy of the sources (see
*Leiria-EC late ECOs*). It changes no pin, outline or macro position,
because the frozen design prepared for it:

- All 32 bits of ``sym_data`` are engine ports, with bit 21 of the symbol
  word reserved for the flag.
- FRAME_CONFIG bit 29 was reserved for DISABLE_CDF_UPDATE.
- The write-back is behind the single enable ``writeback_enable`` and the
  forward valid bit behind the single enable ``forward_enable`` in
  ``cdf_path``, and the ECO adds the same term to each.
- Each level carries spare modules in its base layers (see Spare cells).

The synthesized engine keeps only the bits of the symbol word that it
reads, so neither the input register nor the FIFO nor ``armed_word`` has a
flop for bit 21. Carrying the bit with each word would cost 36 flops per
engine (input register, 32 FIFO entries, armed word, issue and lane
stages), all added by hand in the layout. The ECO instead holds the flag in
one flop next to the pins, loaded from ``sym_data[21]`` at every edge with
``sym_valid`` high and cleared by the engine reset. One flop is enough,
because every word of a frame carries the same flag and a new frame starts
only with every engine drained. The engine boundary rule for bit 21 is in
*Leiria-EC ports and registers* (Tile engine ports).

The ECO adds these registers:

=============== ======================================== ===== ===============================
level           register                                 width loaded
=============== ======================================== ===== ===============================
``tile_engine`` ``disable_update``                       1     ``sym_data[21]`` with
                                                               ``sym_valid``, 0 in reset
``leiria_ec``   ``u_registers.disable_cdf_update``       1     FRAME_CONFIG[29] on a write,
                                                               0 in reset
``leiria_ec``   ``u_distributor.disable_cdf_update``     1     the register at an accepted
                                                               FRAME_START, 0 in reset
=============== ======================================== ===== ===============================

In the engine, the flop gates ``writeback_enable`` and ``forward_enable``
with one term each and adds a load mux and a reset gate. Synthesis builds
the input register's load as the AND of the engine reset and
``sym_valid``, and the ECO reuses that net: the flag's next value is the
AO22 of that net with ``sym_data[21]`` and of the engine reset with the
NOR2 of ``sym_valid`` and the flop's ``QN``. Synthesis also merges the two
enables into one net, and the ECO script stops unless that net reaches
only the clock gates of ``write_row`` and ``write_data`` and the gate of
``write_pending`` and ``merged_valid``. In the top, ``engine_data[21]`` of each symbol channel takes
the frame's copy instead of the tokenizer's bit, and FRAME_CONFIG reads bit
29 back. The tokenizer's bit 21 then has no load in the symbol channels
(``in_data[21]`` and the four ``entry[*][21]`` of each channel), so
synthesis drops those 20 flops, while a layout ECO can leave them in place.

From release 2.1 the ECO is a metal-only change on the frozen layouts.
Every cell that it uses is a spare of the frozen base, for the function and
for its timing and hold repair, and no cell is added, removed, moved or
resized. Each level's ECO script finds the logic that it changes by its
structure, takes the spares of the module nearest to it, rewires them and
routes the changed nets.

=============== ======================================= ===================
level           function                                spares
=============== ======================================= ===================
``tile_engine`` flag flop, its load mux and reset gate  module nearest the
                                                        input register's
                                                        load: SDFHx1,
                                                        AO22x1, NOR2x1
``tile_engine`` buffer of ``sym_data[21]``              module at the
                                                        ``sym_`` row: BUFx4
``tile_engine`` gate of the merged write-back and       module nearest the
                forward enable                          enable's driver:
                                                        AND2x2
``leiria_ec``   FRAME_CONFIG[29], its load terms and    modules nearest
                read-back, the frame's copy and its     FRAME_CONFIG, the
                load terms                              response and the
                                                        distributor's copy
``leiria_ec``   bit 21 to the four channels             a BUFx4 half way
                                                        to each side's
                                                        channels
=============== ======================================= ===================

A path that misses its setup or hold target after the rewiring is mended
with more spares only: a hold miss takes a ``BUFx2`` of the module nearest
its endpoint in front of the endpoint's pin, and a slow or long net takes
the ``BUFx4`` of a module along its route. The wires of every net whose pins
change are removed and routed again, and the router may move neighbouring
wires on the same layers. The layers that no ECO net needs are held, and
the sign-off's frozen table checks them.


Verification
------------

The Python model defines the bytes of every tile and decodes them again
with the AV1 decoding process, and ``tests/cases/`` holds the cases that it
writes. The engine testbench and the block testbench are written from
*Leiria-EC ports and registers* and this document, independently of the RTL. The engine
testbench runs each case, a mixed run with random stalls, resets in mid-tile, mid-load and mid-save, a sustained workload and
an idle run. The block testbench runs frames of several sizes, the update
tile followed by another tile on its engine, back-to-back frames, register
accesses against running frames, each reset alone and together, and a
workload that prints ``FIGURE msymbols_per_s``, measured while all four
engines are inside tiles. It must reach 1,990 at the block and 497 at the
engine, and gives the activity for power. A second run drains the engines
with the clock running and gives the idle activity.
