# Floorplan geometry

set die [$block getDieArea]
set side [expr {[$die xMax] / double($dbu)}]
set notch [expr {$side - $notch_size}]

# macro sizes
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set fifo [[ord::get_db] findMaster $fifo_master]
set fifo_width [expr {[$fifo getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo getHeight] / double($dbu)}]

# Two facing bank pairs stand on each side of the gap in the bottom bank row.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set gap_left [expr {2 * $pair_width + $bank_pair_gap}]
set gap_right [expr {$side - $gap_left}]
