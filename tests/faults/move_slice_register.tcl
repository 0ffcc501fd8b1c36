# Slice register moved out of its slice

source flow/settings.tcl
source flow/slice_map.tcl

read_db $::env(FAULT_DB)
read_figures $layout_dir/floorplan.figures
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# take the first product register of channel 3
set moved ""
foreach entry [slice_map $block] {
  lassign $entry inst stage channel slice x y
  if {$stage eq "product" && $channel == 3} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "fault: no product register in channel 3"
}

# shift it one slice pitch east, onto the next slice
# The slice stage fixes its registers, so the move lifts the status and puts it back.
lassign [$moved getLocation] old_x old_y
set new_x [expr {$old_x + round($slice_pitch * $dbu)}]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation $new_x $old_y
$moved setPlacementStatus $status
puts [format "fault: %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, slice %s of channel %s" \
  [$moved getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
  [expr {double($new_x) / $dbu}] [expr {double($old_y) / $dbu}] $slice $channel]

write_db $::env(FAULT_DB)
