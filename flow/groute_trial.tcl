# Trial global route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] slice_map.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/5_place.odb
read_figures $layout_dir/floorplan.figures
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# route, keeping the overflow for the report
global_route -allow_congestion -congestion_report_file $layout_dir/6_groute_congestion.rpt \
  -guide_file $layout_dir/6_groute.guide -verbose

# regions: the strips, their south openings, the SRAMs, the band below them, the rest
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  regexp {gen_channel\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> channel
  set box [$inst getBBox]
  set sram_left [expr {double([$box xMin]) / $dbu}]
  set sram_right [expr {double([$box xMax]) / $dbu}]
  set strip_left [expr {$sram_right - $column_pitch}]
  dict set regions "opening $channel" [list [list $strip_left [expr {$sram_bottom - $opening_depth}] \
    $sram_left [expr {$sram_bottom + $opening_depth}]]]
  dict set regions "strip $channel" [list [list $strip_left [expr {$sram_bottom + $opening_depth}] \
    $sram_left [expr {$sram_bottom + $sram_height}]]]
  dict lappend regions "over SRAMs" [list $sram_left $sram_bottom $sram_right [expr {$sram_bottom + $sram_height}]]
}
dict set regions band [list [list $core_left $band_bottom $sram_row_right [expr {$sram_bottom - $opening_depth}]]]
dict set regions "south band" [list [list $core_notch_x $core_bottom $sram_row_right $band_bottom]]
dict set regions east [list [list $sram_row_right $core_bottom $core_right $core_top]]

# sum the overflow of the congestion report by region
set overflow {}
set total 0
set report [open $layout_dir/6_groute_congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> excess]} {
    continue
  }
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set total [expr {$total + $excess}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        dict incr overflow $name $excess
      }
    }
  }
}
close $report
puts "groute_trial: overflow $total tracks in all"
set counted 0
dict for {name boxes} $regions {
  set excess 0
  if {[dict exists $overflow $name]} {
    set excess [dict get $overflow $name]
  }
  puts [format "groute_trial: %-12s %6d tracks over" $name $excess]
  incr counted $excess
}
puts [format "groute_trial: %-12s %6d tracks over" elsewhere [expr {$total - $counted}]]

write_db $layout_dir/6_groute.odb
write_def $layout_dir/6_groute.def
puts "groute_trial: done"
