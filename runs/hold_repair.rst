Hold repair
===========

The frozen layout, rebuilt by make at commit 6fa9ded (the same content as R8), carried 17,404 hold buffers:
15,503 from the repair after the clock tree, which stopped at its own buffer limit with 12,280 endpoints still
under the margin, and 1,901 more from the repair at global route. We traced them before changing anything
(run H1), tried the fixes from the clock tree on (run H2) and rebuilt the layout by make with them (run H3).

Trace
-----

Hold buffers are the repair's ``hold*`` instances of the final database, those already in the clock-tree
database counted to that stage. To see what the repair faced, we took them out of the clock-tree database and
joined their nets again: worst hold -37.4 ps at FF, total -14,440 ps, as the repair's own log gave. Each buffer is
counted to the class of the worst endpoint in its fanout. Hold time and skew are at FF on the final parasitics,
the skew as capture clock late less launch clock early.

=================================  =========  ==========  =======  ==========  ==========  =========
class                              endpoints  of them     buffers  hold time   skew (ps)   CRPR (ps)
                                   under 20   under 0              (ps)
=================================  =========  ==========  =======  ==========  ==========  =========
scan shift (QN to SI)              9,767      924         12,207   6.4         28.4        -24.7
SRAM inputs                        630        408         2,589    50.0        41.4        -9.6
register to register               1,520      1           1,019    6.2         28.7        -21.5
input port to register             316        263         582      6.3         28.5        0
``clk`` to ``axi_clk`` crossing    34         0           95       4.5         38.5        0
register to output port            0          0           0
sharing a net with the above                              912
=================================  =========  ==========  =======  ==========  ==========  =========

Scan links under the margin split by where the two flops hang on the tree:

===============================================  =====  ============  =======  ========
link                                             links  median slack  under 0  under 10
===============================================  =====  ============  =======  ========
same leaf buffer                                 4,226  17.5          0        0
different leaves, both ungated                   2,541  14.1          42       430
different gate domains (gated and ungated, or    2,788  2.5           882      2,301
two gates)
===============================================  =====  ============  =======  ========

A scan link across two gate domains, after repair (FF, final parasitics)::

     199.3  199.3   clock network delay (propagated)
      28.5  227.8 v u_report_tx.g_entry[3].stored[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      15.7  243.5 v hold11415/Y (BUFx4_ASAP7_75t_L)
      13.9  257.4 v hold11416/Y (BUFx4_ASAP7_75t_L)
      13.9  271.4 v hold11417/Y (BUFx4_ASAP7_75t_L)
     233.1  233.1   clock network delay (propagated)
      -9.5  231.6   clock reconvergence pessimism
       6.1  237.7   library hold time
      33.7   slack (MET)

Causes
------

- The margin. 20 ps of margin, 8 ps of uncertainty and about 6 ps of hold time exceed what a direct QN to SI link
  gives at FF (about 32 ps less the skew). About 7,000 scan links and nearly all register paths failed the margin
  alone. With the two fixes below and the margin kept at 20 ps, a trial still took 12,988 buffers.
- The stitching order. The chains are stitched by location before the tree exists, so about 2,800 links join a
  flop behind one clock gate to a flop behind another or none. Their branches part about five levels up, and the
  derate on the unshared part and the real skew give 12 to 37 ps. These links held 882 of the 924 scan misses.
- The SRAM clock. The macro clock buffer hung from the net above a register leaf, so the SRAMs were clocked about
  30 ps after the registers, against a hold time of 50 ps on every input: about four buffers an input.
- The input ports miss for real, since their minimum input delay is 0 and no pessimism is removed across a port.
  Their buffers stay. The crossing is small.

Routing moved the slack of endpoints near the margin by under 2.3 ps at the 99th percentile, and a few port and
crossing endpoints by up to about 10 ps. With the final parasitics scaled by 1.12 on every net, or by 1.06 on
data and 1.12 on clock nets, no endpoint within 20 ps of the margin lost more than 1.7 ps and the worst hold at FF
improved from 11.4 to 16.6 and 15.1 ps, because data slows more than the capture clock on these short paths. The
raised capacitance of the kit update therefore needs about 2 ps, well inside the 10 ps that the plan keeps.

Fix
---

- ``HOLD_SLACK_MARGIN`` from 20 to 14 ps, the ECO's 10 ps and what routing takes. At 12 ps (a trial) a few SRAM
  and port endpoints ended at 8.9 ps.
- Each SRAM clock buffer is fed one level higher on the tree.
- After the tree, each chain is stitched again with the same flops, leaf by leaf, synchronizer stages kept
  together in stage order.

Results
-------

H1 is the frozen layout at 6fa9ded, H2 the trial from the clock tree on at 4 threads, H3 the layout rebuilt by make
at ef598a1 from a clean build folder at 8 threads. H2 and H3 gave the same figures. Slack is the flow's own final
report (router extraction). Power is the router's report at TT without an activity file, the same method on both
sides, so it only compares the two.

==========================================  ===================  ===================
figure                                      H1                   H2, H3
==========================================  ===================  ===================
hold buffers (clock tree + global route)    17,404 (15,503 +     4,841 (3,444 +
                                            1,901)               1,397)
placed instances (no fill or taps)          90,904               78,366
cell area with macros (um2)                 18,435.1             17,449.0
power, TT, no activity (mW)                 130.7                128.2
setup ``func`` at SS (ps)                   +51.5                +58.1
hold ``func`` at FF (ps)                    +11.4                +11.5
setup ``shift`` at SS (ps)                  +646.3               +645.9
detailed route violations, antenna faults   0, 0                 0, 0
==========================================  ===================  ===================

After the fix the buffers split as 1,471 register to register, 1,463 scan, 1,114 SRAM, 678 port and 110 crossing.
The SRAM skew at FF fell from 41.4 to 23.1 ps. The scan shift simulation of H2's netlist passed, 16 chains and
13,940 flops.

On H3, ``signoff run --only slack,electrical,clocks`` passed with +63.9 ps of setup at SS and +11.5 ps of hold at
FF, clock skew 24.6 ps and port skew 12.1 ps.

Not checked here: the sign-off command on H2, the SRAM clock-pin slew, and the
banned-cell swaps of the ECO in the capacitance study, which scaled whole nets rather than layers. The crossing
still drifts about 8 ps after routing, as before.
