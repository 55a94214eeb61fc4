# The flow times the shift paths too, so that the scan stitches get hold repair. scan_en is therefore
# left free here, and the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
