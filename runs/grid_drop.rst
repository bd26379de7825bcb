Grid and static drop (R2, R3)
=============================

R2 took the four-lane design to GDS on the first grid (M7 and M8 straps every 21.6 um, M9 straps 1.6 um wide). The
flow's own static analysis at the typical corner, vectorless, with 3 mW on each SRAM and one feed point a rail
under each bump of a 50 um plan, read::

    power 126 mW
    VDD worst drop 45.7 mV (6.53 %)
    VSS worst drop 42.9 mV (6.13 %)

against the limit of 3% (21 mV). We set each layer's resistance near zero in turn on a copy of the database to
see where the drop sits: M9 took the worst drop to 26.9 mV, M8 to 29.9, M6 to 31.4, M7 to 38.2 and M5 to 38.8 mV.
Most of the drop was the spread along M9 and M8 away from the few feed points.

Fix: M9 straps 8 um wide at the same centres, and M7 and M8 pitches halved to 10.8 um. A finer M5 pitch gave a
further 2.5 mV but took M5 tracks from the lane channels, so we left it.

=============  ===========  ===========
figure         R2           R3
=============  ===========  ===========
VDD drop       6.53%        2.53%
VSS drop       6.13%        2.33%
setup (final)  +68.6 ps     +68.7 ps
hold (final)   +6.6 ps      +16.4 ps
M7 signal use  n/a          17%
=============  ===========  ===========

R3's hold also rose because the hold margin of the repair went from 15 to 20 ps: routing had taken 8 ps of fast
corner hold in R2. Sign-off's timing checks passed on R3 (setup +75.7 ps, hold +14.8 ps).

Still open: the drop is the flow's vectorless estimate. Sign-off's power and ir checks, with the workload's
activity, were not run on these databases.
