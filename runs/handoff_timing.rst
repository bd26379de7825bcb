Hand-off timing: input hold without a driver, and the clocks at the crossing (V1, V2, K1 to K3)
===============================================================================================

Input hold in the timing views
------------------------------

The sessions that write the hand-off Liberty views time the ECO database without a driving cell on the ports,
because the timing model would otherwise count the driver into every arc. Run V1 (``make eco handoff`` with the
ECO scripts of commit 82c29ce, the ECO of E1) read worst hold -0.56 ps at SS, -0.79 ps at TT and +0.79 ps at FF.
We traced the worst input path at each corner in a session like the views' own, with and without the port
driver of the block's constraints::

    Startpoint: leg_data[77] (input port clocked by clk)
    Endpoint: u_leg_rx.u_skid.out_data[77]$_DFFE_PP_
                     334.76  334.76   clock network delay (propagated)
                       0.00  334.76 v input external delay
      19.87    0.00    0.00  334.76 v leg_data[77] (in)
              35.13   10.53  345.28 v input94/A (BUFx2_ASAP7_75t_L)
       1.87   15.18   29.15  374.44 v input94/Y (BUFx2_ASAP7_75t_L)
       0.55   10.62   31.55  406.28 v _117648_/Y (AO331x1_ASAP7_75t_L)
                     392.11  392.11   clock network delay (propagated)
                       6.77  406.88   library hold time
                              -0.56   slack (VIOLATED)

The port's minimum input delay is 0 after the early arrival of ``clk`` at a reference register, the register
nearest the mean arrival, which the port budgets pick when the constraints are read (334.8 ps at SS, 5% below
its nominal arrival by the derate). This register is clocked at 392.1 ps, its late arrival, about 20 ps after the
mean. Without a driver the pin switches in 0 ps and the path from the pin takes 71.6 ps. With the block's BUFx2
driver the pin's transition is 97.5 ps at SS, and the driver and the slower edge add about 46 ps to the path, so
sign-off passed with 45.7 ps. The view written from V1 carried a hold requirement of 327.3 ps after the ``clk``
edge at the pin (falling data, zero transitions; the model leaves out the 8 ps of uncertainty).

The view sessions read the constraints before the extracted wires, while sign-off reads the wires first. The
reference register is then picked on unextracted wires, and the figures moved by up to 3.3 ps when we read them
in sign-off's order. Either way one corner missed:

=======  ==================  ===================  ==========  ==========  ==========  ===========  ============
corner   worst input path    register             no driver,  no driver,  driver,     pin          hold
                                                  views'      sign-off's  sign-off's  transition   requirement
                                                  order (ps)  order (ps)  order (ps)  with driver  in the view
=======  ==================  ===================  ==========  ==========  ==========  ===========  ============
SS       ``leg_data[77]``    ``u_leg_rx`` out     -0.56       +2.75       +45.71      97.5 ps      327.3 ps
TT       ``leg_data[77]``    ``u_leg_rx`` out     -0.79       +0.54       +29.77      70.6 ps      244.2 ps
FF       ``strat_data[87]``  ``u_strat_rx`` skid  +0.79       -1.19       +19.82      39.4 ps      197.5 ps
=======  ==================  ===================  ==========  ==========  ==========  ===========  ============

Decision: the block meets hold at its inputs with a minimum input delay of 0 and no driver. The chip can then
place the slice against any neighbour whose outputs change no earlier than the clock edge, with no minimum arrival
to guarantee per interface, and the cost is a few buffers at the block's edge. The alternative, a minimum arrival
for the chip to prove, would rest on each neighbour's clock-to-output, which this project cannot see.

Fix (commit 24272b8): a last pass of the ECO's repair stage reads the views' constraints in place of the flow's,
after the extracted wires, and repairs hold at a margin of 5 ps, the most that routing moved a port endpoint from
the estimate. The frozen cells stay untouched, so the pass can only add buffers. It added 10 buffers at the
inputs, on top of the 16 of E1, and routing left no marker. The view sessions now read the wires before the
constraints, as sign-off does. This changes only their reported slack: the Liberty views came out byte for byte
the same in either order.

==============================================  ===========  ===========
figure                                          V1           V2
==============================================  ===========  ===========
ECO buffers added                               16           26
views, worst hold at SS (views' / sign-off's    -0.56 /      +11.48 /
order)                                          +2.75 ps     +14.76 ps
views, worst hold at TT                         -0.79 /      +7.47 /
                                                +0.54 ps     +8.80 ps
views, worst hold at FF                         +0.79 /      +6.60 /
                                                -1.19 ps     +4.62 ps
``leg_data[77]`` without driver, SS             -0.56 ps     +23.07 ps
``leg_data[77]`` view requirement, SS           327.3 ps     303.7 ps
ECO flow slack after route, setup SS            +52.9 ps     +52.8 ps
ECO flow slack after route, hold FF             +14.1 ps     +14.1 ps
==============================================  ===========  ===========

V2 is ``make eco handoff`` at commit 24272b8, and its views' sessions in sign-off's order are those of the
following commit, which ``make handoff`` now gives. The worst view paths are input paths into the strategy
port's skid buffer at FF (+4.62 ps, ``strat_data[89]``) and TT. The whole sign-off of this ECO build is run E3
(runs/runs.rst).

The clocks at the crossing
--------------------------

The clock report (``make report-clocks``) used to read the tree builder's database with estimated wires, and the
ECO's report the routed database. It now reads the routed database with its extraction at SS, TT and FF, and
gives the slack of the paths between the two clocks; ``CLOCK_STAGE=4_cts`` gives the estimate. Runs K1 to K3 are
those reports at commit 24272b8: K1 on the frozen tree's database (estimate), K2 on the frozen routed database
(the flow's extraction on the installed kit), K3 on the ECO's routed database (raised capacitance).

Mean insertion delay at the 681 ``clk`` and 66 ``axi_clk`` crossing registers (ps):

======  ==========================  ==========================  ==========================
corner  K1, tree estimate           K2, frozen routed           K3, ECO routed
        clk / axi_clk / gap         clk / axi_clk / gap         clk / axi_clk / gap
======  ==========================  ==========================  ==========================
SS      387.3 / 399.0 / +11.7       362.1 / 398.5 / +36.4       368.9 / 399.9 / +31.0
TT      293.2 / 294.5 / +1.3        272.1 / 294.0 / +22.0       277.2 / 295.0 / +17.8
FF      238.5 / 232.5 / -6.0        220.2 / 232.1 / +11.9       224.4 / 232.7 / +8.3
======  ==========================  ==========================  ==========================

Cause: ``clk`` came out of routing 25 ps faster at SS, and ``axi_clk`` did not move. A ``clk`` crossing register
(``u_csr.g_counter[14].count[23]``) sits behind a trunk of five levels across the die. Its stage delays at SS fell
from 29.7, 46.1, 52.5, 53.8 and 49.0 ps to 27.0, 39.6, 49.3, 50.0 and 44.2 ps, and the leaf levels did not change.
The tree builder priced these trunks on the clock layers that the floorplan sets, M4 to M7, whose M4 and M5
resistance is 0.0203 and 0.0193 ohm/um, while the router put them on M6 and M7 (for example 87 um of M6 and
12 um of M7 on ``clknet_1_0_0_clk``), at 0.0119 and 0.0125 ohm/um. The root's double spacing also lowers its
extracted load (16.4 to 12.3 fF). A later comparison step by step (``make clock-error``, in
runs/derivative_layout.rst, section Clock estimate error) put 6.6 of the 25.2 ps on the trunk layers, 12.5 ps on
the capacitance per micron, which extraction gives clock wires below the estimate's, 5.1 ps on the root's
spacing and 2.2 ps on the spread of the wires' resistance and capacitance, so the layers are the smaller part. The four-lane derivative's runs showed that the tree builder's price follows
those routing layers and not the clock wire value that the tree script sets (runs/derivative_layout.rst). The ``axi_clk``
insertion is a chain of BUFx4 delay cells with wires of a few microns, which the balancing step after the tree
added, so routing does not change it. The raised capacitance of the ECO adds 6.8 ps back to ``clk`` at SS. No
buffer of the ECO's repair sits on a clock net.

The trees are therefore 31 ps apart at the crossing at SS on the handed-off database. We did not balance them:
the frozen build's clock scripts stay as frozen, and every crossing path keeps its slack at every corner:

======  ===========================  ===========================  ===========================
corner  K2, frozen routed            K3, ECO routed               paths
        setup / hold (ps)            setup / hold (ps)
======  ===========================  ===========================  ===========================
SS      +680.2 / +20.2               +669.7 / +30.7               ``clk`` to ``axi_clk``
SS      +176.1 / +109.7              +154.2 / +105.9              ``axi_clk`` to ``clk``
TT      +795.8 / +16.2               +788.5 / +21.4               ``clk`` to ``axi_clk``
TT      +437.8 / +70.1               +422.5 / +65.5               ``axi_clk`` to ``clk``
FF      +858.0 / +11.7               +852.1 / +17.3               ``clk`` to ``axi_clk``
FF      +587.1 / +42.3               +576.1 / +39.6               ``axi_clk`` to ``clk``
======  ===========================  ===========================  ===========================

A later ``axi_clk`` helps the paths into ``clk`` and costs the paths into ``axi_clk`` their hold, which stays at
17.3 ps or more on the ECO build. The integration notes give each clock's insertion delay per corner from K3.

Not checked: the insertion delays and gaps rest on the flow's extraction with the block's own libraries, not on
sign-off's timing, whose clock check counts only its own registers.
