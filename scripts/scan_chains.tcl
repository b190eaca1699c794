# Scan chain trace and netlist

# Run as CHECK_DB=DATABASE SCAN_BUILD=FOLDER openroad -exit -no_init scripts/scan_chains.tcl,
# with SCAN_STITCH_LOG naming the stitch stage's log. It writes FOLDER/dms_home.v, the chain
# table FOLDER/chains.txt (chain, flops, inversion) for the testbench, FOLDER/flops.txt and
# FOLDER/swap.txt (two scan inputs of chain 0 for the broken-chain netlist). Any miss or error
# prints SCAN CHAINS FAIL and exits with status 1.

proc fail {message} {
  puts "SCAN CHAINS FAIL: $message"
  exit 1
}

foreach name {CHECK_DB SCAN_BUILD SCAN_STITCH_LOG} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set build $::env(SCAN_BUILD)
file delete $build/chains.txt $build/flops.txt $build/swap.txt
if {![file readable $::env(CHECK_DB)]} {
  fail "no database $::env(CHECK_DB)"
}

# read the database and write its netlist
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "$::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
puts "scan chains: read $::env(CHECK_DB)"
source [file join [file dirname [info script]] .. flow settings.tcl]
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$ports != $scan_chains} {
  fail "the design has $ports scan_in ports, the flow stitches $scan_chains chains"
}
write_verilog $build/dms_home.v
puts "scan chains: wrote $build/dms_home.v"

# Follow an enable net back through buffers to the port or cell that drives it. An inverter
# on the way is named as the root, so that it shows as a wrong source.
proc enable_root {net} {
  set path {}
  set root ""
  while {$net ne "NULL"} {
    if {[dict exists $::enable_roots [$net getId]]} {
      set root [dict get $::enable_roots [$net getId]]
      break
    }
    lappend path [$net getId]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root [expr {[$net get1stBTerm] ne "NULL" ? [[$net get1stBTerm] getName] : "undriven [$net getName]"}]
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach id $path {
    dict set ::enable_roots $id $root
  }
  return $root
}
set enable_roots [dict create]

# Find the scan inputs and the port that a net reaches through buffers and inverters, each
# with the number of inverters on the way.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      lappend ports [list [$bterm getName] $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend flops [list $inst $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return [list $flops $ports]
}

# scan flops in the database
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  fail "no scan flops in $::env(CHECK_DB)"
}

# trace each chain from scan_in to scan_out
set problems {}
set chains {}
set seen [dict create]
set table [open $build/chains.txt w]
set flop_list [open $build/flops.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set members {}
  set ended 0
  while {1} {
    lassign [scan_loads $net] flops ports
    foreach port $ports {
      lassign $port name extra
      if {$name eq $scan_out} {
        set inversions [expr {$inversions + $extra}]
        set ended 1
      } elseif {[string match scan_out* $name]} {
        lappend problems "chain $chain reaches $name after $length flops"
      }
    }
    if {$ended} {
      if {[llength $flops] > 0} {
        lappend problems "chain $chain forks at its end after $length flops"
      }
      break
    }
    if {[llength $flops] != 1} {
      lappend problems "chain $chain reaches [llength $flops] scan inputs after $length flops"
      break
    }
    lassign [lindex $flops 0] inst extra
    if {[dict exists $seen [$inst getName]]} {
      lappend problems "chain $chain meets [$inst getName] a second time after $length flops"
      break
    }
    dict set seen [$inst getName] $chain
    set enable [enable_root [[$inst findITerm SE] getNet]]
    if {$enable ne "scan_en"} {
      lappend problems "[$inst getName] takes its scan enable from $enable"
    }
    set inversions [expr {$inversions + $extra + 1}]
    incr length
    lappend members $inst
    puts $flop_list "$chain $length [$inst getName] [[[$inst findITerm SI] getNet] getName]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain ends on an open output after $length flops"
      break
    }
  }
  set inverted [expr {$inversions % 2}]
  puts $table "$chain $length $inverted"
  lappend chains $chain $length
  puts [format "scan chains: chain %2d, %4d flops, %s at scan_out" $chain $length \
    [expr {$inverted ? "inverted" : "not inverted"}]]

  # two scan inputs in the middle of chain 0 whose nets have plain names
  if {$chain == 0} {
    set candidates {}
    foreach inst [lrange $members [expr {[llength $members] / 2}] end] {
      set si_net [[[$inst findITerm SI] getNet] getName]
      if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $si_net]} {
        lappend candidates $si_net
      }
    }
    if {[llength $candidates] > 5} {
      set swap [open $build/swap.txt w]
      puts $swap "[lindex $candidates 0] [lindex $candidates 5]"
      close $swap
    }
  }
}
close $table
close $flop_list

# every scan flop on a chain
set chained [dict size $seen]
puts "scan chains: $chained of $scan_flops scan flops on the $scan_chains chains"
if {$chained != $scan_flops} {
  lappend problems "[expr {$scan_flops - $chained}] scan flops on no chain"
}

# lengths against the stitch stage's log
if {![file readable $::env(SCAN_STITCH_LOG)]} {
  fail "no stitch log $::env(SCAN_STITCH_LOG)"
}
set log [open $::env(SCAN_STITCH_LOG)]
set stitched [dict create]
while {[gets $log line] >= 0} {
  if {[regexp {^Chain\s+(\d+):\s+(\d+) flops} $line -> chain length]} {
    dict set stitched $chain $length
  }
}
close $log
if {[dict size $stitched] != $scan_chains} {
  fail "$::env(SCAN_STITCH_LOG) lists [dict size $stitched] chains, not $scan_chains"
}
foreach {chain length} $chains {
  if {[dict get $stitched $chain] != $length} {
    lappend problems "chain $chain holds $length flops, the stitch stage made [dict get $stitched $chain]"
  }
}
puts "scan chains: lengths compared with $::env(SCAN_STITCH_LOG)"

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 9] {
    puts "scan chains: $problem"
  }
  fail "[llength $problems] problems"
}
puts "SCAN CHAINS PASS: $scan_chains chains, $chained flops"
