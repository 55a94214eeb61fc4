# The flow times the shift paths too, so that the scan stitches get hold repair. scan_en is therefore
# left free here, and the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
# Both sign-off modes hold scan_en constant, so no hold check starts at it there. In the flow it
# would only pad the scan-enable tree with hold buffers.
set_false_path -hold -from [get_ports scan_en]
