# scan chain stitching by location
uplevel #0 [list source [file join [file dirname [info script]] scan_stitch.tcl]]
estimate_parasitics -placement
