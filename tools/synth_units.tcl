# Same synthesis with every module kept, for the size of each unit. The kept borders cost about 8% more cells
# than the flat netlist that the layout takes, so only the shares are read from this run.
set_keep_hierarchy -all
source [file join [file dirname [info script]] synth.tcl]
