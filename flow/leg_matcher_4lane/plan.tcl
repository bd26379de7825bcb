# MACRO NAMES
set ::plan(lanes) 4
set ::plan(lane_bid) {*lane*%d*bid*}
set ::plan(lane_ask) {*lane*%d*ask*}
set ::plan(descriptor) {*descr*}
set ::plan(limit) {*limit*}
set ::plan(order_id) fakeram7_256x32
set ::plan(series_map) fakeram7_64x256
set ::plan(synchronizer) {*reset*.stage* *sync*.stage*}

# OUTLINE
# 7100 sites of 0.054 um by 355 rows of 0.27 um, with a margin of 1.08 um all round. The die and core of the
# layout settings are derived from these three lines.
set ::plan(margin) 1.08
set ::plan(core_width) 383.40
set ::plan(core_height) 95.85

# MACRO ROW
# The twelve macros take 208.81 um and the channels of the frozen row 76 um. The 39.42 um that the wider core
# adds go to the centre: 8 um to the channel between the series map and the descriptors, whose 651 pins made it
# the most crowded spot of the frozen layout, and the rest to the leg gap, the macro-free column next to the
# centre group, where leg_rx and the issue, lock and walker logic can sit. The lane channels, the limit channel
# and the west zone keep their widths, so no lane moves further from the centre than it must.
set ::plan(west_zone) 35.17
set ::plan(lane_channel) 12.0
set ::plan(leg_gap) 55.42
set ::plan(map_channel) 24.0
set ::plan(limit_channel) 12.0
set ::plan(halo) 2.0
