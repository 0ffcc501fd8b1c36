# Spare cell check

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
source $flow/slice_map.tcl

set database $layout_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
read_figures $layout_dir/floorplan.figures
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
puts "check_spares: $database"

set failures 0
proc fail {message} {
  global failures
  if {$failures < 40} {
    puts "check_spares: FAIL $message"
  }
  incr failures
}

# list the planned clusters
set clusters {}
foreach {region pattern count domains} $spare_regions {
  if {$count == 0} {
    continue
  }
  set labels [list $region]
  if {[string match *%s* $region]} {
    set labels {}
    for {set channel 0} {$channel < $channels} {incr channel} {
      lappend labels [format $region $channel]
    }
  }
  foreach label $labels {
    for {set k 0} {$k < $count} {incr k} {
      lappend clusters [expr {$count > 1 ? "$label$k" : $label}] $domains
    }
  }
}

# find the planned gates and flops with their masters
set planned {}
dict for {cluster domains} $clusters {
  foreach {kind master count} $spare_gates {
    for {set n 1} {$n <= $count} {incr n} {
      dict set planned spare_${cluster}_${kind}_$n [list $cluster $master gate]
    }
  }
  foreach domain $domains {
    for {set n 1} {$n <= $spare_flops_per_domain} {incr n} {
      dict set planned spare_${cluster}_flop_[string map {clk_ {}} $domain]_$n [list $cluster $spare_flop $domain]
    }
  }
}
set found 0
set area 0.0
dict for {name plan} $planned {
  lassign $plan cluster master role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  incr found
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], planned $master"
  }
  if {$role eq "gate" && ![$inst isDoNotTouch]} {
    fail "$name has lost its dont_touch"
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }

    # outputs open
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "$name/[$mterm getName] drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "$name/[$mterm getName] is unconnected"
      continue
    }

    # clock from the domain's port through the tree
    if {[$mterm getName] eq "CLK"} {
      set source $net
      for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$source getBTerms]] > 0} {
          break
        }
        set next "NULL"
        foreach driver [$source getITerms] {
          if {[$driver isOutputSignal]} {
            set input [[$driver getInst] findITerm A]
            if {$input ne "NULL"} {
              set next [$input getNet]
            }
          }
        }
        if {$next eq "NULL"} {
          break
        }
        set source $next
      }
      set port [lmap bterm [$source getBTerms] {$bterm getName}]
      if {$port ne $role} {
        fail "$name is clocked from '$port', planned $role"
      }
      continue
    }

    # every other input on a tie cell of its own cluster
    set drivers {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}
        || ![string match spare_${cluster}_tie_* [[lindex $drivers 0] getName]]} {
      fail "$name/[$mterm getName] is on [$net getName], not on a tie cell of spare cluster $cluster"
    }
  }
}

# tie cells: kept, within the fanout limit, feeding spares of their own cluster alone
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_tie_\d+$} $name -> cluster]} {
    if {[string match spare_* $name] && ![dict exists $planned $name]} {
      fail "$name is no planned spare"
    }
    continue
  }
  incr ties
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  if {![$inst isDoNotTouch]} {
    fail "$name has lost its dont_touch"
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  if {$loads == 0 || $loads > $spare_tie_fanout} {
    fail "$name feeds $loads inputs"
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
        fail "$name feeds [[$iterm getInst] getName]"
      }
    }
  }
}

puts [format "check_spares: %d clusters, %d of %d planned gates and flops, %d tie cells, %.1f um2" \
  [dict size $clusters] $found [dict size $planned] $ties $area]
if {$failures > 0} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: pass"
exit 0
