Runs
====

Every run is of the full design. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps of setup
uncertainty, hold at the fast corner (FF) with 8 ps. Placed figures use ideal clocks and the placer's wire
estimate. Final figures use the router's extraction, and the rows marked sign-off come from
``signoff run --only slack,electrical,clocks`` on the final DEF; the rows marked whole or release are runs of
the whole command, and their DRC column is the deck's count of judged markers. Overflow is that of the flow's own global route.
Area is the synthesized cell area including the macros.

=====  ======  ===========  =========  ========  ========  ========  ========  =====  ===========  ==========================
run    LANES   stage        WNS (ps)   TNS (ps)  hold      overflow  DRC       cells  area (um2)   record
                                                 (ps)
=====  ======  ===========  =========  ========  ========  ========  ========  =====  ===========  ==========================
R1     4       placement    -30.0      -113      n/a       785 (1)   n/a       72.7k  18,839       `first_placement`_
R2     4       final        +68.6      0         +6.6      7         0         72.2k  18,861       `grid_drop`_
R3     4       final        +68.7      0         +16.4     7         0         72.2k  18,861       `grid_drop`_
R3     4       sign-off     +75.7      0         +14.8     7         0         72.2k  18,861       `grid_drop`_
R7     2       placement    -23.3      -33.6     n/a       59        n/a       69.3k  15,429       `two_lanes`_
R7     2       final        +77.5      0         +9.6      59        0         69.3k  15,429       `two_lanes`_
R7     2       sign-off     +82.1      0         +12.3     59        0         69.3k  15,429       `two_lanes`_
S1     2       whole        +61.6      0         +15.9     n/a       12        68.1k  15,429       `first_signoff`_
S2     2       whole        +57.6      0         +16.6     n/a       0         68.1k  15,429       `first_signoff`_
S3     2       whole        +57.6      0         +16.6     n/a       0         68.1k  15,429       `first_signoff`_
R8     2       final        +51.5      0         +11.4     57        0         68.1k  15,328       `final_layout`_
H3     2       final        +58.1      0         +11.5     48        0         68.1k  15,328       `hold_repair`_
H3     2       sign-off     +63.9      0         +11.5     48        0         68.1k  15,328       `hold_repair`_
S4     2       whole        +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
S5     2       whole        +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E1     2       whole, ECO   +59.4      0         +13.6     n/a       0         68.1k  15,328       `eco`_
S6     2       release      +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E2     2       release ECO  +59.4      0         +13.6     n/a       0         68.1k  15,328       `release`_
V1     2       views, ECO   +52.9      0         -0.56     n/a       n/a       68.1k  15,328       `handoff_timing`_
V2     2       views, ECO   +52.8      0         +4.62     n/a       n/a       68.1k  15,328       `handoff_timing`_
S7     2       whole        +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E3     2       whole, ECO   +59.3      0         +13.6     n/a       0         68.1k  15,328       `eco`_
S8     2       release      +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E4     2       release ECO  +59.3      0         +13.6     n/a       0         68.1k  15,328       `release`_
Q1     4       placement    -19.7      -40.3     n/a       2 (2)     n/a       74.6k  19,053       `derivative_layout`_
Q1     4       final        +64.4      0         +9.6      2         0         74.6k  19,053       `derivative_layout`_
Q1     4       sign-off     +70.6      0         +9.6      2         0         74.6k  19,053       `derivative_layout`_
Q5     4       placement    -38.9      -62.9     n/a       0         n/a       74.6k  19,053       `derivative_layout`_
Q7     4       final        +112.8     0         +8.2      0         0         74.6k  19,053       `derivative_layout`_
Q7     4       sign-off     +116.4     0         +7.7      0         0         74.6k  19,053       `derivative_layout`_
Q8     4       final        +34.2      0         +6.9      0         0         74.6k  19,053       `derivative_layout`_
Q8     4       sign-off     +38.8      0         +6.7      0         0         74.6k  19,053       `derivative_layout`_
Q9     4       placement    -36.6      -57.1     n/a       0         n/a       74.6k  19,053       `derivative_layout`_
Q9     4       final        +45.9      0         +8.9      0         0         74.6k  19,053       `derivative_layout`_
Q9     4       sign-off     +53.1      0         +8.5      0         0         74.6k  19,053       `derivative_layout`_
DS1    4       whole        +53.1      0         +8.5      n/a       0         74.6k  19,053       `derivative_layout`_
S9     2       whole        +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E5     2       whole, ECO   +59.3      0         +13.6     n/a       0         68.1k  15,328       `release`_
DS2    4       whole        +53.1      0         +8.5      n/a       0         74.6k  19,053       `release`_
S10    2       release      +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E6     2       release ECO  +59.3      0         +13.6     n/a       0         68.1k  15,328       `release`_
DS3    4       release      +53.1      0         +8.5      n/a       0         74.6k  19,053       `release`_
GT1    4       placement    -99.6      n/r       n/a       n/a       n/a       74.8k  19,105       `grade_layout`_
GT1    4       clock tree   -43.7      -721      n/a       n/a       n/a       74.8k  19,105       `grade_layout`_
GT2    4       placement    -76.6      -5,419    n/a       n/a       n/a       74.8k  19,105       `grade_layout`_
G1     4       final        +23.1      0         +8.3      5         0         74.8k  19,105       `grade_layout`_
G3     4       final        +22.6      0         +6.3      8         0         74.8k  19,105       `grade_layout`_
G3     4       sign-off     +28.8      0         +8.2      8         0         74.8k  19,105       `grade_layout`_
G4     4       placement    +18.7      0         n/a       1         n/a       74.8k  19,105       `grade_layout`_
G4     4       final        +47.4      0         +3.8      1         0         74.8k  19,105       `grade_layout`_
G5     4       placement    +24.7      0         n/a       0         n/a       75.2k  19,115       `grade_layout`_
G5     4       final        +32.8      0         +9.5      0         0         75.2k  19,115       `grade_layout`_
G6     4       final        +30.9      0         +9.3      1         0         75.2k  19,115       `grade_layout`_
GS1    4       whole        +33.6      0         +8.8      n/a       0         75.2k  19,115       `grade_layout`_
GR1    4       release      +33.6      0         +8.8      n/a       0         75.2k  19,115       `grade_layout`_
S11    2       whole        +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E7     2       whole, ECO   +59.3      0         +13.6     n/a       0         68.1k  15,328       `release`_
DS4    4       whole        +53.1      0         +8.5      n/a       0         74.6k  19,053       `release`_
GS2    4       whole        +33.6      0         +8.8      n/a       0         75.2k  19,115       `release`_
S12    2       release      +63.9      0         +11.5     n/a       0         68.1k  15,328       `release`_
E8     2       release ECO  +59.3      0         +13.6     n/a       0         68.1k  15,328       `release`_
DS5    4       release      +53.1      0         +8.5      n/a       0         74.6k  19,053       `release`_
GR2    4       release      +33.6      0         +8.8      n/a       0         75.2k  19,115       `release`_
MD2    2       released     -34.8      n/r       +12.1     n/a       n/a       68.1k  15,328       `handoff_eco`_
MD2    4       released     -10.1      n/r       +7.9      n/a       n/a       74.6k  19,053       `handoff_eco`_
HE1    2       final, ECO   +12.8      0         +12.1     n/a       n/a       68.1k  15,328       `handoff_eco`_
HD1    4       final, ECO   +12.0      0         +7.9      n/a       n/a       74.6k  19,053       `handoff_eco`_
HS1    2       whole, ECO   +12.0      0         +11.6     n/a       0         68.1k  15,328       `handoff_eco`_
HS2    4       whole, ECO   +12.4      0         +6.9      n/a       0         74.6k  19,053       `handoff_eco`_
HS3    2       whole, ECO   +12.0      0         +11.6     n/a       0         68.1k  15,328       `handoff_eco`_
HS4    2       whole, ECO   +12.0      0         +11.6     n/a       0         68.1k  15,328       `release`_
HS5    4       whole, ECO   +12.4      0         +6.9      n/a       0         74.6k  19,053       `release`_
GS3    4       whole        +33.6      0         +8.8      n/a       0         75.2k  19,115       `release`_
HR1    2       release ECO  +12.0      0         +11.6     n/a       0         68.1k  15,328       `release`_
HR2    4       release ECO  +12.4      0         +6.9      n/a       0         74.6k  19,053       `release`_
GR3    4       release      +33.6      0         +8.8      n/a       0         75.2k  19,115       `release`_
HL1    2       final        +41.3      0         +5.3      46        0         68.0k  15,334       `handoff_layout`_
HL2    2       final        +35.1      0         +8.8      44        0         68.0k  15,334       `handoff_layout`_
HL3    4       final        +47.4      0         +9.4      0         0         74.4k  19,055       `handoff_layout`_
HL4    4       final        +26.9      0         +8.3      2         0         75.2k  19,115       `handoff_layout`_
HL5    4       final        +30.4      0         +9.7      4         0         75.2k  19,115       `handoff_layout`_
HS6    2       whole        +43.1      0         +8.4      n/a       0         68.0k  15,334       `handoff_layout`_
HS7    4       whole        +60.4      0         +9.1      n/a       0         74.4k  19,055       `handoff_layout`_
GS4    4       whole        +32.9      0         +9.2      n/a       0         75.1k  19,115       `handoff_layout`_
HR3    2       release      +43.1      0         +8.4      n/a       0         68.0k  15,334       `release`_
HR4    4       release      +60.4      0         +9.1      n/a       0         74.4k  19,055       `release`_
GR4    4       release      +32.9      0         +9.2      n/a       0         75.1k  19,115       `release`_
HL6    2       final        +62.1      0         +7.4      89        0         68.4k  15,349       `shift_hold`_
HL7    4       final        +61.8      0         +10.1     2         0         74.9k  19,083       `shift_hold`_
HL8    4       final        +18.9      0         +7.3      4         0         75.2k  19,127       `shift_hold`_
HS8    2       whole        +72.7      0         +7.9      n/a       0         68.4k  15,349       `shift_hold`_
HS9    4       whole        +80.6      0         +7.4      n/a       0         74.9k  19,083       `shift_hold`_
GS5    4       whole        +20.1      0         +5.3      n/a       0         75.2k  19,127       `shift_hold`_
HR5    2       release      +72.7      0         +7.9      n/a       0         68.4k  15,349       `release`_
HR6    4       release      +80.6      0         +7.4      n/a       0         74.9k  19,083       `release`_
GR5    4       release      +20.1      0         +5.3      n/a       0         75.2k  19,127       `release`_
=====  ======  ===========  =========  ========  ========  ========  ========  =====  ===========  ==========================

(1) R1's overflow is that of a trial global route at a 0.5 layer adjustment, which overstates; the flow's own
route uses 0.25.

(2) Q rows give the flow's own global route, whose overflow is counted in edges over the adjusted capacity. V rows
are the ECO's flow slack and the worst hold that the hand-off views' sessions read without a port driver. Q rows
time the four-lane derivative on the updated kit (setup at SS, hold at FF, sign-off rows from ``--only
slack,electrical``).

(3) G rows time the 1.0 GHz grade at 1,000 ps under the derived macro derates (GT1 under the plan's estimate of
them, and G1 to G4 under hold checks at 0.826). GT rows are trials before any setup repair, the clock-tree row
on the tree step's estimate; n/r is not recorded. G6 shares G5's placement. G3's sign-off row is from ``--only slack,electrical,power,ir,equiv``.

(4) MD2, HE1, HD1 and the HS rows time the hand-off ECOs under the derived SRAM derates at 1,111 ps: MD2 the
released ECO build (2 lanes) and derivative (4 lanes) before any change, HE1 and HD1 the swapped databases on
the swap stage's extraction, HS rows the whole command in the working checkout. HS1 gave SIGNOFF FAIL on
``record`` alone, for want of a recorded row; HS3 is the same run with ``--record``. HS4, HS5 and GS3 are release
1.3's record runs on a fresh clone, HR1, HR2 and GR3 its release runs on a second.

(5) HL rows are the hand-off layouts from the mended RTL on the updated kit under the derived SRAM derates, from
the flow's final report: HL1 and HL2 the block (HL2 with input hold repaired without the port driver), HL3 the
derivative at 1,111 ps, HL4 and HL5 the grade at 1,000 ps (HL5 with one ``axi_clk`` root buffer fewer). HS6,
HS7 and GS4 are the whole command with ``--record`` in the working checkout on HL2, HL3 and HL5, and HR3, HR4
and GR4 release 1.4's release runs on a fresh clone of commit 9a91a72.

(6) HL6 to HL8 are the block, the derivative and the grade laid out from the RTL of commit 99cb824, which holds no
leg update for a candidate refused as shifting, with the block's input hold repaired at a 14 ps margin; HS8, HS9
and GS5 are the whole command with ``--record`` in the working checkout on them, and HR5, HR6 and GR5 release
1.5's release runs on a fresh clone of commit be240e1.

.. _first_placement: first_placement.rst
.. _grid_drop: grid_drop.rst
.. _two_lanes: two_lanes.rst
.. _first_signoff: first_signoff.rst
.. _final_layout: final_layout.rst
.. _hold_repair: hold_repair.rst
.. _release: release.rst
.. _eco: eco.rst
.. _handoff_timing: handoff_timing.rst
.. _derivative_layout: derivative_layout.rst
.. _grade_layout: grade_layout.rst
.. _handoff_eco: handoff_eco.rst
.. _handoff_layout: handoff_layout.rst
.. _shift_hold: shift_hold.rst
