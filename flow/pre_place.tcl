# scan flops first, so the slice placement fixes the flops that stay
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] slice_place.tcl]
source [file join [file dirname [info script]] spare_place.tcl]
