# Spare gate taken by a repair

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# move the first input of one spare NAND from its tie cell onto the net of a functional register
set spare [$block findInst spare_tree_nand2_1]
if {$spare eq "NULL"} {
  error "fault: no spare_tree_nand2_1"
}
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_tree.s*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
}
set net [[$register findITerm Q] getNet]
$spare setDoNotTouch 0
set input [$spare findITerm A]
puts "fault: [$spare getName]/A from [[$input getNet] getName] to [$net getName]"
$input disconnect
$input connect $net

write_db $::env(FAULT_DB)
