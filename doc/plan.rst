Leg matcher plan
================

The leg matcher is one of the 16 slices of the complex-order matching engine, one for each group of option
classes. A slice holds up to 256 resting multi-leg strategies over 64 option series and keeps a copy of the best
four price levels of each series and side. On every leg update it evaluates the strategies that use the updated
series. A strategy whose implied price meets its net limit is locked on all of its legs, walked through the leg
levels to size the fill, committed, and reported.

We build the slice as one flat level, ``leg_matcher``, and close it on ASAP7 at 1,111 ps (SS, 0.63 V, 100 C).
It then takes the kit update by ECO. At about 70,000 instances and 8 macros a flat layout is small enough for
the router, and a partition would add abstracts and flat timing without a size reason.

This document and *Leg matcher interface* form the specification. The interface document gives every port,
word, register and rule seen from outside. This one gives the units, memories, pipeline, walk, clocking,
floorplan and budgets.

Lanes
-----

The parameter ``LANES`` sets the number of leg lanes, from 2 to 4. Each lane holds one replica of the leg book
(a bid and an ask macro) and evaluates one leg of a candidate in each cycle.

- A candidate whose used legs fit the lanes takes one evaluation pass.
- A candidate with more used legs than lanes takes two consecutive issue cycles. The first pass takes the first
  ``LANES`` used legs in position order and the second the rest. ``eval_sum`` holds the first pass and adds the
  second.
- Each lane adds or removes two macros, so the slice has 4 + 2 x ``LANES`` macros.

``LANES`` is set after the first synthesis to come nearest to the estimate of 50,000 instances. The first
synthesis, and a synthesis of the frozen RTL at each lane count, gave these figures at the SS corner (cells
include the macros):

======  =========  =========  ==========  =========  =========  ==========
\       first synthesis                         frozen RTL
------  --------------------------------  --------------------------------
LANES   cells      registers  area (um2)  cells      registers  area (um2)
======  =========  =========  ==========  =========  =========  ==========
4       72,231     15,643     18,861      74,531     15,644     19,046
3       71,032     15,071     17,206      73,067     15,072     17,391
2       70,137     13,939     15,491      68,140     13,940     15,328
======  =========  =========  ==========  =========  =========  ==========

A lane costs 1,000 to 5,000 cells and most of the size is control state, so no value of ``LANES`` comes near
50,000. We set ``LANES = 2``, the nearest, which gives 8 macros. A strategy with three or four used legs then
takes two passes, and one with one or two legs takes one.

Units
-----

Each unit is one module in one file.

==================  ==========================================================================================
unit                role
==================  ==========================================================================================
``leg_rx``          north input port, a two-entry skid buffer that is also the edge register
``leg_book``        decode and hold rules, C and the gap C - R for each pair, non-empty and shift flags, write
                    bus register, commit counts
``series_map``      series-map macro, reset sweep, scan read, read-modify-write, row register
``series_scan``     pending, reserve and busy vectors, rotating-priority pick, issue register, HALT, walker
                    passes and second passes
``rotate_pick``     the 256-slot rotating-priority pick, built as 16 groups of 16
``strategy_book``   descriptor, limit and order-ID macros, slot-valid, the sequencer for entry, cancel and
                    removal, the slot-event register, the remaining-quantity buffer, two-pass flags
``candidate_pipe``  descriptor read, lookup, placing of legs on lanes, the candidate record up to the grant
                    stage, every stale mark, the lock-mask register
``eval_lane``       one per lane: the lane's two replicas, their write queues, the read with forwarding, ratio
                    times price
``write_queue``     the four-entry write queue of one side of one lane, forced writes, forwarding compare
``eval_sum``        the center registers, signed sum and compare, the hold of a first pass
``lock_table``      lock bits, grant decision, refusal causes, return to pending
``depth_walker``    two-entry walker queue, step sizing, level moves, walker passes, removal, release
``commit``          a step's bus writes, C capture, remaining-quantity write, FILL report, landing detection
``report_arbiter``  the push port of the report queue, used by FILL reports and the strategy book's answers
``strat_rx``        south input port, as ``leg_rx``
``report_tx``       report queue of four entries in front of the south port register
``axi_regs``        AXI4-Lite slave on ``axi_clk``
``csr``             registers, counters and CYCLE on ``clk``
==================  ==========================================================================================

SRAMs, clock gates, synchronizers and skid buffers stand behind wrappers: ``sram_256x64``, ``sram_256x32``,
``sram_64x256``, ``clock_gate`` (the kit's ICG with ``scan_en`` as test enable), ``reset_sync`` and
``skid_buffer``. Three small modules (``lowest_set``, ``onehot_index``, ``slot_decode``) convert between one-hot
vectors and indices.

The macro instances are ``g_lane[k].u_lane.u_book_bid.u_macro`` and ``g_lane[k].u_lane.u_book_ask.u_macro`` for
each lane k, ``u_strategy_book.u_descriptors.u_macro`` and ``u_strategy_book.u_limits.u_macro``,
``u_strategy_book.u_order_ids.u_macro`` and ``u_series_map.u_rows.u_macro``.

Memories
--------

Every macro is single-port. Read data is valid in the cycle after the read and is registered in that cycle. In
our models it holds until the next read, and a write cycle changes no output.

===================  ========  ===========  =======  =========================================================
macro                wrapper   count        address  word
===================  ========  ===========  =======  =========================================================
fakeram_256x64       256x64    2 x LANES    series,  leg book, one side of every series for one lane, word
                                            level    {price[63:32], quantity[31:0]}
fakeram_256x64       256x64    1            slot     descriptor, leg k at [16k +: 16] = {5'b0, series, ratio},
                                                     ratios normalized
fakeram_256x64       256x64    1            slot     {limit[63:32], 16'b0, remaining quantity[15:0]}, limit
                                                     normalized
fakeram7_256x32      256x32    1            slot     order ID
fakeram7_64x256      64x256    1            series   series map, bit s set when slot s uses the series
===================  ========  ===========  =======  =========================================================

The macros hold no state that must be valid from reset. Flops hold that state:

- the slot-valid, pending, reserve and busy vectors of 256 bits,
- the non-empty vector of 512 bits, indexed by series, side and level, from which the best level of each series
  and side is found,
- the shift flags and lock bits, 128 each, indexed by series and side,
- C and the gap C - R, 8 bits each for each of the 128 pairs. A commit adds 1 to both, an update sets the gap to
  C minus its count, and a sync word sets both to 0.

A leg-book or strategy word left over from before a reset is therefore never read as valid. Registers that carry
only payload (words, slots, record fields, macro addresses) have no reset.

Leg-book writes
~~~~~~~~~~~~~~~

Every update and every commit writes the same word into every replica of its side.

- A write decoded in cycle d is in the bus register in d+1 and in every lane's arrival register in d+2. In d+2
  a lane that does not read that side and has an empty queue for it writes the word to its replica at once.
  Otherwise the word joins the tail of that side's queue.
- Each lane has a four-entry write queue per side. The head is written in any cycle in which the lane does not
  read that side. A read uses only one of the lane's two macros, so the other is free.
- A lane's read compares its address with the queue and with the arriving write and takes the youngest match.
  Every replica therefore reads as current.
- The head is forced, written although the lane reads that side, when the queue holds four entries or the head
  has waited 8 cycles or more. The read of that cycle is then displaced, unless it is reserved.
- Without the age rule a write could stay queued for as long as a lane keeps reading its side, and a lock release
  that waits for the walk's writes to land could wait without bound.
- No write arrives in a reserved read cycle, because ``leg_book`` holds updates and commits in the decode cycle two
  cycles before it. A full queue therefore forces one write in every other cycle and cannot overflow.
- ``leg_rx`` takes no new word while any lane queue holds four entries, and commits wait in that case too. Words
  already in the skid buffer are still decoded.

A write decoded in cycle d has landed in every replica by the end of cycle d+18 at ``LANES = 4`` and d+22 at
``LANES`` below 4. It joins a queue at the end of d+2 behind at most three older entries. From d+11 it and every
older entry are at least 8 cycles old, so each cycle that is not reserved writes one of them. At ``LANES = 4`` at
least one of any two consecutive cycles is not reserved, so the four writes end by d+18. Below 4 lanes reserved
cycles come at most two in a row, which gives d+22.

Other macros
~~~~~~~~~~~~

- The limit and quantity macro takes the walker's remaining-quantity write through a one-entry buffer holding
  slot, limit and quantity. It is written in the first cycle in which issue does not read the macro. The lookup
  takes the quantity from the buffer when the slot matches. When the buffer is full and another quantity write
  waits, the strategy book asks issue to hold until the buffer is written.
- An entry writes its descriptor and limit words in one macro cycle, and a cancel that removes a strategy reads
  them in one, both only with the buffer empty.
- The strategy book's hold request is high in each cycle in which an entry's write, a removing cancel's read or a
  quantity write behind a full buffer waits for the port, and low in the cycle in which the access takes the
  port, so issue picks again in that cycle. With the buffer empty, each access therefore takes exactly one cycle
  in which issue picks nothing when the previous cycle issued a candidate, whose read holds the port, and none
  otherwise.
- The order-ID macro serves the walker's read ahead of the strategy book.
- The series map is cleared by a sweep of 64 cycles after a core reset, one row a cycle, and READY follows one
  cycle after the sweep. Entry and removal update it by read-modify-write, since the macro has no bit mask. The
  read is in cycle r, the row is registered at the end of r+1 and written in r+2.
- The series-map port serves, in this order, the sweep, a read-modify-write's write, an update's scan read and a
  read-modify-write's read. A read-modify-write read that loses to a scan read makes the port busy in the next
  cycle, which holds the next update's decode for one cycle, so a stream of updates cannot starve an entry.
- The SRAM clocks are not gated, so their Liberty power is that of full access.
- The kit's simulation models of the 256-word macros OR a write into the stored word, and the 64x256 has none.
  We use our own models, in which a write replaces the word.

Pipeline
--------

Cycle 0 is the cycle in which ``leg_valid`` and ``leg_ready`` are both high. The edge at its end takes the word.

=====  ========================================================================  ==================
cycle  action                                                                    unit
=====  ========================================================================  ==================
0      word taken into the skid buffer of ``leg_rx``                             ``leg_rx``
1      decode, count check and hold rules, C, gap, non-empty and shift flags     ``leg_book``,
       written, write-bus register loaded, series-map scan read                  ``series_map``
2      write-bus register reaches each lane's arrival register, row out of       ``eval_lane``,
       the macro and registered                                                  ``series_map``
3      row masked by slot-valid and ORed into pending, arriving write written    ``series_scan``,
       or queued at each lane                                                    ``eval_lane``
4      pick of one slot from pending, valid and not busy, into the issue         ``series_scan``
       register, whose pending bit clears
5      descriptor and limit macros read at the issued slot                       ``strategy_book``
6      lookup: legs decoded, remaining quantity forwarded from the buffer,       ``candidate_pipe``
       lowest non-empty level per leg, shift and headroom flags, legs placed on
       lanes
7      lane requests registered at each lane                                     ``eval_lane``
8      leg-book read of each lane's replica, queue compare, forced-write         ``eval_lane``
       decision
9      read data out of the macro, forwarded word selected, 3 x price formed     ``eval_lane``
10     \|ratio\| x price from two multiples, negated for a negative ratio        ``eval_lane``
11     products registered at the center with the limit as a bias operand        ``eval_sum``
12     signed sum and sign (the pass result), lock mask registered               ``eval_sum``,
                                                                                 ``candidate_pipe``
13     lock check and grant (the grant cycle), lock and busy set, walker queue   ``lock_table``
       loaded
=====  ========================================================================  ==================

- The latency from an uncontended update's handshake to the grant of its first affected strategy is 13 cycles
  for a one-pass candidate, one fewer than the limit of 14. A two-pass candidate takes its second issue cycle one
  cycle later and is granted in cycle 14, which meets the limit with nothing to spare. At ``LANES = 2`` this is
  the case for every strategy with three or four used legs.
- For a candidate picked in cycle P, the descriptor read is in P+1, the lookup in P+2 and the grant in P+9.
- A refused or displaced candidate returns to pending at the end of the cycle after the grant cycle.
- The lock table is a vector of 128 bits. In the grant cycle it checks that none of the candidate's bits is set
  and sets them on a grant, so the next cycle's candidate sees them. The mask and every other input of this loop
  are registers.
- The outcomes at the grant stage, the refusal causes and the stale windows are given in *Leg matcher interface*,
  section Evaluation outcomes.
- No path runs combinationally from a stale event into the grant. The write-bus register is compared with the
  records in stages 6 to 12, the decode of a cycle with the record in stage 12, and ``leg_book`` holds updates on
  the pairs of a candidate in the grant stage that is neither stale nor refused as shifting. While it holds such
  a word, it also marks the record in stage 12 that uses the word's pair. That mark is a register input, like
  the decode's, and has no path into the grant.

Issue
~~~~~

One issue slot a cycle is given, in this order of priority:

#. the second pass of the previous issue (``LANES`` below 4),
#. a walker pass, if the walker asks and the previous cycle was not reserved,
#. nothing, if the strategy book asks for a free macro cycle or HALT is set,
#. a pick from the reserved set (pending, valid, not busy, reserve set), if that set was not empty one cycle
   earlier and the previous cycle was not reserved,
#. a pick from the plain set (pending, valid, not busy, reserve clear).

- A cycle is reserved when it sends a walker pass, a second pass of a reserved candidate, or tries the reserved
  set. Reserved reads therefore never come in adjacent cycles at ``LANES = 4``, and come at most two in a row
  below 4 lanes.
- A displaced candidate returns to pending with its reserve bit set, so its next issue is reserved. Every lane
  read of a reserved issue is reserved and is never displaced, and no read is displaced twice. Reserve clears when
  the slot is picked, canceled or removed.
- The pick uses slot-valid, so a pending bit of a slot that is not valid is ignored.
- Rotating priority picks the lowest requesting slot above the last pick, and else the lowest requesting slot.

Lane assignment
~~~~~~~~~~~~~~~

A candidate's used legs are placed on lanes in leg-position order. For a single-pass candidate the first lane
rotates. A base register steps by 1 or 2 lanes (modulo ``LANES``) every cycle, as bit 0 of a 16-bit LFSR
(x^16 + x^14 + x^13 + x^11, seed 0xACE1 at reset) decides, and lane j takes the used leg of rank
(j - base) mod ``LANES``. Two-pass candidates are not rotated.

Every replica holds the same words, so the rotation changes no result. Without it, spreads that all buy leg 0 at
the ask and sell leg 1 at the bid keep lane 0 on asks and lane 1 on bids, and every update then forces a write
and displaces a read. A plain rotation aliased with workloads whose strategies alternate in shape, hence the
LFSR.

The walk
--------

The walker queue holds two granted strategies, each with its slot, its legs (series, ratio, side, level), the
four level words as read in its evaluation, its limit, its remaining quantity Q and its grant stamp. The head
moves into the walk registers when the walker is idle. The walker first reads the order ID, then takes steps.

#. The step size s is the largest s up to Q for which s x \|r\| is at most q for every used leg, where q is the
   leg's level quantity and r its ratio. This equals the smallest floor(q / \|r\|) over the legs, capped by Q.
#. If s is greater than 0 the step commits. Each leg's quantity becomes q - s x \|r\| and that word is written
   to every replica of its side at its series and level, which also updates the non-empty flag. C of each used
   pair rises by 1 when its write is taken. Q falls by s and is written through the remaining-quantity buffer.
   One FILL report is queued with the leg prices, the new counts and the grant stamp. A full report queue
   stalls the walk.
#. Every leg whose leftover is below \|r\| is exhausted and moves to the next higher level whose non-empty bit is
   set. A step of size 0 writes nothing, sends no report, and only moves the exhausted legs.
#. A walker pass then re-reads every used leg through the lane pipeline in a reserved issue cycle and compares
   the sum with the limit. Legs that did not move read back the commit's own words through forwarding.
#. The walk stops when Q is 0, when an exhausted leg has no further level, or when the walker pass finds the sum
   above the limit. Otherwise the next step begins.
#. A filled strategy is removed first. The walker then waits until the walk's writes have landed and releases
   the lock bits of all used pairs and the busy bit in one cycle. A cancel waiting for the slot is then decided.

Every step that does not stop the walk exhausts at least one leg, because the leg that sets s has a leftover below
its ratio unless Q set s, and then the walk ends. A leg can move at most three times, so a four-leg walk ends
within 4 x 3 + 1 = 13 steps.

A step takes these cycles:

==========================================================  =============================================
part                                                        cycles
==========================================================  =============================================
Q x \|r\| for each leg, check that Q fits, prepare          3
search for s when Q does not fit, one bit of 16 at a time   0 to 32
new quantities and Q                                        2
commit, when s > 0 (start, arm, one bus write per leg,      9 and waits
quantity write, report)
level moves                                                 1
walker pass issue                                           1 to 3
walker pass result                                          9, or 10 for two passes
==========================================================  =============================================

- A step takes at most 59 cycles at ``LANES = 4`` and 61 below, plus waits. A commit write waits one cycle for
  each reserved read slot it meets and while any lane queue is full. The quantity write waits up to about 3 cycles
  for the slot-event register, and the report waits for a free queue entry.
- The walk's writes carry a commit tag. The walk has landed when no commit write was taken in the last two cycles
  and no lane holds a tagged write. Only one walk commits at a time, so the tag is unambiguous.
- The remainder of a leg is held in 20 bits and a flag for levels of 2^20 lots or more, since a step takes at
  most 65,535 x 15 lots of one leg, which is below 2^20.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

- ``clk`` runs at 1,111 ps. ``axi_clk`` runs at 2,222 ps, synchronous to ``clk``, and every rising edge of
  ``axi_clk`` coincides with a rising edge of ``clk``.
- The crossing between ``axi_regs`` and ``csr`` is timed by STA without exceptions, and every path across it has
  one ``clk`` period.
- ``axi_regs`` passes an access as a request pulse from an ``axi_clk`` flop, one ``axi_clk`` period long, with
  the address and data held in ``axi_clk`` flops. ``csr`` acts at the first ``clk`` edge that sees the pulse,
  which is always the edge in the middle of the ``axi_clk`` period, and answers with a pulse of one ``clk`` cycle
  that ``axi_regs`` takes at the next ``axi_clk`` edge.
- The phase of ``axi_clk`` therefore comes only from ``axi_clk`` flops, and never from a toggle started by reset,
  which could be off by one ``clk`` edge because a reset can end on either ``clk`` edge of an ``axi_clk`` period.
- ``axi_regs`` and ``csr`` sit together at the west end, and the ``axi_clk`` tree is balanced to the ``clk`` tree
  at their registers (see `Clock trees`_).

We constrain two modes:

- ``func``, with ``clk`` at 1,111 ps and ``axi_clk`` at 2,222 ps timed together, and ``scan_en`` held low,
- ``shift``, with both clocks at 10,000 ps, ``scan_en`` held high and every port at 3,000 ps.

The flow runs on the ``func`` constraints with ``scan_en`` left free, so that the shift paths get hold repair too.

Clock trees
~~~~~~~~~~~

- The trees use LVT buffers only (BUFx4, BUFx8 and BUFx12, with BUFx12 at the root), no inverters, a skew bound of
  25 ps, and the double-spacing rule on the root nets only. The tree script sets the clock wire value of M5.
- The SRAM clock pins are taken off the tree before it is built. Each SRAM then gets its own BUFx4 leaf buffer,
  fed two levels above the nearest ungated register leaf of its clock. One level above, the SRAMs were clocked
  about 30 ps after the registers, which with their 50 ps hold time took about four hold buffers an input. Hung straight on a register leaf, an
  SRAM pin slowed the clock edges of that leaf's registers beyond the 60 ps slew limit.
- The tree builder sets no bound between two clocks, and ``axi_clk``, with about 100 registers, comes out about
  200 ps earlier than ``clk`` at the crossing. A step after the tree adds buffers at the ``axi_clk`` root until
  the mean arrival of the ``axi_clk`` registers is within 12 ps of the ``clk`` registers that exchange data with
  them. The balance holds on the tree builder's estimate only, which prices the trunks on the clock layers of
  the floorplan, M4 to M7, at a capacitance per micron above what extraction gives clock wires. Routed ``clk``
  arrives about 25 ps earlier at SS, of which 17.6 ps come from that capacitance and the root's double spacing
  and 6.6 ps from the trunks lying on M6 and M7, whose resistance is about 0.6 times that of M4 and M5. The
  ``axi_clk`` delay cells do not move. The crossing keeps its slack with that gap
  (runs/handoff_timing.rst).
- After the tree the constraints are read again with propagated clocks, so that the port budgets follow the
  tree, and timing is repaired with 20 ps of setup and 14 ps of hold margin. The hold margin is the ECO's 10 ps
  (see `ECO headroom`_) and what routing takes from the estimate, under 2 ps at nearly every endpoint and up to
  3 ps more at a few port and SRAM inputs.
- Each scan port gets its own buffer, and ``scan_en`` gets a buffer tree from repair.

Resets
~~~~~~

Each reset is synchronized into its own domain by plain flops in ``reset_sync``. Every control flop has a
synchronous reset. Data registers (skid buffer and queue entries, AXI hold registers) have none, because a control
flop qualifies each of them. ASAP7 has no scan flop with an asynchronous reset, so this keeps full scan.

- The core synchronizer has five stages, numbered 0 to 4. Stages 1 and 2 together tell ``axi_regs`` of a core
  reset, stage 3 clears the readies and stage 4 resets the logic.
- The signal to ``axi_regs`` is the AND of stages 1 and 2, so even a reset that the synchronizer sees for one
  cycle lasts two ``clk`` cycles there and cannot fall between two ``axi_clk`` edges.
- ``axi_regs`` sees it at the first ``axi_clk`` edge at or after E1+2, where E1 is the first ``clk`` edge that
  samples ``rst_n`` low, and ``csr`` is cleared at E1+5. ``axi_regs`` therefore knows of a core reset two or
  three ``clk`` cycles, at least one ``axi_clk`` period, before ``csr`` is cleared.
- After a core reset ``axi_regs`` trusts the core's READY only once it has seen it low, because after a short
  reset the old READY can still stand for a few cycles.
- The AXI synchronizer has three stages. Stage 1 clears the AXI readies and stage 2 resets ``axi_regs``.
- The crossing of each reset into its domain is a synchronizer of two stages (0 and 1). The later stages are
  plain synchronous delay.
- Reset forces every clock-gate enable on, so flops behind a gate are cleared too.

What each reset does at the ports is given in *Leg matcher interface*, section Resets.

Test
~~~~

- Full scan in 16 chains. Chain 15 holds every flop clocked from ``axi_clk``. Chains 0 to 14 share the ``clk``
  flops in 15 horizontal bands of equal count. Shift runs at 10 ns on both clocks.
- Every flop is swapped for the scan flop of the same drive and Vt after the floorplan, and the chains are
  stitched by location after global placement, east along the south half of each band and back west along the
  north half. Synthesis keeps to flops that have a scan twin.
- Once the clock tree stands, each chain is stitched again with the same flops, leaf by leaf. The leaves follow
  the band's east and west order, and so do the flops of a leaf. Stitched by location alone, about 2,800 links
  joined flops on different branches, one of them behind a clock gate, with 12 to 37 ps of skew at FF, and each
  such link needed hold buffers.
- Synchronizer stages are stitched next to each other in stage order, so no chain ends on a synchronizer's first
  stage.
- Each chain ends on a flop that the reset clears, so ``scan_out`` is known from the reset on. A flop counts as
  cleared when its D input settles with the reset ports low and every other input unknown. Where the last flop is
  not cleared, the nearest cleared flop of the last leaf, or of the chain where that leaf has none, moves to the
  end. The chains of ``LANES = 2`` already end so.
- The kit's scan flop has only an inverted output, so a chain inverts at every stage.
- Clock gates sit on each lane's payload registers, the walk registers, the series-map row register, each of the
  four report queue entries, the AXI hold, request and read-data registers (five gates) and the CSR counters and
  response (twenty gates). CYCLE, the control flops and the skid buffers are not gated.
- ``scan_en`` is the test enable of every gate and gets its own buffer tree.
- The macros are not in the chains.

Floorplan
---------

The slice sits between the leg order-book block to the north and the order gateway to the south, in a 4:1
outline with its long axis east-west.

Outline
~~~~~~~

We derived the outline at the planned ``LANES = 4``, with 12 macros, whose areas come from the kit's LEF sizes.

==================  ==============  =====  ==============
macro               size (um)       count  area (um2)
==================  ==============  =====  ==============
fakeram_256x64      16.72 x 42.00   10     7,022.4
fakeram7_256x32     8.36 x 42.00    1      351.1
fakeram7_64x256     33.25 x 46.80   1      1,556.1
total                               12     8,929.6
==================  ==============  =====  ==============

- With an estimate of 6,500 um2 of cells and 52% utilization, the core needs (6,500 + 8,930) / 0.52 = 29,673 um2.
- A 4:1 outline of that area is sqrt(29,673 / 4) = 86.13 um high, which is exactly 319 rows of 0.27 um.
- The width of 344 um is taken as 6,370 sites of 0.054 um, 343.98 um. The core area is then 29,627 um2.
- A margin of 1.08 um (4 rows, 20 sites) on every side holds the pins. The die is 346.14 x 88.29 um and the core
  runs from (1.08, 1.08) to (345.06, 87.21).
- At ``LANES = 4`` this outline is too small. Synthesis gave 9,931 um2 of cells, 11,200 after the scan swap,
  and placement reached 70.4% of the core.
- At ``LANES = 2`` the slice has 8 macros, 6 x 702.24 + 351.12 + 1,556.10 = 6,120.7 um2. The frozen RTL
  synthesizes to 15,327.8 um2 with the macros, 51.7% of the core. At exactly 52% the core would be 29,477 um2, or
  85.85 x 343.4 um at 4:1, which is 318 rows. We keep 319 rows and the width above, which hold the pins, the macro
  row and the grid as built, at 0.3 points under the 52% starting utilization.
- Placement, the scan swap, the clock trees and repair take the core to 62.6% (run S2), under the 70% that the
  kit update leaves room for.
- The outline is frozen with the RTL: die 346.14 x 88.29 um, core 343.98 x 86.13 um.
- The RTL is frozen at commit a040819. A later change needs a reason from a report, a review or a failing test.

Macro row
~~~~~~~~~

The macros stand in one row along the north core edge. Each is lowered by less than one M4 pitch (0.048 um), so
that its M4 pins sit on the M4 tracks, and their tops are at y = 87.168 um, 0.042 um below the core edge. At
``LANES = 2`` their widths add to 4 x 16.72 + 2 x 16.72 + 33.25 + 8.36 = 141.93 um of the 343.98 um. Below them a
band of 87.21 - 1.08 - 42.0 = 44.13 um is left for logic, and 39.33 um under the series map.

Every signal pin of the three macros lies on its west edge, on M4. A macro placed R0 keeps its pins west and one
placed MY turns them east. Each pair of macros faces its pins into one common channel, and macros back to back
abut, so no rows are left in a sliver between them.

The pin gap and the center group keep the places that the row of four lanes gives them, so that every pin keeps
its place for any ``LANES``. Lane 0 stands just west of the gap and lane 1 just east of the center group, both
next to the center. With four lanes, lanes 0 and 1 stand west of the gap and lanes 2 and 3 east of the center
group.

=============================================  ===================  ===============
piece, west to east, at ``LANES = 2``          width (um)           die x (um)
=============================================  ===================  ===============
AXI, CSR, synchronizers, clocks, then logic    80.61                1.08 - 81.69
lane 0 bid (MY), channel, ask (R0)             16.72 + 12 + 16.72   81.69 - 127.13
gap for the ``leg_*`` pins                     24.0                 127.13 - 151.13
series map (MY), channel, descriptors (R0)     33.25 + 16 + 16.72   151.13 - 217.10
limits (MY), channel, order IDs (R0)           16.72 + 12 + 8.36    217.10 - 254.18
lane 1 bid (MY), channel, ask (R0)             45.44                254.18 - 299.62
logic                                          45.44                299.62 - 345.06
=============================================  ===================  ===============

- A lane channel of 12 um takes 2 x 139 macro signal pins on M4 over 42 um. After a 2 um halo on each side,
  8 um of rows remain for the lane's read and write registers, about 340 um2. It has 333 M3 tracks and 250 M5
  tracks, less about 7% for the M5 straps, for 278 nets.
- The channel between the series map and the descriptors takes 512 + 139 = 651 pins, with 444 M3 and 333 M5
  tracks. It is the most crowded spot of the floorplan. If it does not route, we widen it first by taking 2 to
  4 um from the west zone.
- The channel between the limits and the order IDs takes 139 + 77 pins in 12 um.
- Rows are cut 2 um around each macro, and no cell may lie in that halo.
- Every row piece, the channels included, has a tap cell.

Placement of the logic
~~~~~~~~~~~~~~~~~~~~~~

- ``lock_table``, issue, ``depth_walker`` and ``commit`` sit at the center of the south band, within about
  50 um of the center macros.
- Lane products travel up to about 120 um from a lane to the center in a cycle of their own (cycle 11), and
  the write bus reaches each lane through a register at the lane. No long wire lies inside the lock loop or a
  macro setup path.
- The report register is placed along the ``fill_*`` pins.

Pins
~~~~

The pins are placed at the floorplan, spread evenly over their stretch with bus bits in order, and fixed.

=====  ==============================================  =====  ========================  =====  ===========
edge   ports                                           pins   stretch (die um)          layer  pitch (um)
=====  ==============================================  =====  ========================  =====  ===========
north  ``leg_*``                                       130    x 128.13 - 150.13         M5     0.169
south  ``fill_*``, under the center group              258    x 151.13 - 250.18         M5     0.384
south  ``strat_*``, east of the fill pins              130    x 258.18 - 338.14         M5     0.615
west   AXI write channel, clocks and resets, AXI read  143    y 2.08 - 86.21            M4     0.588
       channel and scan, from north to south
=====  ==============================================  =====  ========================  =====  ===========

- The ``leg_*`` pins keep 1 um clear at each end of the gap, so their wires can turn into the channels beside it.
- Signals use M1 to M7. The router takes signals on M2 to M7 and clocks on M5 to M7.

Power grid
~~~~~~~~~~

=====  ===========  ==========  ==========  ============================================================
layer  direction    width (um)  pitch (um)  role
=====  ===========  ==========  ==========  ============================================================
M1/M2  east-west    0.018       0.54        cell rails
M5     north-south  0.12        5.4         crosses the macros' M4 supply pins, 3 straps a rail over each
                                            256x64
M6     east-west    0.288       5.4
M7     north-south  0.544       10.8        joins M6 to M8, which both run east-west
M8     east-west    1.6         10.8
M9     north-south  1.8         50 a rail   block pins, VSS 25 um from VDD
=====  ===========  ==========  ==========  ============================================================

- Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The M6 to M7 vias use a cut pitch of
  0.078 um and the M8 to M9 vias 0.114 um, which the kit's spacing rules need.
- The macros connect through their own grid from M4 to M5, with a 2 um halo.
- The M9 straps are centered at x = 11.98 + 50k um for VSS and 36.98 + 50k um for VDD, k = 0 to 6, one strap
  of each rail under every bump of a 50 um bump plan. The sign-off feed points at x = 12.08 + 50k and
  37.08 + 50k um lie on these straps.
- We first drew M7 and M8 on a 21.6 um pitch and M9 1.6 um wide. The flow's own vectorless drop analysis of the
  placed design at ``LANES = 4`` then gave 6.5%, most of it in the feed along M9 and M8 from the bump points.
  M9 straps 8 um wide and the closer M8 and M7 straps brought the same analysis to 2.5% on VDD and 2.3% on VSS
  (run R3).
- The kit's DRC rule M9.W.5 allows M9 at most 2 um wide. The first whole sign-off run failed DRC on it with 12
  markers, all on the 8 um straps, so the straps are now 1.8 um wide at the same centres. That run's static drop
  was 1.11% with the 8 um straps, and the next one, S2, measured 1.79% with the 1.8 um straps.
- Sign-off feeds the grid at the M9 strap points under each bump pad.

Budgets
-------

Timing
~~~~~~

- A stage has 1,111 - 33 = 1,078 ps after setup uncertainty. With the 5% late derate on the data path,
  1,078 / 1.05 = 1,027 ps remain, and the early derate on the capture clock's own branch takes a few more. We plan
  about 1,020 ps a stage.
- Hold is checked at FF with 8 ps of uncertainty.
- The SRAMs have a typical view only, so they carry a 10% derate and their figures are estimates. Their Liberty
  gives 218 ps from clock to read data and 50 ps of setup, so 240 ps and 55 ps with the derate. In cycle 9
  the read data leaves the macro, so 1,020 - 240 = 780 ps remain for the wire, the forwarding mux, the 3 x price
  adder and the register's setup.
- Every fakeram input needs 50 ps of hold, so the lane channels keep room for hold buffers.
- The reset inputs are asynchronous at the pins and go straight to the synchronizers' first stages. They are
  timed with a maximum delay of 1,111 ps that ignores clock latency, and without a hold check.

Ports
~~~~~

Port delays count from the mean clock arrival at the port registers, and those registers sit within 30 ps of that
mean.

====================================  ======  ========  =====================================
path                                  clock   external  left inside the block
====================================  ======  ========  =====================================
``leg_*`` in and ``leg_ready`` out    1,111   450       1,111 - 450 - 33 = 628
``strat_*`` in and ``strat_ready``    1,111   500       1,111 - 500 - 33 = 578
``fill_*`` out and ``fill_ready`` in  1,111   560       1,111 - 560 - 33 = 518
``s_axi_*``                           2,222   1,200     2,222 - 1,200 - 33 = 989
``scan_*`` in shift                   10,000  3,000     10,000 - 3,000 - 33 = 6,967
====================================  ======  ========  =====================================

All figures are in ps.

Every port is registered at its edge, so 628 ps covers the wire from a north pin to its input register and the
register's setup, and 518 ps covers the report register's clock-to-output and its wire to the south pins.

Cells and macros
~~~~~~~~~~~~~~~~

- The planned size is what synthesis gives for the frozen RTL at ``LANES = 2``: 68,140 cells with the 8 macros,
  13,940 of them registers, 15,327.8 um2 (see `Lanes`_). Our first estimate of 50,000 was 27% short of it. The
  sign-off limits take 100,000 as the planned size, and their bar of 1.5 times that, 150,000, still holds.
- The table below gives each unit's share, from a synthesis of the same RTL with every module kept
  (``make size-by-unit``, which reads the netlist with ``scripts/unit_size.py``). The kept borders cost 5,746
  cells, so its total is 73,886. The registers are the same 13,940 in both netlists.

  ===================  ======  =========
  unit                 cells   registers
  ===================  ======  =========
  ``leg_book``         15,915  2,769
  ``depth_walker``     10,147  1,709
  two ``eval_lane``    8,898   2,016
  ``series_scan``      8,649   1,055
  ``candidate_pipe``   8,140   1,044
  ``strategy_book``    7,650   1,239
  ``report_tx``        3,645   1,546
  ``csr``              3,018   676
  ``eval_sum``         2,912   815
  ``series_map``       1,254   270
  ``strat_rx``         909     257
  ``lock_table``       808     148
  ``commit``           730     120
  ``leg_rx``           617     171
  other units          600     105
  ===================  ======  =========

- The estimate counted the data paths and took the control state as small. It is not. ``leg_book`` keeps C, the
  gap and the level flags of all 128 pairs in flops, with a compare and an adder on each pair, ``depth_walker``
  keeps the levels and sizes of four legs, the lane write queues hold whole 64-bit rows, and ``report_tx`` queues
  256-bit reports. The registers take 4,065 um2, 44% of the 9,339 um2 of logic cells (the macros take 5,989), and
  each pair's or slot's state brings its own next-state logic. The outline's estimate of 6,500 um2 of logic was
  short by the same measure. The function needs all of it, so we neither pad the design nor cut it to meet the
  estimate.
- 8 macros at ``LANES = 2``.
- SLVT cells at most 32% of instances, counted by our own script. Flops and clock cells are LVT.

Power and IR drop
~~~~~~~~~~~~~~~~~

- A macro's Liberty gives 1.345 pJ at each clock edge and 0.13 mW of leakage. Clocked every cycle at 0.9 GHz
  this is 2 x 1.345 pJ x 0.9 GHz + 0.13 mW = 2.55 mW.
- The sign-off limits add 0.5 mW to each macro, so each counts 3.05 mW, which meets the 3 mW a macro at full
  access rate. The 8 macros at ``LANES = 2`` count 24.4 mW, and 12 at ``LANES = 4`` would count 36.6 mW.
- We estimated the logic at 10 to 15 mW, so at ``LANES = 4`` the slice would draw about 50 mW over 0.0296 mm2,
  1.7 W/mm2. The flow's vectorless analysis of the placed design at ``LANES = 4``, with every flop's clock pin
  toggling in every cycle, gave 122 mW, 90 mW of it in the logic. We sized the grid against that figure. The
  workload's power replaces both once it runs on the final netlist.
- The static drop is at most 3% of the supply on each rail, 21 mV at the 0.70 V of the typical corner at which
  it is checked.
- The drop is measured from the bump pads, which lie directly over the slice and feed its M9 straps. No
  chip-level grid stands between them and the slice, so there is one level and the slice's grid takes the whole
  3%.
- A 50 um bump plan over 346 x 88 um gives 7 columns of 2 bumps, 14 a rail. At 50 mW and 0.70 V a rail carries
  71 mA, about 5 mA a bump, and at the vectorless 122 mW it carries 174 mA, about 12 mA a bump.
- At 50 mW the logic draws about 21 mA over 20,000 um2 of rows, 1.1 uA/um2 or 0.29 uA per um of row. A rail
  segment between M5 straps feeds 2.7 um each way, so the drop along the M2 rails stays well under 0.1 mV.
- Each 256x64 macro takes 4.3 mA through its three VDD straps on M5, 1.4 mA each, fed from M6 every 5.4 um,
  which drops about 0.5 mV along M5.
- The rest of the 21 mV lies in M9 and M8 up to the M7 crossings, in M7, in M6 up to the M5 crossings and in the
  vias. The feed along M9 and M8 from the bump points is the largest part, which set their widths and pitches
  (see `Power grid`_).
- These figures are estimates. Sign-off measures the drop with the workload's activity.

ECO headroom
~~~~~~~~~~~~

The frozen design keeps at least 40 ps of setup slack at SS and 10 ps of hold slack at FF, and a local placement
density under 70%. The raised wire capacitance and the cell swaps of the kit update then fit without moving
macros, pins or the grid.

- The raised capacitance slows data more than the capture clock on the short paths that bind hold. With the final
  parasitics scaled by 1.12 on every net, or by 1.06 on data and 1.12 on clock nets as the worst mix, no endpoint
  within 20 ps of the margin lost more than 1.7 ps, and the worst hold at FF improved. So 10 ps is ample, and the
  hold margin of the repair need not be larger than the 14 ps above (run H2 in runs/hold_repair.rst).

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

The lock, write-queue, stale and commit rules form the slice's own consistency protocol over the replicated leg
book. We model-check them in Murphi, at the smallest size at which requests collide, with two models:

- ``leg_messages.m`` models the messages between the slice, the gateway and the north book as atomic steps
  (update, sync, candidate, grant, commit, release, entry, cancel, report, core reset). Every receiver checks that
  it expects the message it gets.
- ``leg_pipeline.m`` models the pipeline cycle by cycle, one rule a cycle, with its tables (slot-valid, pending,
  busy, reserve, non-empty, lock, shift, the input skid buffer, the write bus and lane registers, the write
  queues, the remaining-quantity buffer, the report and walker queues) and only the stalls and bypasses stated
  here.

They check these properties:

- ownership: the lock bits equal the pairs of the walks, one walk holds each lock bit, a commit goes only to a
  locked pair, and a grant goes only to a valid, idle slot,
- data: no lot is sold twice, the book equals the north book when traffic stops, a granted candidate saw no
  write to its pairs or slot after its lookup or descriptor read, no grant falls inside a multi-level change, an
  applied update misses no commit, and no queue overflows,
- order: a strategy's reports come in order, and no FILL report follows the answer to a cancel,
- deadlock: the message model proves that a quiet state can be reached from every state. The pipeline model
  bounds instead the cycles of a walk step, the wait of a queue head and the hold of a leg word.

``make model`` runs four configurations outside CI. ``make model-faults`` turns each fix off in turn and passes
only when the model then stops on the property that the fix protects. Each counterexample is kept as a trace
among the test cases and becomes a testbench case.

==================  ==========================================================  =========  =====
run                 configuration                                               states     time
==================  ==========================================================  =========  =====
``messages``        message model, counts modulo 3                              4,047,220  36 s
``messages_wide``   message model, counts modulo 4                              6,431,296  63 s
``pipeline``        pipeline model, full environment, one refused strategy      2,009,755  23 s
``pipeline_spin``   pipeline model, ten refused strategies on one pair          5,605,946  48 s
==================  ==========================================================  =========  =====

Each of these found no error; the times are those of one ``make model`` beside a layout run. The fault runs stopped on the expected
property with each of R1, C3, C4, C5 and C6 and each rule below turned off.

The models found three faults in the rules as first written, each now part of the specification:

- After a core reset of the slice, a FILL report still in the gateway was applied by the north book after it
  had zeroed its counts. Its count for that pair then stayed one ahead of ours, and every later update on the
  pair was dropped. The north book must apply every report sent before the reset, those still in the gateway
  included, before it zeroes its counts (*Leg matcher interface*, section Integration rules).
- A write queue that never filled was never written while its lane kept reading that side, and the walk waiting
  for that write to land never released its lock. Strategies spinning on the locked pair kept the lane reading.
  A head that has waited long enough is now forced (see `Leg-book writes`_).
- With eleven or more one-pass candidates on one pair refused and reissued, one of them stands in the grant stage
  in every cycle, since a refused candidate is picked again 11 cycles after its last pick, and ``leg_rx`` holds
  an update on that pair for good. After a word with last = 0, this is a livelock, because the word that would
  clear the shift flag is the one held. A candidate in the grant stage that is stale or refused as shifting
  therefore holds no word, and a word held for one that is neither marks the candidate one stage behind stale,
  so the word is decided in the next cycle and issue goes on (*Leg matcher interface*, section Leg update
  word).

The models leave out, to finish each run within five minutes:

- in the message model, a second series and side, the lanes and write queues (one logical book), ratios other
  than 1 (so the zero-size steps of R2 are not exercised), a second candidate in flight, the choice of a free
  slot, reject reasons, the series map, AXI, HALT and the counters,
- in the pipeline model, all values (it tracks which addresses are written and when), headroom, walks of more
  than two steps, queues deeper than two entries, more than two leg words after reset, the series map, two-pass
  candidates, HALT and reset. It holds a word for the grant-stage candidate, and marks the candidate one stage
  behind, as the design does, but judges the shift flag at the grant, which for a candidate that is not stale
  equals the design's flag from the lookup; ``pipeline_spin`` checks the shift case and ``pipeline_spin_no_RX``
  holds the word for every candidate on the pair without a mark.

The pipeline model's bounds (a step under 9 cycles, a queue head waiting under 7, a leg word held under 28) hold
for its reduced sizes only. The design's bounds are derived in `Leg-book writes`_ and `The walk`_.

Testbench
~~~~~~~~~

The top-level testbench ``leg_matcher_tb`` is self-checking. A SystemVerilog reference model of the slice is its
scoreboard, and a model of the north book answers our FILL reports with the resends and the sync sequence of
*Leg matcher interface*, section Integration rules. Ports are driven and sampled at the falling ``clk`` edge.

Where the order of two requests is free at the ports, the scoreboard keeps every order that the reports allow.
At a walk's first FILL report it tries each prefix of the leg words on the strategy's pairs, applies the refusal
rules and simulates the lookup and the whole walk. Orders whose first step matches the report survive, and later
reports of the same walk filter them.

===========================  =============================================================================
run                          covers
===========================  =============================================================================
``test=workload``            throughput and latency figures, activity for power, no fill in a set that must
                             not fill, throughput with updates on a pair that every candidate reads, one word
                             or two a change (M4),
                             the cycles with no pick for entries, removing cancels and a quantity write
                             behind a full buffer (M5)
``test=reset_core``          four core resets at both ``clk`` phases of an ``axi_clk`` period with every
                             valid high and AXI traffic running, the sync sequence, UPD_UNSYNCED, a core
                             reset while a FILL report waits in the gateway (M1)
``test=reset_axi``           four AXI resets at both phases with core traffic running
``test=lock_races``          an update at each offset from four cycles before to one after a grant, a
                             better level added at each offset from the pick to one after the grant with
                             other candidates in the stages around it, a shift with a pause, ten
                             strategies spinning on a locked pair during two walks, 200 back-to-back
                             updates with mixed-side strategies and a walk, a commit write alone in its
                             queue while ten refused strategies read its side (M2, eleven at
                             ``LANES = 4``), on the asks and on the bids, one bid write forced in every
                             lane in the same cycle displacing at most one candidate, remaining
                             quantities of different sizes meeting a full buffer, a two-word change under
                             ten to twelve refused one-pass strategies and under two-pass ones, with the
                             candidates counted that reach the grant stage while the pair shifts (M3)
``test=walk_cases``          walker leftovers, zero-size steps, limit stops, duplicate legs, marketable
                             entries, old-count updates and the resend, a rewrite with a smaller word, a
                             level emptied by an update, the map clear of a cancel's fourth leg
``test=slot_races``          a cancel at each offset from ten cycles before to three after a grant, a full
                             book, rejected entry values, cancel then entry on a slot in flight, a cancel
                             while a remaining quantity waits in the buffer, slot reuse
``test=headroom``            250 one-lot strategies while the north book holds its resends
``test=backpressure``        ``fill_ready`` low for 3,000 cycles, six grants while reports stall, random
                             stalls
``test=registers``           every register and response, strobes, AW and W orders, write before read,
                             HALT, CLEAR, malformed leg words, a CLEAR in a stream of malformed words,
                             malformed words with a count field 13 ahead on every pair, the rate of CYCLE
``test=random +seed=1`` and  random mixes of updates, entries and cancels, north-book delays of 2 to 80
``test=random +seed=2``      cycles, report stalls, HALT and counter reads, with a drain after each round
``test=sweeps``              on every pair a dropped word 13 counts ahead (gap 243), then on one pair alone
                             while the other 127 fill, every level emptied by commits, the rotating pick
                             order under HALT, a second cancel that waits for a walk, a marketable entry
                             in every slot entered under HALT with no update
===========================  =============================================================================

At every drain the testbench checks that no resting strategy could fill, and reads the counters. ENTRIES,
ENTRY_REJECTS, CANCELS, CANCEL_REJECTS and FILL_STEPS must equal the model's. UPD_APPLIED and UPD_DROPPED are
held to a range where no report shows the order of a word and a walk. The outcome counters are held to the
identity of *Leg matcher interface*, section Counters.

The workload run gives the activity for power and prints two figures:

- ``FIGURE evals_per_kcycle N``, the lowest rate of three phases. The first is 4,000 cycles of leg updates on 224
  strategies of 1 to ``LANES`` legs, whose limits stand 4,000 to 6,000 ticks away, so that none fills. Its rate
  is 1,000 times the increase of EVALUATIONS over the phase, divided by the cycles from the first update's
  handshake to the counter's sampling cycle less the latency of 13 cycles to the first evaluation. The second
  keeps 200 strategies of ``LANES`` legs that never pass pending with an update every 150 cycles on the ask of
  series 0, which every one of them reads. Its rate is 1,000 times the increase of EVALUATIONS between two
  counter reads, divided by the cycles between their sampling cycles. The third is the second with each change
  sent as two words, a level-2 update with last = 0 and, 20 cycles later, a level-3 update with last = 1, so
  that the strategies are refused as shifting between the two, and each such refusal counts as an evaluation.
  The goal is at least 950.
- The same run counts the cycles with no pick, as the cycles of a window less its evaluations and displaced
  candidates, while 40 entries, 40 removing cancels or two one-step walks granted a cycle apart meet a stream of
  one evaluation a cycle. It fails above 44 cycles for 40 entries or cancels, and above one for the walks.
- ``FIGURE grant_latency_cycles N``. Eight uncontended trials, each one resting strategy of 1 to 4 legs one tick
  from its limit. N is the largest number of cycles from the update's handshake, in the testbench's own record,
  to the grant stamp of the first FILL report. The goal is at most 14.

*Leg matcher design review* names the run that covers each of its cases. The reset runs cover each reset alone
in mid-traffic and an access in the first cycle after each reset ends.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. We run its default
draw and a second one (``--seed 2``). The mutants below survive the testbench, and we keep them listed with the
reason why no short test catches them. The sign-off's proof, which would replace a mutant that changes no output,
does not finish within its minute on the whole slice.

=====================  ===========  =============  =========================================================
draw                   all modules  control logic  survivors
=====================  ===========  =============  =========================================================
default                30 of 30     17 of 20       lane 0 gate enable, reset of C, bit 26 of CYCLE
``--seed 2``           28 of 30     19 of 20       commit tag of a queue entry, one bit of the release decode,
                                                   RRESP after a write
derivative, default    29 of 30     19 of 20       reserve bit of slot 137 in the plain-set mask, lane 0 gate
                                                   enable
=====================  ===========  =============  =========================================================

All draws meet the bars of 26 of 30 and 14 of 20. The derivative's draw is that of its own configuration, on the
same bench at ``LANES = 4``. Its first survivor needs slot 137 displaced and then displaced again. Its second
is the lane 0 gate enable of the default draw, in another lane count.

The second draw's mutant that loads the remaining-quantity buffer's quantity in every cycle (``strategy_book``) is
caught by ``test=lock_races``. A write waiting in the buffer then takes the quantity of the next walk's write. The
ten strategies of the full-buffer case have different quantities, so one of them is canceled with another's
remaining quantity. The buffer's slot is checked by ``test=slot_races``, where another slot's cancel is posted
while a remaining quantity waits.

- Lane 0's clock-gate enable with its ``read_valid`` term stuck at 1 (``eval_lane``, default draw). The lane's
  payload registers then load in every cycle. Each of them is read only in the cycle that its own valid flop marks,
  and the valid flops are not gated. The write queue uses the reserve flag of a read only when the lane reads, and
  ``eval_sum`` takes products and words only from lanes whose result is valid. The extra loads therefore never
  reach a port or a register.
- The core reset's clear of C with its reset term stuck (``leg_book``, default draw). C is read only by the count
  check of a level update in the synced state and by a commit. After a core reset the slice is unsynced, so no
  update is applied and every non-empty flag stays clear. Every candidate then fails for an empty leg, so no walk
  commits before the first sync word, and the sync word sets every C to 0 as the reset does. The bench's case M1
  covers the clear by the sync word.
- Bit 26 of CYCLE stuck at 0 (``csr``, default draw). It first rises 2^26 cycles, 74.6 ms, after a core reset.
  CYCLE has no preload and CLEAR leaves it alone, so a run would take 12 to 19 minutes at the bench's rate of
  60,000 to 90,000 cycles a second, against about 40 seconds for all runs together. The rate of CYCLE and its low
  16 bits are checked by ``test=registers`` and by the stamp of every FILL report.
- The commit tag of the fourth entry of lane 0's ask queue stuck at 0 (``write_queue``, second draw). A commit
  write that enters that queue as its fourth entry then does not hold the walk's landing, so the walk can release a
  few cycles before the write reaches the replica. Reads forward from the queue and still return the word, so only
  the release comes earlier. The specification bounds the release from above (M2) and not from below, so no port
  shows it.
- One bit of the release decode in ``series_scan`` with its valid term stuck at 0 (``slot_decode``, second draw).
  The bit is that of slot 136. Only a release clears a busy bit, so once slot 136 is granted it is never issued
  again and a cancel of it waits for good. Every bench run passes with it, which points to no run granting slot
  136. No test was written for it, since the bench is the specification's and an added bench would not count at
  a release.
- ``s_axi_rresp`` also loaded at the response of a write (``axi_regs``, second draw). RRESP then changes while
  ``s_axi_rvalid`` is low, and the next read loads it again before RVALID rises. AXI4-Lite and *Leg matcher
  interface* leave RRESP free while RVALID is low, so no transfer differs.

Own scripts
~~~~~~~~~~~

- a shift simulation through every scan chain,
- a four-state simulation in which no control output is unknown after reset,
- the SLVT share and the banned-cell count,
- the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers),
- the ECO's frozen outline, pins, macro placement and grid.

Kit update
----------

The kit update comes after the frozen design has closed. It is an ECO on the frozen routed database, and the
frozen RTL and scripts stay as they are.

- A kit script builds the updated views from the installed kit at build time. The Liberty drops the
  fractional-drive inverters and buffers of every Vt and every SLVT sequential cell. The extraction rules raise
  wire capacitance by 12% on M1 to M5 and by 6% on M6 and M7.
- The banned fractional-drive cells are the inverters and buffers whose drive has a fractional part
  (INVxp33, INVxp67, HB1xp67 to HB4xp67, CKINVDCx5p33, CKINVDCx6p67, CKINVDCx9p33). The banned sequential cells are
  every flop, latch, scan flop and clock gate of the SLVT flavour.
- The ECO swaps each banned instance for the nearest allowed cell of the same function, repairs setup and hold
  with allowed cells, and routes incrementally.
- Its repair ends with a hold pass under the hand-off views' constraints, which have no port driver, at a margin
  of 5 ps, the most that routing moved a port endpoint from the estimate. The block so meets hold at its inputs
  with a minimum input delay of 0 and an ideal edge at the pin, and its views carry no requirement above the
  budgets.
- It keeps the outline, the pin positions, the macro placement and the power grid. Its own sign-off
  configuration has the same limits and a table of the frozen geometry.

Four-lane derivative
--------------------

``leg_matcher_4lane`` is the frozen RTL at the planned ``LANES = 4``, through a top module of its own that sets
the parameter (``rtl/leg_matcher_4lane.sv``). It has 12 macros and takes every strategy of one to four legs in
one pass, so a first grant comes in cycle 13 and evaluations run at one a cycle whatever the leg count. No RTL
changed and no register stage was added: the lanes' products already cross to the center in their own stage,
and the write bus is registered at each lane.

The derivative is built on the updated kit from its first synthesis. Synthesis reads the kit update's Liberty,
so no banned cell can be mapped. Placement, repair and the clock tree estimate wires with the raised layer RC,
the final extraction uses the raised rules, and sign-off (``signoff/leg_matcher_4lane.toml``) the updated corners.
It takes no ECO and keeps no ECO headroom. It uses the block's scripts with its own plan file, settings and grid
(``flow/leg_matcher_4lane/``), and the block's builds come out of those scripts byte for byte as before.

Size and outline
~~~~~~~~~~~~~~~~

Synthesis of the derivative gave 74,645 cells, 15,644 of them registers, and 19,053.3 um2 with the macros (run Q1
in runs/derivative_layout.rst), within 0.04% of the lane table's 19,046 um2.

- At 52% the core needs 19,046 / 0.52 = 36,627 um2. A 4:1 outline of that area is 95.7 um high, rounded up to
  355 rows (95.85 um), and 7,100 sites wide (383.40 um). The core is 36,749 um2 and starts at 51.8%.
- With the margin of 1.08 um the die is 385.56 x 98.01 um, 37,788.7 um2. The limits hold the die area to
  37,789 um2.
- Placement, the tree and repair take about 86,400 instances, under the cap of 100,000.

Macro row
~~~~~~~~~

The row is that of the block at four lanes. The 39.42 um that the wider core adds go to the center: 8 um to the
channel between the series map and the descriptors, whose 651 pins made it the block's most crowded spot, and the
rest to the gap for the ``leg_*`` pins, where ``leg_rx`` and the issue, lock and walker logic can sit next to the
center group. The lane channels, the limit channel and the west zone keep their widths, so that no lane stands
further from the center than it must. The macros take 208.81 um of the 383.40 um.

==============================================  ===================  ===============
piece, west to east                             width (um)           die x (um)
==============================================  ===================  ===============
AXI, CSR, synchronizers and clock entry         35.17                1.08 - 36.25
lane 0 bid (MY), channel, ask (R0)              16.72 + 12 + 16.72   36.25 - 81.69
lane 1 bid (MY), channel, ask (R0)              16.72 + 12 + 16.72   81.69 - 127.13
gap for the ``leg_*`` pins                      55.42                127.13 - 182.55
series map (MY), channel, descriptors (R0)      33.25 + 24 + 16.72   182.55 - 256.52
limits (MY), channel, order IDs (R0)            16.72 + 12 + 8.36    256.52 - 293.60
lane 2 bid (MY), channel, ask (R0)              16.72 + 12 + 16.72   293.60 - 339.04
lane 3 bid (MY), channel, ask (R0)              16.72 + 12 + 16.72   339.04 - 384.48
==============================================  ===================  ===============

The outer lanes stand up to about 170 um from the center. A stage of 170 um of M4 adds about 55 ps, and every
such stage is a registered crossing, so no long wire lies in the lock loop or in a macro setup path. The placed
worst paths stay inside a unit: the carry into lane 3's triple price and the walker's 32-bit sums.

Pins
~~~~

The pins keep the block's edges, layers and order by interface, and spread over the wider outline by the same
script.

=====  =====  ====================  ================
edge   layer  ports                 span (um)
=====  =====  ====================  ================
north  M5     ``leg_*``, 130        128.32 - 181.36
south  M5     ``fill_*``, 258       182.75 - 289.40
south  M5     ``strat_*``, 130      297.90 - 377.24
west   M4     scan, 33              2.41 - 23.39
west   M4     AXI read, 50          24.06 - 56.22
west   M4     clocks and resets, 4  56.89 - 58.86
west   M4     AXI write, 56         59.48 - 95.58
=====  =====  ====================  ================

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the block's with twice the M7 straps (0.544 um every 5.4 um, since the deck allows an M7 strap
0.64 um at most) and M8 on a pitch of 6.4 um, the least that its straps allow. The M9 straps stand at the block's
50 um pitch for each rail, 7 of VDD and 8 of VSS, and the feed points of the drop analysis are the bump plan of
the block extended over the outline, at y = 19 and 69 um. The wider die leaves 48 um east of the last VDD column
and 29 um north of the upper row, and with the block's grid the placed design's vectorless drop was 3.59% on
VDD. With the heavier M7 and M8 it is 2.86% on VDD and 2.89% on VSS, and sign-off's static drop with the
workload's activity 1.94% and 1.26% at 58.8 mW (run Q9). M5 keeps its straps, since the lane channels need its
tracks. The 12 macros count 36.7 mW of the 58.8 mW, and the block draws about 1.6 W/mm2 of core.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

- The trees are built as in the block. The tree builder prices the trunks on the clock layers that the routing
  settings name, so the derivative names M6 and M7, where the router lays them. The ``axi_clk`` balance then
  holds after routing: ``axi_clk`` arrives 7.6 ps after ``clk`` at the crossing registers at SS, against 36.6 ps
  when the trunks were priced on M4 to M7 (run Q7), and 13.8 ps on the final layout (run Q9). The delay chain's
  step of 24 ps leaves up to 12 ps either way. Of the 12.0 ps by which routed ``clk`` beats the estimate on Q9,
  13.0 ps come from the clock wires' lower extracted capacitance and the root's spacing, against small rises
  from length, layers and vias (``make clock-error-4lane``, runs/derivative_layout.rst).
- 16 chains as in the block, chain 15 with the 98 ``axi_clk`` flops, 15,644 scan flops in all, each chain ending
  on a flop that the reset clears.

Margins
~~~~~~~

- Setup: repair keeps 10 ps at SS, twice the 5.2 ps that the block's ECO lost between the installed and the raised
  wire capacitance. The derivative's own runs measured the flow's final setup 3.6 to 6.2 ps below sign-off's on
  the same database (runs Q1, Q7, Q8), so the margin is not spent on the estimate.
- Hold: 8 ps at FF. No ECO follows, and routing moved hold by under 2 ps at most endpoints and by up to 5 ps at a
  few port and SRAM endpoints of the block.
- Placement aims its trial route at 90% of the routable capacity. At the default aim the placer left the slot
  vectors' prefix networks under the limit macro crowded, and the flow's own route overflowed on two edges there.

1.0 GHz grade
-------------

``leg_matcher_4lane_1g`` is the four-lane derivative closed at 1,000 ps at the same slow corner (SS, 0.63 V,
100 C), so that a chip that needs more evaluations per second can take it in the same footprint. The RTL,
testbench, outline, pins, macro row, grid and bump plan are the derivative's, and the grade is won by
implementation on the updated kit. The top cell stays ``leg_matcher_4lane``, because the locked testbench
instantiates that cell and a chip takes one grade or the other.

The level has its own build folder (``build/leg_matcher_4lane_1g/``), settings over the derivative's
(``flow/leg_matcher_4lane_1g/config.mk``), constraints (``constraints/leg_matcher_4lane_1g/``), design file
(``design_4lane_1g.json``) and sign-off configuration with locked limits of its own, and every make target
``NAME-4lane`` runs for it as ``NAME-1g``. A trial at 1,000 ps (runs GT1 and GT2 in runs/grade_layout.rst)
found every failing endpoint within reach of sizing and threshold swaps, so no restructuring was added.

Clocks and ports
~~~~~~~~~~~~~~~~

``clk`` runs at 1,000 ps and ``axi_clk`` at 2,000 ps, still edge-aligned from the chip clock unit. The 33 ps of
setup uncertainty, the 8 ps of hold uncertainty and the 5% OCV stay, because they come from the clock unit and the
kit, not from the period, and scan shift stays at 10 ns. The neighbours' delays are absolute and do not shrink
with our period, so the external budgets stay and the time left inside the block falls by 111 ps.

====================================  ======  ========  =====================================
path                                  clock   external  left inside the block
====================================  ======  ========  =====================================
``leg_*`` in and ``leg_ready`` out    1,000   450       1,000 - 450 - 33 = 517
``strat_*`` in and ``strat_ready``    1,000   500       1,000 - 500 - 33 = 467
``fill_*`` out and ``fill_ready`` in  1,000   560       1,000 - 560 - 33 = 407
``s_axi_*``                           2,000   1,200     2,000 - 1,200 - 33 = 767
====================================  ======  ========  =====================================

All figures are in ps, counted from the mean clock arrival at the port registers, and the scan ports keep their
3.0 ns in shift. Every port is registered at its edge, so these close without RTL work.

Margins and clock balance
~~~~~~~~~~~~~~~~~~~~~~~~~

- A stage has 1,000 - 33 = 967 ps after uncertainty and 967 / 1.05 = 921 ps after the late derate, about 920 ps
  against 1,020 ps at 1,111 ps. The derates act on delays, not on the period, so every setup slack falls by
  exactly 111 ps. The derivative's sign-off DS2 (+53.1 ps) would read -57.9 ps.
- Synthesis times the grade with late derates of 1.10, 5% over layout's, so that it builds the walker's and the
  lanes' sums for what layout loses (the walker's 32-bit sums otherwise came out as ripple chains of 18 full
  adders that missed by 3 ps after routing).
- Setup is repaired with threshold swaps on the legal placement, before the tree, so that placed timing stays
  within 5% of the period. Flops and clock cells stay LVT, and the lock loop gets no useful skew.
- Repair after the tree keeps 8 ps of setup margin at SS, above the largest gap that the derivative measured
  between the flow's final setup and sign-off's on one database (3.6 to 7.2 ps, runs Q1 and Q7 to Q9), and 8 ps
  of hold margin at FF.
- The tree step prices the M6 and M7 clock trunks at 0.91 of the layers' capacitance, the ratio of the
  0.152 fF/um that extraction gave the derivative's routed M6 trunks to the estimate's 0.167 fF/um, the source
  of 10.5 ps of the 12.0 ps by which routed ``clk`` beat the estimate at the crossing.
- The ``axi_clk`` delay chain steps by 24 ps, so it stops within 12 ps of ``clk`` at the crossing registers on
  the tree's estimate. After routing the gap must stay within 16 ps at SS, TT and FF, which leaves about 4 ps for
  the error that routing still adds, and every crossing path keeps the 8 ps hold margin of repair at FF, where
  the derivative's gap had moved by 20 ps from SS. The clock report fails on either bound.

Macro timing
~~~~~~~~~~~~

The macros have a typical view only (TT, 0.7 V, 25 C). The kit's own flops are up to 1.515 times slower at SS
than at TT, so the released builds' 10% derate understates a leg-book read at SS by about 100 ps. The grade
derates every macro arc by the kit's own ratio, measured by script on the clock-to-output tables of the kit's
scan flops, with the 5% OCV on top (run MD1 in runs/macro_paths.rst):

===========  ===========================  ==================  =======
derate       applies to                   from                value
===========  ===========================  ==================  =======
late         delays and setup checks      1.515 x 1.05        1.591
early        delays                       0.703 x 0.95        0.668
early check  hold checks                  1.000 x 1.05        1.050
===========  ===========================  ==================  =======

We take the extremes of the ratios, not their medians, because the macro's loads and slews are unknown. The
timer scales a hold check by the early factor, and a factor under 1 would shorten the macro's hold time, which a
typical view gives no ground for, so the hold check keeps its typical figure with the OCV added (50 x 1.05 = 52.5 ps). The leg-book read
becomes 218 x 1.591 = 346.8 ps, which leaves about 573 ps of cycle 9 for the wire, the forwarding mux, the
triple-price adder and the register's setup. The grade's macro figures are estimates.

Power and drop
~~~~~~~~~~~~~~

- A macro clocked every cycle at 1.0 GHz draws 2 x 1.345 pJ x 1.0 GHz + 0.13 mW = 2.82 mW, and the limits add
  0.5 mW, so the 12 macros count 39.8 mW. The derivative's 22.1 mW of logic scales to 24.6 mW, and SLVT and
  upsizing add leakage and load, so we expect about 65 to 72 mW, 1.8 to 2.0 W/mm2 of the 36,749 um2 core.
- Sign-off's drop scales from the derivative's 1.94% to about 2.1 to 2.4%, under the 3% limit with the
  derivative's grid, whose M8 is already at its least pitch. The flow's vectorless estimate read 1.5 times
  sign-off's figure on the derivative and would read about 3.1% here, so it only ranks layouts. Sign-off's ir
  with the workload's activity on the first routed database judges the drop.

Verification
~~~~~~~~~~~~

The locked testbench runs with ``+period_ns=1.0``, from which it derives both clocks, on the RTL and the gate
netlist, with coverage and mutants. The goals stay at least 950 evaluations per 1,000 cycles (950 per
microsecond at 1.0 GHz) and at most 14 cycles from a leg update to its first grant. The grade's limits hold
``clk`` at 1.0 ns and ``axi_clk`` at 2.0 ns, with the derivative's other limits and goals.

Hand-off layouts
----------------

Release 1.2 timed the released builds under the grade's SRAM derates (1.591 on late delays and setup checks,
0.668 on early delays, 1.050 on hold checks). The leg-book read grows from 240 to 347 ps at SS, and the reads
into lane 1's triple price missed setup: the ECO build by 34.8 ps on 12 endpoints, the derivative by 10.1 ps on
11, the frozen build by 29.5 ps on 10. Release 1.3 closed the first two again by in-place threshold swaps (the
macro-timing ECO, made at commit dcf2be9). The issue holds of the RTL were then mended (section Issue), which
changes logic that no swap can carry, so each build that chip integration receives is laid out again from the
current RTL. The frozen build stands on the superseded kit and is not handed off: it keeps its release 1.0
sign-off, and its miss stays listed.

- Names: the sign-off configurations keep release 1.3's names, ``leg_matcher_eco2`` (top cell ``leg_matcher``)
  for the block, ``leg_matcher_4lane_eco`` (top cell ``leg_matcher_4lane``) for the derivative and
  ``leg_matcher_4lane_1g`` for the grade, built under ``build/<name>``. Each includes its own limits file, whose
  typical-view derate of at least 30% each way the derived derates meet (33.2% early, 59.1% late). Clocks,
  modes, ports and periods are unchanged.
- Floorplan: the block keeps its outline, pins, macro row and grid (section Floorplan); the derivative and the
  grade keep the derivative's (section Four-lane derivative). The same scripts make them.
- Constraints: every mode and copy (sign-off, flow, views) of the block and the derivative is in
  ``constraints/derived_derates``, at 1,111 ps, and the grade's in its own folder at 1,000 ps; both take the
  derived fragment, which ``make macro-derates`` checks against the kit.
- Flow: the updated kit from synthesis on, setup repaired on the legal placement before the clock tree (the grade's
  remedy for the same SRAM read paths), setup and hold margins of 10 and 8 ps after the tree (8 ps of setup for the
  grade). The derivative takes the grade's placement swelling and clock-wire pricing. The block repairs input hold
  without the port driver on the tree, at 8 ps, so that its views need no minimum arrival from the chip. Each
  level may stop the ``axi_clk`` root buffers at its own gap; the grade stops at 18 ps.
- Margins: setup and hold at least 0 under sign-off's constraints in both modes, hold at least 0 at every corner
  in the views' sessions without a port driver, and the grade's crossing within 16 ps at every corner.
- Verification: the extended workload run measures the throughput with updates on a pair that every candidate
  reads and the issue cycles lost to entries, cancels and buffered writes; sign-off's bench, gate simulation,
  coverage, mutants and equivalence run on the new RTL and netlists, and the own checks (floorplan, SLVT share,
  banned cells, scan shift through all chains, four-state reset on the final netlist, clock report at three
  corners) on each layout.
- Hand-off and sign-off: ``make handoff`` writes the three builds' views, with the port budgets of each mode file
  given as numbers from the clock pin. ``make signoff`` runs the command on the three configurations, one at a
  time, with the own checks beside it.
