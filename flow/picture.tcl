# Layout pictures

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# show cells, SRAMs and pins, hide the grid
set display {{Nets/Power false} {Nets/Ground false} {Instances/Physical/* false}}

set mode placement
if {[info exists ::env(PICTURE_MODE)]} {
  set mode $::env(PICTURE_MODE)
}

# route the placed design again for the congestion picture, with the flow's layers
# The clock nets are left out: unbuffered before the tree, they take most of the run.
if {$mode eq "congestion"} {
  set_routing_layers -signal $signal_layers
  foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
  }
  set_thread_count $threads
  global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 10 -verbose
  set display {{Layers/* false} {Nets/* false} {Instances/* false} {{Heat Maps/Routing Congestion} true}}
}

set options {}
foreach option $display {
  lappend options -display_option $option
}
save_image -width 2000 {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
exit
