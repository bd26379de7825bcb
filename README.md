# Leg matcher slice

The leg matcher is one of the 16 slices of an options exchange's complex-order matching engine. A slice holds up
to 256 resting multi-leg strategies over 64 option series and a copy of the best four price levels of each
series and side. Each leg update re-evaluates the strategies that use its series; a strategy whose implied price
meets its net limit is locked on all of its legs, walked level by level to size the fill, committed to every
replica of the leg book and reported. The block is one flat level, `leg_matcher`, closed on ASAP7 at 1,111 ps
with two leg lanes and 8 SRAM macros, and then taken through a kit update by ECO. Chip integration receives the
ECO build.

![ECO build: the macro row along the north edge, logic in the south band](runs/leg_matcher_eco.png)

## Targets and results

The frozen build is the layout that make builds from the frozen RTL on the kit as installed. The ECO build is
that layout after the kit update (banned cells, wire capacitance +12% on M1 to M5 and +6% on M6 and M7), on the
updated views. Both columns come from a fresh clone of commit 51b9ccc built by make from an empty build folder:
the whole sign-off runs S5 (frozen) and E1 (ECO) with `--record`, and the own checks of `make signoff` on the
same databases (runs/release.rst). The release runs S6 and E2 gave the same figures.

| target | limit | frozen build (S5) | ECO build (E1) |
| --- | --- | --- | --- |
| core clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1,111 ps | +63.9 ps | +59.4 ps |
| hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +11.5 ps | +13.6 ps |
| AXI4-Lite clock `axi_clk`, edge-aligned half rate | 2,222 ps | timed with `clk`, in the slack above | same |
| scan shift mode at 100 MHz, setup at SS | 10 ns | +647.5 ps | +646.1 ps |
| port budgets (leg 450, strategy 500, fill 560, AXI 1,200 ps) | as stated | sdc and slack pass, port skew 12.1 ps | sdc and slack pass, port skew 12.9 ps |
| SLVT share of instances | at most 32% | 2.12% | 2.12% |
| static IR drop per rail, 3 mW per SRAM (estimate, see below) | at most 3% | 1.79% (12.5 mV) at 43.6 mW | 1.79% (12.5 mV) at 43.8 mW |
| throughput, strategies that fit the lanes | at least 950 evaluations per 1,000 cycles | 970 | same RTL and bench |
| leg update to lock grant, no contention | at most 14 cycles | 14 (13 for one or two legs) | same RTL and bench |
| banned cells (kit update) | 0 | 0 | 0 |
| instances | about 50,000 (estimate) | 68,140 synthesized, 78,358 placed | 78,374 placed |
| ECO headroom: setup at SS, hold at FF, density | 40 ps, 10 ps, under 70% | 63.9 ps, 11.5 ps, 59.3% | n/a |
| outline (die area goal) | at most 30,561 um2 | 30,560.7 um2 | 30,560.7 um2, outline, pins, macros and grid as frozen |

Both builds are signed off. Release 1.0 is commit 11ec825: on a fresh clone built by make from an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for the frozen build (run S6) and for the ECO
build on the updated kit (run E2), with nothing pending, and every own check passed (runs/release.rst). The ECO
found no banned cell in the frozen layout and added 16 hold buffers (runs/eco.rst). What stays open is listed
below, none of it a missed target.

## Repository

| folder | contents |
| --- | --- |
| doc/ | the specification (plan.rst and interface.rst), the review table and the integration notes |
| rtl/ | the RTL, one module per file, with SRAM wrappers under rtl/sram/ and own SRAM models under rtl/models/ |
| tb/ | the self-checking testbench, its reference model and the four-state reset bench |
| model/ | two Murphi models of the lock, stale, queue and commit rules |
| constraints/ | the SDC of each mode (`func`, `shift`) and the flow's copy |
| flow/ | floorplan, macro, pin, grid, scan, clock-tree and routing scripts, the hand-off views and the flow settings |
| eco/ | the kit-update views, their check, and the ECO's stages on the frozen database |
| scripts/ | own checks: floorplan and scan targets, SLVT share, scan shift, four-state reset, frozen macros and grid, banned instances, size by unit |
| signoff/ | the sign-off configurations of the frozen and ECO builds, the updated corners and the locked limits |
| tools/ | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| runs/ | the table of runs, a record of each run that decided something, the recorded sign-off figures and the layout pictures |
| tests/cases/ | inputs written here for the checks' self-tests and the models' counterexamples |

## Building and testing

The project needs the machine's sign-off command (`signoff`, version 1.6d), the OpenROAD flow scripts with the
ASAP7 platform, and the four tools that tools/README.rst lists. Only the sign-off command's SIGNOFF PASS counts
as signed off. `build/` is made afresh by every command, and each stage reruns when the content of its inputs
changes.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants; the flow through placement with its constraint, macro and supply checks; the equivalence proof of the placed netlist; sign-off's early checks of the placed DEF; the floorplan check's self-test |
| `make` | synthesis to the frozen GDS, the updated kit views, the ECO and its hand-off views under build/leg_matcher/eco/handoff/ |
| `make signoff` | both builds, the whole sign-off command on each with `--record`, then the own checks of both and their self-tests |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, against the committed record |
| `make model` | the protocol models, outside CI (`make model-faults` shows each fix's counterexample) |
| `make size-by-unit` | the cells and registers of each unit, from a synthesis with every module kept |

## Decisions

- `LANES = 2`. The first synthesis gave 72,231 cells at four lanes, 71,032 at three and 70,137 at two, and two
  lanes come nearest the estimate of 50,000 (runs/first_placement.rst). Strategies of three or four legs take two
  evaluation passes. The plan gives each unit's share of the 68,140 cells.
- The outline is 4:1, core 343.98 x 86.13 um (die 346.14 x 88.29 um), 319 rows. The frozen RTL synthesizes to
  15,327.8 um2 with its macros, 51.7% of the core at the floorplan; exactly 52% would take one row less.
- Hold repair runs at a 14 ps margin, the SRAM clocks hang one level higher on the tree and the chains are
  stitched again by clock leaf after the tree. This cut the hold buffers from 17,404 to 4,841 (runs/hold_repair.rst).
- The held-word bound of the leg port is 10 cycles, derived from the pipeline, and the RTL kept its registered
  issue stop (doc/design_review.rst, M3).

## RTL freeze

The RTL is frozen at commit a040819 (the grant-wait issue hold), and the outline, pins, macro placement and grid
with it. rtl/ has not changed since. The ECO changed no RTL and no frozen script.

## Open

- The SRAMs have typical views only, so their paths, power and share of the drop are estimates in both builds.
- The instance count, 68,140 synthesized, stays 36% above the estimate of 50,000 at the nearest lane count; the
  plan shows where the estimate was short.
- Mutants 95, 99 and 100 of the default draw and 1 and 90 of the draw with seed 2 survive. The plan argues why
  each changes nothing at the ports or registers within a bench run (section Surviving mutants). The test that
  kills the seed-2 mutant 104 rests on one collision in the bench's timing.
- One compare point of sign-off's RTL check, `u_eval_sum.passed`, rests on random cycles, not a proof.
- The DRC deck judged three draws of 63 of the 315 windows on the frozen layout and one on the ECO's.
- The `axi_clk` tree drifts against `clk` at the crossing after routing (31.0 ps at SS on the ECO build), which
  has not been traced; sign-off's timing of the crossing passes.
- The bench's own bounds (a 4,000-cycle drain, 200 and 40-cycle windows, the M2 bound with about 3 cycles of slack)
  are assumptions of the bench, not of the specification.
