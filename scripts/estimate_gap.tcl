# Global-route estimate against extraction

# Run twice with openroad -threads 4 -exit, first with GAP_STAGE=extracted on the final database
# and its SPEF, then with GAP_STAGE=estimate on the global-route database. The second run reads the
# first run's tables from GAP_OUT and writes the comparison.
set stage $::env(GAP_STAGE)
set release $::env(GAP_RELEASE)
set out $::env(GAP_OUT)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $flow_dir/settings.tcl
file mkdir $out

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
}

# check the inputs
set slew_report $release/build/signoff/timing/func/SS/max_slew.rpt
set sdc $constraints_dir/dms_home_func.sdc
need $slew_report
need $sdc
if {$stage eq "extracted"} {
  set database $release/build/flow/db/6_final.odb
  set spef $release/build/flow/final/dms_home.spef
  need $spef
} elseif {$stage eq "estimate"} {
  set database $release/build/flow/db/5_global_route.odb
  foreach table {endpoints.tsv nets.tsv slew_nets.tsv cells.tsv spef.tsv} {
    need $out/extracted_$table
  }
} else {
  fail "GAP_STAGE must be extracted or estimate, not $stage"
}
need $database
puts "Stage $stage: $database"

# load the slow corner only
define_corners slow
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  need $lib
  read_liberty -corner slow $lib
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# annotate parasitics
if {$stage eq "extracted"} {
  puts "Reading $spef"
  read_spef -corner slow $spef
} else {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  # try another layer RC table, given as layer, resistance and capacitance triples
  if {[info exists ::env(GAP_LAYER_RC)]} {
    foreach {layer resistance capacitance} $::env(GAP_LAYER_RC) {
      puts "Layer $layer: $resistance kohm/um, $capacitance fF/um"
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
  estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1

# record cells for the netlist comparison
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    lappend cells "[$inst getName]\t$master"
  }
}
set cells_file [open $out/${stage}_cells.tsv w]
puts $cells_file "cell\tmaster"
puts $cells_file [join [lsort $cells] \n]
close $cells_file
puts "Wrote $out/${stage}_cells.tsv"

# choose the endpoints
if {$stage eq "extracted"} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [$path_end slack]]
  }
  set endpoints {}
  foreach item [lrange [lsort -real -index 1 $ends] 0 99] {
    lappend endpoints [lindex $item 0]
  }
} else {
  set endpoints {}
  set starts [dict create]
  set table [open $out/extracted_endpoints.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] endpoint start
    lappend endpoints $endpoint
    dict set starts $endpoint $start
  }
  close $table
}
puts "Tracing [llength $endpoints] endpoints"

# Parse the text report rather than the path objects, because this build's Tcl path has no
# per-point arrivals. Times are in ps.
proc trace_path {endpoint {from ""}} {
  global port_names
  set pin [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
  set start {}
  if {$from ne ""} {
    set start [list -from [expr {[dict exists $port_names $from] ? [get_ports $from] : [get_cells $from]}]]
  }
  sta::redirect_string_begin
  report_checks {*}$start -to $pin -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4
  set text [sta::redirect_string_end]
  set section launch
  set result [dict create launch 0.0 capture 0.0 crpr 0.0 setup 0.0 uncertainty 0.0 cell 0.0 wire 0.0 \
    slack "" arrival 0.0 start "" drivers {}]
  set previous_time ""
  set period_edge 0.0
  set data 0
  set startpoint ""
  set last_driver ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set startpoint $name
      dict set result start $name
      continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      if {$section eq "launch" && $previous_time ne ""} {
        set section capture
      }
      if {$section eq "capture"} {
        set period_edge $time
      }
      set previous_time $time
      continue
    }
    if {$section eq "launch" && [regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> time]} {
      dict set result arrival $time
      set section capture
      set previous_time ""
      continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> delay]} {
      dict set result uncertainty $delay
      continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set result crpr $delay
      continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> delay]} {
      dict set result setup $delay
      continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $line -> delay]} {
      dict set result setup $delay
      continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set result slack $slack
      continue
    }
    if {![regexp {^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line \
          -> fanout cap slew delay time pin_name]} {
      continue
    }
    set is_output [expr {$fanout ne ""}]
    if {$section eq "launch"} {
      if {$pin_name eq $startpoint || [string first "$startpoint/" $pin_name] == 0} {
        if {!$data} {
          dict set result launch $time
          set data 1
          if {$is_output} {
            set last_driver $pin_name
          }
          continue
        }
      }
      if {$data} {
        if {$is_output} {
          dict set result cell [expr {[dict get $result cell] + $delay}]
          set last_driver $pin_name
        } else {
          dict set result wire [expr {[dict get $result wire] + $delay}]
          if {$last_driver ne ""} {
            dict lappend result drivers [list $last_driver $delay]
          }
        }
      }
    } else {
      dict set result capture [format %.4f [expr {$time - $period_edge}]]
    }
  }
  if {[dict get $result slack] eq ""} {
    fail "no path reported to $endpoint"
  }
  return $result
}

# Trace each endpoint. The estimate traces the sign-off path from its own startpoint, so that the
# split compares one path, and also records its own worst slack at the endpoint.
set port_names [dict create]
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}
set path_nets [dict create]
set table [open $out/${stage}_endpoints.tsv w]
puts $table "endpoint\tstartpoint\tslack\tlaunch\tcapture\tcrpr\tsetup\tuncertainty\tcell\twire\tarrival\tendpoint_slack"
foreach endpoint $endpoints {
  set trace [trace_path $endpoint]
  set worst [dict get $trace slack]
  if {$stage eq "estimate"} {
    set trace [trace_path $endpoint [dict get $starts $endpoint]]
  }
  puts $table [join [list $endpoint [dict get $trace start] [dict get $trace slack] [dict get $trace launch] \
    [dict get $trace capture] [dict get $trace crpr] [dict get $trace setup] [dict get $trace uncertainty] \
    [format %.4f [dict get $trace cell]] [format %.4f [dict get $trace wire]] [dict get $trace arrival] $worst] \t]
  foreach item [dict get $trace drivers] {
    lassign $item driver delay
    set net [expr {[string first / $driver] >= 0 ? [get_nets -of_objects [get_pins $driver]] : [get_nets $driver]}]
    if {[llength $net] != 1} {
      continue
    }
    dict set path_nets [get_full_name $net] $driver
  }
}
close $table
puts "Wrote $out/${stage}_endpoints.tsv"

# Measure routed wires per layer, from the detailed wires or the global-route guides.
proc wire_lengths {db_net} {
  global dbu
  set lengths [dict create]
  set vias 0
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          incr vias
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY]) - $width}]
        dict incr lengths [[$shape cget -layer] getName] $length
      }
    }
  } else {
    foreach guide [$db_net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      dict incr lengths $layer $length
    }
  }
  set total 0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set microns [expr {[dict get $lengths $layer] / double($dbu)}]
    set total [expr {$total + $microns}]
    lappend layers "$layer:[format %.1f $microns]"
  }
  return [list [format %.1f $total] [join $layers ,] $vias]
}

proc net_facts {name} {
  global block
  set net [get_nets $name]
  set sta_net [sta::find_net $name]
  set corner [sta::cmd_scene]
  set total [expr {[$sta_net capacitance $corner max] * 1e15}]
  set pins [expr {[$sta_net pin_capacitance $corner max] * 1e15}]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set driver [expr {[llength $drivers] ? "[get_full_name $drivers] [get_property [get_cells -of_objects $drivers] ref_name]" : "port"}]
  set db_net [$block findNet $name]
  lassign [wire_lengths $db_net] length layers vias
  return [list [format %.3f $total] [format %.3f [expr {$total - $pins}]] $loads $length $layers $vias $driver]
}

# record the nets on the traced paths
if {$stage eq "extracted"} {
  set net_names [dict keys $path_nets]
} else {
  set net_names {}
  set table [open $out/extracted_nets.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lappend net_names [lindex [split $line \t] 0]
  }
  close $table
}
set table [open $out/${stage}_nets.tsv w]
puts $table "net\tcap_ff\twire_cap_ff\tloads\tlength_um\tlayers\tvias\tdriver"
foreach name $net_names {
  if {[catch {net_facts $name} facts]} {
    puts $table "$name\tmissing\t$facts"
    continue
  }
  puts $table [join [concat [list $name] $facts] \t]
}
close $table
puts "Wrote $out/${stage}_nets.tsv ([llength $net_names] nets)"

# read the pins over the slew limit from the sign-off report
set slew_pins [dict create]
set report [open $slew_report]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew]} {
    dict set slew_pins $pin $slew
  }
}
close $report
if {[dict size $slew_pins] == 0} {
  fail "no violating pin parsed from $slew_report"
}

# group the slow pins by net
if {$stage eq "extracted"} {
  set slew_nets [dict create]
  dict for {pin slew} $slew_pins {
    if {[catch {get_nets -of_objects [get_pins $pin]} net] || [llength $net] != 1} {
      fail "slew pin $pin not found"
    }
    set name [get_full_name $net]
    if {![dict exists $slew_nets $name] || [dict get $slew_nets $name] < $slew} {
      dict set slew_nets $name $slew
    }
  }
  puts "Sign-off report: [dict size $slew_pins] pins over the limit on [dict size $slew_nets] nets"

  # Add the nets over 90% of the limit, which is where repair_design -slew_margin 10 acts.
  set_max_transition 288 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set margin_pins 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew]} {
      continue
    }
    if {[string first / $pin] < 0} {
      continue
    }
    incr margin_pins
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {![dict exists $slew_nets $name]} {
      dict set slew_nets $name 0
    }
  }
  puts "Over 288 ps: $margin_pins pins on [dict size $slew_nets] nets"
  set slew_names [dict keys $slew_nets]
} else {
  set slew_names {}
  set table [open $out/extracted_slew_nets.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lappend slew_names [lindex [split $line \t] 0]
  }
  close $table
}
set table [open $out/${stage}_slew_nets.tsv w]
puts $table "net\tslew_ps\tcap_ff\twire_cap_ff\tloads\tlength_um\tlayers\tvias\tdriver"
foreach name $slew_names {
  if {[catch {net_facts $name} facts]} {
    puts $table "$name\tmissing"
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $table [join [concat [list $name [format %.1f $worst]] $facts] \t]
}
close $table
puts "Wrote $out/${stage}_slew_nets.tsv ([llength $slew_names] nets)"

# Sum resistance, grounded and coupling capacitance per net from the SPEF, with awk because the
# file holds over a million nets.
if {$stage eq "extracted"} {
  set names [open $out/spef_names.txt w]
  puts $names [join [concat $net_names $slew_names] \n]
  close $names
  set program {
    FNR == NR { gsub(/\\/, ""); wanted[$1] = 1; next }
    /^\*NAME_MAP/ { map = 1; next }
    map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in wanted) index_name[$1] = name; next }
    /^\*D_NET/ { map = 0; net = ($2 in index_name) ? index_name[$2] : ""; total = $3; ground = 0; coupling = 0; res = 0; section = ""; next }
    net == "" { next }
    /^\*CAP/ { section = "cap"; next }
    /^\*RES/ { section = "res"; next }
    /^\*CONN/ { section = "conn"; next }
    /^\*END/ { printf "%s\t%.3f\t%.3f\t%.3f\t%.1f\n", net, total * 1000, ground * 1000, coupling * 1000, res; net = ""; next }
    section == "cap" && NF == 3 { ground += $3 }
    section == "cap" && NF == 4 { coupling += $4 }
    section == "res" && NF == 4 { res += $4 }
  }
  set parasitics [exec awk $program $out/spef_names.txt $spef]
  set table [open $out/extracted_spef.tsv w]
  puts $table "net\ttotal_ff\tground_ff\tcoupling_ff\tresistance_ohm"
  puts $table $parasitics
  close $table
  if {[llength [split $parasitics \n]] < [llength $net_names] / 2} {
    fail "only [llength [split $parasitics \n]] nets found in $spef"
  }
  puts "Wrote $out/extracted_spef.tsv"
  puts "Done with the extracted stage"
  exit 0
}

# Find the source behind each slow net, through the buffers that repair inserted.
proc root_driver {name} {
  for {set step 0} {$step < 60} {incr step} {
    set drivers [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return $name
    }
    set cell [get_cells -of_objects $drivers]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return [get_full_name $drivers]
    }
    set name [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
  }
  return $name
}
set roots [dict create]
foreach name $slew_names {
  dict set roots $name [root_driver $name]
}

# count what a slew margin and a wire length limit would repair at global route
foreach limit {288 256} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  set caught [llength [lmap name $slew_names {expr {[dict exists $nets $name] ? 1 : [continue]}}]]
  puts "Estimate over $limit ps: [dict size $nets] nets, $caught of the [llength $slew_names] slow nets"
}
set long_nets [dict create 80 0 100 0 150 0]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set length [lindex [wire_lengths $net] 0]
  foreach limit [dict keys $long_nets] {
    if {$length > $limit} {
      dict incr long_nets $limit
    }
  }
}
dict for {limit count} $long_nets {
  puts "Nets longer than $limit um in the guides: $count"
}

# compare the netlists
proc read_rows {path} {
  set rows [dict create]
  set file [open $path]
  set header [split [gets $file] \t]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set rows [lindex $fields 0] $fields
  }
  close $file
  return $rows
}
set before [read_rows $out/estimate_cells.tsv]
set after [read_rows $out/extracted_cells.tsv]
set added 0
set removed 0
set changed 0
dict for {name fields} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 1] ne [lindex $fields 1]} {
    incr changed
  }
}
dict for {name fields} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "Netlist: [dict size $before] cells at global route, [dict size $after] final, $added added, $removed removed, $changed with another master"

# compare the endpoints
proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $sorted $middle] : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  return [list [format %.1f [expr {$sum / $count}]] [format %.1f $median] [format %.1f [lindex $sorted 0]] [format %.1f [lindex $sorted end]]]
}
set estimated [read_rows $out/estimate_endpoints.tsv]
set extracted [read_rows $out/extracted_endpoints.tsv]
set table [open $out/gap_endpoints.tsv w]
puts $table "endpoint\testimate_slack\textracted_slack\tendpoint_gap\tpath_gap\twire\tcell\tclock\tsetup"
set parts [dict create endpoint_gap {} path_gap {} wire {} cell {} clock {} setup {}]
dict for {name row} $extracted {
  lassign [lrange $row 2 9] slack launch capture crpr setup uncertainty cell wire
  lassign [lrange [dict get $estimated $name] 2 9] slack0 launch0 capture0 crpr0 setup0 uncertainty0 cell0 wire0
  set change [dict create \
    endpoint_gap [expr {[lindex $row 11] - [lindex [dict get $estimated $name] 11]}] \
    path_gap [expr {$slack - $slack0}] \
    wire [expr {$wire0 - $wire}] \
    cell [expr {$cell0 - $cell}] \
    clock [expr {($capture - $capture0) - ($launch - $launch0) + ($crpr - $crpr0)}] \
    setup [expr {$setup - $setup0 + $uncertainty - $uncertainty0}]]
  set fields [list $name [lindex [dict get $estimated $name] 11] [lindex $row 11]]
  set from_port [dict exists $port_names [lindex $row 1]]
  dict for {part value} $change {
    # Leave paths from input ports out of the split, because their reports carry the port delay
    # in the launch column.
    if {$part eq "endpoint_gap" || !$from_port} {
      dict lappend parts $part $value
    }
    lappend fields [format %.1f $value]
  }
  puts $table [join $fields \t]
}
close $table
puts "Wrote $out/gap_endpoints.tsv"
puts "Slack change, estimate to extraction, ps (mean median most-negative most-positive)"
dict for {part values} $parts {
  puts [format "  %-12s %s" $part [stats $values]]
}

# read the layer RC that the estimate assumes
set layer_rc [dict create]
set rc_file [open $platform_dir/setRC.tcl]
while {[gets $rc_file line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list [expr {$resistance * 1000.0}] [expr {$capacitance * 1000.0}]]
  }
}
close $rc_file

# compare the 100 path nets with the most extracted wire capacitance
set estimated [read_rows $out/estimate_nets.tsv]
set extracted [read_rows $out/extracted_nets.tsv]
set parasitics [read_rows $out/extracted_spef.tsv]
set ranked {}
dict for {name row} $extracted {
  if {[lindex $row 1] ne "missing" && [dict exists $estimated $name] && [lindex [dict get $estimated $name] 1] ne "missing"
      && [dict exists $parasitics $name]} {
    lappend ranked [list $name [lindex $row 2]]
  }
}
set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 99]
set table [open $out/gap_nets.tsv w]
puts $table "net\testimate_wire_ff\textracted_wire_ff\testimate_um\textracted_um\tcoupling_ff\tresistance_ohm\tvias\tlayers"
set sums [dict create estimate_cap 0 extracted_cap 0 estimate_length 0 extracted_length 0 coupling 0 ground 0 \
  resistance 0 estimate_resistance 0 vias 0]
set layer_lengths [dict create]
foreach item $ranked {
  set name [lindex $item 0]
  set row [dict get $extracted $name]
  set row0 [dict get $estimated $name]
  set spef_row [dict get $parasitics $name]
  dict set sums estimate_cap [expr {[dict get $sums estimate_cap] + [lindex $row0 2]}]
  dict set sums extracted_cap [expr {[dict get $sums extracted_cap] + [lindex $row 2]}]
  dict set sums estimate_length [expr {[dict get $sums estimate_length] + [lindex $row0 4]}]
  dict set sums extracted_length [expr {[dict get $sums extracted_length] + [lindex $row 4]}]
  dict set sums coupling [expr {[dict get $sums coupling] + [lindex $spef_row 3]}]
  dict set sums ground [expr {[dict get $sums ground] + [lindex $spef_row 2]}]
  dict set sums resistance [expr {[dict get $sums resistance] + [lindex $spef_row 4]}]
  dict set sums vias [expr {[dict get $sums vias] + [lindex $row 6]}]
  foreach piece [split [lindex $row 5] ,] {
    lassign [split $piece :] layer microns
    dict set layer_lengths $layer [expr {([dict exists $layer_lengths $layer] ? [dict get $layer_lengths $layer] : 0) + $microns}]
  }
  foreach piece [split [lindex $row0 5] ,] {
    lassign [split $piece :] layer microns
    if {[dict exists $layer_rc $layer]} {
      set ohms [expr {$microns * [lindex [dict get $layer_rc $layer] 0]}]
      dict set sums estimate_resistance [expr {[dict get $sums estimate_resistance] + $ohms}]
    }
  }
  puts $table [join [list $name [lindex $row0 2] [lindex $row 2] [lindex $row0 4] [lindex $row 4] [lindex $spef_row 3] \
    [lindex $spef_row 4] [lindex $row 6] [lindex $row 5]] \t]
}
close $table
puts "Wrote $out/gap_nets.tsv ([llength $ranked] nets)"
dict with sums {
  puts [format "Top nets: wire capacitance %.1f fF estimated, %.1f fF extracted (ratio %.2f)" \
    $estimate_cap $extracted_cap [expr {$extracted_cap / $estimate_cap}]]
  puts [format "  length %.0f um in guides, %.0f um routed (ratio %.2f)" \
    $estimate_length $extracted_length [expr {$extracted_length / $estimate_length}]]
  puts [format "  capacitance per length %.0f aF/um estimated, %.0f aF/um extracted, of which coupling %.0f%%" \
    [expr {1000.0 * $estimate_cap / $estimate_length}] [expr {1000.0 * $extracted_cap / $extracted_length}] \
    [expr {100.0 * $coupling / ($coupling + $ground)}]]
  puts [format "  resistance per length %.1f ohm/um estimated from the layer table, %.1f ohm/um extracted" \
    [expr {$estimate_resistance / $estimate_length}] [expr {$resistance / $extracted_length}]]
  puts [format "  vias %d, %.2f per routed um" $vias [expr {$vias / $extracted_length}]]
}
set total [tcl::mathop::+ {*}[dict values $layer_lengths]]
set shares {}
foreach layer [lsort [dict keys $layer_lengths]] {
  lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $layer_lengths $layer] / $total}]]
}
puts "  routed length by layer: [join $shares {, }]"

# compare the slow nets
set estimated [read_rows $out/estimate_slew_nets.tsv]
set extracted [read_rows $out/extracted_slew_nets.tsv]
set table [open $out/gap_slew_nets.tsv w]
puts $table "net\tkind\testimate_slew_ps\textracted_slew_ps\tloads\testimate_um\textracted_um\tcap_ff\tdriver\tsource"
dict for {name row} $extracted {
  set row0 [expr {[dict exists $estimated $name] ? [dict get $estimated $name] : [list $name missing]}]
  set root [dict get $roots $name]
  set loads [lindex $row 4]
  if {$root in {scan_en scan_enable_flops}} {
    set kind "scan enable"
  } elseif {[string match *rdata*/QN $root]} {
    set kind "bank read data"
  } elseif {[string match u_apb.* $root]} {
    set kind "counter flop"
  } elseif {$loads >= 30} {
    set kind "high fan-out"
  } else {
    set kind "long wire"
  }
  puts $table [join [list $name $kind [lindex $row0 1] [lindex $row 1] $loads [lindex $row0 5] [lindex $row 5] \
    [lindex $row 2] [lindex $row 8] $root] \t]
}
close $table
puts "Wrote $out/gap_slew_nets.tsv"
puts "Done with the estimate stage"
exit 0
