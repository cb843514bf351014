# Scan flop swap: DFFHQN and DFFLQN become SDFH and SDFL, SE on scan_en, SI left for the stitch

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net at its port
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan_swap: no net on port scan_en"
}
set scan_en [$scan_en_term getNet]

# Collect the flops first, since the swap deletes instances
set flops {}
set stuck {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
  } elseif {[$inst isCore] && [regexp {^(DFF|DHL|DLL)} $master]} {
    lappend stuck "[$inst getName] ($master)"
  }
}
if {[llength $stuck] > 0} {
  error "scan_swap: [llength $stuck] registers without a scan twin: [lrange $stuck 0 9]"
}
puts "Swapping [llength $flops] flops for scan flops"

# Swap each flop: same name, same nets, SE on scan_en
foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_en
}

# Count what the stitch will chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"
