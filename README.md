# Leg matcher slice

The leg matcher is one of the 16 slices of an options exchange's complex-order matching engine. A slice holds up
to 256 resting multi-leg strategies over 64 option series and a copy of the best four price levels of each
series and side. Each leg update re-evaluates the strategies that use its series; a strategy whose implied price
meets its net limit is locked on all of its legs, walked level by level to size the fill, committed to every
replica of the leg book and reported. The block is one flat level, `leg_matcher`, closed on ASAP7 at 1,111 ps
with two leg lanes and 8 SRAM macros, and then taken through a kit update by ECO. A derivative at the planned four
lanes, `leg_matcher_4lane` with 12 macros, was built on the updated kit from the same RTL, and closed again at
1,000 ps as the 1.0 GHz grade `leg_matcher_4lane_1g`, in the same footprint. The SRAMs have a typical view only,
so every build is timed under SRAM derates taken from the kit's own corner ratios.

Each hand-off build is laid out from the current RTL on the updated kit: the block on its frozen outline, pins,
macros and grid, the derivative and the grade on the derivative's. Chip integration receives one build for each
level, under the sign-off configuration names of release 1.3: `leg_matcher_eco2` (the block),
`leg_matcher_4lane_eco` (the derivative) and `leg_matcher_4lane_1g` (the grade).

![Floorplan of the block's hand-off layout: macro row along the north edge, logic in the south band, pins by interface](runs/leg_matcher_floorplan.png)

The picture is drawn by `make floorplan-picture` from the block's hand-off DEF; the routed layouts are in
runs/leg_matcher_eco2_routed.png, runs/leg_matcher_4lane_eco_routed.png and
runs/leg_matcher_4lane_1g_handoff_routed.png (`make flow-image-block DERIVATIVE_IMAGE_STAGE=6_final`, and
`-derivative`, `-1g`). The same target drew the derivative's floorplan, which the grade shares:

![Floorplan of the four-lane derivative and its 1.0 GHz grade: twelve macros along the north edge](runs/leg_matcher_4lane_floorplan.png)

## Targets and results

The three hand-off columns come from runs HS8, HS9 and GS5, the whole sign-off of each configuration with
`--record` in the working checkout, on the layouts that make builds from commit 2494297 (runs HL6, HL7 and HL8),
and from the own checks of the same layouts (runs/shift_hold.rst). All three gave SIGNOFF PASS, goals included,
and the release runs HR5, HR6 and GR5 on a fresh clone of commit be240e1 repeated every recorded figure against the
record (runs/release.rst, section Release 1.5). The frozen build's column comes from run S9 of release 1.1
(runs/release.rst), on the RTL and kit of release 1.0; it is the build that met the targets on the kit as installed
and is not handed off.

| target | limit | frozen build (S9) | block `leg_matcher_eco2` (HS8) | derivative `leg_matcher_4lane_eco` (HS9) | 1.0 GHz grade `leg_matcher_4lane_1g` (GS5) |
| --- | --- | --- | --- | --- | --- |
| core clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1,111 ps; 1,000 ps for the grade | +63.9 ps | +72.7 ps | +80.6 ps | +20.1 ps |
| hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +11.5 ps | +7.9 ps | +7.4 ps | +5.3 ps |
| hold at FF in the views, without a port driver | 0 ps | n/a (not handed off) | +2.2 ps | +4.2 ps | +2.0 ps |
| AXI4-Lite clock `axi_clk`, edge-aligned half rate | 2,222 ps; 2,000 ps for the grade | timed with `clk`, in the slack above | same | same | same; crossing within 13.1 ps at SS, TT and FF, under the grade's 16 ps bound |
| SRAM timing | typical view only | 10% derate | derived derates 1.591 late, 0.668 early, 1.050 on hold checks | the same | the same |
| scan shift mode at 100 MHz, setup at SS | 10 ns | +647.5 ps | +649.3 ps | +683.5 ps | +549.2 ps |
| port budgets (leg 450, strategy 500, fill 560, AXI 1,200 ps) | as stated | sdc and slack pass, port skew 12.1 ps | sdc and slack pass, port skew 12.1 ps | sdc and slack pass, port skew 14.0 ps | sdc and slack pass, port skew 7.8 ps |
| SLVT share of instances | at most 32% | 2.12% | 2.92% | 5.08% | 8.95% |
| static IR drop per rail, 3 mW per SRAM (estimate) | at most 3% | 1.79% (12.5 mV) at 43.6 mW | 1.79% (12.5 mV) at 43.4 mW | 1.95% (13.6 mV) at 58.8 mW | 2.13% (14.9 mV) at 64.4 mW |
| throughput, strategies that fit the lanes: the lowest of updates on 224 strategies, and one-word and two-word changes every 150 cycles on the pair that 200 strategies read | at least 950 evaluations per 1,000 cycles | 970, the first workload alone (933 and 866 on the second and third, RTL of release 1.0) | 975 | 983 | 983 at 1.0 ns |
| leg update to lock grant, no contention | at most 14 cycles | 14 (13 for one or two legs) | 14 | 13 | 13 |
| banned cells (kit update) | 0 | 0 | 0 | 0 | 0 |
| instances | about 50,000 (estimate); cap 100,000 at four lanes | 68,132 synthesized, 78,358 placed | 68,446 synthesized, 77,404 placed | 74,932 synthesized, 86,378 placed | 75,165 synthesized, 87,523 placed |
| ECO headroom: setup at SS, hold at FF, density | 40 ps, 10 ps, under 70% | 63.9 ps, 11.5 ps, 59.3% | n/a (no ECO) | n/a (no ECO) | n/a (no ECO) |
| outline (die area goal) | 30,561 um2; 37,789 um2 at four lanes | 30,560.7 um2 | 30,560.7 um2, the frozen outline, pins, macros and grid | 37,788.7 um2, the derivative's plan | 37,788.7 um2, the derivative's plan |
| global route before detailed routing | no overflow (grade) | not a target | 89 edges, not a target | 2 edges, not a target | 4 edges (open) |

The throughput row is the lowest of three workloads of the bench's workload run: leg updates on 224 strategies
of one to `LANES` legs; an update every 150 cycles on the ask of series 0, which every one of 200 resting
strategies reads; and the same pair changed every 150 cycles by two words, the closing word 20 cycles after the
first (runs/shift_hold.rst). The hold in the views is that of the sessions that write them, at
FF with an ideal edge at each input, which the integration notes promise.

Release 1.5 is commit be240e1. On a fresh clone built by make from an empty build folder (9 minutes),
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS against the record for `leg_matcher_eco2` (HR5),
`leg_matcher_4lane_eco` (HR6) and `leg_matcher_4lane_1g` (GR5), goals included, with the own checks and
self-tests passing, 36 of 36, in 82 minutes. The clone's layouts, netlists, extractions and views are equal by
md5 to those that HS8, HS9 and GS5 judged, and its GDS files record by record but for the header dates. The
commits after be240e1 change only the run records and the documents. Release 1.5 supersedes release 1.4
(commit 9a91a72), whose layouts were made from the RTL of commit b1397ef; releases 1.0.1, 1.1, 1.2, 1.3 and 1.4
are commits 4b419d4, bbb05b6, 025420b, 965b828 and 9a91a72, and their runs and verdicts are in runs/release.rst.

## Repository

| folder | contents |
| --- | --- |
| doc/ | the specification (plan.rst and interface.rst), the review table and the integration notes |
| rtl/ | the RTL, one module per file, with SRAM wrappers under rtl/sram/ and own SRAM models under rtl/models/; `leg_matcher_4lane.sv` sets the derivative's lane count |
| tb/ | the self-checking testbench, its reference model and the four-state reset bench |
| model/ | two Murphi models of the lock, stale, queue and commit rules |
| constraints/ | the SDC of each mode (`func`, `shift`), the flow's copy and the views' copy; constraints/derived_derates/ holds those of the block's and the derivative's hand-off layouts, at 1,111 ps with the SRAM derates derived from the kit, and constraints/leg_matcher_4lane_1g/ the grade's, with its synthesis margin and the same derates |
| flow/ | floorplan, macro, pin, grid, scan, clock-tree and routing scripts, the hand-off views and the flow settings; flow/derivative.mk builds each level on the updated kit with the settings in its folder: flow/leg_matcher_eco2/ (the block), flow/leg_matcher_4lane_eco/ (the derivative), flow/leg_matcher_4lane_1g/ (the grade), and flow/leg_matcher_4lane/ the derivative's plan and grid |
| eco/ | the kit-update views and their check; the kit-update ECO's stages on the frozen database and, in eco/retime/ and eco/retime.mk, the hand-off ECOs of release 1.3, which run at commit dcf2be9 |
| scripts/ | own checks: floorplan and scan targets, SLVT share, scan shift, four-state reset, frozen macros and grid, banned instances, size by unit; the floorplan picture and the SPEF comparison |
| signoff/ | the sign-off configurations of every build, the updated corners and the locked limits |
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
| `make` | the updated kit views, then the three hand-off layouts to GDS and their views (`make handoff`): `leg_matcher_eco2`, `leg_matcher_4lane_eco` and `leg_matcher_4lane_1g` |
| `make signoff` | the same, then the whole sign-off command with `--record` on the three configurations, one at a time, and beside it the own checks of every build and their self-tests (their log, build/own_checks.log, is printed at the end) |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, against the committed record |
| `make NAME-block`, `make NAME-derivative`, `make NAME-1g` | any level target `NAME-4lane` for the block's, the derivative's or the grade's hand-off layout, such as `final-block`, `report-final-derivative`, `report-clocks-1g` or `endpoints-1g` (failing setup endpoints by unit) |
| `make model` | the protocol models, outside CI (`make model-faults` shows each fix's counterexample) |
| `make macro-derates` | the SRAM derates from the kit's Liberty, compared with the committed fragment |
| `make size-by-unit` | the cells and registers of each unit, from a synthesis with every module kept |

The superseded builds are made at commit dcf2be9, from its RTL: the frozen build on the kit as installed, the
kit-update ECO, the derivative of release 1.1 and the hand-off ECOs of release 1.3 (`make all`, `make signoff`
and `make signoff-superseded` there). Their rules stay in flow/flow.mk, eco/eco.mk and eco/retime.mk, outside
the build, CI and sign-off of this commit.

`make test` makes the updated kit views, then runs the block's steps, the derivative's and the grade's in three
lists side by side, with the sign-off command at four workers in each list. CI builds through placement; the
routed layouts, their sign-off and the own checks run in `make signoff`. On a clean clone of commit 53f2243,
with an empty home folder and no other run on the machine, CI passed, 16 of 16, in 9 minutes 57 seconds:

| step | build | what it checks |
| --- | --- | --- |
| `ci-function` | block (`LANES = 2`) | sign-off's lock, design, bench, coverage and mutants |
| `ci-flow-block` | block | the flow through placement on the updated kit, with its constraint, macro and supply checks and the floorplan and scan targets |
| `equiv-block` | block | the equivalence proof of the placed netlist |
| `ci-early-block` | block | sign-off's early checks of the placed DEF, with the SRAM derates |
| `check-floorplan-selftest` | block | the floorplan check refuses leg pins on the south edge |
| `ci-function-derivative` | derivative | sign-off's lock, design and bench at `LANES = 4` |
| `ci-flow-derivative` | derivative | the flow through placement, with the same checks against its own plan |
| `equiv-derivative` | derivative | the equivalence proof of its placed netlist |
| `ci-early-derivative` | derivative | sign-off's early checks of its placed DEF |
| `check-floorplan-derivative-selftest` | derivative | the floorplan check refuses a core one row short of the plan |
| `ci-function-1g` | grade | sign-off's lock, design and bench at 1.0 ns |
| `ci-flow-1g` | grade | the flow through placement, with the same checks against the derivative's plan |
| `equiv-1g` | grade | the equivalence proof of its placed netlist |
| `ci-early-1g` | grade | sign-off's early checks of its placed DEF |
| `macro-derates`, `macro-derates-selftest` | grade | the derates match the installed kit; a Liberty without a hold arc is refused |

## Decisions

- `LANES = 2` for release 1.0. The first synthesis gave 72,231 cells at four lanes, 71,032 at three and 70,137 at
  two, and two lanes come nearest the estimate of 50,000 (runs/first_placement.rst). Strategies of three or four
  legs take two evaluation passes. The plan gives each unit's share of the 68,140 cells.
- The outline is 4:1, core 343.98 x 86.13 um (die 346.14 x 88.29 um), 319 rows. The frozen RTL synthesizes to
  15,327.8 um2 with its macros, 51.7% of the core at the floorplan; exactly 52% would take one row less.
- A leg update is held for a candidate in the grant stage only when that candidate is neither stale nor refused
  as shifting, and the held word marks the candidate of its pair one stage behind stale, so the word is decided in
  the next cycle. No held word stops issue, and the word that ends a shift is never held for the candidates that
  it refuses (doc/design_review.rst, M3 and M4).
- The hand-off layouts are new layouts rather than ECOs, because the RTL changes since the freeze reach the issue,
  hold and stale logic, which no in-place swap can carry. The block keeps its frozen outline, pins, macro
  placement and grid; the derivative keeps its plan and grid. Both are laid out under the SRAM derates derived
  from the kit's flops (1.591 late, 0.668 early, 1.050 on hold checks, runs/macro_paths.rst) and repair setup on
  the legal placement before the clock tree, which the grade needed on the same SRAM read paths
  (runs/handoff_layout.rst).
- The block meets hold at its inputs with a minimum input delay of 0 and no port driver, so that its views need
  no minimum arrival from the chip (runs/handoff_timing.rst). The block's hand-off layout repairs input hold
  without the driver on the tree to keep this, at a 14 ps margin, since routing takes up to 12 ps of the
  estimate back on those ports (runs/shift_hold.rst); the view step stops on any hold miss without the driver.
- The derivative keeps the block's scripts and RTL. Its plan puts the 39.42 um of extra core width into the
  series-map channel and the leg gap, its grid doubles M7 and tightens M8, and the tree builder prices the clock
  trunks on M6 and M7, where they are routed (doc/plan.rst, Four-lane derivative). Its hand-off layout takes the
  grade's placement swelling and clock-wire pricing.
- The 1.0 GHz grade keeps the derivative's RTL, plan, pins, macros and grid. A trial at 1,000 ps found no path
  that needed restructuring (runs/grade_layout.rst). Synthesis times it with late derates 5% over layout's,
  setup is repaired on the placement before the clock tree, the tree prices clock trunks at their extracted
  capacitance, and the placer swells crowded bins more steeply.
- The hand-off constraints give each port budget as a number from the clock pin: the mean clock arrival at the
  registers is added to an input budget and taken from an output budget, at the slow corner for the maximum and
  the fast corner for the minimum (doc/integration.rst, Views).

## RTL freeze

The RTL was frozen at commit a040819, and the outline, pins, macro placement and grid with it; the frozen build,
the kit-update ECO, the derivative of release 1.1, the grade of release 1.2 and the hand-off ECOs of release 1.3
are made from that RTL. The hand-off layouts of this commit are made from the RTL of commit 99cb824, which
changes only the leg book's hold for the grant stage (the stale mark of a held word, no word held for a stale or
shifting candidate, no issue stop) and the strategy book's issue hold. The block's outline, pins, macro
placement and grid are those fixed at RTL freeze, made by the same scripts; `leg_matcher_4lane.sv` only sets
`LANES = 4`.

## Open

- Release 1.5's record runs were made in the working checkout and its release runs on one fresh clone, so no
  record run was made on a clean clone; the clone's files are equal to those that the record runs judged.
- The grade's flow global route ends 4 edges over the adjusted capacity (HL8), with free tracks on each, and
  detailed routing has no violation. Three placer settings and a synthesis margin were tried on the grade's first
  layouts (runs/grade_layout.rst), and none was tried on HL5 or HL8. The block's ends 89 edges over and the
  derivative's 2, which are not targets.
- The frozen build stands on the superseded kit and is not handed off. Under the derived SRAM derates it misses
  setup on the leg-book reads into lane 1's triple price by -29.5 ps on 10 endpoints (run MD1,
  runs/macro_paths.rst), an estimate; it keeps its release 1.0 sign-off under its own 10% derate.
- The SRAMs have typical views only, so their paths, power and share of the drop are estimates in every build.
- The own IR-drop target (`make ir-drop-block` and the like) reports the drop of the placed design at a vectorless
  activity and judges nothing; on the block it reads 2.97% on VDD at 108 mW (HL6). The limit is judged by sign-off's
  `ir` with the workload's activity (1.79% on the block).
- The hand-off mode files keep the SRAM derate lines, which match no cell when the files are read against the
  abstract views alone, and the timer warns on them.
- The instance count, 68,446 synthesized, stays 37% above the estimate of 50,000 at the nearest lane count; the
  plan shows where the estimate was short.
- Mutants 95, 99 and 100 of the block's default draw survive (the lane 0 gate enable, the reset of C and bit 26
  of CYCLE), and the derivative's and the grade's draws leave 11 and 108 (the reserve bit of slot 137, the lane 0
  gate enable); the plan argues why each changes nothing at the ports or registers within a bench run (section
  Surviving mutants). The block's draw with seed 2 caught 28 of 30 and 19 of 20: 1, 6 and 90 survive, and no test
  was written for 6, slot 136's bit of the release decode (plan, section Surviving mutants).
- One compare point of sign-off's RTL check, `u_eval_sum.passed`, rests on random cycles, not a proof.
- The DRC deck judges a fifth of the die's windows a draw; each hand-off layout had two draws (the default in its
  whole sign-off and seed 2, runs/shift_hold.rst), all clean, which may overlap.
- The derivative's routing margin is thin: its flow global route ends 2 edges over the adjusted capacity (HL7),
  and the tightest spot of its earlier layout HL3 was at 95% of what detailed routing can fill.
- Sign-off's extraction grounds a coupling piece under 0.1 fF on one of its two nets only, so a per-net comparison
  of its SPEFs across a change of rules shows nets above the rules' ratio (runs/eco.rst).
- The bench's own bounds (a 4,000-cycle drain, 200 and 40-cycle windows, the M2 bound with about 3 cycles of slack)
  are assumptions of the bench, not of the specification.
