# Abstract trial, supply fed at the chip's straps

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
set_thread_count $threads

set views_dir $::env(XPIC_VIEWS)
set trial_dir $::env(XPIC_TRIAL)
set strap_pitch $::env(TRIAL_STRAP_PITCH)
file mkdir $trial_dir

# Feeding each stripe every 10 um stands for the feed along its whole length
# that the block's IR figure assumes. The straps may raise the drop by a tenth.
set full_feed_pitch 10
set allowed_rise 0.10
puts "abstract_supply: TopMetal1 stripes fed every $strap_pitch um against every $full_feed_pitch um"

set failures 0
proc fail {message} {
  global failures
  puts "abstract_supply: FAIL $message"
  incr failures
}

# read the block at the typical corner, where its IR drop is judged
set typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_sdc $views_dir/xpic_func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set supply 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# put sources on every supply pin at each crossing of a strap
proc write_sources {net_name pitch file} {
  global block dbu supply
  set out [open $file w]
  set count 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set top [expr {double([$box yMax]) / $dbu - $width / 2}]
        for {set y [expr {double([$box yMin]) / $dbu + $width / 2}]} {$y <= $top} {set y [expr {$y + $pitch}]} {
          puts $out [format "%.3f, %.3f, %.3f, %s" $x $y $width [expr {$net_name eq "VDD" ? $supply : 0.0}]]
          incr count
        }
      }
    }
  }
  close $out
  return $count
}

# solve each rail fed both ways
foreach net_name {VDD VSS} {
  set drops {}
  foreach pitch [list $full_feed_pitch $strap_pitch] {
    set sources [write_sources $net_name $pitch $trial_dir/${net_name}_$pitch.vsrc]
    set voltage_file $trial_dir/${net_name}_$pitch.csv
    analyze_power_grid -net $net_name -vsrc $trial_dir/${net_name}_$pitch.vsrc -voltage_file $voltage_file

    # take the worst drop of any cell pin from the voltage file
    set worst 0.0
    set csv [open $voltage_file]
    gets $csv
    while {[gets $csv line] >= 0} {
      set voltage [lindex [split $line ,] end]
      if {![string is double -strict $voltage]} {
        continue
      }
      set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
    }
    close $csv
    if {$worst <= 0} {
      fail "$net_name fed every $pitch um: no drop read from $voltage_file"
    }
    puts [format "abstract_supply: %s fed every %s um at %d points, worst drop %.2f mV (%.3f%%)" \
      $net_name $pitch $sources [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
    lappend drops $worst
  }
  lassign $drops full strapped
  if {$full > 0} {
    set rise [expr {$strapped / $full - 1}]
    puts [format "abstract_supply: %s drop rises by %.1f%% with straps every %s um" $net_name [expr {100 * $rise}] $strap_pitch]
    if {$rise > $allowed_rise} {
      fail [format "%s: straps every %s um raise the block's drop by %.1f%%, over %.0f%%" $net_name $strap_pitch \
        [expr {100 * $rise}] [expr {100 * $allowed_rise}]]
    }
  }
}

if {$failures} {
  puts "ABSTRACT SUPPLY FAIL: straps every $strap_pitch um"
  exit 1
}
puts "ABSTRACT SUPPLY PASS: straps every $strap_pitch um keep the block's drop within [expr {round(100 * $allowed_rise)}]% of a full feed"
