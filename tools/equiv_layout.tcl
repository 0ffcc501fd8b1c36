# Layout equivalence job

# Usage: tclsh tools/equiv_layout.tcl SYNTH_DIR NETLIST OUT_DIR RTL...
# eqcheck runs in the folder above OUT_DIR, which must also hold SYNTH_DIR.
lassign $argv synth_dir netlist out
set sources [lrange $argv 3 end]
set here [file tail $out]
set synth [file tail $synth_dir]
if {[file normalize [file dirname $out]] ne [file normalize [file dirname $synth_dir]]} {
    puts stderr "equiv-layout: $out and $synth_dir must share a folder"
    exit 1
}
file mkdir $out
puts "equiv-layout: $netlist into $out"

# Scan outputs are compared neither in the reference nor in the netlist
set removed {scan_out}

# Read the synthesis job
set file [open $synth_dir/equiv.yaml]
set synth_job [split [string trim [read $file]] "\n"]
close $file
set libraries {}
foreach line $synth_job {
    if {[regexp {^liberty_files:\s*\[(.*)\]} $line -> list]} {
        foreach item [split $list ,] { lappend libraries [string trim $item " '"] }
    }
}

# Write the reference without the scan outputs
set reference [list gatesyn ref --top xpic --threads 4 \
    --findings $out/reference.findings -o $out/reference.v]
foreach library $libraries { lappend reference --lib $library }
foreach port $removed { lappend reference --remove-port $port }
puts "equiv-layout: [join $reference]"
exec {*}$reference {*}$sources >@ stdout 2>@ stderr

# Copy the netlist with the scan outputs turned into wires
# Only the header changes, so the cells driving them stay and drive nothing.
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices {module\s+xpic\s*\(([^;]*)\);} $text header ports]} {
    puts stderr "equiv-layout: no module xpic in $netlist"
    exit 1
}
set names {}
foreach name [split [string range $text {*}$ports] ,] {
    set name [string trim $name]
    if {$name ni $removed} { lappend names $name }
}
set found 0
set body [string range $text [expr {[lindex $header 1] + 1}] end]
foreach port $removed {
    set pattern [format {^(\s*)output(\s+\[[^\]]+\])?\s+%s;} $port]
    incr found [regsub -line $pattern $body "\\1wire\\2 $port;" body]
}
if {$found != [llength $removed]} {
    puts stderr "equiv-layout: $netlist lacks one of the outputs $removed"
    exit 1
}
set file [open $out/xpic.v w]
puts -nonewline $file "[string range $text 0 [expr {[lindex $header 0] - 1}]]module xpic ([join $names {, }]);$body"
close $file

# Write the job from the synthesis job
# The netlist replaces the synthesized one, and scan_en is held low as in the
# functional mode. test_mode stays free, so the bypass of the reset
# synchronizers and the clock gate enables are compared too.
set file [open $out/equiv.yaml w]
foreach line $synth_job {
    if {[regexp {^(report_json|constants):} $line]} continue
    set line [string map [list \
        "'$synth/reference.v'" "'$here/reference.v'" \
        "'$synth/reference.v.boxes'" "'$here/reference.v.boxes'" \
        "'$synth/xpic.v'" "'$here/xpic.v'"] $line]
    puts $file $line
}
puts $file "constants: {scan_en: 0}"
puts $file "report_json: '$here/equiv.json'"
close $file
puts "equiv-layout: wrote $out/equiv.yaml"
