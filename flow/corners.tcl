# Stage set-up at both corners

source [file join [file dirname [info script]] settings.tcl]

# Load the slow and the fast corner together, so that every repair from the clock tree on sees
# setup at SS and hold at FF. The SRAM views exist at the typical corner only and serve both.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

# read the previous stage
read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5 rather than at the platform's average of 51 ohm/um, because the
# trunks and leaves run on M5 and above (19 ohm/um).
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_branch_layer_bottom-$signal_layer_top

# worst and total slack, setup and hold, over both corners
proc report_slack {title} {
  puts $title
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# The clock network above the leaf buffers: every buffer of a clock net that drives no register
# clock pin, and its output net.
proc trunk_network {} {
  global macro_clock_pins
  set cells {}
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in [concat CLK $macro_clock_pins]
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} continue
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend cells [$inst getName]
        }
      }
    }
  }
  return [list $cells $nets]
}

# Repair hold with the clock network above the leaves derated to trunk_hold_derate, then set the
# constraints' derates again. Setup keeps the constraints' derates.
proc repair_hold_derated {} {
  global hold_margin trunk_hold_derate
  lassign $trunk_hold_derate early late
  lassign [trunk_network] cell_names net_names
  set cells [lmap name $cell_names {sta::find_instance $name}]
  set nets [lmap name $net_names {sta::find_net $name}]
  puts "Hold repair: clock network above the leaves derated to $early and $late,\
    [llength $cell_names] buffers and [llength $net_names] nets"
  set_timing_derate -early -clock $early -cell_delay $cells
  set_timing_derate -late -clock $late -cell_delay $cells
  set_timing_derate -early -clock $early -net_delay $nets
  set_timing_derate -late -clock $late -net_delay $nets
  report_worst_slack -min
  report_tns -min
  repair_timing -hold -hold_margin $hold_margin -verbose
  unset_timing_derate
  source [file join [file dirname [file normalize $::env(SDC_FILE)]] derates.sdc]
}
