# Leg matcher slice

The leg matcher is one of the 16 slices of an options exchange's complex-order matching engine. A slice holds up
to 256 resting multi-leg strategies over 64 option series and a copy of the best four price levels of each
series and side. Each leg update re-evaluates the strategies that use its series; a strategy whose implied price
meets its net limit is locked on all of its legs, walked level by level to size the fill, committed to every
replica of the leg book and reported. The block is one flat level, `leg_matcher`, closed on ASAP7 at 1,111 ps
with two leg lanes and 8 SRAM macros, and then taken through a kit update by ECO. A derivative at the planned four
lanes, `leg_matcher_4lane` with 12 macros, is built on the updated kit from the same RTL, and closed again at
1,000 ps as the 1.0 GHz grade `leg_matcher_4lane_1g`, in the same footprint. The SRAMs have a typical view only;
under derates taken from the kit's own corner ratios the ECO build and the derivative missed setup on the
leg-book reads, so both were closed again by a second ECO of in-place threshold swaps. Chip integration receives
one build for each level: `leg_matcher_eco2` (the block), `leg_matcher_4lane_eco` (the derivative) and
`leg_matcher_4lane_1g` (the grade).

![Floorplan of the ECO build: macro row along the north edge, logic in the south band, pins by interface](runs/leg_matcher_floorplan.png)

The picture is drawn by `make floorplan-picture` from the ECO build's DEF; the routed layout is in
runs/leg_matcher_eco.png, and that of its second ECO, which moved no cell and changed no wire, in
runs/leg_matcher_eco2_routed.png (`make eco2-image`; runs/leg_matcher_4lane_eco_routed.png for the derivative's
ECO). The same target drew the derivative's floorplan, which the grade shares, from its
release 1.1 DEF:

![Floorplan of the four-lane derivative and its 1.0 GHz grade: twelve macros along the north edge](runs/leg_matcher_4lane_floorplan.png)

## Targets and results

The frozen build is the layout that make builds from the frozen RTL on the kit as installed. The ECO build is
that layout after the kit update (banned cells, wire capacitance +12% on M1 to M5 and +6% on M6 and M7), on the
updated views. The derivative is the same RTL at four lanes, laid out on the updated kit, and the grade is the
derivative at 1,000 ps. The first three columns come from runs S9, E5 and DS2, the whole sign-off of each
configuration with `--record` on a fresh clone of commit bbb05b6 built by make from an empty build folder, and
from the own checks of the same `make signoff` (runs/release.rst, section Release 1.1). All three gave SIGNOFF
PASS, goals included, and the release runs on the same clone repeated them against the record. The grade's
column comes from run GS1, its whole sign-off with `--record` on layout G6 at commit 241afbd in the working
checkout, and from its own checks on the same layout (runs/grade_layout.rst). GS1 gave SIGNOFF PASS, goals
included. With the layout byte for byte the same, the release bars on a fresh clone of commit f115001 (GR1), the
record run on a fresh clone of commit 86baf89 (GS2) and the release run of release 1.2 on a fresh clone of
commit 025420b (GR2) repeated every figure of the column, as did release 1.3's record and release runs GS3 and GR3
on fresh clones of commit 965b828.

The last two columns are the hand-off ECOs, the ECO build and the derivative closed again under the derived SRAM
derates by in-place SLVT swaps (runs/handoff_eco.rst). They come from release 1.3's record runs HS4 and HS5, the
whole sign-off of each with `--record` on a fresh clone of commit 965b828 built by make from an empty build
folder, and from the own checks of the same `make signoff`; both gave SIGNOFF PASS, goals included, and the
release runs HR1 and HR2 on a second fresh clone of the same commit repeated every recorded figure against the record
(runs/release.rst, sections Release 1.3). The same figures came first from HS3 and HS2 in the working checkout
(runs/handoff_eco.rst). The frozen, ECO and derivative columns are superseded for hand-off; their layouts and
views are those of release 1.2, so they keep its verdicts.

| target | limit | frozen build (S9) | ECO build (E5) | derivative (DS2) | 1.0 GHz grade (GS1) | block hand-off ECO `leg_matcher_eco2` (HS4, HR1) | derivative hand-off ECO `leg_matcher_4lane_eco` (HS5, HR2) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1,111 ps; 1,000 ps for the grade | +63.9 ps | +59.3 ps | +53.1 ps | +33.6 ps | +12.0 ps | +12.4 ps |
| hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +11.5 ps | +13.6 ps | +8.5 ps | +8.8 ps | +11.6 ps | +6.9 ps |
| AXI4-Lite clock `axi_clk`, edge-aligned half rate | 2,222 ps; 2,000 ps for the grade | timed with `clk`, in the slack above | same | same | same; crossing within 9.8 ps at SS, TT and FF | same | same |
| SRAM timing | typical view only | 10% derate | 10% derate | 10% derate | derived derates 1.591 late, 0.668 early, 1.050 on hold checks | derived derates, as the grade's | derived derates, as the grade's |
| scan shift mode at 100 MHz, setup at SS | 10 ns | +647.5 ps | +646.1 ps | +664.4 ps | +583.0 ps | +646.1 ps | +664.4 ps |
| port budgets (leg 450, strategy 500, fill 560, AXI 1,200 ps) | as stated | sdc and slack pass, port skew 12.1 ps | sdc and slack pass, port skew 12.9 ps | sdc and slack pass, port skew 7.3 ps | sdc and slack pass, port skew 10.9 ps | sdc and slack pass, port skew 12.9 ps | sdc and slack pass, port skew 7.3 ps |
| SLVT share of instances | at most 32% | 2.12% | 2.12% | 3.27% | 7.93% | 2.25% | 3.33% |
| static IR drop per rail, 3 mW per SRAM (estimate) | at most 3% | 1.79% (12.5 mV) at 43.6 mW | 1.79% (12.5 mV) at 43.8 mW | 1.94% (13.6 mV) at 58.8 mW | 2.12% (14.9 mV) at 64.6 mW | 1.79% (12.5 mV) at 43.8 mW | 1.94% (13.6 mV) at 58.8 mW |
| throughput, strategies that fit the lanes | at least 950 evaluations per 1,000 cycles | 970 | same RTL and bench | 972 (1 to 4 legs) | 972 at 1.0 ns | 970 | 972 |
| leg update to lock grant, no contention | at most 14 cycles | 14 (13 for one or two legs) | same RTL and bench | 13 for 1 to 4 legs | 13 | 14 | 13 |
| banned cells (kit update) | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| instances | about 50,000 (estimate); cap 100,000 at four lanes | 68,132 synthesized, 78,358 placed | 78,384 placed | 74,633 synthesized, 86,429 placed | 75,203 synthesized, 88,095 placed | 78,384 placed, 101 swapped to SLVT in place | 86,429 placed, 52 swapped to SLVT in place |
| ECO headroom: setup at SS, hold at FF, density | 40 ps, 10 ps, under 70% | 63.9 ps, 11.5 ps, 59.3% | n/a | n/a (no ECO) | n/a (no ECO) | n/a (no cell moved, no wire changed) | n/a (no cell moved, no wire changed) |
| outline (die area goal) | 30,561 um2; 37,789 um2 at four lanes | 30,560.7 um2 | 30,560.7 um2, outline, pins, macros and grid as frozen | 37,788.7 um2 | 37,788.7 um2, the derivative's outline, pins, macros and grid | 30,560.7 um2, outline, pins, macros, grid and placement as released | 37,788.7 um2, outline, pins, macros, grid and placement as released |
| global route before detailed routing | no overflow (grade) | not a target | not a target | 0 | 1 edge on M4 (open) | not a target (no routing) | not a target (no routing) |

Release 1.3 is commit 965b828: it hands off `leg_matcher_eco2` and `leg_matcher_4lane_eco` in place of the ECO
build and the derivative, beside the grade, and keeps every superseded layout byte for byte. Release 1.3 ran the
three hand-off configurations, on two fresh clones of that commit, each built by make from an empty build folder
(the second built beside the first, so that the release run could start as soon as the record had ended). On the
first, `make signoff` recorded HS4 (`leg_matcher_eco2`), HS5 (`leg_matcher_4lane_eco`) and GS3 (the grade), all
SIGNOFF PASS with figures equal to the committed record, so the record needed no new commit; on the second, `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS against the record for HR1, HR2 and GR3, goals included. The
own checks and self-tests of all six builds passed, 55 of 55, in both. The frozen build's, the ECO's and the
derivative's DEF, netlists, flow extractions and hand-off views are equal by md5 to release 1.2's, and their GDS
files record by record but for the header dates, so the verdicts of release 1.2 stand for them: S12, E8 and DS5
(runs/release.rst, section Release 1.3, record runs). The commits after 965b828 change only the run records, the
README and the notes.

Release 1.2 is commit 025420b: it adds the 1.0 GHz grade to release 1.1 and keeps the frozen, ECO and derivative
layouts byte for byte. Its record runs on a fresh clone of commit 86baf89 gave SIGNOFF PASS for the frozen build
(S11), the ECO (E7), the derivative (DS4) and the grade (GS2), with figures equal to the committed record; commit
025420b changes only the sign-off's worker count (eight in place of four) and the records. On a second fresh
clone, of commit 025420b, built by make from an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS against the record for all four configurations: frozen (S12), ECO (E8), derivative (DS5) and grade
(GR2, goals included), with every own check and self-test passing, 39 of 39, in 208 minutes in all. The
DEF files of all four, the frozen build's and the grade's final netlists and flow extractions, and the hand-off
views' Liberty, LEF, netlists, SPEF and constraints were compared by md5 with the record clone's and are equal;
the hand-off GDS files differ only in their header dates (runs/release.rst, section Release 1.2, release runs). The grade is signed off by its configuration
`leg_matcher_4lane_1g` and its column above.

Release 1.1 is commit bbb05b6. On one fresh clone built by make from an empty build folder, `make signoff`
recorded runs S9, E5 and DS2 (SIGNOFF PASS on all three, figures equal to the committed record), and `make
signoff SIGNOFF_FLAGS=--release` then gave SIGNOFF PASS for the frozen build (S10), the ECO build (E6) and the
derivative (DS3) against the record, with every own check and self-test passing, 30 of 30 (runs/release.rst).
It adds the four-lane derivative to release 1.0.1 (commit 4b419d4), whose frozen and ECO builds it keeps byte for
byte. The later commits add the clock estimate comparison, path-independent stage stamps, a content-stamped kit
update and the 1.0 GHz grade.

## Repository

| folder | contents |
| --- | --- |
| doc/ | the specification (plan.rst and interface.rst), the review table and the integration notes |
| rtl/ | the RTL, one module per file, with SRAM wrappers under rtl/sram/ and own SRAM models under rtl/models/; `leg_matcher_4lane.sv` sets the derivative's lane count |
| tb/ | the self-checking testbench, its reference model and the four-state reset bench |
| model/ | two Murphi models of the lock, stale, queue and commit rules |
| constraints/ | the SDC of each mode (`func`, `shift`), the flow's copy and the views' copy; constraints/leg_matcher_4lane_1g/ holds the grade's, with its synthesis margin and the generated SRAM derates, and constraints/derived_derates/ the hand-off ECOs', at 1,111 ps with the same SRAM derates |
| flow/ | floorplan, macro, pin, grid, scan, clock-tree and routing scripts, the hand-off views and the flow settings; flow/leg_matcher_4lane/ holds the derivative's plan, settings and grid, flow/leg_matcher_4lane_1g/ the grade's settings, and flow/derivative.mk the build of both |
| eco/ | the kit-update views, their check, and the ECO's stages on the frozen database; eco/retime/ and eco/retime.mk the hand-off ECOs' measurement, swap and views stages |
| scripts/ | own checks: floorplan and scan targets, SLVT share, scan shift, four-state reset, frozen macros and grid, banned instances, size by unit; the floorplan picture and the SPEF comparison |
| signoff/ | the sign-off configurations of every build (frozen, ECO, derivative, grade and the two hand-off ECOs), the updated corners and the locked limits |
| tools/ | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| runs/ | the table of runs, a record of each run that decided something, the recorded sign-off figures and the layout pictures |
| tests/cases/ | inputs written here for the checks' self-tests and the models' counterexamples |

## Building and testing

The project needs the machine's sign-off command (`signoff`, version 1.6d), the OpenROAD flow scripts with the
ASAP7 platform, the four tools that tools/README.rst lists, and ImageMagick's `convert` for the pictures. Only the
sign-off command's SIGNOFF PASS counts as signed off. `build/` is made afresh by every command, and each stage
reruns when the content of its inputs changes.

| command | what it does |
| --- | --- |
| `make test` | the CI checks, below |
| `make` | synthesis to the frozen GDS, the updated kit views, the ECO, the GDS of the derivative and of the grade, the two hand-off ECOs, and the hand-off views of `leg_matcher_eco2`, `leg_matcher_4lane_eco` and the grade |
| `make signoff` | every build, then the whole sign-off command with `--record` on the three hand-off builds (`leg_matcher_eco2`, `leg_matcher_4lane_eco`, `leg_matcher_4lane_1g`), one configuration at a time, and beside it the own checks of every build and their self-tests (their log, build/own_checks.log, is printed at the end) |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, against the committed record |
| `make signoff-superseded` | the same for the superseded frozen, ECO and derivative builds, with the views of releases 1.0.1 and 1.1 (`make handoff-superseded`) |
| `make eco2`, `make eco-4lane` | the hand-off ECOs: in-place SLVT swaps on the ECO build's and the derivative's routed databases, then their views; `measure-eco2` and `measure-eco-4lane` time the released databases under the derived derates first |
| `make model` | the protocol models, outside CI (`make model-faults` shows each fix's counterexample) |
| `make size-by-unit` | the cells and registers of each unit, from a synthesis with every module kept |
| `make clock-error`, `make clock-error-4lane` | the clock tree step's estimate of `clk` at the crossing against the extraction, step by step |
| `make NAME-1g` | any derivative target `NAME-4lane` for the 1.0 GHz grade, such as `final-1g`, `report-clocks-1g` or `endpoints-1g` (failing setup endpoints by unit) |
| `make macro-derates` | the SRAM derates from the kit's Liberty, compared with the committed fragment |
| `make report-macro-paths` | the released builds' SRAM paths under their own derates and the derived ones (`MACRO_PATHS_ROOT` names a checkout with built layouts) |

`make test` makes the updated kit views, then runs the frozen build's steps, the derivative's and the grade's in
three lists side by side, with the sign-off command at four workers in each list. The hand-off ECOs start from
routed databases, which CI does not build; their sign-off and own checks run in `make signoff`:

| step | build | what it checks |
| --- | --- | --- |
| `ci-function` | frozen (`LANES = 2`) | sign-off's lock, design, bench, coverage and mutants |
| `ci-flow` | frozen | the flow through placement, with its constraint, macro and supply checks and the floorplan and scan targets |
| `ci-equiv` | frozen | the equivalence proof of the placed netlist |
| `ci-early` | frozen | sign-off's early checks of the placed DEF |
| `check-floorplan-selftest` | frozen | the floorplan check refuses leg pins on the south edge |
| `ci-function-4lane` | derivative | sign-off's lock, design and bench at `LANES = 4` |
| `ci-flow-4lane` | derivative | the flow through placement on the updated kit, with the same checks against its own plan |
| `equiv-4lane` | derivative | the equivalence proof of its placed netlist |
| `ci-early-4lane` | derivative | sign-off's early checks of its placed DEF |
| `check-floorplan-4lane-selftest` | derivative | the floorplan check refuses a core one row short of the plan |
| `ci-function-1g` | grade | sign-off's lock, design and bench at 1.0 ns |
| `ci-flow-1g` | grade | the flow through placement, with the same checks against the derivative's plan |
| `equiv-1g` | grade | the equivalence proof of its placed netlist |
| `ci-early-1g` | grade | sign-off's early checks of its placed DEF, with the SRAM derates |
| `macro-derates`, `macro-derates-selftest` | grade | the derates match the installed kit; a Liberty without a hold arc is refused |

## Decisions

- `LANES = 2` for release 1.0. The first synthesis gave 72,231 cells at four lanes, 71,032 at three and 70,137 at
  two, and two lanes come nearest the estimate of 50,000 (runs/first_placement.rst). Strategies of three or four
  legs take two evaluation passes. The plan gives each unit's share of the 68,140 cells.
- The outline is 4:1, core 343.98 x 86.13 um (die 346.14 x 88.29 um), 319 rows. The frozen RTL synthesizes to
  15,327.8 um2 with its macros, 51.7% of the core at the floorplan; exactly 52% would take one row less.
- Hold repair runs at a 14 ps margin, the SRAM clocks hang one level higher on the tree and the chains are
  stitched again by clock leaf after the tree. This cut the hold buffers from 17,404 to 4,841 (runs/hold_repair.rst).
- The held-word bound of the leg port is 10 cycles, derived from the pipeline, and the RTL kept its registered
  issue stop (doc/design_review.rst, M3).
- The block meets hold at its inputs with a minimum input delay of 0 and no port driver, so that its views need
  no minimum arrival from the chip (runs/handoff_timing.rst).
- The derivative keeps the block's scripts and RTL. Its plan puts the 39.42 um of extra core width into the
  series-map channel and the leg gap, its grid doubles M7 and tightens M8, the placer aims its trial route at 90%,
  and the tree builder prices the clock trunks on M6 and M7, where they are routed (doc/plan.rst, Four-lane
  derivative).
- The 1.0 GHz grade keeps the derivative's RTL, plan, pins, macros and grid. A trial at 1,000 ps found no path
  that needed restructuring (runs/grade_layout.rst). Synthesis times it with late derates 5% over layout's,
  setup is repaired on the placement before the clock tree, the tree prices clock trunks at their extracted
  capacitance, and the placer swells crowded bins more steeply. The SRAM arcs take derates derived from the
  kit's flops (1.591 late, 0.668 early, 1.050 on hold checks, runs/macro_paths.rst), in place of 10%.
- The hand-off ECOs close the ECO build and the derivative under the same SRAM derates by in-place SLVT swaps
  alone (101 and 52 cells): an SLVT twin differs from its LVT cell only in the threshold implants, so no cell
  moved and no wire changed, and buffers and ECO routing were not needed (runs/handoff_eco.rst). The swap stage
  runs to +12 ps at SS on its own extraction and keeps hold at FF at or above +6 ps.

## RTL freeze

The RTL is frozen at commit a040819 (the grant-wait issue hold), and the outline, pins, macro placement and grid
with it. rtl/ has not changed since, apart from the derivative's own top module, which only sets `LANES = 4`. The
ECO changed no RTL and no frozen script, and the scripts that the derivative shares build the frozen layout byte
for byte as before.

## Open

- Release 1.2's record and release runs were made on two fresh clones, of commits 86baf89 and 025420b, not on
  one: on this machine the record took 4.9 hours of whole sign-offs and the release 3.5, more than one working
  session holds. The commits differ only in the sign-off's worker count and the records, and the layouts of both
  clones are byte for byte the same. The grade's record run GS2 was started by hand after `make signoff` was
  stopped, at eight workers. Release 1.3's were made on two fresh clones of one commit, 965b828, for the same
  reason: the record took 2.5 hours and the release 2.8, so the second clone was built while the first was,
  and its release run started when the record had ended.
- The grade's flow global route ends one M4 edge over the adjusted capacity (G6), on an M5 strap column in the
  read logic of the leg book's `nonempty` flags; detailed routing has no violation. Three placer settings and a
  synthesis margin were tried, and the best layout (G5) had none until the restitch fix moved two cells.
- The frozen build stands on the superseded kit and is not handed off. Under the derived SRAM derates it misses
  setup on the leg-book reads into lane 1's triple price by -29.5 ps on 10 endpoints (run MD1,
  runs/macro_paths.rst), an estimate; it keeps its release 1.0 sign-off under its own 10% derate. The released ECO
  and derivative builds missed by -34.8 and -10.1 ps and are superseded by their hand-off ECOs.
- The SRAMs have typical views only, so their paths, power and share of the drop are estimates in every build.
- CI is over its aim of 20 minutes: with the steps in one list it took 31 min 33 s on a clean clone of commit
  5cfc402 on an otherwise idle machine; with the frozen build's list beside the derivative's and grade's, 20 min
  26 s (16 of 16 both times). Commit 8c5d2e4 splits the derivative's and grade's list in two, three lists in all;
  on a clean clone of commit 61115ab on an idle machine CI then passed, 16 of 16, in 20 min 38 s, so the split
  gained nothing: the grade's list ended after about 18 minutes, and the frozen build's and the derivative's set
  the time, each with a function run (the frozen build's with its mutants) and a flow through placement at its
  fixed eight threads while the three lists share the cores.
- The instance count, 68,132 synthesized, stays 36% above the estimate of 50,000 at the nearest lane count; the
  plan shows where the estimate was short.
- Mutants 95, 99 and 100 of the default draw and 1 and 90 of the draw with seed 2 survive, and the derivative's
  draw leaves three. The plan argues why each changes nothing at the ports or registers within a bench run
  (section Surviving mutants). The test that kills the seed-2 mutant 104 rests on one collision in the bench's
  timing.
- In the derivative's record run DS4 the mutant draw caught 28 of 30, not 29: the proof that sets mutant 16 aside
  ran out of its CPU limit of 45 seconds on a slower machine (runs/release.rst, section Release 1.2, record runs).
  In the release run DS5 it proved in 28.3 seconds and the draw caught 29 of 30, so that verdict depends on the
  machine's speed. In release 1.3 the derivative ECO's draw set it aside by the command's rule in HS2 and HS5
  (29 of 30) and counted it a survivor in HR2 (28 of 30), on the same layout; the grade's counted it a survivor
  in GS3 and GR3 (28 of 30). The bar of 85% held in every run, and the score is not a recorded figure.
- One compare point of sign-off's RTL check, `u_eval_sum.passed`, rests on random cycles, not a proof.
- The DRC deck judges a fifth of the die's windows a draw: three draws on the frozen layout, three on the ECO's,
  five on the derivative's and five on the grade's, and two each on the hand-off ECOs' (runs/release.rst,
  section Release 1.3, release runs), all clean, which may overlap.
- Routed `clk` arrives before the tree builder's estimate at the crossing (12.0 ps at SS in the derivative, 25.2 ps
  in the frozen block), mostly because the estimate gives clock wires more capacitance per micron than
  extraction does (`make clock-error-4lane`, runs/derivative_layout.rst). The `axi_clk` balance is therefore off
  by that much after routing (13.8 ps at SS in the derivative), and 1.6 ps of the derivative's error is not
  traced. Pricing clock wire at its extracted capacitance would change the signed-off clock trees; the grade
  does so, and its crossing stays within 9.8 ps after routing.
- The derivative's routing margin is thin: the slot vectors' prefix networks still crowd the rows under the limit
  macro (95% of what fits at the tightest spot).
- Sign-off's extraction grounds a coupling piece under 0.1 fF on one of its two nets only, so a per-net comparison
  of its SPEFs across a change of rules shows nets above the rules' ratio (runs/eco.rst).
- The bench's own bounds (a 4,000-cycle drain, 200 and 40-cycle windows, the M2 bound with about 3 cycles of slack)
  are assumptions of the bench, not of the specification.
