Macro timing under the kit's corner ratios (MD1)
================================================

The SRAM macros have a typical view only (TT, 0.7 V, 25 C), and every build times them at SS and FF with that
view. The leg-book read is 218 ps. The functional constraints of the three released builds derate macro delays
by 10% (1.10 late, 0.90 early) and leave their setup and hold checks at the typical 50 ps. The 1.0 GHz grade
instead derates every macro arc, delays and checks, by the kit's own ratio of SS and FF to TT with the 5% OCV
on top. This run derives those derates and measures the three builds of release 1.1 under them, with no change
to the builds. All macro figures here are estimates, because they rest on the typical view.

Derates
-------

``scripts/macro_derates.py`` reads the sequential LVT Liberty of the kit at SS, TT and FF and compares the tables
of SDFHx1 to SDFHx4, the only flops in the three builds, entry by entry. The clock-to-output tables are
``cell_rise`` and ``cell_fall`` of the rising-edge arc to QN. The check tables are the rise and fall constraints
of every ``setup_rising`` and ``hold_rising`` arc (D, SE and SI, with and without their conditions).

A check entry counts only where its typical value is at least 20 ps in magnitude. Most check entries lie within
a few ps of zero, and the tables are not monotonic in slew, so a ratio of two such values means nothing. At a
floor of 10 ps one SI setup entry still reads 0.244, outside the script's sane range of 0.3 to 3, and the script
refuses it.

=======================================  =======  =========================  =========================
arc                                      entries  SS/TT min, median, max     FF/TT min, median, max
=======================================  =======  =========================  =========================
clock to output (QN, rise and fall)      392      1.351, 1.434, 1.515        0.703, 0.740, 0.786
setup, typical at least 20 ps            1,418    0.584, 1.344, 1.761        0.494, 0.807, 1.179
hold, typical at least 20 ps             327      0.796, 1.272, 1.714        0.514, 0.785, 1.056
=======================================  =======  =========================  =========================

The check entries under the floor were 2,110 (setup) and 3,201 (hold). The clock-to-output ratios are smooth
across each table and grow with load and clock slew, so the largest entry is a real figure and not noise. The
macro's internal loads and slews are not known from its view, so we take the extremes of the clock-to-output
tables, not their medians. The check ratios scatter on both sides of the delay ratios, because a setup or hold
time is the difference of two internal delays. Their medians lie inside the clock-to-output range, so the checks
take the same figures and set none of their own. The kit's plain flops DFFHQNx1 to DFFHQNx3 give the same
clock-to-output range (1.351 to 1.515 and 0.703 to 0.785, by hand with ``--cells``).

OpenSTA derates a setup check by the late factor and a hold check by the early factor. We checked this on a
small netlist with one fakeram7_256x32 between two flops: ``-cell_check`` on the lib cells moved the setup
check from 50 to 75 ps under a late 1.5 and the hold check from 50 to 35 ps under an early 0.7. An early factor
under 1 shortens the macro's hold check, which a typical view gives no ground for, and sign-off's constraint
check refuses it as a derate that helps (the grade's first early run read ``the derate helps, by 17.4%`` for
0.826). So the hold check takes the larger of 1 and the largest FF/TT ratio, with the OCV added.

============  ===============================  ================  =======
derate        applies to                       from              value
============  ===============================  ================  =======
late          delays and setup checks (SS)     1.515 x 1.05      1.591
early         delays (FF)                      0.703 x 0.95      0.668
early check   hold checks (FF)                 1.000 x 1.05      1.050
============  ===============================  ================  =======

Each figure is rounded to three places in the stricter direction. The plan's estimate was 1.49 late and 0.70 early (1.42 x 1.05,
0.74 x 0.95). Its 1.42 is near the median SS/TT ratio, not the largest. The fragment
``constraints/leg_matcher_4lane_1g/macro_derates.sdc`` holds the four derates and the ratios, and ``make
macro-derates`` writes it again from the installed kit and fails on any difference. ``make
macro-derates-selftest`` gives the script a slow Liberty whose SDFHx1 has no hold arc
(``tests/cases/macro_derates_no_hold.lib``) and requires it to fail::

    MACRO DERATES FAIL: cell SDFHx1_ASAP7_75t_L in macro_derates_no_hold.lib has no hold_rising arc

Released builds
---------------

``flow/macro_paths.tcl`` reads each build's routed database and SPEF, its own Liberty at SS and FF with the
macros' Liberty, and the functional constraints. It reports the worst setup slack at SS and the worst hold slack
at FF over the paths that a macro launches (from its clock pin) and those it captures (at its data, address and
enable pins), each worst path in full. It then reads the fragment, which replaces the 10% macro derates, and
reports the same again. Every build is timed at its own period of 1,111 ps.

Frozen build (8 macros):

=================  ======  =======  ==================================================  ===================================================
path               own     derived  start point                                         end point
=================  ======  =======  ==================================================  ===================================================
setup SS, launch   +77.6   -29.5    ``g_lane[1].u_lane.u_book_bid.u_macro/rd_out[33]``  ``g_lane[1].u_lane.word_triple[33]``
setup SS, capture  +110.1  +80.5    ``u_leg_rx.u_skid.out_data[8]``                     ``u_series_map.u_rows.u_macro/ce_in``
hold FF, launch    +155.2  +104.7   ``u_series_map.u_rows.u_macro/rd_out[248]``         ``u_series_map.row[248]``
hold FF, capture   +11.5   +9.0     ``u_strategy_book.entry_descriptor[49]``            ``u_strategy_book.u_descriptors.u_macro/wd_in[49]``
=================  ======  =======  ==================================================  ===================================================

ECO build (8 macros):

=================  ======  =======  ==================================================  ==============================================
path               own     derived  start point                                         end point
=================  ======  =======  ==================================================  ==============================================
setup SS, launch   +72.3   -34.8    ``g_lane[1].u_lane.u_book_bid.u_macro/rd_out[33]``  ``g_lane[1].u_lane.word_triple[33]``
setup SS, capture  +91.5   +61.9    ``u_leg_rx.u_skid.out_data[8]``                     ``u_series_map.u_rows.u_macro/ce_in``
hold FF, launch    +155.1  +104.6   ``u_series_map.u_rows.u_macro/rd_out[248]``         ``u_series_map.row[248]``
hold FF, capture   +14.6   +12.1    ``u_strategy_book.buffer_limit[29]``                ``u_strategy_book.u_limits.u_macro/wd_in[61]``
=================  ======  =======  ==================================================  ==============================================

Derivative (12 macros):

=================  ======  =======  =========================================================  ========================================================
path               own     derived  start point                                                end point
=================  ======  =======  =========================================================  ========================================================
setup SS, launch   +96.9   -10.1    ``u_core.g_lane[1].u_lane.u_book_bid.u_macro/rd_out[34]``  ``u_core.g_lane[1].u_lane.word_triple[33]``
setup SS, capture  +138.2  +108.7   ``u_core.u_leg_rx.u_skid.out_data[8]``                     ``u_core.u_series_map.u_rows.u_macro/addr_in[0]``
hold FF, launch    +162.9  +112.4   ``u_core.u_series_map.u_rows.u_macro/rd_out[23]``          ``u_core.u_series_map.row[23]``
hold FF, capture   +10.4   +7.9     ``u_core.u_strategy_book.command[33]``                     ``u_core.u_strategy_book.u_order_ids.u_macro/wd_in[30]``
=================  ======  =======  =========================================================  ========================================================

Slacks are in ps, and registers are named without their cell suffix (``$_DFF_P_``, ``$_DFFE_PP_``).

All three builds miss on the paths that a leg-book macro launches into lane 1's triple price. The frozen build
misses by -29.5 ps (10 endpoints below 0), the ECO build by -34.8 ps (12 endpoints) and the derivative by -10.1
ps (11 endpoints). The longer read (346.8 ps in place of 239.8 ps) accounts for the whole loss::

    Startpoint: u_core.g_lane[1].u_lane.u_book_bid.u_macro
    Endpoint: u_core.g_lane[1].u_lane.word_triple[33]$_DFF_P_
          69.8    7.2  392.4 ^ u_core.g_lane[1].u_lane.u_book_bid.u_macro/clk (fakeram_256x64)
    1    2.8    8.0  346.8  739.3 v u_core.g_lane[1].u_lane.u_book_bid.u_macro/rd_out[34] (fakeram_256x64)
                          1430.2   data arrival time
                    -17.8 1420.1   library setup time
                           -10.1   slack (VIOLATED)

Every other macro path meets. The capture setup slack falls by the larger setup check (79.5 ps in place of 50
ps). The launch hold slack falls by 50.5 ps with the faster read (145.6 ps in place of 196.2 ps) and still
leaves more than 100 ps. The capture hold slack falls by 2.5 ps in all three builds, because the hold check grows from 50 to 52.5 ps,
and stays positive.

The release records and their sign-off stand as they are, since their constraints are the ones they were
signed off with. These misses show the size of the cover that the 10% derate hid. On the same layout at 1,000 ps
the derivative's worst macro launch path would read about -121 ps, so the grade must close the leg-book reads
into the lane sums under the derived derates.

Run
---

========================  =================================================================================
item                      value
========================  =================================================================================
command                   ``make report-macro-paths MACRO_PATHS_ROOT=<release clone>``
                          ``MACRO_PATHS_DIR=<scratch folder> PNR_THREADS=4``
date                      2026-12-23 (hold checks at 1.050 rerun the same day)
measured databases        a clone of commit bbb05b6 (release 1.1), built by make, with its updated kit
derate and path scripts   as committed with this record
========================  =================================================================================

Not checked here: the shift mode, the whole-design slack under the derived derates, and the macros' own
behaviour at SS and FF, for which no view exists.
