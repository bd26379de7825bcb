Whole sign-off runs (S1, S2, S3)
================================

S1 was the first run of the whole sign-off command on a GDS of the two-lane design (34 min at four cores). It
passed 24 checks and failed five::

    FAIL  structure    fail unread_input: 78 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  drc          fail rule/M9.W.5: 12 of 'Max. width of M9 : 2000nm' at (183.88, 44.14) ...
    ERROR coverage     run test=random,seed=2 of leg_matcher_tb does not pass
    FAIL  gatesim      synth/test=random,seed=2: fails from seed1, seed2, seed3, ones
    ERROR record       runs/signoff.csv has no row for leg_matcher

Causes and fixes:

- The 78 unread inputs are the reserved bits of the leg update word (84 to 127) and of the strategy word (127),
  and the AXI write bits that no register uses. Each group is now listed with its reason.
- The M9 straps were 8 um wide, from the grid rework of R3, and the deck allows 2 um. They are now 1.8 um at the
  same centres. The drop went from 1.11% to 1.79% of the supply, within the 3% limit.
- The random run failed on the bench, not on the design: its completeness check ran while refused strategies
  still waited behind walks that fill nothing, and its model dropped an uncertain leg-book level. The bench now
  waits until its model finds nothing fillable, and seeds 1 to 12 pass.
- record needs a first ``--record`` run.

S2 is the whole command after those fixes, run with ``--record`` (35 min)::

    PASS  structure    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS leg_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========  ==========
figure                      S1          S2
==========================  ==========  ==========
setup slack, SS             +61.6 ps    +57.6 ps
hold slack, FF              +15.9 ps    +16.6 ps
power (workload)            43.8 mW     43.8 mW
static drop                 1.11%       1.79%
utilisation                 62.6%       62.6%
placed cells                90,911      90,896
clock skew                  19.8 ps     18.6 ps
port skew                   6.3 ps      6.1 ps
DRC rules broken            1           0
==========================  ==========  ==========

Notes the command printed on S2 that bear on the result:

- The SRAMs have typical timing views only, so paths through them are estimates, and their power is Liberty's
  plus the 0.5 mW a macro that the limits add.
- One compare point of the RTL check (``u_eval_sum.passed``) rests on 20,000 random cycles, not on a proof.
- Five mutants survive within the bars (30 of 30 and 17 of 20 caught): a stage index of the leg-bus stale
  check in ``candidate_pipe`` (line 321), the remaining-quantity buffer's apply term in ``strategy_book`` (line 455), a
  clock-gate enable of lane 0, a redundant reset of the commit counts and bit 26 of CYCLE. The first two still
  need better tests.

S3 repeated the whole command with ``--record`` on a layout rebuilt from a clean build folder by ``make``, on the
same RTL and scripts (72 min at four cores beside other runs). It passed with the same 28 checks, wrote figures
equal to S2's into runs/signoff.csv, left the same five survivors, and the own checks of ``make signoff`` passed
(SLVT 2.39%, 16 chains of 13,940 flops shifted, four-state reset on the RTL and the netlist, and their
self-tests).

summary.txt beside this file holds the command's printed result of S2.
