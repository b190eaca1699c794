# Scan flop swap

source [file join [file dirname [info script]] open.tcl]

# Drive the scan flops' SE pins from a net of their own behind one buffer, so the tree that
# repair builds for them stays off the short path from scan_en to the clock controllers.
set scan_enable_port [[$block findBTerm scan_en] getNet]
if {$scan_enable_port eq "NULL"} {
  set scan_enable_port [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_port
}
set scan_enable [odb::dbNet_create $block scan_enable_flops]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_enable_root]
[$root findITerm A] connect $scan_enable_port
[$root findITerm Y] connect $scan_enable

# Swap each plain flop for the scan flop of its drive and Vt by hand, because scan_replace
# fails on this kit. The swap keeps the instance name and its nets, and ties SE to scan_en.
# Flops of the clock controllers and reset synchronisers keep their masters.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster [format $scan_master_format $drive $vt]]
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
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops, kept $kept"

write_db $::env(FLOW_DB_OUT)
