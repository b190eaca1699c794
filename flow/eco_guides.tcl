# Guides for a further ECO route round: the nets of the rule violations that the last check found.
# Their wires are taken up, and a net without guides gets them from its old wire: the gcells of
# each wire segment on its layer and of each via on both of its layers. The route session of the
# previous round cleared the guides of every net that it held, and an incremental global route in
# a new session takes up only nets whose connections changed, so it gave those nets none.

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

# the gcell edges at or below and above a coordinate
proc gcell_span {edges low high limit} {
  set a [lindex $edges 0]
  set b $limit
  foreach edge $edges {
    if {$edge <= $low} {
      set a $edge
    }
    if {$edge > $high} {
      set b $edge
      break
    }
  }
  return [list $a $b]
}

set file [open $::env(FLOW_ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set derived 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO guides: no net $name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO guides: $name has no wire"
  }
  if {![llength [$net getGuides]]} {
    set boxes [dict create]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lassign [gcell_span $grid_x [$shape xMin] [$shape xMax] [$die xMax]] x0 x1
        lassign [gcell_span $grid_y [$shape yMin] [$shape yMax] [$die yMax]] y0 y1
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          dict set boxes [list [$via getBottomLayer] [$via getTopLayer] $x0 $y0 $x1 $y1] 1
        } else {
          set layer [$shape getTechLayer]
          dict set boxes [list $layer $layer $x0 $y0 $x1 $y1] 1
        }
      }
    }
    foreach key [dict keys $boxes] {
      lassign $key layer via_layer x0 y0 x1 y1
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr derived
  }
  odb::dbWire_destroy $wire
}
puts "ECO guides: [llength $names] nets taken up, $derived of them given guides from their old wires"
write_db $::env(FLOW_DB_OUT)
