# Detailed placement

source [file join [file dirname [info script]] open.tcl]

# legalise, improve and check
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_DB_OUT)
