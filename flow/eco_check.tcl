# Rule check after an ECO route round. The route session holds the other nets as special shapes,
# and the router misses corner spacing and end-of-line rules against them. This session checks the
# rules in tiles around the nets just routed, in processes of its own (flow/eco_check_tiles.tcl),
# since the check reads the whole design again for each tile (about 6 s). It writes the violations
# between a net just routed and another net, and the names of both nets of each, for the next
# round to route again.

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($eco_check_tile * $dbu)}]
set halo [expr {round(0.2 * $dbu)}]
set round $::env(FLOW_ECO_ROUND)
set scratch $::env(FLOW_ECO_CHECK_DIR)
file mkdir $scratch

set file [open $::env(FLOW_ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set routed [dict create]
foreach name $names {
  if {$name ne ""} {
    dict set routed $name 1
  }
}

# tiles around every shape of the nets just routed
set tiles [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      for {set i [expr {([$shape xMin] - $halo) / $tile}]} {$i <= ([$shape xMax] + $halo) / $tile} {incr i} {
        for {set j [expr {([$shape yMin] - $halo) / $tile}]} {$j <= ([$shape yMax] + $halo) / $tile} {incr j} {
          dict set tiles $i,$j 1
        }
      }
    }
  }
}

# share the tiles out among the processes
set lists [lrepeat $eco_check_processes {}]
set k 0
foreach key [lsort [dict keys $tiles]] {
  lassign [split $key ,] i j
  lset lists $k [concat [lindex $lists $k] [list [list [expr {$i * $tile}] [expr {$j * $tile}] \
    [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}]]]]
  set k [expr {($k + 1) % $eco_check_processes}]
}
set commands {}
set parts {}
for {set k 0} {$k < $eco_check_processes} {incr k} {
  if {![llength [lindex $lists $k]]} continue
  set file [open $scratch/tiles_$k.txt w]
  puts $file [join [lindex $lists $k] "\n"]
  close $file
  file delete $scratch/check_$k.rpt
  lappend parts $scratch/check_$k.rpt
  lappend commands "( FLOW_CHECK_DB=$::env(FLOW_DB_IN) FLOW_CHECK_TILES=$scratch/tiles_$k.txt\
    FLOW_CHECK_OUT=$scratch/check_$k.rpt openroad -exit -no_init -threads $eco_check_threads\
    -log $scratch/check_$k.log $flow_dir/eco_check_tiles.tcl > /dev/null 2>&1 ) &"
}
if {[llength $commands]} {
  exec sh -c "[join $commands " "] wait"
}

# read every process's report; one that did not end its report failed
set text ""
set checked 0
foreach part $parts {
  if {![file exists $part]} {
    error "ECO check: no report $part"
  }
  set channel [open $part]
  set content [read $channel]
  close $channel
  if {![regexp {checked (\d+) tiles\s*$} $content all n]} {
    error "ECO check: $part did not finish"
  }
  incr checked $n
  append text $content
}
if {$checked != [dict size $tiles]} {
  error "ECO check: $checked of [dict size $tiles] tiles checked"
}

# the violations between a net just routed and another net
proc odb_name {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    if {[$::block findNet $form] ne "NULL"} {
      return $form
    }
  }
  return ""
}
set found [dict create]
set next [dict create]
set blocks [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} $text]
if {[regexp -all {violation type:} $text] != [llength $blocks]} {
  error "ECO check: [regexp -all {violation type:} $text] markers, of which [llength $blocks] read"
}
foreach marker $blocks {
  regexp {srcs: ([^\n]*)} $marker all srcs
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $srcs] {
    set name [odb_name $name]
    if {$name eq ""} {
      error "ECO check: unknown net in '$srcs'"
    }
    lappend nets $name
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] < 2} continue
  set mine 0
  foreach name $nets {
    if {[dict exists $routed $name]} {
      set mine 1
    }
  }
  if {!$mine} continue
  dict set found [string trim [regsub -all {\s+} $marker " "]] 1
  foreach name $nets {
    if {![[$block findNet $name] isSpecial]} {
      dict set next $name 1
    }
  }
}
set file [open $::env(FLOW_ECO_VIOLATIONS) w]
puts -nonewline $file [join [dict keys $found] "\n"]
close $file
puts "ECO check: round $round, [dict size $tiles] tiles around [dict size $routed] nets,\
  [dict size $found] violations between a net just routed and another"
foreach violation [dict keys $found] {
  puts "ECO check: $violation"
}
# The next round routes both nets of each violation again, up to eco_route_rounds rounds in all.
if {$round >= $eco_route_rounds} {
  set next [dict create]
  if {[dict size $found]} {
    puts "ECO check: [dict size $found] violations left after the last of $eco_route_rounds rounds"
  }
}
set file [open $::env(FLOW_ECO_NEXT) w]
puts -nonewline $file [join [lsort [dict keys $next]] "\n"]
close $file
puts "ECO check: [dict size $next] nets to route again"
