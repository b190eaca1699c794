# Abstract and netlists of the final layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set out $::env(HANDOFF_BUILD)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow geometry.tcl]

# The rails along the notch edges are centred on them, so the block keeps the band of the
# floorplan's clearance inside the notch and leaves the rest free. The edge is rounded to the
# abstract's 0.1 nm, since the sum in floating point (141.48 + 0.1 reads 141.57999...) would put
# the clipped rectangles' own edges, written as 141.58, inside the notch.
set edge [expr {round(($notch + $notch_clearance) * 10000) / 10000.0}]
puts [format "handoff abstract: die %.2f um square, notch free from (%.2f, %.2f)" $side $edge $edge]

# Write the netlist without fillers and taps for timing and simulation, and the netlist with
# every cell and its supply pins for LVS.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap term [$master getMTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/netlist/dms_home.v
write_verilog -include_pwr_gnd $out/netlist/dms_home_power.v
puts "handoff abstract: wrote the netlists, [llength $physical] physical-only masters left out of dms_home.v"

# Obstruct each layer that the block uses over its whole outline, so that the chip routes
# nothing over it but reaches the pins at its edges.
write_abstract_lef -bloat_occupied_layers $out/lef/dms_home.raw.lef
set file [open $out/lef/dms_home.raw.lef]
set lines [split [read $file] \n]
close $file
file delete $out/lef/dms_home.raw.lef

# Rectangles of a section that cross into the notch, as {layer x0 y0 x1 y1} in um
proc notch_shapes {lines section edge} {
  set found {}
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*(OBS|PIN \S+)\s*$} $line -> name]} {
      set inside [string match $section* $name]
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$inside && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$x1 > $edge && $y1 > $edge} {
        lappend found [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $found
}

# Show the check catch the obstructions that the tool draws over the notch.
set raw [notch_shapes $lines OBS $edge]
puts "handoff abstract: the tool's abstract obstructs the notch with [llength $raw] rectangles on [llength [lsort -unique [lmap shape $raw {lindex $shape 0}]]] layers"
if {![llength $raw]} {
  puts "handoff abstract: FAIL, the notch check found nothing in the tool's abstract, which covers the whole square"
  exit 1
}

# Cut the notch out of every obstruction: what lies below it, and what lies left of it above.
proc micron {value} {
  string trimright [string trimright [format %.4f $value] 0] .
}
set clipped {}
set inside 0
foreach line $lines {
  if {[regexp {^\s*(OBS|PIN \S+|END \S+)\s*$} $line -> name]} {
    set inside [expr {$name eq "OBS"}]
  }
  if {!$inside || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
    lappend clipped $line
    continue
  }
  if {$y0 < $edge} {
    lappend clipped "${indent}RECT  [micron $x0] [micron $y0] [micron $x1] [micron [expr {min($y1, $edge)}]] ;"
  }
  if {$x0 < $edge && $y1 > $edge} {
    lappend clipped "${indent}RECT  [micron $x0] [micron [expr {max($y0, $edge)}]] [micron [expr {min($x1, $edge)}]] [micron $y1] ;"
  }
}

# refuse an abstract with any obstruction or pin shape in the notch
foreach section {OBS PIN} {
  set left [notch_shapes $clipped $section $edge]
  if {[llength $left]} {
    puts "handoff abstract: FAIL, [llength $left] $section rectangles cross into the notch, first [lindex $left 0]"
    exit 1
  }
}

set file [open $out/lef/dms_home.lef w]
puts $file "# Abstract of dms_home, written by make handoff (scripts/handoff_abstract.tcl)"
puts $file [join $clipped \n]
close $file
puts "handoff abstract: wrote $out/lef/dms_home.lef, no obstruction or pin in the notch"
