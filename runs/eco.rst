Kit-update ECO
==============

The ECO takes the frozen routed database of run S5 through the kit update: the fractional-drive inverters and
buffers of every Vt and every SLVT sequential cell are banned, and wire capacitance rises by 12% on M1 to M5 and
by 6% on M6 and M7. ``make kit-update`` writes the updated Liberty, layer RC and extraction rules from the
installed kit, and ``check-kit-update`` holds them to the update. The ECO itself is four stages under ``eco/``
(swap, repair, route, views). The figures below are from the ECO of the clone that made S5 and E1 (commit
51b9ccc), in the ECO's own log with the router's extraction, unless a line names E1 or release 1.0.1. Release
1.0.1 adds a last hold pass at the inputs without the port driver to the repair (runs/handoff_timing.rst).

Banned cells
------------

The query on the Liberty finds 60 masters: 27 fractional-drive inverters and buffers (INVxp33, INVxp67,
HB1xp67 to HB4xp67, CKINVDCx5p33, CKINVDCx6p67 and CKINVDCx9p33 in each Vt) and 33 SLVT sequential cells (every
DFF, SDF, DHL, DLL and ICG of the SLVT library). The frozen layout holds none of them, because its flow already
barred the fractional drives and SLVT registers and clock gates.

=====================================  ======
banned instances                       count
=====================================  ======
frozen layout, before the swap         0
after the swap                         0
ECO database, DEF and netlist          0
=====================================  ======

The swap stage was tried on a copy of the frozen database with 10 banned instances planted (5 INVxp67, 3 SLVT
scan flops, 2 HB1xp67). It swapped them to INVx1, the LVT scan flop and BUFx2, legalized the 2 whose width
changed, and routed the 26 touched nets with no router marker. That copy is not part of the ECO.

Timing
------

=========================================  ==============  =============  ==============  =============
step                                       setup SS (ps)   hold SS (ps)   setup FF (ps)   hold FF (ps)
=========================================  ==============  =============  ==============  =============
frozen parasitics                          +58.1           +20.2          +279.9          +11.0
raised capacitance, before repair          +52.9           +27.2          +275.4          +11.4
after repair, route and extraction         +52.9           +30.7          +275.4          +14.1
E1, sign-off                               +59.4                                          +13.6
1.0.1, after repair, route and extraction  +52.8           +30.7          +275.3          +14.1
=========================================  ==============  =============  ==============  =============

The raised capacitance cost 5.2 ps of setup at SS and gave hold at both corners a little, as the hold trace had
predicted (runs/hold_repair.rst). No slew, capacitance or fanout limit was broken before or after repair.

Repair
------

Repair ran with the banned cells, the flow's barred cells and SLVT excluded, and with every frozen cell kept
as it was, so it could only add buffers. It added 16 LVT hold buffers to bring the fast corner back to the flow's
14 ps margin. The unchanged cells were locked around legalization.

============================  ===========  =============
change                        release 1.0  release 1.0.1
============================  ===========  =============
cells added                   16           26
cells removed                 0            0
cells resized                 0            0
cells moved                   0            0
nets rerouted                 32           52
router markers after route    0            0
SLVT share                    2.12%        2.12%
============================  ===========  =============

E1's ``frozen`` check counted the same 16, 0, 0, 0 and 32, and ``check-frozen`` found every macro and every
supply shape as frozen. The 10 cells that release 1.0.1 adds are hold buffers at the inputs, from the pass under
the views' constraints (``make eco`` at commit 24272b8).

An earlier trial on the layout before the hold fix, which still allowed resizing, resized 14 frozen cells, and
the legalizer moved 6 of them, which the ``frozen`` check refused. Frozen cells have been kept unchanged in the
repair since.

Not checked
-----------

- The swap has nothing to do on this design, so its behaviour rests on the planted copy above.
- A banned cell with no same-width replacement would move, and ``frozen`` would then need a listed exception.
- The drift of ``axi_clk`` against ``clk`` at the crossing after routing (31.0 ps at SS on the ECO build) is
  traced in runs/handoff_timing.rst, and every crossing path keeps its slack.
- The DRC deck judges 63 of the 315 windows a draw. The ECO's GDS of release 1.0.1 had three draws (runs/release.rst).

Capacitance per net
-------------------

We compared the parasitics net by net to see whether any net rises by more than the 12% of the updated rules.
On one database with one extraction, none does: the rules scale every net by exactly the mix of its layers.
Nets above x1.12 appear only when the two sides differ in something besides the rules, either the wiring (frozen
layout against the ECO's) or the coupling threshold of sign-off's extraction. Neither ``eco/kit_update.py`` nor
its check is at fault, and both stay as they are.

``scripts/spef_ratio.py`` makes every figure below. It reads two SPEF files and, given the DEF of each side, the
wire length per layer and the via count of each net, and sorts the nets above the bound into rerouted nets, nets
within 0.5 um of a rerouted wire, and the rest. A net counts as above x1.12 from x1.120112, since SPEF values
carry six significant digits and an unchanged net reads up to x1.120010.

The frozen flow's ``6_final.spef`` (installed rules) and the swap stage's ``1_raised.spef`` (updated rules, the
same ``6_final.odb``, nothing swapped) are such a pair, both from the router's extraction::

    python3 scripts/spef_ratio.py build/leg_matcher/layout/results/asap7/leg_matcher/base/6_final.spef \
        build/leg_matcher/eco/work/1_raised.spef

    SPEF total 101360.8 fF to 112095.6 fF, ratio 1.1059
    SPEF per net ratio median 1.1200, min 1.0603, max 1.1200
    SPEF above 1.1200: 0 nets, below 1.0000: 0 nets

The nets near x1.06 run almost wholly on M6 and M7 (``_048658_`` has 105 um of M6, 36 um of M7 and under 1 um
below). Extractions of a copy of ``6_final.odb`` with each rules file gave the same values net for net, and so did
the ECO database, where the router's session on a copy of ``build/leg_matcher/eco/leg_matcher.odb`` gave x1.1059 in
total and no net above x1.1200. ``make check-kit-update`` reads every M1 to M5 value at 1.120000, every M6 and M7
value at 1.060000 and every resistance at 1.000000.

=======================================================  ==========  ========  ======  =============  =========
comparison                                               nets        total     median  above x1.12    highest
=======================================================  ==========  ========  ======  =============  =========
router, frozen database, installed to updated rules      79,856      x1.1059   x1.120  0              x1.1200
router, ECO database, installed to updated rules         79,882      x1.1059   x1.120  0              x1.1200
sign-off's extraction, frozen DEF, installed to updated  79,778      x1.1052   x1.120  28             x1.1835
the same with ``-coupling_threshold 0``                  79,778      x1.1055   x1.120  0              x1.1200
router, frozen to ECO database, installed rules on both  79,856      x1.0000   x1.000  (1,101 up)     x4.1240
router, frozen to ECO database, installed to updated     79,856      x1.1059   x1.120  904            x4.6188
sign-off runs, frozen to ECO (``SS.spef``)               79,778      x1.1052   x1.120  934            x5.2901
=======================================================  ==========  ========  ======  =============  =========

Frozen against ECO
~~~~~~~~~~~~~~~~~~

The ECO build compared here holds 26 hold buffers (16 from the repair and 10 from its input pass). Its DEF has 26
new nets and 27 frozen nets with other wires. With the installed rules on both sides, 1,101 nets rise and 660
fall, so the ECO's wiring alone moves nets by far more than the rules do. Of the 904 nets above x1.12 between the
frozen and the ECO parasitics, 15 were rerouted and 882 keep their wires but lie within 0.5 um of a rerouted
wire, where they gain or lose a neighbour::

    python3 scripts/spef_ratio.py build/leg_matcher/layout/results/asap7/leg_matcher/base/6_final.spef \
        build/leg_matcher/eco/leg_matcher.spef \
        --def-before build/leg_matcher/final/leg_matcher.def --def-after build/leg_matcher/eco/leg_matcher.def

    SPEF above 1.1200: 904 nets, below 1.0000: 10 nets
    DEF nets with other wires or new: 53
    SPEF above the bound: elsewhere 7, rerouted 15, within 0.5 um of a rerouted wire 882

The two sign-off runs give the same picture (934 above, 14 rerouted, 909 within 0.5 um). Such a comparison
measures the ECO, not the rules, and cannot hold the rules to x1.12 per net.

Sign-off's coupling threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts with OpenROAD from the DEF at the default threshold, and its log says::

    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.

A coupling piece under 0.1 fF is added to the ground of one of its two nets and dropped from the other, so the
SPEF keeps half of it. On the frozen DEF with the installed rules, the same extraction with
``-coupling_threshold 0`` reads 43,235.2 fF of ground and 51,798.3 fF of coupling (counted on both nets), against
45,377.1 and 47,514.4 fF at 0.1 fF, so the per-net totals lose 2,141.9 fF. The 12% rise lifts pieces between
0.089 and 0.1 fF over the threshold, and the net that had not been given such a piece gains it in full on top of
its 12%. On the frozen layout that added 21 new neighbour pairs (0.10 to 0.22 fF each) and grew 27 existing
pairs by more than x1.121, which put 28 nets above x1.12. With the threshold at 0 no net is above x1.1200. The
router's extraction grounds those pieces on both nets (its totals are the same with the threshold at 0), so the
ECO stages' own extractions do not have this effect.

Traced nets
~~~~~~~~~~~

================  ==========  ===========================  ===========================  ==============  =======
net               extraction  frozen wires (um), vias      ECO wires (um), vias         C (fF)          ratio
================  ==========  ===========================  ===========================  ==============  =======
``_000761_``      sign-off's  M2 0.58, M3 4.36, M4 8.82,   same (frozen DEF on both     1.612 to 1.907  x1.1835
                              9 vias                       sides)
``net9890``       router      M2 0.07, M3 0.70, 3 vias     M2 1.25, M3 0.40, M4 1.08,   0.108 to 0.501  x4.6188
                                                           6 vias
``net803``        router      M3 2.20, M4 0.34, M5 33.31,  M2 1.84, M3 1.53, M4 24.28,  7.431 to 10.60  x1.4263
                              M6 27.26, 7 vias             M5 34.27, M6 4.99, 10 vias
``leg_data[41]``  router      M2 50.40, M3 1.26, M4 4.79,  same                         10.52 to 14.26  x1.3560
                              M5 0.57, 6 vias
================  ==========  ===========================  ===========================  ==============  =======

- ``_000761_``: ground rises x1.1200 (0.798 to 0.894 fF). The coupling to ``fill_data[252]`` is 0.149 fF in
  all at a threshold of 0, in pieces under 0.1 fF. None of it is in the ground of ``_000761_`` with the installed
  rules, since that ground scales by exactly x1.1200. With the updated rules one piece reaches 0.102 fF and
  appears as coupling.
- ``net9890``: the output of a frozen hold buffer, on which the ECO placed another hold buffer (``hold13358``)
  and routed again with an M4 jog. With the installed rules on both sides it reads x4.1240.
- ``net803``: the ECO moved 22 um of its wire from M6 to M4, where it couples to eight nets, none of them a
  frozen neighbour. Coupling rises from 2.079 to 4.267 fF. With the installed rules on both sides it reads x1.2786.
- ``leg_data[41]``: its wires are unchanged. The ECO moved ``leg_data[29]`` from 63.6 um of M6 to 54.8 um of M2
  beside it, which adds 3.96 fF of coupling. With the installed rules on both sides it reads x1.2107.

The figures come from these runs:

- ``signoff run signoff/leg_matcher.toml --only slack --out OUT/frozen`` and
  ``signoff run signoff/leg_matcher_eco.toml --only slack --out OUT/eco`` (both PASS, setup +63.9 and +59.3 ps,
  hold +11.5 and +13.6 ps), then ``scripts/spef_ratio.py`` on their ``parasitics/SS.spef``.
- An OpenROAD session on ``OUT/frozen/layout/final.odb`` with ``define_process_corner -ext_model_index 0 X``,
  ``extract_parasitics -ext_model_file build/kit_update/rcx_patterns.rules``, with and without
  ``-coupling_threshold 0``, and ``write_spef``. The installed rules, run the same way, repeat sign-off's
  ``SS.spef`` net for net.
- Router sessions with the same commands on copies of ``6_final.odb`` and of the ECO's ``leg_matcher.odb``, with
  ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules`` and with ``build/kit_update/rcx_patterns.rules``.

Not checked:

- 7 nets above x1.12 between the router's frozen and ECO parasitics lie more than 0.5 um from any rerouted wire
  (11 with sign-off's). Five of the 7 lie within 2 um. The other two have not been traced.
- With the installed rules, sign-off's extraction of the frozen layout reads 92.9 pF and the router's 101.4 pF.
  Only the 2.1 pF of left-out coupling has been traced.
- Only the slow corner's SPEF has been compared. ASAP7 has one rules set, so the other corners should read the same.
