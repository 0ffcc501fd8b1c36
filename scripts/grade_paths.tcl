# Failing paths at another sample period

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads

# read the slow corner of the final layout
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

# stop unless the constraints took the grade's period
set period [get_property [get_clocks clk_smp] period]
if {abs($period - $::env(GRADE_PERIOD)) > 1e-6} {
  error "grade_paths: clk_smp has a period of $period ns, not $::env(GRADE_PERIOD) ns"
}
puts "grade_paths: clk_smp period $period ns"

# list the worst path to every failing endpoint
set worst [worst_slack -max]
puts [format "grade_paths: setup WNS %.3f ns with %s" $worst [file tail $::env(GRADE_SPEF)]]
set listing [open $::env(GRADE_OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
foreach path $paths {
  puts $listing [format "%s %s %.4f %d" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [expr {[llength [get_property $path points]] / 2}]]
}
close $listing
puts "grade_paths: [llength $paths] failing endpoints"

# show the worst path of each group
report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout} -digits 3
