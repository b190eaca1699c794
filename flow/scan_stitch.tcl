# Scan chain stitching

source [file join [file dirname [info script]] open.tcl]

# Follow a net back through buffers, inverters and clock gates to the cell or port that
# drives it, and return that driver's name.
proc net_root {net} {
  set path {}
  set root ""
  while {$net ne "NULL"} {
    if {[dict exists $::net_roots [$net getId]]} {
      set root [dict get $::net_roots [$net getId]]
      break
    }
    lappend path [$net getId]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root [expr {[$net get1stBTerm] ne "NULL" ? [[$net get1stBTerm] getName] : [$net getName]}]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  foreach id $path {
    dict set ::net_roots $id $root
  }
  return $root
}
set net_roots [dict create]

# group the scan flops by clock domain
set domains [dict create]
set flop_domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set root [net_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
  dict set flop_domain [$inst getName] $root
}

# A synchroniser's first stage takes its D from a flop of another domain.
set first_stages [dict create]
dict for {root flops} $domains {
  foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    set driver ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [dict exists $flop_domain [$driver getName]] &&
        [dict get $flop_domain [$driver getName]] ne $root} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# Give each domain the chains its length needs, then hand the spare chains to the domains
# with the longest chains.
set chain_count [dict create]
set used 0
dict for {root flops} $domains {
  set count [expr {max(1, int(ceil([llength $flops] / double($scan_chain_limit))))}]
  dict set chain_count $root $count
  incr used $count
}

# Where the domains need more chains than there are, stitch the chains longer and let the
# floorplan check report the miss.
if {$used > $scan_chains} {
  utl::warn FLW 100 "The domains need $used chains of at most $scan_chain_limit flops, more than $scan_chains"
  set used 0
  dict for {root flops} $domains {
    dict set chain_count $root 1
    incr used
  }
}
while {$used < $scan_chains} {
  set longest ""
  set length 0
  dict for {root flops} $domains {
    set chain_length [expr {[llength $flops] / double([dict get $chain_count $root])}]
    if {$chain_length > $length} {
      set longest $root
      set length $chain_length
    }
  }
  dict incr chain_count $longest
  incr used
}

# Order each domain's flops along a serpentine of 10 um strips, and cut the order into chains.
set strip [expr {10 * $dbu}]
set chain 0
dict for {root flops} $domains {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # lsort is stable, so the second sort keeps the order along each strip
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered [lmap item $keyed {lindex $item 2}]
  set count [dict get $chain_count $root]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # keep a synchroniser's first stage away from the end of the chain
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "Chain $chain holds only synchroniser first stages"
    }
    if {$index != $end} {
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail
    }

    # link scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        $output connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net

    # remove the tie that held scan_out low, once nothing else uses it
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts [format "Chain %2d: %5d flops, clock %s" $chain [llength $members] $root]
    incr chain
  }
}

write_db $::env(FLOW_DB_OUT)
