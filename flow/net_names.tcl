# Net names apart from instance names

# Give each net that bears an instance's name a name of its own, because Verilog has one name
# space for nets and instances and a netlist reader stops on the second of the two (Yosys: a cell
# cannot be added where a signal of its name exists), and because a SPEF names a net's inner nodes
# after the net, which OpenSTA then reads as pins of the instance of that name. On P17's routed
# database the 436 such nets, the clock trunks, tck's route and the scan enable tree among them,
# were read partly unannotated, and the ECO stage saw the cclk registers' mean tck arrival at
# 202.1 ps where the final extraction, with the nets renamed, gives 304.2 ps. place_buffer
# (flow/partition.tcl) names each buffer's output net after the buffer.
proc rename_instance_nets {block stage} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    if {![$net rename $new_name]} {
      error "$stage: could not rename net $name"
    }
    incr renamed
  }
  puts "Renamed $renamed nets that bore an instance's name"
  return $renamed
}
