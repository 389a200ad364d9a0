# mux-D scan flops in place of every flip-flop
# the scan twins have extra SI and SE pins, so each flop is rebuilt under its own name rather than given a new master
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> edge size flavor]} continue
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    puts "no scan twin: [$inst getName] ($master_name)"
    incr plain
  }
}
puts "scan swap: $swapped flip-flops swapped, $plain left without scan"
if {$plain > 0} {
  error "$plain flip-flops have no scan twin"
}
