# Spare cells

# Sourced by the placement script after scan stitching, on its open database.
# The flops stay free of dont_touch, because the tree builder must reconnect
# their clock pins, and they are plain flops, so they never join a chain.

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
}

# collect each region's registers where global placement put them
set region_points {}
set region_setting {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [register_name [$inst getName]]
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach {region pattern clusters domains} $spare_regions {
    set captures [regexp -inline $pattern $name]
    if {[llength $captures] == 0} {
      continue
    }
    set label [format $region {*}[lrange $captures 1 end]]
    dict lappend region_points $label $point
    dict set region_setting $label [list $clusters $domains]
  }
}
foreach {region pattern clusters domains} $spare_regions {
  set found 0
  foreach label [dict keys $region_points] {
    if {[string match [string map {%s *} $region] $label]} {
      set found 1
    }
  }
  if {!$found} {
    error "spares: no register matches region $region"
  }
}

# split each region along its longer spread into equal groups, a cluster at each group's median
set clusters {}
dict for {label points} $region_points {
  lassign [dict get $region_setting $label] count domains
  if {$count == 0} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_spread [expr {[percentile $xs 0.95] - [percentile $xs 0.05]}]
  set y_spread [expr {[percentile $ys 0.95] - [percentile $ys 0.05]}]
  set sorted [lsort -real -index [expr {$x_spread >= $y_spread ? 0 : 1}] $points]
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set group [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set name [expr {$count > 1 ? "$label$k" : $label}]
    lappend clusters [list $name [percentile [lmap point $group {lindex $point 0}] 0.5] \
      [percentile [lmap point $group {lindex $point 1}] 0.5] $domains]
  }
}

# report how far each region's registers lie from the nearest cluster, in Manhattan distance
dict for {label points} $region_points {
  set distances {}
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach cluster $clusters {
      set distance [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    lappend distances $nearest
  }
  puts [format "spares: %s, %d registers, half within %.0f um of a cluster, 95%% within %.0f um, all within %.0f um" \
    $label [llength $points] [percentile $distances 0.5] [percentile $distances 0.95] [percentile $distances 1.0]]
}

# make each cluster: gates, flops on their domain's clock, and tie cells for every other input
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set flop_master [$db findMaster $spare_flop]
set tally {}
foreach cluster $clusters {
  lassign $cluster name center_x center_y domains
  set members {}
  foreach {kind master_name count} $spare_gates {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set n 1} {$n <= $count} {incr n} {
      lappend members [list [odb::dbInst_create $block $master "spare_${name}_${kind}_$n"] $kind]
    }
  }
  foreach domain $domains {
    set clock_net [[$block findBTerm $domain] getNet]
    set kind flop_[string map {clk_ {}} $domain]
    for {set n 1} {$n <= $spare_flops_per_domain} {incr n} {
      set flop [odb::dbInst_create $block $flop_master "spare_${name}_${kind}_$n"]
      [$flop findITerm CLK] connect $clock_net
      lappend members [list $flop $kind]
    }
  }

  # tie the inputs in order, a new tie cell every spare_tie_fanout loads, each placed ahead of its loads
  set placed {}
  set ties 0
  set loads $spare_tie_fanout
  foreach member $members {
    lassign $member inst kind
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {$loads == $spare_tie_fanout} {
        incr ties
        set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$ties"]
        set tie_net [odb::dbNet_create $block "spare_${name}_low_$ties"]
        [$tie findITerm L_LO] connect $tie_net
        lappend placed [list $tie tie]
        set loads 0
      }
      $iterm connect $tie_net
      incr loads
    }
    lappend placed $member
  }

  # lay the cluster out in rows around its centre, for the legalizer to settle
  set rows {}
  set row {}
  set width 0.0
  foreach member $placed {
    set cell_width [expr {double([[[lindex $member 0] getMaster] getWidth]) / $dbu}]
    if {$width + $cell_width > $spare_cluster_width && [llength $row] > 0} {
      lappend rows [list $width $row]
      set row {}
      set width 0.0
    }
    lappend row $member
    set width [expr {$width + $cell_width}]
  }
  lappend rows [list $width $row]
  set first_row [expr {round(($center_y - $core_bottom) / $row_height) - [llength $rows] / 2}]
  foreach entry $rows {
    lassign $entry width row
    set x [expr {floor(($center_x - $width / 2) / $site_width) * $site_width}]
    foreach member $row {
      lassign $member inst kind
      $inst setOrient [expr {$first_row % 2 == 0 ? "R0" : "MX"}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_bottom + $first_row * $row_height) * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
      if {$kind ni {flop_smp flop_cfg}} {
        $inst setDoNotTouch 1
      }
      set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      dict incr tally $kind,count
      if {![dict exists $tally $kind,area]} {
        dict set tally $kind,area 0.0
      }
      dict set tally $kind,area [expr {[dict get $tally $kind,area] + $area}]
    }
    incr first_row
  }
  puts [format "spares: cluster %s at (%.1f, %.1f) um, %d cells, %d tie cells" $name $center_x $center_y \
    [llength $placed] $ties]
}

# report the spares by kind against the placed cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set spare_count 0
set spare_area 0.0
set kinds {}
foreach {kind master_name count} $spare_gates {
  lappend kinds $kind
}
foreach kind [concat $kinds flop_smp flop_cfg tie] {
  if {![dict exists $tally $kind,count]} {
    continue
  }
  puts [format "spares: %-8s %4d cells, %8.1f um2" $kind [dict get $tally $kind,count] [dict get $tally $kind,area]]
  incr spare_count [dict get $tally $kind,count]
  set spare_area [expr {$spare_area + [dict get $tally $kind,area]}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the %.0f um2 of placed cells" \
  [llength $clusters] $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
