set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en in the netlist"
}

# swap each plain flop for the scan flop of the same drive and threshold voltage
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  # spare flops stay plain and off the chains
  if {[regexp {^spare_[0-9]+_[0-9]+\.flop$} [$inst getName]]} continue
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set do_not_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setDoNotTouch $do_not_touch
  incr swapped
}

# a flop that has no scan twin would break a chain
if {[llength $kept]} {
  error "scan: flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan: $swapped flops swapped for scan flops"
