# Scan flop swap (ORFS POST_FLOORPLAN_TCL)
# SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: the scan_en port has no net"
}

# sequential cells that have no scan twin stop the flow
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match ICG* $name] || [string match SDF* $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
      error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF$edge$drive$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no SDF$edge$drive$flavour for [$inst getName]"
  }

  # rebuild the flop under its own name, with its connections and region
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

puts "scan swap: $swapped flops now have scan"
