# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# read the design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design xpic
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "floorplan: netlist $netlist"

# count cell and SRAM area, each flop at its scan twin's size
set twin_of [dict create {*}$scan_twins]
set db [ord::get_db]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twin_of $name]} {
    set master [$db findMaster [dict get $twin_of $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed [expr {($outline_cell_area + $sram_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2 (%d), core sized for %.0f um2 of cells, %.0f um2" \
  $cell_area $sram_area [llength $srams] $outline_cell_area $needed]

# solve the notched outline for that core
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
proc notched_core_area {height} {
  global aspect_ratio notch_width_share notch_height_share margin_x margin_y
  set width [expr {$aspect_ratio * $height}]
  return [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) \
    - $notch_width_share * $width * $notch_height_share * $height}]
}
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
  set mid [expr {($low + $high) / 2}]
  if {[notched_core_area $mid] < $needed} {
    set low $mid
  } else {
    set high $mid
  }
}
set core_rows [expr {int(ceil(($high - 2 * $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_sites [expr {int(ceil(($aspect_ratio * $die_height - 2 * $margin_x) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set notch_width [expr {round($notch_width_share * $die_width / $site_width) * $site_width}]
set notch_height [expr {round($notch_height_share * $die_height / $row_height) * $row_height}]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_width + $margin_x}]
set core_notch_y [expr {$notch_height + $margin_y}]

# make die, core and rows
set die_polygon [list $notch_width 0 $die_width 0 $die_width $die_height 0 $die_height \
  0 $notch_height $notch_width $notch_height]
set core_polygon [list $core_notch_x $core_bottom $core_right $core_bottom $core_right $core_top \
  $core_left $core_top $core_left $core_notch_y $core_notch_x $core_notch_y]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
set core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $notch_width $notch_height $core_width $core_height]
set start_utilization [expr {($cell_area + $sram_area) / $core_area}]
puts [format "floorplan: notched core %.0f um2, utilization %.1f%% at the outline's sizing, %.1f%% with this netlist" \
  $core_area [expr {100.0 * ($outline_cell_area + $sram_area) / $core_area}] [expr {100.0 * $start_utilization}]]


# make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# place the SRAM row, one per channel column
proc channel_of {name} {
  if {![regexp {gen_channel\[(\d+)\]} [string map {\\ {}} $name] -> channel]} {
    error "no channel index in $name"
  }
  return $channel
}
set channels [llength $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getHeight]) / $dbu}]
set sram_height [expr {double([$sram_master getWidth]) / $dbu}]
set sram_bottom [expr {$core_bottom + floor(($core_top - $sram_height - $sram_halo - $core_bottom) \
  / $row_height) * $row_height}]
set column_pitch [expr {floor($field_share * $core_width / $channels / $site_width) * $site_width}]
if {$column_pitch - $sram_width < $min_strip_width} {
  error [format "floorplan: strips of %.2f um beside the SRAMs" [expr {$column_pitch - $sram_width}]]
}
foreach inst $srams {
  set channel [channel_of [$inst getName]]
  set column_left [expr {$core_left + $channel * $column_pitch}]
  set x [expr {floor(($column_left + $column_pitch - $sram_width) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] \
    -orientation $sram_orientation -exact
  $inst setPlacementStatus FIRM

  # check that the pins face west into the column
  set pin_box [[$inst findITerm {A_DOUT[0]}] getBBox]
  set offset [expr {double([$pin_box xMin] - [[$inst getBBox] xMin]) / $dbu}]
  if {$offset > $sram_pin_west_limit} {
    error "SRAM [$inst getName] pins are $offset um from its west edge"
  }
}
set sram_row_right [expr {$core_left + $channels * $column_pitch}]
puts [format "floorplan: %d SRAMs at y %.2f to %.2f, columns %.2f um, strips %.2f um" $channels \
  $sram_bottom [expr {$sram_bottom + $sram_height}] $column_pitch [expr {$column_pitch - $sram_width}]]

# cut rows under the SRAMs with a halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins by interface and edge
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
proc bit_sorted {names} {
  return [lsort -command compare_bits $names]
}
proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}
set placed_pins {}
set pin_length 0.72
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
proc place_pin_row {names layer edge_x edge_y dx dy} {
  global placed_pins pin_length site_width track_pitch
  set i 0
  foreach name $names {
    # snap along the edge onto the layer's tracks, with the shape just inside the die
    if {$dx == 0} {
      set x [expr {$edge_x == 0 ? $pin_length / 2 : $edge_x - $pin_length / 2}]
      set y [snap [expr {$edge_y + $i * $dy}] $track_pitch]
      set size [list $pin_length 0.2]
    } else {
      set x [snap [expr {$edge_x + $i * $dx}] $site_width]
      set y [expr {$edge_y == 0 ? $pin_length / 2 : $edge_y - $pin_length / 2}]
      set size [list 0.2 $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    lappend placed_pins $name
    incr i
  }
}

# converters on the west edge, channel 0 beside its own strip, the rest in the band below the SRAM row
set adc_bits [bit_sorted [ports_matching {adc_data[*]}]]
set channel0_bits [lrange $adc_bits 0 31]
set other_bits [concat [lrange $adc_bits 32 end] [ports_matching adc_valid]]
set strip_pins_top [expr {$sram_bottom + 32 * $pin_spacing * 2 + $row_height}]
place_pin_row $channel0_bits $pin_layer_horizontal 0 $strip_pins_top 0 [expr {-2 * $pin_spacing}]
set band_top [expr {$sram_bottom - $sram_halo - $row_height}]
set band_bottom [expr {$core_notch_y + $row_height}]
set band_step [expr {min(4 * $pin_spacing, ($band_top - $band_bottom) / [llength $other_bits])}]
if {$band_step < 2 * $track_pitch} {
  error "band below the SRAM row holds [llength $other_bits] pins only at $band_step um"
}
place_pin_row $other_bits $pin_layer_horizontal 0 $band_top 0 [expr {-$band_step}]

# sample clock and reset on the notch's north face
set notch_pins [ports_matching {clk_smp rst_smp_n}]
place_pin_row $notch_pins $pin_layer_vertical [expr {$notch_width / 2}] [expr {$notch_height + $pin_length}] 20 0

# stop the notch's obstruction on the pin layer one spacing below the face
# The notched outline gives the notch an obstruction on every layer, and the
# router marks a short, which no wire can mend, where a pin abuts it. On the pin
# layer the obstruction is redrawn one spacing short of the face. The strip left
# is too narrow for a wire, and the new obstruction stays out of the DEF as the
# outline's own does.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set face [expr {round($notch_height * $dbu)}]
set shortened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction isSystemReserved] && [$box getTechLayer] eq $pin_layer && [$box yMax] == $face} {
    set replacement [odb::dbObstruction_create $block $pin_layer [$box xMin] [$box yMin] [$box xMax] \
      [expr {$face - [$pin_layer getSpacing]}]]
    $replacement setIsSystemReserved 1
    odb::dbObstruction_destroy $obstruction
    incr shortened
  }
}
if {$shortened != 1} {
  error "floorplan: $shortened notch obstructions on $pin_layer_vertical below the face"
}
puts [format "floorplan: notch obstruction on %s ends %.2f um below the face" $pin_layer_vertical \
  [expr {double([$pin_layer getSpacing]) / $dbu}]]

# demodulator and pilot on the east edge
set east_pins [concat [bit_sorted [ports_matching {dem_data[*]}]] [ports_matching {dem_valid dem_early_valid}] \
  [bit_sorted [ports_matching {pilot_data[*]}]] [ports_matching pilot_valid]]
set east_step [expr {4 * $pin_spacing}]
set east_bottom [expr {$die_height / 2 - [llength $east_pins] * $east_step / 2}]
place_pin_row $east_pins $pin_layer_horizontal $die_width $east_bottom 0 $east_step

# register port on the north edge east of the SRAM row
set north_pins [concat [ports_matching {clk_cfg rst_cfg_n cfg_req cfg_write cfg_ack}] \
  [bit_sorted [ports_matching {cfg_addr[*]}]] [bit_sorted [ports_matching {cfg_wdata[*]}]] \
  [bit_sorted [ports_matching {cfg_rdata[*]}]]]
set north_left [expr {$sram_row_right + $pin_corner_keepout}]
set north_step [expr {min(4 * $pin_spacing, ($die_width - $pin_corner_keepout - $north_left) / [llength $north_pins])}]
place_pin_row $north_pins $pin_layer_vertical $north_left $die_height $north_step 0

# test ports on the south edge east of the notch, each chain's pair under its stripe
set south_left [expr {$notch_width + $pin_corner_keepout}]
place_pin_row [ports_matching {test_mode scan_en}] $pin_layer_vertical $south_left 0 [expr {4 * $pin_spacing}] 0
set chain_count [llength [ports_matching {scan_in[*]}]]
set chain_step [expr {($die_width - $pin_corner_keepout - $south_left) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $pin_layer_vertical \
    [expr {$south_left + ($chain + 0.5) * $chain_step}] 0 [expr {4 * $pin_spacing}] 0
}

# every port needs a side
foreach port [get_ports *] {
  if {[lsearch -exact $placed_pins [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no side"
  }
}
puts "floorplan: [llength $placed_pins] pins placed"

# record the layout numbers for later stages
set figures [open $layout_dir/floorplan.figures w]
foreach name {channels column_pitch die_width die_height notch_width notch_height core_left core_bottom core_right core_top
    core_notch_x core_notch_y core_area cell_area sram_area start_utilization sram_bottom sram_width sram_height
    sram_row_right band_top band_bottom} {
  puts $figures [list $name [set $name]]
}
close $figures

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
puts "floorplan: done"
