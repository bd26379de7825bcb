Routed layout of the frozen RTL
===============================

This is the routed database that sign-off runs S2 and S3 read, rebuilt from a clean build folder by ``make`` in
about six minutes. The flow's own final timing (``make report-final``, router extraction)::

    SLACK leg_matcher_func slow setup 51.5 ps, hold 17.9 ps
    SLACK leg_matcher_func fast setup 269.0 ps, hold 11.4 ps
    SLACK leg_matcher_shift slow setup 646.3 ps, hold 17.9 ps

The worst ``clk`` path runs inside ``u_depth_walker``, from ``left[0][0]`` to ``left[0][19]``. The worst ``axi_clk`` path comes from the core reset synchronizer into the AXI
read data.

Global route, final congestion report::

    Layer   Resource   Demand   Usage
    M2        564718   117351   20.78%
    M3        839553   232296   27.67%
    M4        635400   233303   36.72%
    M5        750617   125977   16.78%
    M6        481639   197910   41.09%
    M7        488731    76041   15.56%
    Total    3760658   982878   26.14%   57 edges over the adjusted capacity, all with free tracks

The tightest area is at (187.0, 39.9) um, in the logic below the series-map macro, at 107% of what
detailed routing can fill, and 0.1% of the die is above 100%. Detailed routing ended with no violation and no
antenna fault.

.. image:: leg_matcher_routed.png

Not checked here: the drop and power, which the sign-off runs measure.
