# AFTER THE GRID
source [file join [file dirname [info script]] .. pin_edge_vias.tcl]
source [file join [file dirname [info script]] bumps.tcl]
