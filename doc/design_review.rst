Leg matcher design review
=========================

The plan went through two independent reviews against the requirements, each working concrete cases through it. The
table keeps every finding that was shown with a failing case, its severity, the fix that went into the
specification, and the run that covers it. Findings R1 to R9 and S1 to S6 come from the first review and C1 to C6
from the second. Findings M1 to M3 come from the protocol models, which were checked against the fixed plan, and M4
and M5 from the bench's workload run with updates on a pair that every candidate reads and with the issue holds
counted; M4 covers changes of one word and of two. Findings D1 to D3 come from a review of the four-lane derivative against its budgets, and the rows after
them from the derivative's own runs. Findings G1 to G5 come from a review of the 1.0 GHz grade against its budgets,
limits and mode changes, and G6 from the grade's own runs. Findings T1 to T6 come from a review of the macro-timing
ECO of the hand-off builds against its frozen tables, margins, modes and run time.
A model run named here is a run of ``make model`` or, with the fix turned off, of ``make model-faults``.

Severity is critical for a wrong fill or a hang, serious for a lost function, a missed goal or budget, or a lost
transfer, and minor otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Series 7 ask level 0 holds (100, 10). Candidate S reads it in cycle 7. An update (100, 2) on the same level
       is decoded in cycle 11, after the stale window, and S fills 10 and writes (100, 0) over it. An update that
       adds a better level after S looked up level 1 was also missed, because stale marking compared levels.
     - critical
     - A candidate is stale after any applied update on one of its pairs, at any level, from its lookup up to
       and including its grant. ``leg_rx`` holds updates on locked pairs and on the pairs of the candidate in the
       grant stage.
     - bench run ``test=lock_races`` (an update at each offset from four cycles before to one after the grant),
       model runs ``messages``, ``pipeline``, ``messages_no_R1`` and ``pipeline_no_R1``
   * - R2
     - Legs +1 (quantity 10) and +3 (quantity 14). Step 1 fills 4 and leaves 6 and 2. Step 2 has size
       floor(2/3) = 0, no stop condition holds, and the walker loops with its locks held. Two legs on one series
       and side used one lock bit and both took the same 10 lots.
     - critical
     - Step size is the smallest floor(q / \|r\|), capped by the remaining quantity. A leg whose leftover is
       below \|r\| moves to its next level. A zero-size step only moves legs, so a walk ends within 13 steps.
       Entry rejects two legs on one series and side.
     - bench run ``test=walk_cases``
   * - R3
     - A marketable spread entered while its series are quiet rests uncrossed until the next update on one of
       them.
     - serious
     - Entry sets its own pending bit after its series-map writes and its slot-valid bit.
     - bench run ``test=walk_cases`` (a marketable entry with no update, and an update 0 to 12 cycles after an
       entry)
   * - R4
     - We fill 6 of 10 and write 4. The north book has not yet applied our fill and sends (100, 13), which we
       write, so 6 lots are sold twice.
     - serious
     - Each update carries the count of our commits on its pair that it reflects. We drop an update whose count
       differs from ours. Reports carry each leg's count.
     - bench run ``test=walk_cases``
   * - R5
     - Two-leg spreads, 8 per series, one update every 9 cycles. Each write displaced a read, giving 889
       evaluations per 1,000 cycles against 950. An update every cycle displaced every mixed-side evaluation and
       the walker's reads for as long as it lasted.
     - serious
     - A four-entry write queue per lane and side, written when the lane reads the other side, with forwarding
       to the lane's reads. A full queue forces its write and drops ``leg_ready``. A displaced read is issued
       again with a reserved cycle. The limit macro's write goes through a one-entry buffer. Legs are placed on
       lanes from a rotating base, so that no lane keeps reading one side.
     - bench runs ``test=workload`` (``evals_per_kcycle``) and ``test=lock_races`` (200 back-to-back updates,
       mixed-side strategies, a walk in progress)
   * - R6
     - A cancel decided in the grant cycle saw the slot idle, was acknowledged, and the strategy then filled. On
       a full book a cancel and a new entry reused slot 17 while an old candidate of slot 17 was in flight, and
       its walk wrote into the new order's row and reported under the new order ID.
     - critical
     - Entry, cancel and remaining-quantity writes make the slot's candidates stale from their pick to their
       grant. A busy slot's cancel waits for the walk and its answer follows the last report. A slot is reused
       only when idle and its map clears have landed.
     - bench run ``test=slot_races``, model run ``pipeline``
   * - R7
     - The core synchronizer took two edges, so ``strat_ready`` was still high at the edge that cleared
       ``strat_rx`` and an entry was lost. The AXI side learned of a core reset two ``axi_clk`` edges late and
       passed a write to a ``csr`` in reset. Flops behind a functional clock gate kept their power-up values.
     - serious
     - Readies are cleared from an earlier synchronizer stage than the logic. ``axi_regs`` learns of a core reset
       at least one ``axi_clk`` period before ``csr`` is cleared. Reset forces every clock-gate enable. The
       ``axi_clk`` phase comes from a flop on ``axi_clk``.
     - bench runs ``test=reset_core`` and ``test=reset_axi``, the four-state reset simulation of the RTL and the
       final netlist (``make check-reset``)
   * - R8
     - The entry word's fields took 130 bits. Ratio -16 gives a division by 16 of a 4-bit magnitude. Negating a
       sell limit of -2^31 overflows.
     - serious
     - Ratio 0 marks an unused leg, so the word needs 127 bits. Entry rejects ratio -16 and limit -2^31.
     - bench run ``test=slot_races`` (each rejected value on a full and an empty book)
   * - R9
     - The power budget added 3 mW to each macro on top of its 2.55 mW from Liberty, counting 5.6 mW a macro.
       The grid had no strap layer between M6 and M8, which both run east-west.
     - serious
     - The limits add 0.5 mW a macro, so each counts 3 mW. M7 straps join M6 to M8, and sign-off feeds the grid
       from strap points under each bump pad. The slice keeps the whole 3% of drop, because it is one level and
       the drop is measured from the bumps.
     - sign-off power and IR drop checks of runs S1 and S2 (*Runs*), 1.79% on the 1.8 um straps
   * - S1
     - The report's stamp of the triggering update had no storage in the pipeline.
     - minor
     - The report carries only the grant stamp. The testbench measures latency from its own record of the
       handshake.
     - bench run ``test=workload`` (``grant_latency_cycles``)
   * - S2
     - A grant into a full walker queue had nowhere to go.
     - minor
     - A full walker queue is a refusal cause.
     - bench run ``test=backpressure`` (six grants while reports stall)
   * - S3
     - The kit's models of the 256-word macros OR a write into the stored word, and the 64x256 has no model.
     - minor
     - The wrappers come with our own models, in which a write replaces the word.
     - bench run ``test=walk_cases`` (a rewrite with a smaller word), sign-off macro check of the models' pins
   * - S4
     - The limits' planned size is twice the estimate, so their bar of 1.5 times does not track the estimate.
     - minor
     - None in the limits. Our own cell count at each synthesis tracks the estimate of 50,000.
     - the first synthesis, 70,137 cells at ``LANES = 2`` (*Leg matcher plan*, section Lanes)
   * - S5
     - An update held for a locked leg blocks the updates behind it for the length of the walk.
     - minor
     - None. It keeps the port in order and is stated in the specification.
     - bench run ``test=lock_races`` (updates held on a walking pair)
   * - S6
     - That a flat layout takes minutes rests on the router's documentation only.
     - minor
     - None. The first placement measures it.
     - run R7, synthesis to GDS of the two-lane design in about three minutes (*Runs*)
   * - C1
     - During a walk the north book sends an update with the old count. It is held, then dropped. The north book
       later applies our fill but sends nothing more, so the side keeps a stale copy for good.
     - serious
     - After applying one of our fills the north book resends all four levels of the pair with the new count.
     - bench run ``test=walk_cases``
   * - C2
     - A core reset alone sets our counts to 0 while the north book's stay where they were. Every later update
       on a side we traded is dropped for good.
     - serious
     - The slice drops every leg word until a sync word. After our core reset the north book applies our old
       reports, zeroes its counts, sends a sync word and then the whole book.
     - bench run ``test=reset_core``, model run ``messages``
   * - C3
     - Strategies refused on a locked side are issued again every cycle and read the limit macro each time, so
       the one-entry buffer is never written and the walk holding the lock never ends.
     - critical
     - When the buffer is full and another write waits, issue picks nothing until the buffer is written.
     - bench run ``test=lock_races`` (ten strategies spinning on a locked pair during two walks), model runs
       ``pipeline_spin`` and ``pipeline_spin_no_C3``
   * - C4
     - A change of several levels arrives as one word per level. Between the words the same lots stand on two
       levels, and a walk across both takes them twice.
     - critical
     - Each word carries a last bit. The pair's shift flag is set until the last word is applied, and candidates
       on a shifting pair are refused.
     - bench run ``test=lock_races`` (a shift with a pause between its words), model runs ``messages``,
       ``pipeline``, ``messages_no_C4`` and ``pipeline_no_C4``
   * - C5
     - Strategies A and B share a leg. B looks up the level before A's last commit, A releases before B's grant,
       and B fills lots that A took.
     - critical
     - A walker commit on a pair makes stale every candidate on that pair from its lookup to its grant.
     - bench run ``test=lock_races``, model runs ``messages_wide``, ``pipeline``, ``messages_wide_no_C5`` and
       ``pipeline_no_C5``
   * - C6
     - With 16 commits on a pair outstanding before the north book reflects them, an old update's count equals
       ours again modulo 16 and overwrites a commit.
     - critical
     - Counts are 8 bits. The slice tracks R, the newest count seen, and refuses a candidate whose pair has
       (C - R) mod 256 > 242, so a walk of 13 commits cannot wrap.
     - bench run ``test=headroom`` (250 one-lot strategies while the north book holds its resends), model runs
       ``messages`` and ``messages_no_C6``
   * - M1
     - A FILL report has left the slice but is still in the gateway when the slice's core reset comes. The north
       book zeroes its counts, sends the sync word and then applies the old report, so its count for that pair
       stays one ahead of ours. Every later update on the pair is dropped, and headroom refuses every candidate
       on it.
     - serious
     - The north book applies every report sent before the reset, those in the gateway included, before it
       zeroes its counts.
     - model runs ``messages`` and ``messages_no_GATEWAY_DRAIN``, bench run ``test=reset_core`` (a core reset
       while a FILL report waits in the gateway)
   * - M2
     - A walk's commit write waits in a lane queue that is not full, while strategies refused on the locked pair
       keep that lane reading the same side in every cycle. The write never lands, so the walk never releases,
       and the refused strategies keep spinning.
     - critical
     - A queue head that has waited 8 cycles is forced like a full queue, unless the read is reserved.
     - model runs ``pipeline_spin`` and ``pipeline_spin_no_LAND``, bench run ``test=lock_races`` (a commit
       write alone in its queue while ten refused strategies read its side)
   * - M3
     - Eleven or more one-pass strategies on one pair are refused and reissued. A refused strategy is picked
       again 11 cycles after its pick, so one of them is in the grant stage in every cycle, and ``leg_rx`` holds
       an update on that pair for good. After a word with last = 0 the strategies are refused as shifting, and
       the word that would end the shift is the one held.
     - critical
     - A candidate in the grant stage that is stale or refused as shifting holds no word, since no word can
       change its outcome, so the word that ends a shift is decided as if the grant stage were empty. A word held
       for a candidate in the grant stage that is neither, on an unlocked pair, marks the candidate of its pair
       one stage behind stale, as an applied word's decode would a cycle later, so the word is decided in the
       next cycle and issue goes on. Grant-stage holds alone hold a word at most 1 cycle, within the bound of 10.
     - model runs ``pipeline_spin`` and ``pipeline_spin_no_RX`` (the shift case), bench run ``test=lock_races``
       (a two-word change under ten, eleven and twelve refused one-pass strategies, twelve of two legs, six of
       three, twelve of four, and eleven of one with three of four, the closing word held 0 cycles in each),
       bench run ``test=workload`` (two-word changes on the pair that every candidate reads)
   * - M4
     - 200 resting strategies whose legs all read the ask of series 0, with an update on that ask every 150
       cycles. Each update was held for the candidate in the grant stage, and issue stopped for about ten cycles
       per update, giving 933 evaluations per 1,000 cycles against 950. With each change sent as two words, the
       closing word 20 cycles after the first, the closing word was held for a candidate refused as shifting,
       and issue stopped until its decision: 933 again.
     - serious
     - The held word marks the candidate one stage behind the grant stage stale, and a candidate refused as
       shifting holds no word (row M3), so no held word stops issue.
     - bench run ``test=workload`` (updates on the pair that every candidate reads, one word or two a change)
   * - M5
     - An entry, a cancel that removes a strategy and a remaining-quantity write behind a full buffer each held
       issue for two cycles.
     - minor
     - The strategy book releases its hold request in the cycle in which the access takes the freed port, so
       each takes one cycle in which issue picks nothing when the previous cycle issued a candidate.
     - bench run ``test=workload`` (issue-hold windows: 40 cycles with no pick for 40 entries, 40 for 40
       cancels, 1 for two back-to-back one-step walks)
   * - D1
     - Repair leaves a path at +3 ps on the installed layer RC. The ECO of release 1.0 lost 5.2 ps on its worst
       path from the raised capacitance alone, so the path signs off at about -2 ps while the flow calls it clean.
     - minor
     - The derivative's placement, repair and tree estimate wires with the raised layer RC of the kit script,
       synthesis reads the updated Liberty, and repair keeps 10 ps of setup margin at SS until the derivative's
       runs measure the gap between the flow's estimate and sign-off.
     - derivative run record (runs/derivative_layout.rst), which compares the flow's final slack with sign-off's
       on the same database
   * - D2
     - A register added to a lane stage in a shared module rebuilds the 1.0 netlist from other RTL, so its
       equivalence and pipeline table fail, and one stage each way brings the derivative's first grant to cycle
       14, the limit.
     - minor
     - No stage was needed: the derivative closed setup without one, and the RTL is unchanged. Had one been
       needed, it would stand behind a parameter whose default leaves the 1.0 netlist as frozen.
     - ``make signoff`` on the 1.0 builds after the derivative's scripts landed (runs S7 and E3, SIGNOFF PASS,
       figures within the record, the frozen DEF byte for byte that of release 1.0), and
       ``bench_grant_latency_cycles`` of 13 at ``LANES = 4``
   * - D3
     - One walk's write waits alone in lane 0's ask queue while eleven strategies refused on the locked pair read
       lane 0's ask in every cycle. The queue never fills, the write never lands, and the block livelocks.
     - serious
     - None in the design: a queue head that has waited 8 cycles is forced (row M2). The plan's text says so.
     - bench run ``test=lock_races`` at ``LANES = 4`` (eleven one-pass spinners on the asks and on the bids; ten
       leave a free issue cycle, so the case takes eleven), model runs ``pipeline_spin`` and
       ``pipeline_spin_no_LAND``
   * - D4
     - The derivative's first build (Q1) left two global-route edges over capacity on M6 under the limit macro.
       The 256-bit slot vectors and their prefix networks lie in bit order along x, and about 255 wires of each
       cross the middle of its span in the few rows that the macros and the report queue leave free.
     - serious
     - The derivative's placer aims its trial route at 90% of what fits, so it swells the crowded cells. A
       blockage under the center group and a wider limit channel were tried and made it worse.
     - runs Q1 to Q5 and Q9 (runs/derivative_layout.rst): no edge over capacity, 95% to 96% at the tightest spot
   * - D5
     - The derivative's grid doubled the M7 straps' width to 1.088 um against the placed drop, and the deck
       limits an M7 strap to 0.64 um (65 markers of M7.W.2 in a partial sign-off of Q8).
     - serious
     - M7 doubles by pitch (0.544 um every 5.4 um) and M8 goes to a 6.4 um pitch, which keeps the drop.
     - run Q9: ``drc`` passes, sign-off's drop 1.94% on VDD
   * - D6
     - The tree builder prices the clock trunks on the floorplan's clock layers, M4 to M7, while the router
       lays them on M6 and M7. The ``axi_clk`` tree, balanced on that price, arrived 36.6 ps after ``clk`` at
       the crossing once routed (31.0 ps on the block's ECO build).
     - minor
     - The derivative names its trunk layers, so that the tree is built and balanced on their resistance. The
       block keeps its frozen trees, whose crossing paths keep their slack. The rest of the gap is the
       estimate's capacitance per micron on clock wires, above the extracted one, and the root's spacing
       (13.0 ps of the derivative's 12.0 ps error, ``make clock-error-4lane``). It stays in both builds.
     - runs K1 to K3 (runs/handoff_timing.rst) and Q7: 7.6 ps at SS
   * - D7
     - Placement repair buffered a scan link, so the restitch after the tree lost the next flop of chain 9, and
       three chains ended on flops without reset, so ``scan_out`` stayed unknown after reset on the derivative's
       netlist.
     - minor
     - The restitch follows a link through buffers and ends every chain on a flop that the reset clears. The
       block's chains already ended so.
     - runs Q1 and Q8: ``check-reset-4lane`` and ``check-scan-4lane`` pass on the final netlist
   * - G1
     - The derates act on delays, so the 111 ps shorter period lowers every setup slack by exactly 111 ps. The
       derivative's DS2 (+53.1 ps) reads -57.9 ps and Q8 (+38.8 ps) -72.2 ps. Only Q7 (+116.4 ps) would read
       +5.4 ps, under the 10 ps repair margin, and Q7 had an M7 width violation and chains ending on unreset
       flops, so no legal layout on record closes at 1,000 ps.
     - serious
     - A trial at 1,000 ps came first: synthesis with SLVT allowed, placement and the clock tree, with the
       endpoints below 0 and below -50 ps counted by unit (``make endpoints-1g``). Every failing endpoint was
       within reach of sizing and threshold swaps, so no restructuring was added and the RTL is the
       derivative's. Setup is repaired on the legal placement before the tree, and after it with an 8 ps margin,
       and synthesis times the grade with late derates 5% over layout's.
     - runs GT1 and GT2 (runs/grade_layout.rst, section Trial): 210 endpoints below 0 and 15 below -50 ps on
       GT2, none in the lock loop; layout G6's placed WNS +24.7 ps (section Results); the grade's whole sign-off
       GS1, SIGNOFF PASS with setup +33.6 ps at SS
   * - G2
     - The leg-book read is 218 ps in the macro's typical view, 240 ps with the 10% derate, while the kit's own
       flops are 1.42 times slower at SS than at TT, so about 310 ps is a fair estimate. Closed at 1,000 ps with
       a 10 ps margin, a path from that macro covers only 1.15 times typical and misses by about 33 ps if the
       macro is 30% slower.
     - serious
     - The grade's constraints derate every macro arc by the kit's own clock-to-output ratios with the 5% OCV
       on top, derived by script from the installed Liberty (``make macro-derates``): 1.591 late on delays and
       setup checks, 0.668 early on delays and 1.050 on hold checks. The released builds were timed under the
       same derates for a report and stand as signed off.
     - run MD1 (runs/macro_paths.rst): the derates, ``make macro-derates-selftest`` failing on a Liberty without
       a hold arc, and the released builds' misses under them (-29.5, -34.8 and -10.1 ps on the leg-book reads
       into lane 1); G3's partial sign-off under them, setup +28.8 ps (runs/grade_layout.rst, section Results);
       the grade's whole sign-off GS1, SIGNOFF PASS under them
   * - G3
     - The flow's vectorless estimate read 2.86% and 2.89% on the derivative's placed database, about 1.5 times
       sign-off's 1.94% with the workload's activity. Scaled to 1.0 GHz it reads about 3.1% before any
       upsizing, and the grid's M8 is already at its least pitch. The plan also gave 1.9 W/mm2 where 72 mW over
       the 36,749 um2 core is 1.96.
     - minor
     - The vectorless estimate only ranks layouts. Sign-off's ir with the workload's activity judges the drop on
       the first routed database. The plan gives 1.8 to 2.0 W/mm2.
     - sign-off's power and ir on G3, the first routed layout that passed its workload: 64.9 mW and 2.12%
       (14.9 mV) on VDD (runs/grade_layout.rst, section Results); GS1 on the final layout: 64.6 mW and 2.12%
   * - G4
     - The ``axi_clk`` chain steps by 24 ps and stops within 12 ps of the estimate. Pricing clock wire at its
       extracted capacitance removes the -10.5 ps item of the derivative's trace, but about -1.5 ps of routed
       error remains, so a chain stopped at +12 ps lands near +13.5 ps. The 12 ps bound was also set at SS
       only, while the crossing's hold is judged at FF, where the derivative's gap moved by 20 ps.
     - minor
     - The tree step prices the M6 and M7 trunks at 0.91 of the layers' capacitance. The gap stays within 12 ps
       on the tree's estimate and within 16 ps after routing at SS, TT and FF, and the crossing keeps the 8 ps
       hold margin of repair at FF. ``make report-clocks-1g`` fails on either bound.
     - ``make report-clocks-1g`` on the final layout G6 (runs/grade_layout.rst, section Whole sign-off): +9.8,
       +5.4 and +1.3 ps at SS, TT and FF, crossing hold +10.9 ps at FF; its self-test with bounds of 1 ps and
       500 ps (``make report-clocks-1g-selftest``)
   * - G5
     - Had the grade included the derivative's limits file, sign-off would bar periods up to 1.111 and 2.222 ns
       only, and a build retargeted to 1,050 ps would still sign off.
     - minor
     - The grade has its own locked limits, ``signoff/leg_matcher_4lane_1g.limits.toml``, with ``clk`` at
       1.0 ns and ``axi_clk`` at 2.0 ns and the derivative's other limits and goals.
     - sign-off's lock check of every configuration, in CI (``ci-function-1g``) and in the grade's whole
       sign-off GS1
   * - G6
     - Placement repair put a buffer with three loads on the output of chain 12's last flop, stage 4 of the core
       reset synchronizer. The restitch after the tree walked back from ``scan_out`` through that buffer and
       joined it to the chain's new last flop, so the buffer's functional loads moved onto another flop. G1's
       final netlist hung in the workload run (``AXI read of 0x008 never accepted``), and the equivalence
       checker refused every database of the grade from the clock tree on. Once fixed, chain 14 of G5 shifted
       inverted, because the cells that stayed on its old end held an inverter.
     - critical
     - The restitch stops its walk at the first buffer that also drives logic and joins the new chain end below
       it, and rewires as before where the end flop is unchanged. Where the cells that stay invert, the cells
       below them go and the ``scan_out`` buffer joins the new end directly. The frozen, ECO and derivative
       builds came out byte for byte as released.
     - run G3 (runs/grade_layout.rst, section Scan restitch): the clock-tree database proved equivalent, and
       sign-off's equivalence and workload runs passed; ``check-scan-1g`` shifts all 16 chains of G6; the
       grade's whole sign-off GS1
   * - T1
     - The plan's second means was upsizing with small moves, while the ``[frozen]`` table keeps ``placement``,
       which bars any moved start cell. A trial of the first ECO was already refused when the legalizer moved 6
       of 14 resized cells.
     - serious
     - In-place swaps of the same footprint first, then buffers in free sites with every frozen cell fixed, and
       ECO routing of the touched nets; a cell that must move is listed in ``except`` with its reason. The swap
       stage takes SLVT twins only, whose layouts differ from LVT in the implant layers alone, and stops if any
       instance moved or any signal wire changed. Both builds closed with swaps alone: no cell moved, none was
       added, no net was rerouted, and neither table has an ``except``.
     - runs HE1 and HD1 (runs/handoff_eco.rst, section The ECO): 101 and 52 swaps, 0 moved, 0 nets rerouted;
       ``check-frozen-eco2`` and ``check-frozen-eco-4lane``; sign-off's ``frozen`` check in the whole runs HS1
       and HS2 (section Sign-off)
   * - T2
     - The failing cones hold 690.9 ps of logic after the read. 5% of it is 34.5 ps against the ECO build's
       -34.8 ps, so an ECO sized by the plan's text ends at -0.3 ps, and 2% on the derivative ends at +3.7 ps,
       both short of the +10 ps margin. The plan also called the 10 ps the flow's measured gap.
     - serious
     - The ECO is sized at 44.8 ps (6.5%) for the ECO build and 20.1 ps (2.9%) for the derivative, and the
       swap stage runs to +12 ps on its own extraction: sign-off's +10 ps and 2 ps for the difference between
       the stage's extraction and sign-off's. The 10 ps is a cover for ECO routing, not a measured gap.
     - run MD2 (runs/handoff_eco.rst, section Measurement): 12 and 11 endpoints below 0, 21 and 21 below +10 ps,
       by unit; HE1 and HD1: +12.75 and +12.04 ps at SS, 0 below +10 ps; sign-off's setup in HS1 and HS2
   * - T3
     - With the two new builds ``make signoff`` would run six whole sign-offs of 40 to 90 minutes, 5.5 to 12
       hours for record and release. A rule that keeps released verdicts only where every file a configuration
       reads is unchanged always fails, since ``runs/signoff.csv`` is shared and GDS header dates differ.
     - serious
     - ``make signoff`` runs the command on the three hand-off builds (``leg_matcher_eco2``,
       ``leg_matcher_4lane_eco``, ``leg_matcher_4lane_1g``) with every build's own checks beside it, and
       ``make signoff-superseded`` on the frozen, ECO and derivative builds. Release 1.3 compares the
       superseded builds with release 1.2 (DEF, netlists, flow SPEF and views by md5, GDS record by record
       without header dates), and their release 1.2 verdicts stand where they are equal.
     - the Makefile's ``signoff`` and ``signoff-superseded`` targets; release 1.3 on fresh clones of commit
       965b828: record runs HS4, HS5 and GS3 and release runs HR1, HR2 and GR3, SIGNOFF PASS, and the
       superseded builds equal to release 1.2 (runs/release.rst, sections Release 1.3)
   * - T4
     - The views' sessions, without a port driver, read +4.62 ps at FF on a strategy input of the ECO build, a
       path with no macro on it, so a +5 ps hold margin on every copy of the constraints already fails.
     - minor
     - The margins bind to sign-off's constraints in both modes. The views' own figures are given as they are.
     - sign-off's hold in HS1 and HS2; the integration notes, section Hand-off ECO builds, with the views'
       figures (+4.62 ps and +2.36 ps at FF, the same as the released views')
   * - T5
     - The first ECO's load and repair stages read the released flow and view constraints by fixed path. Reused,
       repair would time the failing path at +72.3 ps under the 10% derate and leave it; edited, they would
       change the released ECO's stage inputs.
     - minor
     - The new ECOs have their own stage scripts in ``eco/retime``, which read the constraints folder
       ``constraints/derived_derates`` given by a variable. The released ECO's scripts and constraints keep
       their bytes.
     - the swap stage's own report of the failing path before it acts (HE1 -34.77 ps, HD1 -10.12 ps); the
       released ECO's DEF against release 1.2's by md5, equal in release 1.3's clones (42628993...)
   * - T6
     - The levels' limits bar a typical-view derate of 10% only, so a later edit that sources the 10% lines
       again in a hand-off build would still give SIGNOFF PASS.
     - minor
     - Each new configuration includes its own locked limits file, ``leg_matcher_eco2.limits.toml`` and
       ``leg_matcher_4lane_eco.limits.toml``, with a typical-view derate of at least 30% each way. The
       constraints source the derived fragment, which ``make macro-derates`` checks against the kit in both
       copies.
     - sign-off's ``sdc`` and ``lock`` checks in HS1 and HS2; ``make macro-derates``, which failed on an edited
       copy of the fragment
