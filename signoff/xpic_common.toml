# XPIC block sign-off, common to both speed grades
# The grade's own file includes this one and sets build, grade and sample_period.
# The flat block is large for one level, so every tool gets twice its time.
patience = 2

[vars]
layout = "$build/layout"

[files]
synth = "$build/synth/xpic.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[timing]
max_fanout = 8

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xpic_func.sdc"]
vars = { XPIC_SAMPLE_PERIOD = "$sample_period" }

[[mode]]
name = "shift"
sdc = ["constraints/xpic_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xpic_capture.sdc"]

# Weight memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after global placement, with each scan_out gated by test_mode at its pin, so the RTL leaves scan_in unread and ties scan_out low"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins bypass every reset synchronizer and drive the clears from the tester, and clear the ready-flag chains, which keep their flip-flops, as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop reset synchronizers in their own domain and through the ready-flag chain in the far domain"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.request", "u_regs.u_handshake.acknowledge", "u_regs.u_handshake.u_sample_ready_sync.second"]
reason = "four-phase request and acknowledge, and the configuration side's ready flag echoed to the sample side, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.held_write", "u_regs.u_handshake.held_addr", "u_regs.u_handshake.held_wdata", "u_regs.u_handshake.readback"]
reason = "address, write flag, write data and read-back word are held from the request until the acknowledge falls, and read only under the synchronized request or acknowledge"

# Power on the workload's steady traffic
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The kit's extra rules run on one core and are left out at a release of this size too
# The density deck stays off. Its rules judge any 800 um chip window and the global
# densities, so its TopMetal2 rule and the windows over the notch can only be met with
# the chip's TopMetal2 and the clock synthesizer in the notch. The fill still meets the
# main deck's filler rules here, and make density-record runs the density deck apart.
[decks]
extra_rules = false
density = false

# Planted faults, one for each own check
# Each damages a built file of the copy, named through the Makefile's variables,
# or patches a copy of the RTL, and runs the check as make signoff does. The
# stage digests leave a damaged file in place, because no stage input changes.
[[fault]]
name = "slice_register_moved"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade slice-register-moved"
command = "make --no-print-directory GRADE=$grade check-slices 'CHECK_DB=$(FINAL_DB)'"
says = "1 registers out of their slices"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def"]

[[fault]]
name = "scan_flops_swapped"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade scan-flops-swapped"
command = "make --no-print-directory GRADE=$grade scan-shift 'SCAN_NETLIST=$(FINAL_NETLIST)'"
says = "at position 481 (1100 flops traced, 1100 listed)"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def", "$build/layout/final.v"]

[[fault]]
name = "tm2_pair_close"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade tm2-pair-close"
command = "make --no-print-directory GRADE=$grade tm2-spacing"
says = "VIOLATION spacing 4.500 um over a parallel run of 80.000 um"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def", "$build/layout/final.gds"]

[[fault]]
name = "pin_on_wrong_edge"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade pin-on-wrong-edge"
command = "make --no-print-directory GRADE=$grade check-floorplan 'CHECK_DB=$(FINAL_DB)'"
says = "is not on its side (east)"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def"]

[[fault]]
name = "net_unrouted"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade net-unrouted"
command = "make --no-print-directory GRADE=$grade route-check"
says = "FAIL unrouted_nets 1, not listed in signoff/pending"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def"]

[[fault]]
name = "hold_miss_unlisted"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade hold-miss-unlisted"
command = "make --no-print-directory GRADE=$grade route-check"
says = "FAIL func_fast_hold_wns -0.3, not listed in signoff/pending"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def", "$build/layout/8_eco.figures"]

[[fault]]
name = "reset_misses_register"
patch = "tests/faults/reset_misses_register.patch"
command = "make --no-print-directory GRADE=$grade xstate"
says = "dem_valid is x at the reset assertion"

[[fault]]
name = "gate_stuck"
patch = "tests/faults/gate_stuck.patch"
command = "make --no-print-directory GRADE=$grade channel-hold"
says = "the weight changed under weight_hold"

[[fault]]
name = "gradient_gate_open"
patch = "tests/faults/gradient_gate_open.patch"
command = "make --no-print-directory GRADE=$grade clock-gates"
says = "u_gradient_gate rose at the last edge, though its enable was low"

[[fault]]
name = "reread_lost"
patch = "tests/faults/reread_lost.patch"
command = "make --no-print-directory GRADE=$grade clock-gates"
says = "weight_hold is 0, expected 1 after a re-read"

[[fault]]
name = "mbist_compare_off"
patch = "tests/faults/mbist_compare_off.patch"
command = "make --no-print-directory GRADE=$grade mbist-faults"
says = "stuck-at 0 in channel 0 at entry 00000017 bit 41: MISSED"

[[fault]]
name = "gate_changed"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade gate-changed"
command = "make --no-print-directory GRADE=$grade equiv-final"
says = "cfg_rdata["
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def", "$build/synth/stages/*.v", "$build/layout/final.gds", "$build/layout/final.v"]

[[fault]]
name = "spare_taken"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade spare-taken"
command = "make --no-print-directory GRADE=$grade check-spares 'CHECK_DB=$(FINAL_DB)'"
says = "spare_tree_nand2_1/A is on"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def"]

[[fault]]
name = "tm2_shape_added"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade tm2-pair-close"
command = "make --no-print-directory GRADE=$grade tm2-free"
says = "FAIL TopMetal2 holds shapes"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def", "$build/layout/final.gds"]

[[fault]]
name = "metal2_fill_stripped"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade metal2-fill-stripped"
command = "make --no-print-directory GRADE=$grade notch-windows"
says = "FAIL Metal2"
needs = ["$build/synth/xpic.v", "$build/layout/*.odb", "$build/layout/*.def", "$build/layout/final.gds"]

[[fault]]
name = "antenna_strap"
build = "make --no-print-directory -f tests/faults/faults.mk GRADE=$grade antenna-probe"
command = "make --no-print-directory GRADE=$grade antenna-probe-check"
says = "FAIL Ant.b_Metal1"
