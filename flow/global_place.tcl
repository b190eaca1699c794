# Global placement

source [file join [file dirname [info script]] open.tcl]

# Place for timing with the flow constraints, and for routability, because the 36-entry netlist
# overflowed global route in the bank channels when placed for timing alone (run P10, 837 gcells
# over capacity after 30 congestion iterations).
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

write_db $::env(FLOW_DB_OUT)
