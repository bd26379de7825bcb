# MACRO NAMES
# Which macro is which goes by its instance name; these patterns are the only place that knows the RTL's names.
set ::plan(lanes) 2
set ::plan(lane_bid) {*lane*%d*bid*}
set ::plan(lane_ask) {*lane*%d*ask*}
set ::plan(descriptor) {*descr*}
set ::plan(limit) {*limit*}
set ::plan(order_id) fakeram7_256x32
set ::plan(series_map) fakeram7_64x256
set ::plan(synchronizer) {*reset*.stage* *sync*.stage*}

# OUTLINE
# 6370 sites of 0.054 um by 319 rows of 0.27 um, with a margin of 1.08 um all round.
set ::plan(margin) 1.08
set ::plan(core_width) 343.98
set ::plan(core_height) 86.13

# MACRO ROW
# West to east, from the west core edge: the AXI and clock zone, then each macro or channel with its width.
# A channel holds the pin edges of the two macros beside it; macros back to back abut. The leg gap and the
# centre group stand where four lanes put them: half the lanes end at the gap and the rest start at the east
# side of the centre group, so the pins keep their places and each lane stays next to the centre. With fewer
# lanes the row's ends are left to logic. The west zone is that of four lanes.
set ::plan(west_zone) 35.17
set ::plan(lane_channel) 12.0
set ::plan(leg_gap) 24.0
set ::plan(map_channel) 16.0
set ::plan(limit_channel) 12.0
set ::plan(halo) 2.0
