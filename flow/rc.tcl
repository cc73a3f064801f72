# ============================================================================
# rc.tcl : wire resistance and capacitance by layer
# ============================================================================
source $platform_dir/setRC.tcl

# The kit's views give M8 and M9 no resistance, which stops any drop analysis
# of the grid, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
