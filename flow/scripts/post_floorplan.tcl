# scan flop swap
uplevel #0 [list source [file join [file dirname [info script]] scan_swap.tcl]]
