# Pin on the wrong edge

source flow/settings.tcl

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# move dem_valid from the east edge to the south edge, 100 um from the east corner
set bterm [$block findBTerm dem_valid]
set box [[lindex [$bterm getBPins] 0] getBBox]
puts [format "fault: dem_valid at (%.2f, %.2f) um" \
  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set x [expr {round(([$die xMax] / double($dbu) - 100.0) / $site_width) * $site_width}]
place_pin -pin_name dem_valid -layer $pin_layer_vertical -location [list $x 0.36] -pin_size {0.2 0.72}
set box [[lindex [$bterm getBPins] 0] getBBox]
puts [format "fault: dem_valid moved to (%.2f, %.2f) um" \
  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

write_db $::env(FAULT_DB)
