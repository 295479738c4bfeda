uplevel #0 [list source [file join [file dirname [info script]] .. scripts clock_trunk_place.tcl]]
uplevel #0 [list source [file join [file dirname [info script]] log_region.tcl]]
log_region_create
