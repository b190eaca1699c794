# Detailed placement

source [file join [file dirname [info script]] open.tcl]

# legalise and improve
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
improve_placement
optimize_mirroring

# Repair setup once more, because legalisation moved the repaired cells (29 ps of slack lost
# on the first placement), and legalise what the repair changed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $legalise_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_DB_OUT)
