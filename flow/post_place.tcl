# chains by location, then the revision pairs by their loads
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] revision_place.tcl]
