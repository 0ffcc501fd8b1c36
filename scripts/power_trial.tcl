# Power trial of a layout stage

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set stage $::env(POWER_TRIAL_STAGE)
set trial_dir $::env(POWER_TRIAL_DIR)
set stage_databases {place 5_place.odb cts 6_cts.odb finish final.odb}
if {![dict exists $stage_databases $stage]} {
  error "power_trial: stage '$stage' is not one of place, cts and finish"
}
set database $layout_dir/[dict get $stage_databases $stage]

# write the netlist of a stage that keeps none
if {$::env(POWER_TRIAL_STEP) eq "netlist"} {
  read_db $database
  write_verilog -remove_cells $fill_cells $::env(POWER_TRIAL_NETLIST)
  puts "power_trial: netlist of $database written to $::env(POWER_TRIAL_NETLIST)"
  exit
}

# read the typical corner and the stage's database
# The Makefile passes copies of the typical Liberty in which the kit's clock pin
# tables without a condition count as sign-off counts them.
foreach lib $::env(POWER_TRIAL_LIBS) {
  read_liberty $lib
}
read_db $database
puts "power_trial: $stage stage, database $database"

# read the functional constraints, with the built tree from the clock tree stage on
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# take the wire parasitics
# The routed layout is read from the nominal extraction, which the flow scales
# for the slow and fast corners. Fill adds no wire, so the ECO stage's file serves
# the final layout when the flow keeps no final one.
if {$stage eq "finish"} {
  set spef_file ""
  if {[info exists ::env(POWER_TRIAL_SPEF)] && $::env(POWER_TRIAL_SPEF) ne ""} {
    set spef_file $::env(POWER_TRIAL_SPEF)
  } else {
    foreach name {final.spef 8_eco.spef} {
      if {[file exists $layout_dir/$name]} {
        set spef_file $layout_dir/$name
        break
      }
    }
  }
  if {$spef_file eq "" || ![file exists $spef_file]} {
    error "power_trial: no nominal SPEF of the routed layout in $layout_dir"
  }
  read_spef $spef_file
  puts "power_trial: parasitics read from $spef_file"
} else {
  estimate_parasitics -placement
  puts "power_trial: parasitics estimated from the placement"
}

# check the window
foreach name {POWER_TRIAL_START_NS POWER_TRIAL_END_NS POWER_TRIAL_ACTIVITY POWER_TRIAL_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_trial: $name is not set, so there is no activity window"
  }
}
set window_start $::env(POWER_TRIAL_START_NS)
set window_end $::env(POWER_TRIAL_END_NS)
set window [expr {double($window_end) - $window_start}]
if {$window <= 0} {
  error "power_trial: the window from $window_start to $window_end ns is empty"
}

# read the window's activity, one entry a net of the flat netlist
set scope [split $::env(POWER_TRIAL_SCOPE) .]
set activity [open $::env(POWER_TRIAL_ACTIVITY)]
set blocks {}
set path {}
set step_ns ""
set duration ""
set net_fields {}
while {[gets $activity line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$} $line -> value unit]} {
    set step_ns [expr {$value * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
  } elseif {[regexp {^\((SAIFILE|NET)$} $line -> kind]} {
    lappend blocks $kind
  } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend blocks INSTANCE
    lappend path $name
  } elseif {$line eq ")"} {
    if {[lindex $blocks end] eq "INSTANCE"} {
      set path [lrange $path 0 end-1]
    }
    set blocks [lrange $blocks 0 end-1]
  } elseif {[regexp {^\((\S+)\s+((?:\([A-Z0-9]+\s+\d+\)\s*)+)\)$} $line -> name fields]} {
    if {$path ne $scope} {
      error "power_trial: activity of [join $path .] lies outside the scope [join $scope .]"
    }
    dict set net_fields [regsub -all {\\(.)} $name {\1}] $fields
  } elseif {$line ne "" && ![regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\s.*\)$} $line]} {
    error "power_trial: unread line in the activity file: $line"
  }
}
close $activity
if {$step_ns eq "" || $duration eq ""} {
  error "power_trial: the activity file gives no time scale or duration"
}
set recorded [expr {$duration * $step_ns}]
puts [format "power_trial: window %s to %s ns, %.3f ns of activity recorded for %d nets" \
  $window_start $window_end $recorded [dict size $net_fields]]
if {abs($recorded - $window) > 1.0} {
  error "power_trial: the activity covers $recorded ns, not the window's $window ns"
}

# give every pin on a net its net's activity, in a SAIF of instance pins
# read_saif matches entries to the pins of instances, so the simulator's file of
# nets alone would annotate only the ports.
proc saif_name {name} {
  regsub -all {[^A-Za-z0-9_]} [regsub -all {\\} $name {}] {\\&}
}
set block [ord::get_db_block]
set instance_pins {}
set port_pins {}
set missing_nets 0
dict for {name fields} $net_fields {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing_nets
    continue
  }
  set entry "$fields)"
  foreach iterm [$net getITerms] {
    dict lappend instance_pins [[$iterm getInst] getName] "([saif_name [[$iterm getMTerm] getName]] $entry"
  }
  foreach bterm [$net getBTerms] {
    lappend port_pins "([saif_name [$bterm getName]] $entry"
  }
}
puts "power_trial: $missing_nets nets of the activity file are not in the database"
set pin_activity $trial_dir/pins.saif
set output [open $pin_activity w]
puts $output "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"[$block getName]\")\n(DIVIDER / )"
puts $output "(TIMESCALE [expr {round($step_ns * 1000)}] ps)\n(DURATION $duration)\n(INSTANCE [$block getName]"
puts $output "(NET\n[join $port_pins \n]\n)"
dict for {name pins} $instance_pins {
  puts $output "(INSTANCE [saif_name $name]\n(NET\n[join $pins \n]\n)\n)"
}
puts $output ")\n)"
close $output
read_saif -scope [$block getName] $pin_activity

# count the pins that have activity of their own
with_output_to_variable annotation {report_activity_annotation}
set pin_total 0
set pin_unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pin_total $count
    if {$source eq "unannotated"} {
      incr pin_unannotated $count
    }
  }
}
if {$pin_total == 0} {
  error "power_trial: the annotation report counts no pins"
}
with_output_to_variable unannotated {report_activity_annotation -report_unannotated}
set listing [open $trial_dir/unannotated.txt w]
puts -nonewline $listing $unannotated
close $listing
set annotated_share [expr {100.0 * ($pin_total - $pin_unannotated) / $pin_total}]
puts [format "power_trial: %d of %d pins annotated (%.2f%%), %d without activity" \
  [expr {$pin_total - $pin_unannotated}] $pin_total $annotated_share $pin_unannotated]
if {$annotated_share < 95.0} {
  error "power_trial: FAIL, under 95% of the pins are annotated (list in $trial_dir/unannotated.txt)"
}

# report power by group
report_power -digits 4
report_power -digits 6 -format json > $trial_dir/power.json
set json_file [open $trial_dir/power.json]
set report [read $json_file]
close $json_file
set figures [open $trial_dir/figures.txt w]
puts [format "power_trial: %-14s %10s %10s %10s %10s" "group (mW)" internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "\"$group\":\\s*\\{(\[^\}\]*)\\}" $report -> body]} {
    error "power_trial: the power report has no group $group"
  }
  set values {}
  foreach part {internal switching leakage total} {
    if {![regexp "\"$part\":\\s*(\[-+0-9.eE\]+)" $body -> value]} {
      error "power_trial: the power report gives no $part power of $group"
    }
    dict set groups $group $part $value
    lappend values [expr {1000.0 * $value}]
    puts $figures [format "%s_%s_mw %.4f" [string tolower $group] $part [lindex $values end]]
  }
  puts [format "power_trial: %-14s %10.3f %10.3f %10.4f %10.3f" $group {*}$values]
}
close $figures

# write the power of each instance, highest first
set scene [sta::cmd_scene]
set rows {}
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  lappend rows [list [regsub -all {\\} [get_full_name $cell] {}] [get_property $cell ref_name] \
    $internal $switching $leakage $total]
}
set table [open $trial_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row [lsort -real -decreasing -index 5 $rows] {
  puts $table [join $row \t]
}
close $table
puts "power_trial: [llength $rows] instances written to $trial_dir/instances.tsv"
puts [format "power_trial: %s stage, %.2f mW at the typical corner over %s ns of the workload" \
  $stage [expr {1000.0 * [dict get $groups Total total]}] $window]
