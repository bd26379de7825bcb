# Leg matcher slice

The leg matcher is one of the 16 slices of an options exchange's complex-order matching engine. A slice holds up
to 256 resting multi-leg strategies over 64 option series and a copy of the best four price levels of each
series and side. Each leg update re-evaluates the strategies that use its series; a strategy whose implied price
meets its net limit is locked on all of its legs, walked level by level to size the fill, committed to every
replica of the leg book and reported. The block is one flat level, `leg_matcher`, closed on ASAP7 at 1,111 ps
with two leg lanes and 8 SRAM macros.

![Placed layout: the macro row along the north edge, logic in the south band](runs/leg_matcher_placed.png)

## Targets and results

Figures are from the whole sign-off run S2 (see runs/first_signoff.rst) and the project's own checks on the same
database, unless a row names another run.

| target | limit | measured |
| --- | --- | --- |
| core clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1,111 ps | +57.6 ps slack |
| hold at FF (and SS, TT), 8 ps uncertainty | 0 ps | +16.6 ps slack |
| AXI4-Lite clock `axi_clk`, edge-aligned half rate | 2,222 ps | timed with `clk`, in the slack above |
| scan shift mode at 100 MHz, setup at SS | 10 ns | +648 ps slack |
| port budgets (leg 450, strategy 500, fill 560, AXI 1,200 ps) | as stated | sign-off sdc and slack pass |
| SLVT share of instances | at most 32% | 2.39% |
| static IR drop per rail, 3 mW per SRAM | at most 3% | 1.79% (12.6 mV) at 43.8 mW |
| throughput, strategies that fit the lanes | at least 950 evaluations per 1,000 cycles | 970 |
| leg update to lock grant, no contention | at most 14 cycles | 14 (13 for strategies of one or two legs) |
| instances | about 50,000 (estimate) | 68,132 synthesized, 90,896 placed |
| ECO headroom: setup at SS, hold at FF, density | 40 ps, 10 ps, under 70% | 57.6 ps, 16.6 ps, 62.6% |
| kit update by ECO | signed off on the updated kit | not started |

The design is signed off on the kit as installed (SIGNOFF PASS in S2). It is not yet signed off as a whole: the
kit-update ECO and its sign-off are still to come. Open items are listed in signoff/pending when a run leaves
any, and the run records under runs/ say what each run left unchecked.

## Repository

| folder | contents |
| --- | --- |
| doc/ | the specification (plan.rst and interface.rst), the review table and the integration notes |
| rtl/ | the RTL, one module per file, with SRAM wrappers under rtl/sram/ and own SRAM models under rtl/models/ |
| tb/ | the self-checking testbench, its reference model and the four-state reset bench |
| model/ | two Murphi models of the lock, stale, queue and commit rules |
| constraints/ | the SDC of each mode (`func`, `shift`) and the flow's copy |
| flow/ | floorplan, macro, pin, grid, scan, clock-tree and routing scripts and the flow settings |
| scripts/ | own checks: floorplan and scan targets, SLVT share, scan shift, four-state reset |
| signoff/ | the sign-off configuration and the locked limits |
| tools/ | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
| runs/ | the table of runs, a record of each run that decided something, and the sign-off result |
| tests/cases/ | inputs written here for the checks' self-tests and the models' counterexamples |

## Building and testing

The project needs the machine's sign-off command (`signoff`, version 1.6d), the OpenROAD flow scripts with the
ASAP7 platform, and the four tools that tools/README.rst lists. `build/` is made afresh by every command.

| command | what it does |
| --- | --- |
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutants; the flow through placement with its constraint, macro and supply checks; the equivalence proof of the placed netlist; sign-off's early checks of the placed DEF; the floorplan check's self-test |
| `make` | synthesis to GDS and the hand-off views under build/leg_matcher/handoff/ |
| `make signoff` | the whole sign-off command, then the own checks (SLVT share, scan shift, four-state reset, clock report) and their self-tests |
| `make model` | the protocol models, outside CI (`make model-faults` shows each fix's counterexample) |

## Decisions

- `LANES = 2`. The first synthesis gave 72,231 cells at four lanes, 71,032 at three and 70,137 at two, and two
  lanes come nearest the estimate of 50,000 (runs/first_placement.rst). Strategies of three or four legs take two
  evaluation passes.
- The outline is 4:1, core 343.98 x 86.13 um (die 346.14 x 88.29 um), 319 rows. The frozen RTL synthesizes to
  15,327.8 um2 with its macros, 51.7% of the core at the floorplan; exactly 52% would take one row less.

## RTL freeze

The RTL is frozen at commit a040819 (the grant-wait issue hold), and the outline, pins, macro placement and grid
with it. rtl/ has not changed since. A later RTL change needs a reason from a report, a review or a failing test.

## Open

- The kit-update ECO and its sign-off are not written yet.
- Hold repair adds about 16,000 buffers at a 20 ps margin (runs/two_lanes.rst), which has not been traced to its
  paths.
- The SRAMs have typical views only, so their paths, power and drop are estimates.
- The instance count, 68,140 synthesized, stays 36% above the estimate of 50,000 at the nearest lane count.
- Mutants 3 (a stage index of the leg-bus stale check in `candidate_pipe`) and 104 (the quantity buffer's apply
  term in `strategy_book`) survive the bench and still need better tests.
- One compare point of sign-off's RTL check, `u_eval_sum.passed`, rests on random cycles, not a proof.
