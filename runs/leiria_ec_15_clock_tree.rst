Top run 15: clock tree at 909 ps
================================

This run took up the top's hold buffers and the insertion delay of run
leiria_ec_14 at the clock. Each idea was judged on a whole top layout at
909 ps (``make top-final`` in a build folder of its own, figures from the
flow's extraction and ``make hold-buffers``), after the tree stage alone
had been tried on copies of the placed database. The engine's layout was
that of run tile_engine_09 throughout.

Causes
------

The trunk from the ``clk`` port to the root was slow. The tree builder
put its first buffer (a ``BUFx4``) 98 um up the south channel, so the
port's own driver carried that wire, and it reached the engines' gates at
the root in 184.6 ps at SS. The tree builder balances the top's registers
against the engine's timing view, whose longest clock path runs to the
last SRAM clock pin, about 30 ps at SS over the mean of the engine's
registers. The top's registers were then clocked after the engines', and
every engine output into a top register needed a hold cell.

Trials
------

==  ==========================================  ==========  ========  ===========  ===========
    Change                                      Setup at    Hold      Top / engine Top / engine
                                                909, SS     buffers   at SS (ps)   at FF (ps)
==  ==========================================  ==========  ========  ===========  ===========
    run leiria_ec_14                            +34.9 ps    1,152     583.4/549.6  303.7/287.0
A   skew on purpose: engines' pins 35 ps        +3.1 ps     1,313
    behind, input capture registers 30 ps
    ahead, and the trunk
B   engines' pins 35 ps behind, and the trunk   -14.8 ps    1,329
C   the trunk alone                             +18.8 ps    1,166     559.9/529.1  298.9/284.0
D   the trunk, and a skew limit of 15 ps        +18.8 ps    1,166
E   the trunk, and a ``BUFx4`` after each       +19.3 ps    908       563.4/559.3  300.9/299.7
    engine gate
F   the trunk, and a ``BUFx2`` after each       +12.3 ps    898
    engine gate
==  ==========================================  ==========  ========  ===========  ===========

Asking the tree builder for skew on purpose (A and B) rebuilt the tree
with about 1,190 leaf buffers instead of 864 and spread the skew, so hold
repair padded far more scan and SRAM inputs than it saved on the engines'
outputs. A review of that plan also found that moving the engines' clocks
35 ps later breaks the engine's own input hold budget, which counts from
the top's launch. Both were dropped. The builder gives the same tree
under a skew limit of 15 ps as under 25 ps (D).

Change E is kept. The trunk (a ``BUFx16f`` at the port, and the two
trunk buffers sized to it) moves every sink of ``clk`` about 18 ps earlier
at SS. One cell after each engine gate clocks the engines about 16 ps
later at FF, so the two levels' registers lie within 5 ps of each other at
SS and FF, and the engines' outputs need 124 endpoints of hold repair on
the global routes instead of 365. The ``BUFx2`` of F saves 10 more hold
buffers and costs 7 ps of setup.

Insertion delay
---------------

The aim was a quarter less than release 1.1 at SS (558.3 ps to the top's
registers, 541.9 ps to the engines'). Change E gives 563.4 and 559.3 ps,
so the aim is missed. These limits were found:

- The port's driver, a ``BUFx4`` with 5 fF, gives the first cell an edge
  of 97 ps, which costs 50 ps before the trunk.
- The top's own tree reaches 5,742 registers behind 663 clock gates over
  the 236 um strip in about 9 levels, some 400 ps from the root at SS, and
  every engine branch is balanced to it. A stronger root buffer, a slew aim
  of 55 ps, or clusters of 40 registers gave latest sinks at 563, 652 and
  568 ps against 585 ps, with up to 1,226 leaf buffers.
- The engine's tree reaches 3,085 sinks behind 365 clock gates in 256 to
  272 ps at SS. Trials with a slew aim of 55 ps, a ``BUFx24`` root, a
  ``BUFx16f`` tree buffer, clusters of 30 and buffers 60 um apart gave 256
  to 317 ps, none shorter.

The engines' gates stay at the root, as the plan has them, so each gated
span of about 100 um to the engine's clock pin stays in every engine
path.
