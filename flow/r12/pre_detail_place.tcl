uplevel #0 [list source [file join [file dirname [info script]] log_region.tcl]]
log_region_report
log_region_release
