# SLVT share of the standard cells

# Run as CHECK_DB=DATABASE openroad -exit -no_init scripts/slvt_share.tcl, with SLVT_LIMIT in
# percent (default 25). Taps, fillers and decaps are not counted, and neither are macros. A
# share over the limit, a cell of no known threshold voltage or an error exits with status 1,
# as SLVT_LIMIT=1 shows.

proc fail {message} {
  puts "SLVT SHARE FAIL: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/flow/db/3_detail_place.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25}]
if {![file readable $database]} {
  fail "no database $database"
}
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
puts "slvt share: read $database"

# count the cells of each threshold voltage
set counts [dict create L 0 R 0 SL 0]
set unknown {}
set physical 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of no known threshold voltage, for example [lindex $unknown 0]"
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  fail "no standard cells in $database"
}
puts "slvt share: $cells standard cells ($physical taps, fillers and decaps and $macros macros not counted)"
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "slvt share: %-4s %6d cells, %5.1f%%" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}

# verdict
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  fail [format "%.1f%% SLVT, above %s%%" $share $limit]
}
puts [format "SLVT SHARE PASS: %.1f%% SLVT, at most %s%%" $share $limit]
