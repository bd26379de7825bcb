# Synthesis times the grade 5% later than layout does, so that its sums and compares are built for what
# layout loses. The derates of the macros stay as the functional constraints set them.
source [file join [file dirname [info script]] leg_matcher_flow.sdc]
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
