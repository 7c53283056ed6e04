# Shift paths beside the functional ones

# Time shift paths with the functional ones, so that they get hold repair
# The enable changes only under the 100 MHz test clocks, so its setup is cut here and timed in the shift mode, which
# gives it the scan ports' budget. The scan ports keep the hold check that the shift mode gives them, where the
# functional constraints bound them like asynchronous inputs.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
