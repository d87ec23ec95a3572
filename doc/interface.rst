Leiria-EC ports and registers
=============================

Leiria-EC (module ``leiria_ec``) takes four streams of symbol words from the
tokenizer, codes every tile of a frame in one of four tile engines
(``tile_engine``, instances ``u_engine0`` to ``u_engine3``), and sends the
coded tiles and one size record per tile to the DMA on a 128-bit
AXI4-Stream. Firmware controls it through an AHB-Lite slave on the fabric
clock. The tile engine is a hardened partition, so its own ports are
specified here too, for the engine testbench and for the top.

This document gives everything that you can see at the ports and registers.
The rules that decide every coded byte (CDF adaptation, range coder, byte
packer) are in *Leiria-EC specification*, and the Python model in
``model/`` is the reference for every bit.

A cycle is one period of ``clk`` unless ``hclk`` is named. Cycle t is the
period between rising edges t and t+1, and the value of a signal in cycle t
is the one sampled at edge t+1.


Block ports
-----------

=================== ===== ===== ====== ===== ===========================================
port                dir   width clock  edge  use
=================== ===== ===== ====== ===== ===========================================
``clk``             in    1            south core clock, 995 MHz (1.005 ns)
``rst_n``           in    1     async  south reset of the ``clk`` domain, active low
``hclk``            in    1            north fabric clock, 400 MHz (2.5 ns), asynchronous
                                             to ``clk``
``hresetn``         in    1     hclk   north reset of the ``hclk`` domain, active low
``sym_valid``       in    4     clk    west  word valid, stream s in bit s
``sym_ready``       out   4     clk    west  word ready, stream s in bit s
``sym_data``        in    128   clk    west  symbol word of stream s in bits 32s+31:32s
``m_axis_tvalid``   out   1     clk    east  beat valid
``m_axis_tready``   in    1     clk    east  beat ready from the DMA
``m_axis_tdata``    out   128   clk    east  beat data, byte i in bits 8i+7:8i
``m_axis_tkeep``    out   16    clk    east  byte i of the beat is valid
``m_axis_tlast``    out   1     clk    east  last beat of a tile's data, and every
                                             patch record
``m_axis_tid``      out   2     clk    east  engine number, equal to the stream number
``m_axis_tuser``    out   1     clk    east  1 on a patch record
``s_ahb_hsel``      in    1     hclk   north slave select
``s_ahb_haddr``     in    12    hclk   north byte address
``s_ahb_htrans``    in    2     hclk   north transfer type
``s_ahb_hwrite``    in    1     hclk   north 1 for a write
``s_ahb_hsize``     in    3     hclk   north transfer size
``s_ahb_hwdata``    in    32    hclk   north write data
``s_ahb_hready``    in    1     hclk   north previous transfer complete
``s_ahb_hreadyout`` out   1     hclk   north this slave's transfer complete
``s_ahb_hrdata``    out   32    hclk   north read data
``s_ahb_hresp``     out   1     hclk   north 1 for ERROR
``irq``             out   1     hclk   north interrupt, active high, level
``scan_en``         in    1            south scan shift enable, 0 in functional mode
``test_mode``       in    1            south 1 in scan test, 0 in functional mode
``scan_in``         in    20           south scan chain inputs
``scan_out``        out   20           south scan chain outputs
=================== ===== ===== ====== ===== ===========================================

Every output comes from a register. ``sym_`` and ``m_axis_`` signals are
sampled at rising ``clk`` edges, and ``s_ahb_`` signals at rising ``hclk``
edges.


Symbol streams
--------------

A word of stream s is transferred at every rising edge at which
``sym_valid[s]`` and ``sym_ready[s]`` are both high. ``sym_ready[s]`` does
not depend on ``sym_valid[s]``. The streams are independent of each other.

Stream s carries the tiles of engine s. In a frame of ``TILE_COUNT`` tiles,
these are the tiles s, s+4, s+8 and so on below ``TILE_COUNT``, sent back to
back in that order. A tile is every word up to and including the word with
``last`` set, so the tokenizer must set ``last`` on the final word of each
tile and on no other. The block numbers each tile from its position in its
stream, and a stream with no tile in the frame stays unused.

``sym_ready[s]`` is high while the block has room for a word of stream s.
Four words of each stream can wait in the block ahead of its engine, so
words can be taken before their frame has started or while their tile's
context loads. They enter engine s only once the tile's context has been
loaded, and a tile's words never enter before the previous tile of that
engine has finished (and been saved, if it is the update tile).

Inside a tile, engine s codes one symbol every two cycles with no bubble, so
with ``m_axis_tready`` held high each stream takes one word every two
cycles on average (497.5 M words/s at 995 MHz), and the four streams take
1.99 G words/s together.

Symbol word
~~~~~~~~~~~

Every word carries one symbol. N is the alphabet size of a normal symbol,
and c[i] (i = 0 to N-2) are the cumulative CDF values of its lane, with
c[N-1] = 32768 implied.

======= ============ ================================================================
bits    field        meaning
======= ============ ================================================================
8:0     row          CDF row, 0 to 511
10:9    lane         lane of the row that holds the CDF
14:11   size         N - 1, so N is 2 to 16
18:15   symbol       the coded symbol s, 0 to N-1
19      raw          1 codes the bit ``sym_data[15]`` at probability one half
20      last         1 on the final word of the tile
21      reserved     ignored, the block sends the frame's DISABLE_CDF_UPDATE to
                     the engine in this bit (added by the late ECO)
23:22   derive       00 normal, 01 split_or_horz, 10 split_or_vert, 11 normal
31:24   reserved     no effect
======= ============ ================================================================

A normal word (raw 0, derive 00 or 11) reads its row, codes symbol s with
the lane's CDF, adapts the lane and writes the row back. In a frame with
DISABLE_CDF_UPDATE set, it codes s the same way but writes nothing back.
The row field always names a valid row. The other fields have these
outcomes, none of which raises an error:

============================ ===================================================
case                         outcome
============================ ===================================================
size field 0                 taken as 1, so N = 2
lane, N of 2 to 4            four lanes, lane as given
lane, N of 5 to 8            two lanes, ``sym_data[9]`` is the lane and
                             ``sym_data[10]`` is ignored
lane, N of 9 to 16           one lane, both lane bits ignored
symbol s >= N                coded as s = N - 1, and the lane adapted for N - 1
derive 11                    taken as 00, a normal symbol
raw 1                        row, lane, size, derive and ``sym_data[18:16]``
                             are ignored, no row is read or written
raw 1 with derive 01 or 10   raw, the derive field is ignored
bit 21                       no effect, replaced by DISABLE_CDF_UPDATE
                             (added by the late ECO)
bits 31:24                   no effect in any word
============================ ===================================================

A raw word codes ``sym_data[15]`` as a symbol of a two-symbol alphabet with
c[0] = 16384, and it can carry ``last``.

Every lane that a normal or derive word uses must hold a valid CDF for its
N, that is 1 <= c[0] <= c[1] <= ... <= c[N-2] <= 32767, and a counter of 0
to 32 in its counter slot. AV1's default CDFs meet this, and the adaptation
keeps it. For other content the coded bytes are not specified.

Derive words
~~~~~~~~~~~~

AV1 codes split_or_horz and split_or_vert (AV1 Bitstream and Decoding
Process Specification, section 5.11.4, decode_partition) as one bit whose
binary CDF is derived from the partition CDF of the block. They have no CDF
of their own and are never adapted. A frame of 4320 lines needs
split_or_horz along its bottom edge, because 4320 is not a multiple of the
superblock size.

A derive word names the partition CDF by row, lane and size (N = 4, 8 or
10, with the lane rules above) and carries the coded bit in
``sym_data[15]``. ``sym_data[18:16]`` is ignored. With P(x) = c[x] - c[x-1],
c[-1] = 0 and c[N-1] = 32768, the engine forms psum over the partition
types below, leaving out every term whose index is N or above:

============= =================================================================
derive        psum
============= =================================================================
01            P(2) + P(3) + P(4) + P(6) + P(7) + P(9) (VERT, SPLIT, HORZ_A,
split_or_horz VERT_A, VERT_B, VERT_4)
10            P(1) + P(3) + P(4) + P(5) + P(6) + P(8) (HORZ, SPLIT, HORZ_A,
split_or_vert HORZ_B, VERT_A, HORZ_4)
============= =================================================================

It then codes the bit as a two-symbol alphabet with c[0] = 32768 - psum. A
derive word reads its row (taking the forwarded row as a normal word does),
writes nothing back and leaves the counter unchanged. Any N from 2 to 16 is
coded by the same rule, though only 4, 8 and 10 occur in AV1.


CDF rows
--------

A context is 512 rows of 256 bits. The rows are seen on the engine's load
and save buses and through the register window. A row is four 64-bit
quarters (quarter j in bits 64j+63:64j). Bits 57:0 of a quarter are data and
bits 63:58 are its counter slot.

========= ======================= ================================================
N         lanes                   quarters of lane L
========= ======================= ================================================
2 to 4    0 to 3                  quarter L
5 to 8    0 and 1                 quarters 2L and 2L+1
9 to 16   0                       quarters 0 to 3
========= ======================= ================================================

The data bits of a lane are the data bits of its quarters taken in order
(58, 116 or 232 bits). c[i] is held in lane data bits 15i+14:15i, and the
lane's adaptation counter (0 to 32) in the counter slot of its first
quarter. Bits that the lane does not use are never changed by its symbols,
so several smaller CDFs can share a row.


Output stream
-------------

``m_axis_`` follows the AXI4-Stream rules. A beat is transferred at every
rising edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high,
and once ``m_axis_tvalid`` is high, the beat is held unchanged until it is
transferred (a ``clk`` reset aside, see `Resets`_).

Each tile is sent as its data beats followed by one patch record, all with
``m_axis_tid`` equal to the engine (tile number modulo 4).

=============== ============================== ================================
signal          data beat j of a tile          patch record
=============== ============================== ================================
``tdata``       byte i is tile byte 16j + i    [31:0] tile_size_minus_1,
                                               [47:32] tile number, every
                                               other bit 0
``tkeep``       16'hFFFF, except on the last   16'h00FF
                data beat: 2^k - 1 with
                k = ((B - 1) mod 16) + 1
``tlast``       1 on the last data beat only   1
``tuser``       0                              1
``tid``         engine                         engine
=============== ============================== ================================

B is the tile's byte count, and the tile has ceil(B / 16) data beats. B is
at least 1, so ``tkeep`` is never 0. Bytes of a data beat that ``tkeep``
does not mark have no meaning. tile_size_minus_1 is B - 1, which is the value of AV1's
tile_size_minus_1 field. The tile's bytes are exactly the tile data that an
AV1 decoder reads for the tile, up to and including the range coder's final
flush.

Within one ``m_axis_tid`` the order is fixed: the data beats of a tile in
order, then its patch record, then the next tile of that engine. Between
engines the order is free. The block interleaves beats of different engines
beat by beat, round-robin among the engines that have a beat ready, so a
receiver must separate the beats by ``m_axis_tid``. Each beat is chosen as
it enters the output register, or the one entry behind it while a beat
waits for ``m_axis_tready``, among the engines that have a beat ready at
that moment.


Registers
---------

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer starts when ``s_ahb_hsel`` is 1, ``s_ahb_htrans`` is NONSEQ or
SEQ and ``s_ahb_hready`` is 1 at a rising ``hclk`` edge. IDLE and BUSY get
an OKAY response with no wait state and have no effect. SEQ is treated as
NONSEQ, so bursts of word transfers work. ``s_ahb_haddr[11:0]`` is a byte
address.

The registers live in the ``clk`` domain, so every mapped access inserts
wait states (``s_ahb_hreadyout`` 0 with ``s_ahb_hresp`` OKAY) until the
``clk`` domain has carried it out. The number of wait states is not fixed.
Read data is valid in the last cycle of an OKAY read. An ERROR response
takes two cycles, as AHB-Lite requires: ``s_ahb_hreadyout`` 0 with
``s_ahb_hresp`` 1, then ``s_ahb_hreadyout`` 1 with ``s_ahb_hresp`` 1. An
access that gets ERROR has no effect.

======================================================== ========================
access                                                   response
======================================================== ========================
``s_ahb_hsize`` not 3'b010 (word), any address           ERROR
``s_ahb_haddr[1:0]`` not 0, any address                  ERROR
any access while the slave sees the ``clk`` domain in    ERROR
reset (see `Resets`_)
write of 1 to CONTROL.FRAME_START that is not accepted   ERROR
read or write of WINDOW_DATA while FRAME_BUSY or         ERROR
SAVE_BUSY is 1
word access to an unmapped address (0x020 to 0xFFC)      OKAY, reads 0, writes
                                                         ignored
write to a read-only register (ID, STATUS)               OKAY, ignored
any other word access                                    OKAY
======================================================== ========================

Register map
~~~~~~~~~~~~

Every register resets to 0 on ``rst_n`` (ID aside), and bits not listed
read 0 and ignore writes.

======= ================ ====== ===============================================
address name             access fields
======= ================ ====== ===============================================
0x000   ID               RO     [31:0] 0x4C454331
0x004   CONTROL          WO     [0] FRAME_START, write 1 to start a frame,
                                reads 0
0x008   FRAME_CONFIG     RW     [9:0] TILE_COUNT, [25:16] UPDATE_TILE,
                                [28] INIT_BANK, [29] DISABLE_CDF_UPDATE
0x00C   STATUS           RO     [0] FRAME_BUSY, [1] SAVE_BUSY, [2] LOAD_BUSY,
                                [7:4] ENGINE_IDLE, bit e for engine e
0x010   IRQ_STATUS       RW1C   [0] FRAME_DONE
0x014   IRQ_ENABLE       RW     [0] FRAME_DONE
0x018   WINDOW_ADDR      RW     [2:0] WORD, [12:3] ROW
0x01C   WINDOW_DATA      RW     word WORD of row ROW of the CDF store
======= ================ ====== ===============================================

FRAME_CONFIG holds the next frame's settings. Writing it never affects a
running frame, because FRAME_START takes a copy.

- TILE_COUNT is the number of tiles in the frame, 1 to 1023. With 0, a
  FRAME_START gets ERROR.
- UPDATE_TILE is the number of the context-update tile, whose adapted
  context is saved. With UPDATE_TILE >= TILE_COUNT, no tile is saved.
- INIT_BANK names the context (0 or 1) that every tile of the frame loads.
  The saved context goes to context 1 - INIT_BANK.
- DISABLE_CDF_UPDATE (added by the late ECO) is AV1's disable_cdf_update
  of the frame. It resets to 0 and reads back as written. When a frame
  starts with it set, no symbol of the frame adapts a CDF, and the coded
  bytes are those of AV1 with disable_cdf_update = 1. A write during a
  frame takes effect at the next accepted FRAME_START.

STATUS shows the ``clk`` domain at the moment the read is carried out.
FRAME_BUSY is 1 from an accepted FRAME_START until the frame is done.
SAVE_BUSY is 1 while the update tile's context is being saved, and
LOAD_BUSY while a context load runs. ENGINE_IDLE[e] is 1 while engine e is
drained. Every ENGINE_IDLE bit is 1 within 6 ``clk`` cycles after ``rst_n``
rises.

IRQ_STATUS.FRAME_DONE is set when a frame is done and is cleared by a write
of 1. ``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE.
``irq`` is driven from an ``hclk`` register and follows a change of
IRQ_STATUS or IRQ_ENABLE within 2 ``clk`` cycles plus 4 ``hclk`` cycles.

The CDF store holds context 0 and context 1, each of 512 rows. Through the
window, ROW[9] (WINDOW_ADDR bit 12) selects the context and ROW[8:0] the row,
and WORD selects bits 32w+31:32w of the row. A WINDOW_DATA read returns that
word, and a write replaces it and leaves the other 224 bits of the row
unchanged. Every WINDOW_DATA access that gets OKAY then adds one to
WINDOW_ADDR[12:0], wrapping from 0x1FFF to 0. Starting from WINDOW_ADDR 0,
8192 word accesses therefore cover context 0 rows 0 to 511 and then context
1, each row from bit 0 upwards. The store keeps its contents over a
``rst_n`` reset but has no defined contents after power-up, so firmware
must write the context that a frame loads.


Frames
------

A write of 1 to CONTROL.FRAME_START is accepted only when FRAME_BUSY and
SAVE_BUSY are 0, every ENGINE_IDLE bit is 1 and TILE_COUNT is not 0. An
accepted start copies TILE_COUNT, UPDATE_TILE, INIT_BANK and
DISABLE_CDF_UPDATE, restarts the tile numbering of every stream and sets
FRAME_BUSY. A start that is not accepted gets ERROR and changes nothing.

Each engine then runs its tiles in order. For each tile it loads context
INIT_BANK, takes the tile's words from its stream, and sends the tile on
``m_axis_``. After the update tile, the engine's context is saved into
context 1 - INIT_BANK, with every counter slot (bits 63:58 of each quarter)
cleared and all other bits as the tile left them. The engine loads its
next tile only after that save has finished.

In a frame with DISABLE_CDF_UPDATE set (added by the late ECO), the update
tile leaves its rows as loaded, so the save writes every row of context
INIT_BANK into context 1 - INIT_BANK with its counter slots cleared and all
other bits unchanged. The next frame thus starts from the initial CDFs of
this one, which is what AV1 requires, because disable_cdf_update = 1 forces
disable_frame_end_update_cdf = 1 (AV1 Bitstream and Decoding Process
Specification, section 5.9.2, uncompressed_header). If you do not need the
copy, set UPDATE_TILE >= TILE_COUNT to skip the save and keep INIT_BANK
for the next frame.

The frame is done when the last data beat and the patch record of every
tile have been transferred on ``m_axis_`` and the save, if any, has written
row 511. FRAME_BUSY then falls within 2 ``clk`` cycles, and
IRQ_STATUS.FRAME_DONE is set one
``clk`` cycle later. A frame whose INIT_BANK names the context that the
previous frame saved starts from the saved context.


Requests that meet
------------------

========================================= =====================================
case                                      outcome
========================================= =====================================
WINDOW_DATA access while a frame or a     ERROR, no effect, WINDOW_ADDR
save runs                                 unchanged
WINDOW_ADDR, FRAME_CONFIG or IRQ_ENABLE   carried out, and the running frame
access during a frame                     is not affected
FRAME_START while a frame or save runs,   ERROR, and the running frame and
or while an engine is not drained         FRAME_CONFIG are unchanged
FRAME_START near the end of a frame       judged by the state in the ``clk``
                                          cycle in which the write is carried
                                          out (wait for FRAME_DONE to avoid
                                          the ERROR)
FRAME_DONE set and cleared by a write in  set wins, FRAME_DONE stays 1
the same ``clk`` cycle
loads of several engines                  one load pass sends the 512 rows
                                          once to every engine whose load is
                                          waiting when the pass starts, and
                                          an engine that asks during a pass
                                          waits for the next one (the order
                                          of service is free and changes no
                                          byte)
save of one engine and loads of others    both run at once on different
                                          contexts, with no effect on each
                                          other
save and next load of the same engine     the load starts after the save has
                                          sent row 511
beats of different engines on             order free, round-robin per beat
``m_axis_``
beats and records of one engine           tile order, each record after its
                                          tile's last data beat
words on a stream before its tile is      taken while the block has room, and
loaded                                    held until the tile is loaded
========================================= =====================================

Only one tile per frame is saved, so two saves never meet.


Resets
------

Each domain has its own active-low reset. ``rst_n`` is asynchronous. It
is asserted asynchronously through a two-flop synchronizer and released at
the second rising ``clk`` edge after the pin rises. ``hresetn`` may be
asserted at any time and must be released synchronously to ``hclk``, as
AHB-Lite specifies. The slave samples it at every rising ``hclk`` edge, so
the slave's outputs take their reset values at the first edge with
``hresetn`` low. The clock of a domain must run while its reset is
asserted. Both clocks must run whenever the block is in use. Either reset can
be asserted alone, or both together, at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - clears
     - every ``clk``-domain register: the engines, FIFOs, frame state,
       assembler, the register file (FRAME_CONFIG, IRQ_STATUS, IRQ_ENABLE,
       WINDOW_ADDR) and the ``clk`` side of the handshake, but for its
       answer
     - the AHB slave, the ``hclk`` side of the handshake and the ``irq``
       register
   * - keeps
     - the CDF store's contents, and the read data and error flag of the
       last answer, which the slave may still take on an acknowledge that
       it saw before the reset
     - every ``clk``-domain register, and a running frame goes on
   * - ports in reset
     - ``sym_ready`` 0 and ``m_axis_tvalid`` 0 (a beat waiting for
       ``tready`` is withdrawn), AHB accesses get ERROR, ``irq`` falls
     - ``s_ahb_hreadyout`` 1, ``s_ahb_hresp`` OKAY, transfers ignored,
       ``irq`` 0
   * - other domain sees
     - ERROR on every access until the slave sees the ``clk`` domain out of
       reset
     - an access whose request had reached the ``clk`` domain completes
       there, and one that had not has no effect
   * - minimum length
     - 16 ``clk`` cycles
     - 4 ``hclk`` cycles

During and for 8 cycles after a ``clk`` reset, every engine clock runs, so
each engine takes its reset. The 16-cycle minimum covers the synchronizer
(2 cycles), the engine clock gate's enable (1), the reset register that
drives the engines (1), the engine's own reset stage (1) and the boundary
registers on both sides (2), which add up to 7 cycles, and leaves more than
that again as margin. The 4-cycle minimum
of ``hresetn`` lets the slave's registers take the reset and flushes the
slave's synchronizers of the acknowledge, status and interrupt levels.

After ``rst_n`` rises, the slave sees the ``clk`` domain out of reset no
earlier than 2 ``clk`` cycles plus 1 ``hclk`` cycle after (the reset
synchronizer, the register that reports the domain alive, and the first
stage of the slave's synchronizer, whose output the data phase reads), and
no later than 3 ``clk`` cycles plus 3 ``hclk`` cycles after. An access whose
address phase ends earlier than the first bound gets ERROR, one that ends
after the second gets OKAY, and one between may get either. An access in the
first ``hclk`` cycle after ``rst_n`` rises therefore always gets ERROR. An access that is in progress when ``rst_n`` falls ends with
OKAY if the ``clk`` domain had already carried it out and was able to
answer, and otherwise with ERROR. After such an ERROR a WINDOW_DATA write may
or may not have reached the store. After ``rst_n`` each row of the store
holds either its earlier contents or those that the cut write or save was
writing. Every other register is cleared by the reset in any case. A frame
that runs when ``rst_n`` falls is abandoned, no FRAME_DONE is set, and the
DMA sees its last tiles cut short. The ``clk`` domain takes the reset at the
first rising ``clk`` edge after ``rst_n`` falls. A word or beat transferred
at that edge belongs to the abandoned frame, so stop or reset the tokenizer
as well as the DMA.

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, and meet the input budget of the other bus inputs. The slave
takes it as a synchronous reset, so it takes an address phase at the first
rising ``hclk`` edge after the release, and a transfer there works as any
other. An access that was in progress when ``hresetn`` fell has taken
effect in full (a WINDOW_DATA access with its WINDOW_ADDR increment) or not
at all. Before its first request after the reset,
the slave waits for the ``clk`` domain's acknowledge of the earlier request
to fall, and inserts wait states meanwhile. ``irq`` is 0 during the reset
and rises again within 4 ``hclk`` cycles after it if an interrupt is still
pending.

With ``test_mode`` 1 the synchronizers are bypassed, and each domain is in
reset exactly while its pin is low.


Scan
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both
clocks run at 10 ns, ``test_mode`` is 1 and ``scan_en`` is 1. The block has
20 chains. Chain 4e + c (c = 0 to 3) is chain c of engine e and passes
straight through the top from ``scan_in[4e+c]`` to ``scan_out[4e+c]``.
Chains 16 to 18 hold the top's ``clk`` flops and chain 19 its ``hclk``
flops. No chain mixes the two clocks. The chains are stitched after
synthesis, so in the RTL ``scan_out[19:16]`` is 0 and each engine's
``scan_out`` is 0. The chain lengths are given in the README's results
table.


Tile engine ports
-----------------

The top instantiates ``tile_engine`` four times with no parameter override.
The symbol FIFO depth is the default of the parameter ``FIFO_DEPTH`` (8 to
32), given in the README's results table.

================= ===== ===== ===================================================
port              dir   width use
================= ===== ===== ===================================================
``clk``           in    1     engine clock, gated at the root by the top
``rst_n``         in    1     synchronous reset, active low
``sym_valid``     in    1     symbol word valid
``sym_ready``     out   1     room for symbol words (boundary rule)
``sym_data``      in    32    symbol word, all 32 bits
``ld_valid``      in    1     load row valid
``ld_row``        in    9     load row number
``ld_data``       in    256   load row data
``sv_req``        in    1     one-cycle pulse that starts a save
``sv_valid``      out   1     save row valid
``sv_row``        out   9     save row number
``sv_data``       out   256   save row data
``bs_valid``      out   1     byte-stream beat valid
``bs_ready``      in    1     room for beats (boundary rule)
``bs_data``       out   32    byte k of the beat in bits 8k+7:8k
``bs_keep``       out   4     byte k of the beat is valid
``bs_last``       out   1     final beat of the tile
``st_idle``       out   1     engine drained
``st_tile_done``  out   1     one-cycle pulse at the tile's final beat
``scan_en``       in    1     scan shift enable, not registered
``scan_in``       in    4     scan chain inputs
``scan_out``      out   4     scan chain outputs, 0 in the RTL
================= ===== ===== ===================================================

Every functional input is registered next to its pin, and every output
comes from a register. ``scan_en`` goes unregistered to every scan flop and
clock gate.

Boundary rule
~~~~~~~~~~~~~

``sym_`` (top to engine) and ``bs_`` (engine to top) use the same rule,
because both sides register the boundary signals and a ready cannot be
answered within one cycle:

- A word is transferred in every cycle in which valid is high. The
  receiver never refuses it.
- Ready is an almost-full indication from a register. The sender may drive
  a word in cycle t only if ready was high at the port in cycle t-2.
- The receiver keeps ready high only while it has room for the words it may
  still get: the one at its port, the one in its input register, and two
  more. The engine and the top keep at least 4 entries free.

A sender that follows the rule and sees ready high all the time can send a
word in every cycle. The engine testbench checks that the engine never
drives ``bs_valid`` in cycle t unless ``bs_ready`` was high in cycle t-2.

Symbol words and byte stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sym_data`` is the symbol word above, with bit 21 as the frame's
disable_cdf_update (added by the late ECO). A normal word with bit 21 set
is coded as usual but neither writes its adapted row back (CDF values and
counter) nor sets the forward valid bit, so the next symbol on the same row
reads the row from the bank. Raw and derive words are not affected. The
engine keeps bit 21 of the latest word at its port and applies it to every
symbol that it codes, so bit 21 may change only in a word driven while
``st_idle`` is 1 and no symbol word has been driven in the 2 cycles before
(the condition of a load). The top changes it only at a frame start, when
every engine is drained.

The first word of a tile may follow the previous tile's ``last`` word in
the next cycle. At the engine, a tile that follows another with no load
between starts from the rows as the previous tile left them. The range
coder restarts at every tile.

``bs_`` carries the tile's bytes in order, up to four a beat. ``bs_keep``
is 4'b0001, 4'b0011, 4'b0111 or 4'b1111 and is never 0 on a valid beat. A
beat may carry fewer than four bytes anywhere in the tile, and its bytes
are byte 0 upwards. ``bs_last`` is 1 on the beat that holds the tile's
final byte, and ``st_tile_done`` is 1 in exactly the cycle in which that
beat is at the port.

Load and save
~~~~~~~~~~~~~

A load writes rows into the engine's CDF bank. Each cycle with ``ld_valid``
high writes ``ld_data`` into row ``ld_row``. Rows may come in any order and
with gaps, and a row written twice keeps the later data. There is no
back-pressure.

A save reads the bank out. One cycle with ``sv_req`` high starts it, and
at most 8 cycles later the engine begins to drive rows 0 to 511 in order,
one each cycle with no gap and no back-pressure, with ``sv_valid`` high,
``sv_row`` the row number and ``sv_data`` the row as stored, counter slots
included.

A load or a save may start only while ``st_idle`` is 1 and no symbol word
has been driven in the 2 cycles before. No symbol word may be driven while
a load or a save runs, and a load and a save never overlap. A save runs
until row 511 has been sent. The first symbol word may follow the last
load row in the next cycle. The top keeps to these rules, and the engine's
behaviour when they are broken is not specified.

Status
~~~~~~

``st_idle`` is 1 when the engine is drained: no word in its input register
or FIFO, no symbol in the pipeline, the range coder and byte packer empty,
no beat in its output register, no load or save running, and no tile begun
and not yet ended. It is registered. When a symbol word, a load row or
``sv_req`` is at the port in cycle t, ``st_idle`` is 0 from cycle t+2 at
the latest. ``st_idle`` rises 2 cycles after the cycle in which the tile's
final beat or save row 511 is at the port, and at most 4 cycles after the
last load row when nothing follows.

Engine reset
~~~~~~~~~~~~

``rst_n`` is synchronous and is registered once inside the engine before
use. It must be low for at least 3 consecutive rising edges. It clears every
register of the engine and keeps the CDF bank's contents. While the reset
acts, ``sym_ready``, ``bs_valid``, ``sv_valid``, ``st_tile_done`` and
``st_idle`` are 0. The engine ignores ``sym_valid``, ``ld_valid`` and
``sv_req`` at every edge up to and including the first edge at which
``rst_n`` is high, and the sender keeps them low until then. ``st_idle``
rises within 4 cycles after the reset ends.
