# Both sign-off modes hold scan_en by case analysis. The flow frees it, so
# that one mode shows the functional and the shift paths to repair.
unset_case_analysis [get_ports scan_en]

# Shift runs at a tenth of the functional rate, so shift paths keep their hold
# check and get ten periods for setup.
set shift_inputs [get_pins -hierarchical */SI]
set_multicycle_path 10 -setup -to $shift_inputs
set_multicycle_path 9 -hold -to $shift_inputs
