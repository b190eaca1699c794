# Scan enable tree

source [file join [file dirname [info script]] partition.tcl]

# Gather the SE pins behind the scan enable root, through the buffers that timing-driven placement
# keeps there. Those buffers form a chain of about 20 stages, and with the later repairs the last
# SE pin of the placed 36-entry netlist was 3.7 ns from the pin at SS, against the 0.7 ns that
# the tester rules allow.
set scan_enable_root [$block findInst scan_enable_root]
set scan_enable_net [[$scan_enable_root findITerm Y] getNet]
set scan_enable_pins {}
set placement_buffers {}
set nets [list $scan_enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend placement_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend scan_enable_pins [list $iterm {*}[instance_centre $inst]]
    } else {
      error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] ($master_name)"
    }
  }
}

# remove the chain
foreach pin $scan_enable_pins {
  [lindex $pin 0] disconnect
}
foreach inst $placement_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Split the SE pins into quarters by count until a part holds at most the leaf size, with a
# buffer at the centre of each part, as the clock trunks are laid.
proc lay_scan_enable {name input_net pins levels} {
  set net [place_buffer $::scan_enable_master $name $input_net {*}[centroid $pins]]
  if {$levels == 0} {
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    return 1
  }
  set count 1
  set index 0
  foreach part [quarter $pins] {
    incr count [lay_scan_enable ${name}_$index $net $part [expr {$levels - 1}]]
    incr index
  }
  return $count
}
set scan_enable_master [[ord::get_db] findMaster $scan_enable_tree_buffer]
$scan_enable_root swapMaster $scan_enable_master
set levels [expr {max(0, int(ceil(log([llength $scan_enable_pins] / double($scan_enable_leaf_pins)) / log(4))))}]
set laid [lay_scan_enable scan_enable_tree $scan_enable_net $scan_enable_pins $levels]
puts [format "Laid the scan enable tree: %d SE pins, %d buffers on %d levels below the root, %d placement buffers removed" \
  [llength $scan_enable_pins] $laid [expr {$levels + 1}] [llength $placement_buffers]]
