Leg matcher interface
=====================

The leg matcher takes leg updates from the leg order-book block to the north, strategy entries and cancels from
the order gateway to the south, and sends fill reports and acknowledgements back to the gateway. A 32-bit
AXI4-Lite slave on its own clock gives access to a few control bits and the counters. This document and
*Leg matcher plan* form the specification. Here we give everything that can be seen at the ports and
registers. The plan gives the pipeline, the walk and the physical design.

The top module is ``leg_matcher`` with one parameter, ``LANES``, from 2 to 4 and set to 2.

The four-lane derivative is the top module ``leg_matcher_4lane``, which holds ``leg_matcher`` at ``LANES = 4``
and has the same ports. Everything below holds for it with ``LANES = 4``. Seen from outside, it differs in these
points only:

- IDENT reads 0x4C4D0104.
- Every strategy of one to four legs fits the lanes and takes one evaluation pass. No candidate is a two-pass
  candidate, so an uncontended update reaches the grant of its first affected strategy in 13 cycles whatever its
  leg count, and evaluations run at one a cycle for every strategy.
- The bound of 10 cycles on a word held for the candidate in the grant stage and the forcing of a leg-book write
  that has waited 8 cycles are the same as at ``LANES = 2``.

Ports
-----

Every valid/ready port is registered at the block edge behind a two-entry skid buffer, so no ready is
combinational and no output depends combinationally on an input. The edge column gives the side of the outline
that carries the pin.

=====================  ===  =====  =========  =====  =====================================================
port                   dir  width  clock      edge   use
=====================  ===  =====  =========  =====  =====================================================
``clk``                in   1                 west   core clock, 1,111 ps
``rst_n``              in   1      async      west   core reset, active low
``axi_clk``            in   1                 west   AXI4-Lite clock, 2,222 ps, synchronous to ``clk``
``axi_rst_n``          in   1      async      west   AXI reset, active low
``leg_valid``          in   1      ``clk``    north  leg update valid
``leg_ready``          out  1      ``clk``    north  leg update ready
``leg_data``           in   128    ``clk``    north  leg update word
``strat_valid``        in   1      ``clk``    south  strategy word valid
``strat_ready``        out  1      ``clk``    south  strategy word ready
``strat_data``         in   128    ``clk``    south  strategy word
``fill_valid``         out  1      ``clk``    south  report valid
``fill_ready``         in   1      ``clk``    south  report ready
``fill_data``          out  256    ``clk``    south  report word
``s_axi_awvalid``      in   1      axi_clk    west   write address valid
``s_axi_awready``      out  1      axi_clk    west   write address ready
``s_axi_awaddr``       in   12     axi_clk    west   write byte address
``s_axi_wvalid``       in   1      axi_clk    west   write data valid
``s_axi_wready``       out  1      axi_clk    west   write data ready
``s_axi_wdata``        in   32     axi_clk    west   write data
``s_axi_wstrb``        in   4      axi_clk    west   write byte strobes
``s_axi_bvalid``       out  1      axi_clk    west   write response valid
``s_axi_bready``       in   1      axi_clk    west   write response ready
``s_axi_bresp``        out  2      axi_clk    west   write response
``s_axi_arvalid``      in   1      axi_clk    west   read address valid
``s_axi_arready``      out  1      axi_clk    west   read address ready
``s_axi_araddr``       in   12     axi_clk    west   read byte address
``s_axi_rvalid``       out  1      axi_clk    west   read data valid
``s_axi_rready``       in   1      axi_clk    west   read data ready
``s_axi_rdata``        out  32     axi_clk    west   read data
``s_axi_rresp``        out  2      axi_clk    west   read response
``scan_en``            in   1                 west   scan shift enable, test enable of every clock gate
``scan_in``            in   16                west   chain inputs
``scan_out``           out  16                west   chain outputs
=====================  ===  =====  =========  =====  =====================================================

- The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``.
- ``scan_in`` is read only by the stitched netlist. ``scan_out`` is tied low in the RTL and driven once the chains
  are stitched after placement.
- A transfer takes place on a rising edge of the port's clock at which valid and ready are both high. Once valid is
  high it stays high, with stable data, until the transfer. Ready may rise and fall at any edge.
- The only exception is a reset. A reset of the core clears ``fill_valid`` whether or not the report was
  transferred (see `Resets`_).
- Each input port takes one word a cycle. The skid buffer is the edge register, so a word taken at the end of
  cycle 0 is seen by the core in cycle 1. A port's ready falls one edge after its buffer can take no more.
- Reports wait in a queue of four entries in front of the two-entry skid buffer of the report port, so six
  reports can be held while ``fill_ready`` is low. A report queued in cycle n reaches ``fill_valid`` after edge
  n+1 at the earliest, and the port sends one report a cycle.

Leg update word
---------------

Prices are 32-bit unsigned tick counts and leg-book quantities 32-bit unsigned lot counts. A quantity of 0 marks
an empty level. Side 0 is the bid and side 1 the ask.

=========  ===========  ===========================================================================
bits       field        values
=========  ===========  ===========================================================================
[1:0]      opcode       0 level update, 1 sync, 2 and 3 reserved
[7:2]      series       0 to 63
[8]        side         0 bid, 1 ask
[10:9]     level        0 (best) to 3
[11]       last         1 on the last word of a book change, so a one-level change has last = 1
[19:12]    count        our commits on this series and side that the word reflects, modulo 256
[51:20]    price        ticks
[83:52]    quantity     lots, 0 for an empty level
[127:84]   reserved     sent as 0, ignored
=========  ===========  ===========================================================================

For each of the 128 pairs of series and side the slice keeps two 8-bit counts:

- C, the number of our own commits on the pair, modulo 256.
- R, the count field of the newest level update seen on the pair in the synced state, applied or dropped.

The slice starts unsynced after a core reset. A word is decided when the core takes it from ``leg_rx``, in the
order of arrival:

- In the unsynced state every word except a sync word is dropped and counted in UPD_UNSYNCED. This includes words
  with a reserved opcode.
- In the synced state a word with a reserved opcode is dropped and counted in UPD_MALFORMED.
- A sync word waits in ``leg_rx`` until no lock bit is set. It then sets every C and R to 0, sets
  STATUS.SYNCED and changes nothing else. A sync word in the synced state does the same. No counter counts it.
- A level update whose count differs from C of its pair is dropped and counted in UPD_DROPPED. R is set to its
  count and nothing else changes.
- A level update whose count equals C is applied and counted in UPD_APPLIED. Its price and quantity are written
  to every leg-book replica of its side at its series and level, the level is marked non-empty exactly when the
  quantity is not 0, R is set to its count, the pair's shift flag is set to the inverse of last, and every valid
  strategy that uses the series is made pending for evaluation.

``leg_rx`` holds a level update, without deciding it, in a cycle in which any of these holds:

- its pair is locked by a granted strategy,
- its pair belongs to the candidate in the grant stage and that candidate is neither stale nor refused as
  shifting,
- the leg-book write bus is taken by a commit,
- the series-map port serves a request of higher priority (see `Requests that meet`_),
- a reserved lane read falls in the cycle in which the update's write would reach the lanes.

A held word holds every word behind it. An update on a locked pair therefore blocks the port for the rest of that
walk. We accept this because walks are short and it keeps the port in order.

A cycle in which the head word is held because its pair belongs to the candidate in the grant stage, and the
pair is not locked, is a grant-stage hold. In a grant-stage hold ``leg_book`` marks stale the candidate one stage
behind the grant stage if it uses the word's pair, as an applied word's decode would one cycle later. The mark is
made whatever the word's count. That candidate then holds no word in the grant stage, so no two grant-stage holds
fall in adjacent cycles, and the word is decided in the next cycle unless another rule holds it. Issue goes on
meanwhile.

A stale candidate and one refused as shifting hold no word, since they are refused whatever a word decoded in
their grant cycle says. This matters after a word with last = 0: eleven or more one-pass candidates on the pair,
refused as shifting and reissued, fill the grant stage in every cycle, since a refused candidate is picked again
11 cycles after its last pick, and the next word on the pair is the one that ends the shift. It is decided as if
the grant stage were empty.

Grant-stage holds alone therefore hold a word for at most 1 cycle, within the bound of 10 cycles on a word held
for the candidate in the grant stage, counted from the first held cycle to the cycle before its decision. For
example, a word taken at the end of cycle 0 and held in a grant-stage hold in cycle 1 is decided in cycle 2.
Other hold rules can add their own cycles, and a grant of the candidate locks the pair, so that the word then
waits for the walk.

``leg_ready`` is low while the skid buffer is full or any lane write queue of the leg book is full.

Strategy word
-------------

Strategy quantities are 16-bit unsigned strategy units. The net limit is a signed 32-bit two's complement tick
count.

=========  ============  ==========================================================================
bits       field         values
=========  ============  ==========================================================================
[1:0]      opcode        1 entry, 2 cancel, 0 and 3 reserved
[2]        side          0 buy the strategy, 1 sell it (entry)
[34:3]     order ID      entry and cancel
[66:35]    net limit     signed (entry)
[42:35]    slot          cancel, overlapping the net limit field
[82:67]    quantity      strategy units (entry)
[93:83]    leg 0         ratio [87:83], series [93:88]
[104:94]   leg 1         ratio [98:94], series [104:99]
[115:105]  leg 2         ratio [109:105], series [115:110]
[126:116]  leg 3         ratio [120:116], series [126:121]
[127]      reserved      ignored
=========  ============  ==========================================================================

Leg k lies at bits [83+11k +: 11] as {series[5:0], ratio[4:0]}, with the ratio a signed 5-bit number.

- A cancel reads only the opcode, order ID and slot.
- Ratio 0 marks an unused leg. Used legs may take any of the four positions.
- Entry normalizes a sell strategy to a buy by negating every ratio and the limit. After that a positive ratio buys
  its leg at the ask price and a negative one sells it at the bid, and the leg's pair is its series with that side.
- A strategy passes when the sum over its used legs of ratio times the price of the leg's best non-empty level is
  at most the limit. The arithmetic is exact and signed (products 37 bits, sum 40 bits). A used leg with no
  non-empty level on its side makes the strategy fail.

Strategy words are decided one at a time in arrival order. The strategy book also removes filled strategies
and decides waiting cancels, one request at a time. When several wait it takes a removal first, then a waiting
cancel whose slot is no longer busy, then the next strategy word.

Every strategy word is answered on the report port. An answer waits in the strategy book until a report queue
entry is free, and no strategy word is taken meanwhile. With ``fill_ready`` low and no report waiting, the port
therefore takes nine words (six answers held in the report queue and the report port, one waiting in the
strategy book, two in the strategy port's skid buffer), and then ``strat_ready`` falls.

Entry and rejection
~~~~~~~~~~~~~~~~~~~

An entry is rejected with an ENTRY_REJECT report for the first reason that holds, in this order:

=====  ===========  ==============================================================
code   reason       condition
=====  ===========  ==============================================================
1      MALFORMED    opcode 0 or 3 (the word is treated as an entry for the answer)
2      RATIO        any ratio is -16 (5'b10000)
3      LIMIT        limit is -2^31
4      NO_LEGS      every ratio is 0
5      QUANTITY     quantity is 0
6      DUPLICATE    two used legs share series and side after normalization
7      FULL         no slot is free
=====  ===========  ==============================================================

- A slot is free when it is not valid and not busy. The series-map clears of a removed strategy are done before
  the strategy book takes its next request, so they have always landed. An entry takes the lowest free slot
  index.
- A word with a reserved opcode is answered with ENTRY_REJECT, reason MALFORMED, slot 0 and the order ID bits of
  the word.
- An accepted entry writes its descriptor, limit and quantity and order ID, sets its slot bit in the series-map
  row of each used leg's series, and then sets its slot valid and pending. A marketable entry is therefore
  evaluated without waiting for an update.
- The ENTRY_ACK report, which carries the slot, is queued before the pending bit is set. It precedes every FILL
  report of that strategy.

Cancel
~~~~~~

A cancel names a slot and an order ID.

- If the slot is not valid or holds another order ID, the answer is CANCEL_REJECT with reason NOT_FOUND.
- If the slot is valid and not busy, the strategy is removed (slot-valid and pending cleared, series-map clears
  issued) and the answer is CANCEL_ACK with the remaining quantity.
- If the slot is busy (granted and queued for the walker, or walking), the cancel waits for the end of the walk and
  is then decided again. If the walk filled the strategy, the slot is no longer valid and the answer is
  CANCEL_REJECT with reason FILLED. If the slot was granted again before the cancel is decided, it waits for
  that walk too. The answer follows the last FILL report of the walk it waited for.
- Only one cancel can wait. While it waits, the strategy book takes no further word, so the port takes two more
  into its skid buffer and then ``strat_ready`` falls.

Report word
-----------

===========  =============  ====================================================================
bits         field          values
===========  =============  ====================================================================
[2:0]        type           0 FILL, 1 ENTRY_ACK, 2 ENTRY_REJECT, 3 CANCEL_ACK, 4 CANCEL_REJECT
[6:3]        reason         reject code (1 to 9), else 0
[7]          zero
[15:8]       slot           FILL, ENTRY_ACK, CANCEL_ACK, CANCEL_REJECT, else 0
[47:16]      order ID       every type
[63:48]      quantity       FILL quantity of the step, CANCEL_ACK quantity canceled, else 0
[79:64]      remaining      FILL remaining after the step, ENTRY_ACK entered quantity, else 0
[95:80]      stamp          FILL low 16 bits of CYCLE in the grant cycle, else 0
[255:96]     legs           FILL leg k at [96+40k +: 40], else 0
===========  =============  ====================================================================

Reason codes 1 to 7 are those of the entry table. Code 8 is NOT_FOUND and code 9 FILLED, both for cancels.

A FILL report's leg k field is {count[39:32], price[31:0]}, in the entry's leg positions. The count is C of the
leg's pair after this step's commit and the price is the price used for the leg in this step. Unused legs are 0.

- One FILL report is sent for each step of a walk that fills a nonzero quantity. The walk itself is described in
  *Leg matcher plan*, section The walk.
- A strategy whose remaining quantity reaches 0 is removed. The gateway learns this from remaining = 0.
- A strategy's ENTRY_ACK comes before all of its FILL reports, and the answer to a cancel that waited for a walk
  comes after that walk's last FILL report. The order of reports of different strategies is free.

Evaluation outcomes
-------------------

A candidate is one issue of a pending strategy. It reaches the grant stage once, whether it took one evaluation
pass or two, and has exactly one outcome there. Let P be the cycle in which it is picked. Its descriptor read is
in P+1, its lookup in P+2 and its grant stage in G = P+9. For a two-pass candidate these are the cycles of its
second pass, which carries the first pass's stale mark and displacement. Its first pass, picked in P-1, is marked
too, so every window below that opens at P+2 opens at P+1, on any of its pairs, slot events count from P-1, and
the mark of a grant-stage hold is also made in G-2.

- A candidate whose read, in any pass on any lane, was taken by a forced leg-book write is displaced. It counts
  only REFUSED_DISPLACED and is issued again with its reads reserved. A reserved read is never displaced.
- Otherwise it is one evaluation (EVALUATIONS). It is refused if one of the causes below holds, whatever its
  sum. If none holds it is granted (GRANTS) when it passes, and fails (NO_MATCH) when its sum exceeds the limit or
  a used leg had no non-empty level at the lookup.
- Walker passes also reach the grant stage. They go to the walker only and count in no counter.

A candidate is refused for the first of these causes that holds:

=============  ===================  ====================================================================
cause          counter              condition
=============  ===================  ====================================================================
stale          REFUSED_STALE        see the stale windows below
shifting       REFUSED_SHIFTING     the shift flag of one of its pairs was set at the lookup
locked         REFUSED_LOCKED       a lock bit of one of its pairs is set at the start of G, which
                                    includes bits granted in G-1
headroom       REFUSED_HEADROOM     for one of its pairs, (C - R) mod 256 > 242 at the lookup
walker full    REFUSED_WALKER_FULL  two granted strategies wait in the walker queue in G, not counting
                                    the one walking
report full    REFUSED_REPORT_FULL  none of the four report queue entries is free in G
=============  ===================  ====================================================================

A candidate is stale when any of these took place:

- an applied level update on one of its pairs, at any level, decoded in a cycle from P+2 to G-1,
- a walker commit write on one of its pairs put on the write bus in a cycle from P+2 to G,
- a commit step on one of its pairs active in G-1, from the cycle before its first bus write to its last,
- a grant-stage hold in G-1 of a level update on one of its pairs (see `Leg update word`_),
- an entry, cancel, removal or remaining-quantity write to its slot that is announced in G-1 or earlier and takes
  effect in P or later.

A slot event is announced one cycle before it takes effect, so such an event marks the candidate exactly when it
takes effect in a cycle from P to G. Only a remaining-quantity write that waits for the buffer takes effect
later. A cancel of a busy slot marks the slot's candidates in the same way although it waits. A cancel answered
NOT_FOUND is no slot event. A dropped update does not make a candidate stale, except through a grant-stage hold.
While a candidate that is neither stale nor shifting is in G, no update on its pairs is decoded, because
``leg_rx`` holds it.

- A refused or displaced candidate sets its slot's pending bit again at the end of G+1. The pick ignores a pending
  bit whose slot is not valid. A failed or granted candidate does not set it. A pending bit set in the cycle of
  its slot's pick stays set, so the slot is issued again.
- A candidate that is not stale sees the same shift flags at its lookup and its grant, because only applied
  updates change them. Its headroom can differ between the two when a dropped update or a sync word changes R
  in between.
- The headroom bound keeps a walk of up to 13 commits from wrapping C past R.
- A grant sets the lock bits of every used pair and the slot's busy bit at the end of G, so up to three granted
  strategies hold locks at once (two queued, one walking). Issue never picks a busy slot.
- A slot may have more than one candidate in flight. The rules above make every one after a grant refused or
  stale, so a strategy never fills from data older than its last commit.

Registers
---------

Every register is 32 bits wide at a word-aligned byte address on the AXI4-Lite port.

=========  ===================  ======  =====  ============================================================
address    name                 access  reset  contents
=========  ===================  ======  =====  ============================================================
0x000      IDENT                RO             {16'h4C4D, 8'h01, LANES[7:0]}, 0x4C4D0102 at LANES = 2
0x004      CONTROL              RW      0      bit 0 HALT, bit 1 CLEAR (reads 0)
0x008      STATUS               RO             bit 0 READY, bit 1 SYNCED, bits [24:16] valid slots
0x010      CYCLE                RO      0      ``clk`` cycles since a core reset (see `Resets`_)
0x014      UPD_APPLIED          RO      0      counter
0x018      UPD_DROPPED          RO      0      counter
0x01C      UPD_UNSYNCED         RO      0      counter
0x020      UPD_MALFORMED        RO      0      counter
0x024      ENTRIES              RO      0      counter
0x028      ENTRY_REJECTS        RO      0      counter
0x02C      CANCELS              RO      0      counter
0x030      CANCEL_REJECTS       RO      0      counter
0x034      EVALUATIONS          RO      0      counter
0x038      GRANTS               RO      0      counter
0x03C      NO_MATCH             RO      0      counter
0x040      REFUSED_DISPLACED    RO      0      counter
0x044      REFUSED_STALE        RO      0      counter
0x048      REFUSED_SHIFTING     RO      0      counter
0x04C      REFUSED_LOCKED       RO      0      counter
0x050      REFUSED_HEADROOM     RO      0      counter
0x054      REFUSED_WALKER_FULL  RO      0      counter
0x058      REFUSED_REPORT_FULL  RO      0      counter
0x05C      FILL_STEPS           RO      0      counter
=========  ===================  ======  =====  ============================================================

- HALT stops the pick while it is 1. Pending bits collect meanwhile. Walks, entries and cancels go on.
- Writing 1 to CLEAR clears every counter from 0x014 to 0x05C in one ``clk`` cycle. CYCLE is not cleared.
- READY is 1 once the core reset has ended and the series-map sweep has finished. SYNCED is 1 from the first sync
  word after a core reset. Bits [24:16] count the valid slots, 0 to 256.
- The low 16 bits of CYCLE are the stamp of FILL reports.

Register access
~~~~~~~~~~~~~~~

- A read of a listed address answers OKAY. A read of any other address reads 0 with SLVERR. This covers 0x00C,
  0x060 to 0xFFC, and every address whose bits [1:0] are not 0.
- A write to CONTROL with ``wstrb[0]`` set answers OKAY. It sets HALT to ``wdata[0]`` and clears the counters if
  ``wdata[1]`` is 1. With ``wstrb[0]`` clear it answers OKAY and has no effect.
- A write to any other address, a read-only register or a misaligned address included, answers SLVERR and has
  no effect, whatever the strobes.
- ``wdata[31:2]`` and ``wstrb[3:1]`` are never read.

The slave serves one access at a time, in ``axi_clk`` cycles:

- While it is idle and the core is READY, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are all high.
  Each channel holds one beat and drops its own ready once it has one. Every ready is low from the issue of an
  access to its response handshake.
- The write address and data may arrive in either order, together, or with any gap.
- At each edge while idle, the write is issued if both its address and data are held, and otherwise a held read
  is issued. A complete write therefore goes before a read held at the same time, and an incomplete write does not
  delay a read.
- Let H be the ``axi_clk`` edge that completes the request (the read address, or the later of the write address
  and data). The access is issued at H+1 and acts in the core at the ``clk`` edge in the middle of the next
  ``axi_clk`` period. ``s_axi_bvalid`` or ``s_axi_rvalid`` is high after H+2, so the earliest response handshake
  is at H+3. With ``bready`` and ``rready`` held high, back-to-back accesses take 4 ``axi_clk`` cycles each.
- A read returns the register as it stood one ``clk`` cycle before the access acts, and a CONTROL write takes
  effect at the ``clk`` edge at which it acts.

Counters
--------

Every counter is 32 bits wide, wraps, and is cleared by a core reset and by CLEAR. Each counts one for each
event below, at the end of the ``clk`` cycle after the event's cycle. The outcome counters count in the cycle
after the grant stage, and the answer counters in the cycle after the report is queued.

====================  =======================================================================================
counter               event
====================  =======================================================================================
UPD_APPLIED           a level update is applied
UPD_DROPPED           a level update is dropped for a count that differs from C
UPD_UNSYNCED          a leg word other than sync is dropped before the first sync word
UPD_MALFORMED         a leg word with a reserved opcode is dropped in the synced state
ENTRIES               an ENTRY_ACK report is queued
ENTRY_REJECTS         an ENTRY_REJECT report is queued, for any reason
CANCELS               a CANCEL_ACK report is queued
CANCEL_REJECTS        a CANCEL_REJECT report is queued, for either reason
EVALUATIONS           a candidate that was not displaced reaches the grant stage
GRANTS                a candidate is granted
NO_MATCH              a candidate fails
REFUSED_DISPLACED     a displaced candidate reaches the grant stage
REFUSED_STALE         a candidate is refused as stale
REFUSED_SHIFTING      a candidate is refused as shifting
REFUSED_LOCKED        a candidate is refused as locked
REFUSED_HEADROOM      a candidate is refused for headroom
REFUSED_WALKER_FULL   a candidate is refused for a full walker queue
REFUSED_REPORT_FULL   a candidate is refused for a full report queue
FILL_STEPS            a FILL report is queued
====================  =======================================================================================

At every cycle EVALUATIONS equals GRANTS plus NO_MATCH plus the six refusal counters other than
REFUSED_DISPLACED, as long as none has wrapped. The valid-slot count of STATUS follows slot-valid one cycle
later.

Resets
------

Each reset is synchronized into its own domain. ``rst_n`` is the reset of the ``clk`` domain, the core, and
``axi_rst_n`` that of the ``axi_clk`` domain, which holds only the AXI4-Lite slave. Either can be asserted alone.
Every ready of a domain falls before the logic behind it enters reset, so no port accepts a transfer at an edge
at which that logic is in reset.

In the tables, E1 is the first ``clk`` edge that samples ``rst_n`` low and R1 the first that samples it high
again. X1 and Y1 are the same edges of ``axi_clk`` for ``axi_rst_n``. "After E3" means that the value changes at
edge E3.

Core reset alone
~~~~~~~~~~~~~~~~

==================================================  ====================================================
event                                               edge
==================================================  ====================================================
``leg_ready`` and ``strat_ready`` low               after E1+4
core logic, registers and counters cleared          at E1+5 and later edges
``fill_valid`` low                                  after E1+5
AXI slave learns of the reset                       at the first ``axi_clk`` edge at or after E1+2
AXI readies low                                     after that ``axi_clk`` edge, until READY
CYCLE reads 0, then counts one at every later edge  after R1+4
series map cleared                                  at R1+5 to R1+68
STATUS.READY 1                                      after R1+69
``leg_ready`` and ``strat_ready`` high              after R1+70, first transfer at R1+71
AXI slave serves again                              from the first ``axi_clk`` edge that sees READY,
                                                    first handshake at R1+72 or R1+73 by the phase of
                                                    ``axi_clk``
==================================================  ====================================================

- The reset clears slot-valid, pending, busy, the map-clear flags, the non-empty and shift flags, the lock bits,
  every C and R, SYNCED, HALT, every queue, the walker, the counters and CYCLE. The series map is then cleared in
  a sweep of 64 ``clk`` cycles, after which READY is set.
- A leg or strategy word held in the input skid buffers is lost. A report not yet transferred is lost, except
  that the report in the port register can still be taken at E1+5.
- The AXI slave learns of the reset two or three ``clk`` cycles, so at least one ``axi_clk`` period, before the
  registers are cleared. An access accepted at or before that edge and not yet answered completes with SLVERR
  (read data 0). This holds even when the access already reached the registers, because the reset clears them.
- A write of which only the address or only the data was accepted before the reset completes after READY with
  SLVERR and no effect. A read accepted before the reset and held behind such a write also ends with SLVERR.
- A response already presented (``s_axi_bvalid`` or ``s_axi_rvalid`` high) stays unchanged until it is taken.
- A master whose valid is already high when the slave serves again is served at once.

AXI reset alone
~~~~~~~~~~~~~~~

=====================================================  =================================================
event                                                  edge
=====================================================  =================================================
AXI readies low                                        after X3
``s_axi_bvalid``, ``s_axi_rvalid`` low, slave cleared  at X4 and later edges
AXI readies high again                                 after Y4, but if a core reset has its edge E1+2 at
                                                       or before Y4, only once READY is 1 after that
                                                       reset
first handshake                                        at Y5
=====================================================  =================================================

- A core reset whose edge E1+2 comes after Y4 lowers the readies again as in `Core reset alone`_.
- An access in flight gets no response. If it reached the registers before X4 it takes effect, and otherwise it
  does not.
- The core, the registers, the counters and HALT go on without a pause.

Integration rules
-----------------

The slice relies on its neighbours for the following. Chip integration must keep each of them.

North book:

- The north book learns of our fills only from the gateway. Each time it applies one of our FILL reports to a
  series and side, it sends all four levels of that series and side again with the new count, the last word with
  last = 1. An update dropped for an old count is thereby always followed by a current copy.
- After a core reset of the slice, the north book applies every FILL report that the slice sent before the
  reset, those still in the gateway included. Only then does it set its counts for this slice to 0, send a sync
  word, and send every level of every series and side. It sends a sync word only after a core reset of the
  slice. The slice drops every leg word until the sync word. A report applied after the zeroing would leave the
  north book's count one ahead of ours for good, and every later update on that pair would be dropped.
- A change of several levels of one series and side is sent as consecutive words with last = 0 on all but the
  final one. From the first word until the last is applied, candidates using that pair are refused as shifting.
- While its output is blocked, the north book may merge the resends of one series and side into one, with the
  newest count. An older resend would be dropped anyway.

Gateway:

- The gateway learns the slot of an entry from its ENTRY_ACK and names that slot in a cancel.
- It passes every FILL report to the north book, in the order received, and tells the north book which reports
  the slice sent before a core reset.
- After a core reset of the slice it treats every strategy of the slice as removed. A report that was not
  transferred before the reset never took effect in the slice's view.
- It must accept ``fill_valid`` falling without a transfer at a core reset.
- It must raise ``fill_ready`` without waiting for ``strat_ready``, because the answers to strategy words wait for
  free report queue entries (see `Strategy word`_).
- A walk waits while the report queue is full, so while ``fill_ready`` stays low, a leg update on one of the
  walk's pairs holds the leg port for as long.

Both neighbours learn of a core reset of the slice from the chip's reset controller.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows.

Update against commit on one leg
  A commit on a pair happens only while a granted walk holds the pair's lock bit, and ``leg_rx`` holds a level
  update on a locked pair. The update is decided after the release and is applied only if its count equals C,
  which the commit has advanced. An update sent before the north book applied our fill is dropped, and the resend
  after the fill restores the side. When a commit and an update need the write bus in one cycle, the commit
  takes it and the update is held.

Update against a candidate in flight
  An update applied before the candidate's lookup is seen by the candidate's lookup and read. One applied from
  the lookup up to the cycle before the grant cycle makes the candidate stale, and the strategy is evaluated
  again with the new data. An update on a pair of the candidate in the grant stage is held for that cycle unless
  the candidate is stale or refused as shifting (see `Leg update word`_); either is refused and evaluated again.
  After the grant the pair is locked.

Entry against cancel on one slot
  Strategy words are decided in arrival order, so the outcome follows the port order. A cancel that arrives
  before the entry that fills its slot, or that names a slot now holding another order ID, is answered
  NOT_FOUND. A slot is given to a new entry only when it is free, and a candidate of the old strategy still in
  flight is stale.

Cancel against a grant or walk
  A cancel takes effect in one cycle e. It waits if the slot was busy in cycle e-1 or was granted in e-1, and
  otherwise removes the strategy. A cancel that takes effect in a cycle from the pick of a candidate of its slot
  up to and including that candidate's grant cycle makes the candidate stale, so the strategy never fills, and
  the answer is CANCEL_ACK. A cancel that takes effect in the cycle after a grant or later finds the slot busy
  and waits for the walk. The answer then follows the walk's last FILL report, as CANCEL_ACK with the remaining
  quantity or CANCEL_REJECT with FILLED.

Two strategies on one leg
  The first to be granted locks the pair. The other is refused as locked while the lock is held, and as stale if
  a commit of the first was written on the pair after its lookup. It never fills against lots the first took.
  The pick takes the lowest pending slot above the last slot picked, and else the lowest pending slot. Since
  the pending set depends on internal timing, the order of two strategies that compete for the same lots is free
  at the ports.

Writes against reads on one macro
  A leg-book read returns the newest accepted word of its address, whether or not that word has reached the
  macro. A write that must be forced takes the macro from a read that is not reserved, and the candidate is
  displaced. A lookup returns the newest remaining quantity of its slot. An entry's descriptor and limit writes,
  the descriptor and limit read of a cancel that removes a strategy, and a remaining-quantity write that waits
  behind a full buffer each wait for the port of those macros while the candidate issued in the previous cycle
  reads them. Issue picks nothing while such an access waits, and picks again in the cycle in which the port is
  free for it. Each access therefore leaves one issue cycle empty when the previous cycle issued a candidate,
  unless a walker pass takes that cycle, and none otherwise. An entry or cancel that also waits for a full buffer
  to be written can leave one cycle more empty. The walker's order-ID read goes ahead of the strategy book's. The
  series map serves, in this order of priority, the reset sweep, a read-modify-write's write, an update's scan
  read and a read-modify-write's read. The arbitration of every macro is described in *Leg matcher plan*, section
  Memories.

AXI access against a counter update
  Let the access act at ``clk`` edge n. A read returns the counter as it stood after edge n-1, so it includes
  every event of the cycles that end at or before edge n-2 and none of later ones. CYCLE returns its value after
  edge n-1. A CLEAR zeroes the counters at edge n. An event of the cycle that ends at edge n-1 would have been
  counted at edge n and is lost, because the clear wins, and counting restarts with the events of the next
  cycle.

A transfer in flight across each reset
  The outcome for each reset is given in `Resets`_.

Read and write arriving together on AXI
  The write is served first and the read follows.

Update against an entry on one series
  An update's scan read waits while an entry or a removal writes the series map. An update on an entry's series,
  in any cycle of the entry's read-modify-write, does not keep the new strategy from being evaluated, because
  the entry sets its own pending bit once its slot is valid.

Reports of different strategies
  When a walk's FILL report and the answer to a strategy word are ready in one cycle, the FILL report is queued
  first and the answer waits.
