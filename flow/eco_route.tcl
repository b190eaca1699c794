# ECO route of the changed nets

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]

# read the nets to route
set file [open $::env(FLOW_ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set changed [dict create]
foreach name $names {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
if {![dict size $changed]} {
  puts "ECO route: no net to reroute"
  close [open $::env(FLOW_ECO_DRC) w]
  write_db $::env(FLOW_DB_OUT)
  exit
}

# Hold every other routed net as a special net, with its wire drawn again as special shapes, so
# that the router routes only the listed nets and keeps its spacing to the rest. A detailed route
# of the whole routed design took 44 GB, and its first pass visited every net. Each held wire is
# detached meanwhile and attached again after the route. The held nets lose their guides, which
# the router would otherwise take as routes still to make, and their instance pins, which the
# router then sees as obstructions. With the pins on special nets, its write of the access points
# crashed. The router misses corner spacing and end-of-line rules against the held shapes, since
# it skips the corners of special shapes; flow/eco_check.tcl finds those once every net is
# regular again.
set held {}
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } elseif {[$shape xMax] > [$shape xMin] && [$shape yMax] > [$shape yMin]} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $wire detach
  $net clearGuides
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $net setSpecial
  lappend held $net $wire $swire $iterms
}
puts "ECO route: holding [expr {[llength $held] / 4}] routed nets as $shapes special shapes,\
  routing [dict size $changed] nets"

# route the listed nets on their guides
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_ECO_DRC) -verbose 1

# put the held nets back as they were
foreach {net wire swire iterms} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
}

# check that every listed net with two or more pins has a wire
set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "The ECO route left [llength $unrouted] nets unrouted: [lrange $unrouted 0 9]"
}
set markers [open $::env(FLOW_ECO_DRC)]
set marker_count [regexp -all {violation type:} [read $markers]]
close $markers
puts "ECO route: [dict size $changed] nets routed, $marker_count router markers"
if {![design_is_routed]} {
  error "The ECO route left nets unrouted"
}

# The rules around the routed nets are checked next (flow/eco_check.tcl), and the routed result is
# timed by sign-off on the extraction of the final layout.
write_db $::env(FLOW_DB_OUT)
