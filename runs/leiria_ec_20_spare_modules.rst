Top run 20: spare modules in the base layers, trial layouts
=============================================================

Release 2.1 spreads spare modules over both levels so that a late change
needs metal masks alone. Each trial below rebuilt both levels (or the top
alone, on the same engine) from global placement at the 1.1 GHz grade's
constraints, with the same RTL and floorplan as release 2.0, and read the
hold buffers from the final DEF (``make hold-buffers`` counts the same
cells) and the worst register distance from ``make spare-report``. Hold
buffers were the figure that moved. Release 2.0 had 439 in the engine and
940 at the top, against limits of 500 and 1,000.

Where the modules go
--------------------

The first trials made the modules after global placement at points that
covered the registers, and let detailed placement legalize them with the
logic. The results moved widely with small changes:

==  ============================================  ==========  ===========  =================
#   Trial                                         Hold        Hold         Worst distance,
                                                  buffers,    buffers,     engine / top
                                                  engine      top
==  ============================================  ==========  ===========  =================
1   Flops on each level's clock, 2 um from        412         1,217        19.1 / 23.5 um
    macros
2   As 1, the top's flops unclocked               same        1,823        not read
3   As 2, 5 um from macros at the top             same        1,018        not read
4   As 3 with the top's flops clocked             same        632          22.0 um (top)
5   As 3, registers over a macro counted at       same        825          not read
    its edge
6   As 5, a second pass after detailed            same        768          22.0 um (top)
    placement at 18 um
7   As 6 with module points moved clear of        704         856          52.7 um (top)
    every keep-out, engine flops clocked
8   As 7, 2 um from macros, both levels' flops    586         1,067        48.4 um (top)
    unclocked
9   Modules fixed at legal sites, covering        491         83 modules,  not read
    every row site instead of every register                  stopped
10  Modules fixed at legal sites, covering the    513         1,015        18.8 / 19.1 um
    registers, candidates along each row
11  Modules in the free sites after detailed      557         981          20.1 / 20.5 um
    placement, 16 um
12  As 11, 15 um, 6 um from every clock pin       532         660          19.4 / 19.6 um
13  As 12, one module for the load and save       500         691          19.4 / 19.7 um
    row (kept)
==  ============================================  ==========  ===========  =================

Three causes stood behind the spread:

- Modules legalized with the logic split where the rows were full. In a
  trial with the second pass at 16 um (783 hold buffers at the top) one
  module's cells ended 100 um apart, so the registers that it was meant to
  reach had none within 20 um. Modules are now placed in the
  free sites after detailed placement and fixed there, so no placed cell
  moves and no module splits.
- Spare flops on the clock became sinks of the tree wherever their module
  stood. The top's tree wire grew from 15,660 um to 17,354 um in trial 1.
  The flops now take no clock until an ECO wires one to the leaf of the
  register that it joins.
- The engine's load and save anchors and the SRAM anchors stood on the
  clock's entry: the engine's clock pin is at the middle of the load and
  save row, and each SRAM's clock pin at the middle of its pins. Keeping
  modules 6 um from every clock pin (trial 12) took the top from 981 to
  660 hold buffers. The load and save buses share one interleaved row, so
  one module serves both (trial 13).

The top's channels between the store SRAMs (8 um at the root, 14 um
elsewhere) hold registers up to 40 um from the strip's bands, so modules
keep only 2 um from the macros. With 5 um no module fits the root gap, and
in trial 7 the registers there were 53 um from the nearest module.

Static drop and a slow test net
-------------------------------

The engine of trial 13 failed the sign-off's static drop: 0.905% against
0.8%, at the tree's root buffer (``clkbuf_0_clk``, a BUFx16f) beside the
right column's SRAM. Away from the root the worst point was 0.72%, at the
same strap as release 2.0's worst (0.55%). Moving the root onto the
nearest M5 strap changed nothing, because it already stood on one, and
moving it to the next strap clear of the SRAM gave 0.81% at a leaf buffer
of the same strap and 553 hold buffers. With the M5 straps every 2.7 um
instead of 5.4 um, the drop fell to 0.28% at 995 MHz and 0.31% at
1.1 GHz, and the engine's placement and tree stayed as they were
(trial 14, 501 hold buffers).

The top built on that engine failed the slew limit on one net: an
inverter of ``test_mode`` drove 100 um up the strip, 0.370 ns at SS
against 0.32 ns. The flow's repair sees no slew behind a port under case
analysis, and it buffered only the port's own net. The global-route hook
now buffers every net of that port's inverters and buffers that spans
more than 40 um (trial 15).

The kept layouts
----------------

Trial 13 is commit f143992 with the layouts built in the working
repository. Its figures, before sign-off:

=========================================  ================  ================
Figure                                     Engine            Top
=========================================  ================  ================
Modules, spare cells                       21, 357           58, 986
Share of placed cells, fill left out       2.32%             3.63%
Worst register distance                    19.41 um          19.66 um
Hold buffers                               500               691
Setup at SS, 909 ps (sign-off timing)      +42.4 ps          +40.6 ps
Hold at FF (sign-off timing)               +2.9 ps           +2.6 ps
ECO spares taken                           7 (2 for hold)    15
ECO cells added, moved, resized            0                 0
Mask layers that the ECO changes           10: M2 to M6,     12: M2 to M7,
                                           V1 to V5          V1 to V6
=========================================  ================  ================

The engine's 500 hold buffers meet the limit with nothing to spare, and
the count moved by up to 60 between trials that changed nothing in the
engine's logic. The recorded sign-off (run leiria_ec_21) counts them
again.

The top's share is above the engine's because its registers are spread
thinly over the strip and its channels. The module's 17 cells serve the
20 um rule that the specification derives, and the share follows from
it.
