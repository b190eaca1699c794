# Global placement

source [file join [file dirname [info script]] open.tcl]

# place for timing with the flow constraints
global_placement -timing_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

write_db $::env(FLOW_DB_OUT)
