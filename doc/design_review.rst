Design review
=============

The plan was reviewed before design work by working concrete cases
through it: area and pins against the floorplan, budgets across the
boundary and the corners, the clock and power plans, and the design's own
hazards. Every fault that a case could show is listed below (DR-1 to DR-12)
with the fix now in the specification. A second review of the fixed plan
found three more (A to C), and the testbenches and checks found two more
(D and E). A read of the repository before closure found five more (F1 to
F5); F1 reopens D, whose first fix put a rule on the master that AHB-Lite
does not allow. The review of the late ECO on the signed-off layouts found
six more (G1 to G6). The review of release 1.1's clock plan (engine gates
held at the root, gates on the top's reset-enabled registers, the engine's
hold budget from the top's launch) found three more (H1 to H3), and the
review of the top SRAMs' clock gates two more (H4 and H5). The top's
last mutant run passed its bars with two mutants alive (I1 and I2).
Release 2.0's clock plan had two reviews, each by a reader given only the
requirements and the changed plan: one of a plan with skew on purpose,
which was dropped, and one of the plan that was built (J1 to J9). The
top's clock-gating bound, raised from 8 to 16 bits in release 2.0, had a
review of the same kind before the recorded layout (K1 to K7). None of its
findings changed the design. K1, K2 and K3 are answered with figures of
the trial and recorded layouts, and K4 adds a rule to the integration
notes. Release 2.1's spare modules and metal-only ECO had a review of the
same kind before the recorded layout (L1 to L12). L4 changed the design:
the spare flops take no clock in the frozen layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Tile 5 is the update tile on engine 1 and tile 9 waits. The save
       reads the single-port bank while the next load writes it, so a row
       is lost and either tile 9 or the saved context is wrong.
     - high
     - Each engine loads its next tile only after its save has sent row
       511.
     - block bench run test=update_reuse
   * - DR-2
     - Engine 2 drains after tile 6 and its clock stops. The tile 10 load
       (512 cycles of ``ld_valid``) and ``sv_req`` are never captured, and a
       word in the boundary register when the enable falls is lost.
     - high
     - The enable stays on while the engine is not idle, while a load or
       save for it is requested or running, while a valid is in either
       boundary register, and for 4 cycles after. ``st_idle`` includes the
       packer and the output register.
     - block bench run test=gaps, engine bench run test=idle
   * - DR-3
     - N = 2, c[0] = 16384, R = 32768, symbol 0. The coder rule as first
       written gives v = 32772, above R. AV1 gives v = 16388 and
       R' = 16380.
     - high
     - The full rule with f = 32768 - c, the >> 1, the 4(N - s) and
       4(N - 1 - s) terms, u = R for s = 0 and v = 0 for s = N - 1.
     - engine bench run test=cases,case=alphabets, and every case decoded
       by the model's AV1 decoder
   * - DR-4
     - Bytes 12 FF 40, then 05 with carry, must give 12 FF 41 05. Keeping
       the newest byte and the 0xFF bytes behind it gives 12 00 41 05, and
       a held 0xFF overflows.
     - medium
     - Hold the last byte that is not 0xFF and count the 0xFF bytes after
       it. Apply the two bytes of one symbol in order.
     - engine bench run test=cases,case=carry_runs
   * - DR-5
     - A ``clk`` reset in mid-tile drops the engine clock enable at its
       first edge, so the synchronous reset never reaches the engine, which
       later sends the old tile's bytes.
     - high
     - Engine clocks run during a ``clk`` reset and 8 cycles after.
       ``rst_n`` lasts at least 16 cycles, which covers the synchronizer,
       the gate, both boundary registers and the engine's reset stage.
     - block bench run test=reset_clk, engine bench run test=reset
   * - DR-6
     - Frames of 6 tiles, with tiles numbered by their position in the
       stream since the first frame. Frame 2's tiles on stream 0 get the
       numbers 8 and 12 and its tile on stream 2 gets 6, so the patch
       records name tiles that do not exist and the update tile never
       matches.
     - high
     - FRAME_START is accepted only when idle. It copies TILE_COUNT,
       UPDATE_TILE and INIT_BANK and restarts every stream's tile count.
     - block bench run test=frames
   * - DR-7
     - A frame started while the save runs puts its load and the save on
       one store macro, and a save that follows a live INIT_BANK writes
       half its rows into the wrong context.
     - high
     - The save's context is chosen when it starts. The frame is done only
       after row 511 is written. FRAME_START and window accesses get ERROR
       while a frame or save runs.
     - block bench runs test=back_to_back (accesses during the save) and
       test=frames (accesses during a frame)
   * - DR-8
     - A registered ``scan_en`` sits on a scan chain, so a 0101 flush
       toggles the engine's own scan enable and every engine chain fails.
     - medium
     - ``scan_en`` is buffered, never registered, and held at 0 by case
       analysis in ``func``.
     - scan shift simulation through every chain (``make scan-sim``), and
       the case analysis in the func constraints
   * - DR-9
     - Tile t ends on row 37, and the first symbol of the next tile, after
       its load, is on row 37. Forwarding on a row match alone gives it
       tile t's adapted row instead of the loaded row.
     - high
     - The merged-row register has a valid bit, set by a writing symbol
       and cleared after its write, by a load, a save and a reset.
     - engine bench runs test=cases,case=reload and
       test=cases,case=same_row
   * - DR-10
     - 52% utilization had no definition. An engine of 112 x 103 um is 75%
       by the kit's figure, because the macros take 5,618 of 11,536 um2.
     - medium
     - Utilization is the cell area over the core less macros and halos.
       The engine outline is set from the first synthesis for 52%.
     - floorplan check in CI (``make check-floorplan``), figure in the
       README
   * - DR-11
     - The stage budget assumed 60 ps of flop overhead. An RVT scan flop
       at SS takes about 139 ps with the derate, so a stage filled to
       860 ps misses by about 80 ps, coder stage 1 first.
     - medium
     - The budget is about 780 ps of logic. The bound select moved to
       cycle 1, so coder stage 1 holds only the two products.
     - placed timing at SS after the first synthesis (run tile_engine_00:
       -36.2 ps in the bound select, +7.6 ps after its fix)
   * - DR-12
     - A top 250 um wide with 112 um engines at the corners leaves a 26 um
       channel, over the 12 um limit.
     - medium
     - The top is two engine widths plus a 10 um channel wide. Any extra
       width goes to the outer edges.
     - channel-width check on the placed top (``make top-check-floorplan``,
       10.044 um)
   * - A
     - A frame of 4320 lines needs AV1's split_or_horz along its bottom
       edge (split_or_vert at a right edge). Its probability is derived
       from the partition CDF each time and never adapted, so it can be
       coded neither from a stored CDF, which would adapt, nor as a raw
       bit at one half, and the bitstream decodes wrongly.
     - high
     - Derive symbols (word bits 23:22) read the partition CDF, form psum
       and code the bit with c[0] = 32768 - psum, with no write-back.
     - engine bench run test=cases,case=derive
   * - B
     - The patch record carried the tile's size, while AV1's field is
       tile_size_minus_1. A DMA that writes the record as it comes puts
       every tile size one too high, and the decoder loses every tile
       after the first.
     - high
     - The record carries tile_size_minus_1 in ``tdata[31:0]``, and the
       DMA writes it unchanged.
     - block bench run test=frames, which compares every record in full,
       and the model's self-test, which parses a whole tile group from the
       records and fails with the size in their place
   * - C
     - Both sides of the engine boundary register valid and ready, so the
       sender sees ready two cycles late. With one free entry left and
       ready high, the sender sends two more words before it sees ready
       fall, and the second is lost under the ordinary valid/ready rule.
     - high
     - Ready is an almost-full indication, a valid word is always
       transferred, and the sender may send in cycle t only if ready was
       high in cycle t-2. Receivers keep at least 4 entries free.
     - engine bench run test=stalls, block bench run test=stalls
   * - D
     - ``hresetn`` rises and the AHB master starts a write in the next
       cycle. The slave's reset synchronizer holds it in reset for two more
       ``hclk`` edges, so the write ends with OKAY and no effect.
     - medium
     - First fix, now replaced by F1: the slave left reset at the third
       rising ``hclk`` edge after ``hresetn`` rose, and the master had to
       stay idle until then. A master that broke the rule still lost its
       transfer silently, because a slave in reset must drive HREADYOUT
       high.
     - see F1
   * - E
     - The engines are drained and their clocks stopped, but the top's
       save ports, 2:1 stages, load bus and boundary registers load every
       cycle. Idle standard-cell power is 24.1% of the workload, over the
       15% limit.
     - medium
     - Each of these registers loads only with its valid, so synthesis
       gates its clock.
     - idle power check (``make idle-power``)
   * - F1
     - ``hresetn`` rises and the master drives a write to FRAME_CONFIG in
       the same cycle, so its address phase ends at the first ``hclk``
       edge after the release, as AHB-Lite allows. With the fix of D the
       slave was still held by its reset synchronizer, answered OKAY and
       dropped the write.
     - high
     - RTL change. AHB-Lite releases HRESETn synchronously to HCLK, so the
       synchronizer only delayed the slave. The slave now takes ``hresetn``
       as a synchronous reset, timed as a bus input with the other inputs'
       budget, and takes an address phase at the first edge after the
       release. The ports and the integration notes state it. The analysis
       of the ``clk`` reset was also corrected: an access whose address
       phase ends less than 2 ``clk`` cycles plus 1 ``hclk`` cycle after
       ``rst_n`` rises gets ERROR (it was stated as 2 ``hclk`` cycles,
       which the bench showed wrong at 4.8 ns).
     - block bench runs test=reset_ahb and test=reset_both, which write and
       read in the first cycle after ``hresetn`` ends, alone and in the
       reset sweeps, and check both, and test=reset_clk and
       test=reset_both, which check the first symbol word and the first
       DMA beat after ``rst_n`` ends against the model
   * - F2
     - A tile carries into a run of 1,100 bytes of 0xFF. With bit 10 of the
       packer's run count stuck at 0 the count wraps at 1,024 and the tile
       comes out 1,024 bytes short, but no case made a run of 1,024 bytes
       or more, so that mutant survived. No case either made a byte 0xFF
       that carries (entry 0x1FF): its carry goes into the held byte and
       through the 0xFF run before it, and the 0xFF itself starts a new
       run with no held byte, a branch of the packer that no test reached.
     - medium
     - No RTL change. Case ``carry_long`` carries into runs of 1,100 and
       2,100 bytes and releases a run of 1,100 bytes with a byte that is
       not 0xFF. Case ``carry_ff`` makes the entry 0x1FF after a held byte
       and after runs of 7 and 22 bytes of 0xFF, and carries into a held
       0xFE. The model writes both and decodes them with its AV1 decoder,
       and the RTL passes them. The mutant is caught, and the engine's
       coverage run leaves no line or branch uncovered.
     - engine bench runs test=cases,case=carry_long and
       test=cases,case=carry_ff, and test=stalls, which runs both under
       random ``bs_ready``; mutants run (caught by carry_long)
   * - F3
     - The DMA holds ``m_axis_tready`` low until every staging SRAM fills.
       ``bs_ready`` must fall before an SRAM overflows, each engine must
       stop its packer and coder and refuse words, and once ready returns
       every byte and patch record must come out in order. The block
       bench never held ready low long enough to fill a staging SRAM, so
       this back-pressure was covered only at the engine.
     - medium
     - No RTL change. Block case ``backpressure`` has a frame with a tile
       of about 3.2 KB on each engine, more than its 2 KB staging SRAM,
       and a frame of four short tiles on each. Test backpressure holds
       ready low until every stream has refused a word of a coding tile
       for 64 cycles with a beat waiting, checks that nothing moves for
       500 cycles, then releases ready at random and compares every beat
       and record with the model, once per frame. Compiled with
       ``LEIRIA_EC_TB_PROBE`` it also checks inside the block that every
       staging SRAM stands at the 240 words where ``bs_ready`` falls (first
       frame) or holds two patch records (second frame), that no SRAM ever
       holds more than 256 words, and that every engine sees ``bs_ready``
       low, has no coder room and refuses words. The RTL passes.
     - block bench run test=backpressure, at the ports; the same run with
       ``+define+LEIRIA_EC_TB_PROBE`` for the internal checks, outside
       sign-off, which forbids a bench to reach inside the design
   * - F4
     - Hold repair put 1,836 buffers into the engine (18% of its cells,
       run tile_engine_02) and 5,708 into the top (35% of its own cells,
       run leiria_ec_05). A layout that is a third hold buffers has less
       room for the ECO and spends power on delay.
     - medium
     - Flow change, no RTL change. Each repair now reports its hold
       endpoints by class (scan input, SRAM input, partition input and
       output, input port, other) with count, median slack and clock skew
       at the fast corner. At an aim of 10 ps over the uncertainty most
       scan and SRAM endpoints were repaired only for the aim (engine:
       190 scan and 82 SRAM endpoints under 10 ps, against 27 and 1 under
       3 ps), so the engine's aim is now 3 ps. At the top, sign-off read
       some SRAM inputs up to 8 ps worse on the routed wires than repair on
       the global routes, so the top aims 8 ps and mends the last misses on
       the extracted routes after detailed routing. The router also padded
       endpoints that
       already met the aim against crosstalk, which no limit asks for
       (about 1,800 buffers at the top's global route), and now repairs
       only missed endpoints. What is left has its cause in the design:
       input ports, whose budget counts from the mean clock arrival while
       the registers behind them are clocked 20 ps (engine) to 33 ps (top)
       after it, SRAM inputs (the SRAM's 50 ps hold at every corner) and
       the engines' outputs at the top. At the top the mean arrival of the
       whole block, engines included, lies later than the top's own, so
       the layout's constraints time the hold of the ``clk``-domain data
       inputs 20 ps early, and the engine's times its data inputs 8 ps
       early for the shift that sign-off reads on the routed tree. The
       counts by class are in the run records.
     - runs leiria_ec_07 (flat timing missed 11.9 ps on
       ``m_axis_tready`` with the 3 ps aim alone), tile_engine_05 and
       leiria_ec_08 (hold buffers and classes before and after)
   * - F5
     - Global routing ended with 722 overflowed tracks in the engine (run
       tile_engine_02) and 8,313 at the top (run leiria_ec_05). Detailed
       routing cleared them, but a layout with no room at global route
       will not take an ECO.
     - medium
     - Flow change. Global routing reserved a quarter of every layer, and
       M5 to M7 now keep a tenth, since only the vias of passing nets use
       their tracks. The top's M6 straps, which take tracks from the only
       horizontal layer over the SRAMs, now stand at 10.8 um in place of
       5.4. The engine's M6 straps were spaced the same way, which cleared
       its overflow, but the engines' current then met the top's M7 at half
       the crossings and the top's static drop rose to 2.54% (limit 2.2%,
       run leiria_ec_07), so they are back at 5.4 um. The hold-repair
       change of F4 took about 4,000 buffers out of the top's strip. The
       overflow left at the top lies in the horizontal bands between the
       engines' pin rows and the store SRAMs, on gcell edges that still
       have free tracks, and is listed as open.
     - runs tile_engine_04, leiria_ec_07, tile_engine_05 and leiria_ec_08
       (overflow by layer)
   * - G1
     - The top's ECO script stopped on the signed-off top ("hold term of
       FRAME_CONFIG is a NOR2, not AND2"), because it was written on an
       earlier netlist of the top. Synthesis of the signed-off RTL holds
       FRAME_CONFIG through a NOR2 of the active-high reset and the write
       decode and loads it through an AND2 of the low-active reset and the
       same decode, where the earlier netlist had the two gates the other
       way round. The read-back of bit 28 is now an OA332 with repeated
       inputs in place of an OA222.
     - medium
     - Script change, no design change. The script accepts the hold and
       load terms in either polarity and still checks that the two gates
       share the decode, that their other inputs are complementary and
       come from the core reset synchronizer, and that the load of
       INIT_BANK is an AO32 of the held value and the write data. It reads
       each read-back term of an OR-AND gate by the register that it
       reads, and checks that bits 28 and 29 share their selects.
     - ``make eco-top-layout`` on the signed-off top (13 spares, five new
       buffers, no violation); ``make test-eco-top-script``, which turns the
       hold term into an OR2 and sees the script stop with FLW-0962
       (run leiria_ec_09)
   * - G2
     - Equivalence of the top's ECO netlist ended without a verdict (exit
       2) within its hour, with no register of one design related to the
       other and the 256 clock gates unmatched. The same set-up on the
       frozen routed top against the frozen RTL ended the same way after
       2,240 s, and on the frozen synthesized top it stopped at once, so
       the set-up was at fault. With two clocks (``clk``, ``hclk``) and the
       gated engine clocks, the checker's rule on clocks and resets kept it
       from using the synthesis stages, and its own search found no
       relation.
     - medium
     - Set-up change. The top's proofs turn that rule off and ask instead
       that every clock of the netlist come from one clock input through
       buffers, inverters and clock gates, and every clear from one input
       or synchronizer. Glitches and the ``clk`` to ``hclk`` crossings are
       then not proved, and the crossings check of the sign-off command
       stands for them. The frozen synthesized and routed tops and the
       ECO top are each proved in under 20 s, without a proof unit by
       unit. A routed top with one read data bit inverted ends not
       equivalent (exit 1). A real difference may also end as exit 2,
       which fails as well.
     - ``make top-equiv-synth top-equiv test-top-equiv eco-top-equiv``
       (run leiria_ec_10)
   * - G3
     - The top's worst setup path at SS (+7.7 ps, run leiria_ec_08) was
       taken to run from ``rst_n`` into the reset logic. The first path in
       the sign-off report belongs to the ``path delay`` group of the
       ``rst_n`` bound and has +189.2 ps. The worst path of the ``clk``
       group runs from ``m_axis_tready`` to ``u_assembler.head_beat[*]``
       through four to five hold buffers (about 190 ps at SS).
     - low
     - No layout change, since every corner meets its limit. The capture
       registers hang on an ungated leaf that is clocked 84 ps before the
       mean arrival at SS, from which the input budget counts, and 44 ps
       after it at FF, so the same input needs hold buffers at FF and
       loses them as setup at SS. Repair on the global routes and again
       on the extracted routes left hold at FF 53.8 ps over its need.
       The ``rst_n`` bound is kept as a bound on the wire to the
       synchronizer. The worst register-to-register path at SS has
       +83.9 ps.
     - run leiria_ec_09 (``make top-reset-paths``)
   * - G4
     - The block testbench never reached the staging buffer's flush of a
       part word in the cycle after a tile's last beat
       (``flush_pending``). The engine's packer sends each held byte and
       its 0xFF run as a job of its own, so most beats inside a tile carry
       one to three bytes, as the interface allows, but the coder's last
       byte is almost never 0xFF, so every tile of the earlier cases ended
       on a one-byte beat and never left bytes over a staging word.
     - medium
     - Test change, no RTL change. The block case ``flush`` codes raw
       bits after a mixed prefix, so that the coder emits only 0xFF, and
       ends each of its eight tiles where the last beat leaves 1 to 3
       bytes over a staging word after 5 to 7. The testbench checks every
       byte and patch record against the model, and with
       ``LEIRIA_EC_TB_PROBE`` also counts exactly one flush per tile. A
       copy of the RTL without the flush fails the case, while the
       frames, update_reuse, back_to_back, workload and backpressure runs
       pass on it. The flush count itself was not seen to fail
       alone, because the byte check fails first.
     - block bench run test=flush (test=update_reuse,flush in the ECO
       tree); the count only with ``+define+LEIRIA_EC_TB_PROBE``, outside
       sign-off
   * - G5
     - The ECO configurations run in the ECO tree, where the sign-off
       command finds no lock, so it reports the lock check as not
       applicable and would not see a changed limit.
     - medium
     - The ECO tree's build compares each limits file of the tree with
       the repository's and fails when one differs. The repository's own
       lock check still runs on both levels.
     - ``make test-eco-tree``, which builds the tree with a patch that
       changes the engine's cell ceiling and sees it fail
   * - G6
     - The README called the block not signed off in full while the
       global-route overflow row was open. Zero overflow before detailed
       routing is an aim of this flow, which the specification does not
       set as a target.
     - low
     - The README's status now follows the specification: the design is
       signed off when one ``make signoff`` gives SIGNOFF PASS at every
       level and the own target scripts pass. The overflow stays in
       ``signoff/pending`` with its best figure and cause.
     - ``signoff run --release`` on the frozen engine (run leiria_ec_09),
       and on all four configurations in release 1.0 (run leiria_ec_10)
   * - H1
     - The plan put the engine gates at "the centre of the strip" and held
       them there. Worked from the plan's widths, the strip's centre
       (118.1, 157.95 um) falls inside a store SRAM for every distributor
       width that fits, so the gates would either overlap the macro or be
       legalized into the store's logic column, with spans of 146 and
       97 um to the engines instead of four equal ones.
     - medium
     - The plan now names the root: the 8 um gap between the two store
       pairs on the strip's centre line (x = 100.4 um), where the placement
       script places the four gates in adjacent rows before the tree is
       built, and the tree stage holds them. The tree builder buffers each
       gated span and balances it against the engine's insertion delay.
     - the clock-root rule of the top's floorplan check, now judged on the
       routed DEF too (each gate within 25 um of the strip centre), in
       ``make top-check-floorplan`` and ``make eco-top-check-floorplan``
   * - H2
     - The engine's new hold budget (15 ps on data inputs, 10 ps on
       ``rst_n``, plus 12.5 ps of driving cell) came from release 1.0's
       tree, with 5.6 and 2.0 ps to spare. Holding the gates at the root
       and gating about 600 more top registers rebuilds the top's tree, so
       a launch leaf 3 ps earlier would leave ``rst_n`` 1 ps short in flat
       timing, after the engine is signed off against the budget.
     - medium
     - The arrivals are measured again on the rebuilt tree of release 1.1
       (``make boundary-budget``), with the 5% early derate: at FF
       32.9 ps (``sym_``), 38.0 ps (``ld_``), 45.8 ps (``sv_req``),
       41.0 ps (``bs_ready``) and 35.6 ps (``rst_n``), so the smallest
       margin is 5.4 ps and that of ``rst_n`` 13.1 ps. The budget stays,
       and flat timing at SS and FF checks every boundary path.
     - ``make boundary-budget`` and ``make flat-timing`` on the ECO
       database of release 1.1
   * - H3
     - The plan gave the data inputs' margin as 5.6 ps against an arrival
       it called 33 ps, which with the 15 ps budget and 12.5 ps of driving
       cell leaves 5.5 ps.
     - low
     - The plan gives the measured arrival, 33.1 ps.
     - the boundary-budget report, which prints each arrival
   * - H4
     - The plan gave the SRAM gates' saving as part of "the 28.9 mW idle
       figure", which holds the macros. The idle target counts standard
       cells alone, so on the target's own figure the gates save nothing
       and add eight gate clock pins that toggle every cycle.
     - medium
     - The plan now says that the gates save block power (22.4 mW of
       macro power in release 1.0's idle window, an estimate) and that
       the idle target rests on the register gates. Idle power is
       measured on standard cells alone, as before.
     - ``make idle-power`` and ``make power-breakdown`` on release 1.1's
       ECO database
   * - H5
     - No test shows that a macro's gate ever closes. With ``ce``
       replaced by a constant 1 in a wrapper, every macro is clocked every
       cycle as in release 1.0, and since the design reads a macro's data
       only in the cycle after a read, every bench run still passes.
     - low
     - An own check counts the rising edges on each macro's clock pin in
       the idle window of the idle-power run and fails on any edge or
       unknown value. On release 1.0's activity it fails with 4,000
       edges on each of the eight top macros.
     - ``make sram-idle-clock`` after ``make idle-power``, in the sign-off
       run's own checks on the frozen and ECO layouts, and
       ``make test-sram-idle-clock``
   * - I1
     - The flush rounds the coder's low up to a multiple of 0x4000
       (``low + 0x3FFF``). With bit 5 of that constant inverted (0x3FDF)
       a tile's last bytes change only when low[14] is set and low[13:0]
       lies in 1 to 0x20 at the flush, about one tile in 1,000. No tile of
       either bench flushed there, so the mutant in ``u_engine1`` survived.
     - low
     - No RTL change. The case generator codes random raw bits at the end
       of a tile until the model's low at the flush lies in a given range.
       Engine case ``flush_round`` flushes four tiles with low[14:0] in
       0x4008 to 0x4020, one at 0x4028, one at 0x4000 and one at 0x0010.
       Tiles 0 to 3 of the first frame of block case ``update_reuse``
       flush in the window, one on each engine. On a copy of the RTL with
       the mutant the engine bench fails the four tiles in the window and
       passes the other three, and the block bench fails a beat of every
       engine. The RTL passes.
     - engine bench run test=cases,case=out_of_range,multi_tile,save,flush_round;
       block bench runs test=update_reuse, test=stalls and test=reset_both;
       the top's mutants run (caught by reset_both, with mutant 16 the
       only survivor)
   * - I2
     - The arbiter grants engine 2, and then engines 1 and 3 have a beat
       ready. With bit 1 of its pointer (``last_grant``) stuck at 0 it
       resumes after engine 0 and grants engine 1, where round-robin gives
       engine 3. The block bench checks the beats of each engine in order
       but not the order among engines, which the ports leave free, so the
       mutant survived.
     - low
     - No RTL change, and the block bench is locked. A formal check
       (SymbiYosys, ``tests/arbiter``) proves that every grant goes to the
       first engine with a beat ready after the last granted one, that no
       beat is granted while two wait at the output, and that beats leave
       in grant order. A stand-in for the staging buffers brings each
       engine's beat ready and take to the assembler's ports, so the
       properties need no internal names. With the pointer bit held at 0
       in a copy, the proof fails at the second cycle after reset. The
       bench's gap stays in ``signoff/pending``.
     - ``make arbiter-proof``, in CI and in the sign-off run's own checks,
       and ``make test-arbiter-proof``
   * - J1
     - The engine's minimum input delays (15 ps, 10 ps on ``rst_n``) were
       derived from release 1.1's top, which launched every engine input
       at least 32.9 ps after the engine's mean clock at FF. Clocking the
       engines later takes that margin away: 35 ps later (the dropped
       plan) leaves ``sym_`` 29.6 ps short. On the built plan's recorded
       layouts the earliest arrivals at FF are 27.7 ps on ``sym_``,
       15.9 ps on ``ld_`` and 19.2 ps on ``rst_n``, against the 27.5 and
       22.5 ps that the engine was closed for.
     - high
     - The 35 ps offset was dropped. For the built plan the top's repair
       pads the top-to-engine paths against the engine's timing view,
       whose hold arcs hold the engine's own need at each pin, and flat
       timing at FF checks the whole path. The earliest arrivals were
       measured on the first 2.0 layouts (``make boundary-budget``, run
       leiria_ec_16), and the engine's minimum delays were derived again
       from them (3 ps on data, 5 ps on ``rst_n``), so the engine's own
       hold repair covers them (run leiria_ec_18).
     - ``make flat-timing`` (hold at SS and FF, both modes, both grades)
       and ``make boundary-budget``
   * - J2
     - The capture registers of ``sym_`` and ``m_axis_tready`` built 30 ps
       ahead of the tree: each then launches 30 ps early into its next
       stage, whose hold takes the cells back, and a register 30 ps off the
       mean leaves 15 ps of the 45 ps that the sign-off allows at 909 ps.
     - medium
     - Dropped with the rest of the skew on purpose, after trial A of run
       leiria_ec_15 gave 1,313 hold buffers instead of 1,152.
     - run leiria_ec_15
   * - J3
     - The plan gave intended shifts (18 ps earlier everywhere), where the
       measured arrivals moved the top's registers 5 ps later and the
       engines' 17 ps later at SS against release 1.1. A rebuild could also
       let the tree builder balance the top against the added cell.
     - low
     - The specification gives the measured mean arrivals at SS and FF.
       The cell is put in by the tree stage's hook after the tree is
       built, so the builder never balances against it, and every rebuild
       does the same: the rebuild at 8 threads repeated the trial at 6
       threads (908 hold buffers, +19.3 ps at 909 ps).
     - ``make clock-latency``, ``make hold-buffers``
   * - J4
     - Taken from the ``clk`` port edge, the output budgets of ``m_axis_``
       would fail by far (563 ps of insertion plus clock to output against
       475 ps at 995 MHz).
     - low
     - No change: every port budget counts from the mean clock arrival at
       the level's registers (``at_mean_arrival`` in each SDC), which the
       specification says under both grades.
     - sign-off ``sdc`` and ``slack`` at both grades
   * - J5
     - The rule that registers on port paths sit within 5% of the period of
       the mean arrival gives 50.25 ps at 995 MHz and 45.45 ps at 1.1 GHz,
       so one layout could pass one grade and fail the other.
     - low
     - Each grade's configuration applies its own period, so the layout
       must pass the tighter one. Run leiria_ec_14 measured 39.4 ps.
     - sign-off ``clocks`` of ``leiria_ec_1100``
   * - J6
     - The engines 13 ps later at FF and SS cost the engine-to-top paths
       that much setup at 909 ps, on the 256-bit save bus across the strip.
     - medium
     - No change. The placed class had +326 ps, and flat setup at SS
       times the whole path at both grades.
     - ``make flat-timing`` (setup at SS, ``func_1100``)
   * - J7
     - A stopped engine restarts when a word lands in the top's boundary
       register. The gate must open for the next edge, so its enable must
       read that register's valid directly, and the 4-cycle tail must cover
       the round trip of ``st_idle``.
     - low
     - No change in 2.0: the enable reads the boundary registers' valid
       bits, as the specification says under Engine clock enables. The
       added cell after the gate changes no enable.
     - block bench runs test=gaps, test=stalls and test=idle
   * - J8
     - The core reset asserts through its synchronizer at once, and clock
       gates whose enables read it can change their enable in any phase
       of the clock, which could give a short pulse on a gated clock.
     - medium
     - Not changed in 2.0, and not reworked here. The gates' latches hold
       the enable while the clock is high, which limits the hazard to an
       enable that falls as the clock falls. Listed among the README's
       weaknesses.
     - four-state reset simulation (``make reset-sim``); no test asserts
       ``rst_n`` in each clock phase
   * - J9
     - The port buffer and the larger trunk cells never stop, and scan
       shift opens the SRAMs' clock gates, so the top's SRAMs take edges
       with ``ce`` from shifting flops.
     - low
     - The idle share is measured again at both grades. The SRAMs are not
       part of the scan test, and their contents after a shift are not
       kept, which the integration notes say.
     - ``make idle-power``, ``make idle-power-1100``
   * - K1
     - Worked from pin loads alone (2.19 fF for a gate's clock pin, 0.47 fF
       for a register's), moving the 317 sets of 8 to 15 bits onto ungated
       leaves adds 0.7 to 1.1 pF of clock load that toggles every cycle,
       about 0.3 to 0.6 mW, yet the trial layouts show the idle power
       falling by 0.6 mW. On that reading the 16-bit bound trades gating
       for nothing, and clock gating throughout is weakened.
     - medium
     - No change. The idle power by group on the trial layouts (gate-level
       activity, TT) shows where the saving lies: the clock network falls
       from 2.635 to 1.868 mW, the registers rise from 0.827 to 0.993 mW,
       as the pin-load reading predicts, and the rest stays at 0.15 mW.
       Each gate drives a net of its own, with its own leaf buffers and
       wire through its set, which the pin-load reading leaves out. Gating
       stays at every level: the four engine gates, the eight SRAM gates,
       348 top gates on sets of 16 bits or more, and the engines' own
       gates on sets of 8 or more.
     - ``make idle-power`` and ``make idle-power-1100``, and the group
       table of the idle-power run (runs leiria_ec_17 and leiria_ec_18)
   * - K2
     - The plan gave no figures of the feedback muxes that replace the
       removed gates: cells, utilization, threshold-voltage share and
       setup at 909 ps.
     - low
     - Run record leiria_ec_17 gives the top's cells, SLVT share and setup
       at both grades for the 8-bit layouts of run leiria_ec_16 and the
       16-bit layouts of run leiria_ec_18.
     - sign-off of ``leiria_ec`` and ``leiria_ec_1100``, and ``make
       slvt-share``
   * - K3
     - The top's hold buffers do not fall with the gate count (973, 756
       and 940 at 8, 12 and 16 bits), which points to skew between gated
       and ungated leaves.
     - low
     - No change. The count follows the tree builder's balance of each
       layout rather than the number of gates, and it stays within the
       limit of 1,000. Flat hold at SS and FF checks every path.
     - ``make hold-buffers`` and ``make flat-timing``
   * - K4
     - In scan capture (``test_mode`` 1, ``scan_en`` 0) the reset
       synchronizer is bypassed and ``rst_n`` drives every synchronous
       reset and every gate enable that reads the core reset, untimed,
       because neither mode constrains that state.
     - low
     - The integration notes now say that both reset pins must be held
       steady through each capture cycle, because those paths are not
       timed.
     - none: capture is not a signed-off mode
   * - K5
     - ``m_axis_tready`` feeds the enable of the output registers' gate,
       whose clock pin is earlier than the registers' own, and the 5%
       port-skew rule looks at registers only.
     - low
     - No change. Sign-off times every gate's enable against its clock
       pin at SS in both grades, and the worst port path, from
       ``m_axis_tready`` into ``u_assembler.head_beat``, meets 909 ps.
     - sign-off ``slack`` of ``leiria_ec`` and ``leiria_ec_1100``
   * - K6
     - The late ECO adds a bit to FRAME_CONFIG. If it were synthesized
       again, a set of 15 bits could reach 16 and gain a gate, which would
       change the frozen clock tree.
     - low
     - No change. The ECO is a spare-cell edit of the routed netlist and
       never goes through synthesis, so the gating of the frozen layout
       stays, which the sign-off's frozen check of the clock tree shows.
     - sign-off ``frozen`` of ``leiria_ec_eco`` and ``leiria_ec_eco_1100``
   * - K7
     - Equivalence could fail where a gate and its register become a
       register with a feedback mux, or where the gates' test enables are
       joined only in the layout.
     - low
     - No change. Both forms reduce to the RTL's enabled register with
       ``scan_en`` at 0, which the equivalence checks of both levels set,
       and ``test_mode`` is a free input on both sides.
     - ``make top-equiv`` and ``make eco-top-equiv``
   * - L1
     - The engine's flag cannot be built from a flop with only ``QN``, an
       AO22, a NOR2 and a buffer, because its next value needs
       ``sym_valid`` in both polarities.
     - high
     - No change. The frozen netlist already holds the AND of the engine
       reset and ``sym_valid`` (the input register's load), so the next
       value is the AO22 of that net with ``sym_data[21]`` and of the
       reset with the NOR2 of ``sym_valid`` and ``QN``. The top's two
       flops reuse the decode and hold terms of the gates that they
       follow in the same way. The specification now names the nets.
     - ``make eco-engine-equiv`` and ``make eco-top-equiv``, and the ECO
       benches at gate level in the ECO sign-off
   * - L2
     - Synthesis may merge the write-back enable with the load's write
       enable, and an ECO gate on that net would drop every load row of a
       frame that starts while the flag is still set.
     - high
     - No change to the base. The ECO script walks the merged enable's
       loads and stops unless they are only the clock gates of
       ``write_row`` and ``write_data`` and the gate of
       ``write_pending`` and ``merged_valid``. A gate on the load path
       would also fail the equivalence proof with the patched RTL.
     - the ECO script's own checks, ``make eco-engine-equiv``, ECO engine
       bench runs ``no_update`` and ``update_turns``
   * - L3
     - The three ECO registers stay out of the scan chains, so the ECO
       layouts are not full scan, and the flag flop captures whatever
       ``sym_valid`` and ``sym_data[21]`` hold in shift.
     - medium
     - Not changed. The ECO registers were outside the chains in every
       release since 1.0. Stitching them in is a metal change that the
       specification describes for a later ECO. Listed among the README's
       weaknesses.
     - none: the scan simulation runs on the frozen netlists only
   * - L4
     - Spare flops on the top's free clock toggle in the idle window and
       lengthen the top's tree.
     - low
     - Changed. The spare flops of both levels take no clock until an ECO
       wires their ``CLK`` to the leaf of the register that they join, so
       they cost nothing in the idle window and the tree is that of the
       function. Trial layouts with clocked flops had 1,217 hold buffers at
       the top against 940 in release 2.0 (run record leiria_ec_20).
     - ``make idle-power`` and ``make idle-power-1100``
   * - L5
     - The flag's input paths at SS and 909 ps have no budget of their
       own, and the new branch loads ``sym_valid``.
     - low
     - No change. The buffer of ``sym_data[21]`` comes from the module at
       the ``sym_`` row, and the flop, its mux and its gate from the
       module nearest the input register's load, so ``sym_valid`` gains
       one AO22 pin beside its register.
     - sign-off ``slack`` of ``tile_engine_eco_1100`` and flat timing of
       the ECO layouts (``make eco-targets``)
   * - L6
     - Hold on a used spare flop's data pin can be mended only with the
       modules' buffers, and a far module costs setup.
     - low
     - No change. The ECO script mends hold only with the free ``BUFx2``
       nearest the endpoint, counts it among the spares used and fails if
       hold is still missed after three rounds.
     - sign-off hold of the four ECO configurations, FF and SS, both
       modes
   * - L7
     - A used spare's tie net is routed again, so M1 and M2 change in
       every module that the ECO touches, and a long new net on a gate
       input can break an antenna rule that no diode may mend.
     - medium
     - No change. The frozen table's ``base_layers`` compares every cell
       and filler, and ``make eco-masks`` names the layers that changed.
       The antenna check runs on the ECO layouts.
     - sign-off ``frozen`` and ``antenna`` of the ECO configurations,
       ``make eco-masks``
   * - L8
     - The distance rule leaves out the spare gate's own delay, and after
       the ECO the modules that it used are no longer complete.
     - medium
     - The specification now budgets only the detour, says which paths
       are out of reach of a metal-only change, and applies the rule to
       the frozen layout, measured to the farthest cell of a module on the
       routed layout.
     - ``make spare-report``
   * - L9
     - New clock sinks and moved cells shift the boundary balance on
       which the engine's minimum input delays rest.
     - medium
     - The boundary budget is derived again on the 2.1 layouts.
     - ``make boundary-budget``
   * - L10
     - The equivalence setup does not say how a netlist with spare flops
       (``D`` tied, ``QN`` open) is compared.
     - medium
     - No change. The sign-off's equivalence compares the final netlist
       with the RTL register by register from matching start states, and
       unread spare flops are no register of the RTL. The ECO checks hold
       ``scan_en`` at 0.
     - sign-off ``equiv`` of all eight configurations,
       ``make eco-engine-equiv`` and ``make eco-top-equiv``
   * - L11
     - The plan gives no count, share or threshold of the spares.
     - low
     - The spares are RVT cells. Their count, share and worst distance
       are in the README's targets table.
     - ``make spare-report``, ``make slvt-share``
   * - L12
     - The engine's macro table puts the four SRAMs on a row wider than
       the core.
     - low
     - The table now gives the positions that the layout uses, in die
       coordinates.
     - ``make check-floorplan``
