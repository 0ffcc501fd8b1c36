# Scan flop replacement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

# swap each functional flop for its scan twin under the same name
# The stock replacement crashes on this kit once the grid exists, so the swap is done
# on the database before the grid.
set twin_of [dict create {*}$scan_twins]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twin_of $master_name]} {
    if {[[$inst getMaster] isSequential]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster [dict get $twin_of $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: scan twin [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_replace: $swapped flops swapped, $kept other sequential cells kept"

# list what is left unscanned
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCE] eq "NULL" && ![$master isBlock]} {
    puts "scan_replace: not scanned [$inst getName] ([$master getName])"
  }
}

write_db $layout_dir/2_scan.odb
write_def $layout_dir/2_scan.def
puts "scan_replace: done"
