Kit-update ECO
==============

The ECO takes the frozen routed database of run S5 through the kit update: the fractional-drive inverters and
buffers of every Vt and every SLVT sequential cell are banned, and wire capacitance rises by 12% on M1 to M5 and
by 6% on M6 and M7. ``make kit-update`` writes the updated Liberty, layer RC and extraction rules from the
installed kit, and ``check-kit-update`` holds them to the update. The ECO itself is four stages under ``eco/``
(swap, repair, route, views). The figures below are from the ECO of the clone that made S5 and E1 (commit
51b9ccc), in the ECO's own log with the router's extraction, unless a line names E1.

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
=========================================  ==============  =============  ==============  =============

The raised capacitance cost 5.2 ps of setup at SS and gave hold at both corners a little, as the hold trace had
predicted (runs/hold_repair.rst). No slew, capacitance or fanout limit was broken before or after repair.

Repair
------

Repair ran with the banned cells, the flow's barred cells and SLVT excluded, and with every frozen cell kept
as it was, so it could only add buffers. It added 16 LVT hold buffers to bring the fast corner back to the flow's
14 ps margin. The unchanged cells were locked around legalization.

============================  =====
change                        count
============================  =====
cells added                   16
cells removed                 0
cells resized                 0
cells moved                   0
nets rerouted                 32
router markers after route    0
SLVT share                    2.12%
============================  =====

E1's ``frozen`` check counted the same 16, 0, 0, 0 and 32, and ``check-frozen`` found every macro and every
supply shape as frozen.

An earlier trial on the layout before the hold fix, which still allowed resizing, resized 14 frozen cells, and
the legalizer moved 6 of them, which the ``frozen`` check refused. Frozen cells have been kept unchanged in the
repair since.

Not checked
-----------

- The swap has nothing to do on this design, so its behaviour rests on the planted copy above.
- A banned cell with no same-width replacement would move, and ``frozen`` would then need a listed exception.
- The clock report of the ECO build, on its routed database with the raised capacitance, reads ``axi_clk``
  31.0 ps after ``clk`` at the crossing registers at SS and 8.3 ps at FF. The frozen build's report reads the
  clock-tree database (11.7 and -6.0 ps), so the two are not alike. The drift between the two trees after routing
  has not been traced. Sign-off's timing of the crossing passed in E1.
- The DRC deck judged one draw of 63 windows on the ECO's GDS.
