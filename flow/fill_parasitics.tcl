# Parasitics with the metal fill

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# sum the wire capacitance of every net in a parasitics file
proc total_capacitance {path} {
  set file [open $path]
  set total 0.0
  while {[gets $file line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $file
  return $total
}

read_db $layout_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# draw the fill as wires of one grounded net
# Fill pieces are floating. The extractor takes coupling to a supply net's wires
# as capacitance to ground, the larger of the loads that a floating piece can
# put on a wire, since the piece's own coupling to ground is in series with it.
# The shapes are drawn as stripes, the shape type of the supply grid that the
# extractor already reads. The database is not written back.
set fill_net [odb::dbNet_create $block FILL]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set listing [open $layout_dir/fill_shapes.txt]
set count 0
while {[gets $listing line] >= 0} {
  lassign $line name x0 y0 x1 y1
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
  }
  odb::dbSBox_create $fill_wire $layers($name) $x0 $y0 $x1 $y1 STRIPE
  incr count
}
close $listing
if {$count == 0} {
  error "fill_parasitics: the fill listing is empty"
}
puts "fill_parasitics: $count fill shapes drawn as wires of net FILL"

# extract and scale for each corner as the ECO stage does
set_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/final_filled.spef
set spef_file [open $layout_dir/final_filled.spef]
set nominal [read $spef_file]
close $spef_file
foreach {corner scale} $capacitance_scale {
  set scaled [open $layout_dir/final_filled_$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $scaled
}

# compare the wire capacitance with and without the fill
set drawn [total_capacitance $layout_dir/final.spef]
set filled [total_capacitance $layout_dir/final_filled.spef]
puts [format "fill_parasitics: wire capacitance of all nets %.1f pF drawn, %.1f pF with the fill (%+.2f%%)" \
  $drawn $filled [expr {100.0 * ($filled - $drawn) / $drawn}]]
if {$filled <= $drawn} {
  error "fill_parasitics: the extraction did not see the fill"
}
