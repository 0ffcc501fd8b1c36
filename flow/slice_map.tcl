# Slice map of the channel and tree registers

# read the floorplan figures
proc read_figures {file} {
  set figures [open $file]
  while {[gets $figures line] >= 0} {
    uplevel #0 [list set [lindex $line 0] [lindex $line 1]]
  }
  close $figures
}

# strip escapes and the register suffix from an instance name
proc register_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  return $name
}

# find every slice register and give it its slice and place
# Returns a list of {instance stage channel slice x y} with x and y the lower-left
# corner in microns, snapped to the site grid and the rows.
proc slice_map {block} {
  global slice_stages tree_stages channels column_pitch core_left core_bottom
  global band_top band_bottom sram_bottom sram_halo sram_row_right site_width row_height
  global slice_pitch sram_cell
  set dbu [$block getDefUnits]

  # index the registers by stage
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [register_name [$inst getName]]
    foreach {stage pattern where column_x slice_expr row_expr rows} $slice_stages {
      set captures [lrange [regexp -inline $pattern $name] 1 end]
      if {[llength $captures] > 0} {
        dict lappend found $stage [list $inst [lindex $captures 0] [lrange $captures 1 end]]
        break
      }
    }
    foreach {stage pattern tree_x slice_expr row_expr rows} $tree_stages {
      set captures [lrange [regexp -inline $pattern $name] 1 end]
      if {[llength $captures] > 0} {
        dict lappend found $stage [list $inst -1 $captures]
        break
      }
    }
  }

  # SRAM of each channel, for the pin rows and the strip edge
  set sram_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
      regexp {gen_channel\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> channel
      dict set sram_of $channel $inst
    }
  }

  set band_height [expr {$band_top - $band_bottom}]
  set capacity [expr {int(floor($band_height / $row_height))}]
  set result {}
  set next_x {band 0 tree 0}
  foreach {stage pattern where column_x slice_expr row_expr rows} [concat $slice_stages \
      [tree_as_stages $tree_stages]] {
    if {![dict exists $found $stage]} {
      error "slice map: no register of stage $stage"
    }
    set step [expr {$band_height / min($rows, $capacity)}]
    set wrap [expr {int(ceil(double($rows) / $capacity))}]

    # start each stage clear of the slices of the stage before it
    set start $column_x
    if {$where ne "pins"} {
      set start [expr {max($column_x, [dict get $next_x $where])}]
    }
    set last_slice 0
    foreach entry [dict get $found $stage] {
      lassign $entry inst channel indices
      foreach index {0 1 2 3} {
        set i$index [lindex $indices $index]
      }
      set slice [expr $slice_expr]
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      if {$where eq "pins"} {
        # weight register against the SRAM pin that drives it
        set sram [dict get $sram_of $channel]
        set pin_box [[$sram findITerm [format $row_expr $i0]] getBBox]
        set x [expr {double([[$sram getBBox] xMin]) / $dbu - $sram_halo - $width}]
        set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu - $row_height / 2}]
      } else {
        # bit rows spread over the band, top down, wrapping into more slices when full
        set row [expr $row_expr]
        set slice [expr {$slice * $wrap + $row / $capacity}]
        set row [expr {$row % $capacity}]
        set last_slice [expr {max($last_slice, $slice)}]
        if {$where eq "tree"} {
          set left [expr {$sram_row_right + $start}]
        } else {
          set left [expr {$core_left + $channel * $column_pitch + $start}]
        }
        set x [expr {$left + $slice * $slice_pitch}]
        set y [expr {$band_top - ($row + 1) * $step}]
      }
      set x [expr {floor($x / $site_width) * $site_width}]
      set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
      lappend result [list $inst $stage $channel $slice $x $y]
    }
    if {$where ne "pins"} {
      dict set next_x $where [expr {$start + ($last_slice + 1) * $slice_pitch}]
    }
  }
  return $result
}

# give the tree stages the channel stages' layout
proc tree_as_stages {tree_stages} {
  set stages {}
  foreach {stage pattern tree_x slice_expr row_expr rows} $tree_stages {
    lappend stages $stage $pattern tree $tree_x $slice_expr $row_expr $rows
  }
  return $stages
}
