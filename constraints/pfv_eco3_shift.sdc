# The shift mode after ECO 3. scan_en is left free, so its input delay of
# half the shift period reaches every SE pin and the scan-out gates, and both
# the shift and the capture paths are timed with test_mode held at 1.
source [file join [file dirname [info script]] pfv_shift.sdc]
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] pfv_eco2.sdc]
source [file join [file dirname [info script]] pfv_eco3.sdc]
