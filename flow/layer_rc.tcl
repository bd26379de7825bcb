source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the grid. The technology LEF gives them no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
