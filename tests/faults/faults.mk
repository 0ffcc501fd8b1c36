# Planted faults

# Each target damages one built file of a copied project, named through the
# main Makefile's variables, so that the own check that reads it must fail.
include Makefile

.PHONY: slice-register-moved scan-flops-swapped tm2-pair-close metal2-fill-stripped pin-on-wrong-edge net-unrouted gate-changed \
	spare-taken antenna-probe hold-miss-unlisted

# move a slice register one slice east
slice-register-moved:
	FAULT_DB=$(FINAL_DB) $(LAYOUT) tests/faults/move_slice_register.tcl

# swap two neighbouring flops of a scan chain
scan-flops-swapped:
	$(PYTHON) tests/faults/swap_scan_flops.py $(FINAL_NETLIST) $(SCAN_REFERENCE)

# draw two TopMetal2 lines too close together
tm2-pair-close:
	$(PYTHON) tests/faults/add_tm2_pair.py $(FINAL_GDS)

# take the Metal2 fill out of the final GDS
metal2-fill-stripped:
	$(PYTHON) tests/faults/strip_metal2_fill.py $(FINAL_GDS)

# put a demodulator pin on the south edge
pin-on-wrong-edge:
	FAULT_DB=$(FINAL_DB) $(LAYOUT) tests/faults/move_pin.tcl

# strip the wires of one net from the DEF that the route check reads
net-unrouted:
	$(PYTHON) tests/faults/unroute_net.py

# turn one gate of the proven netlist into another
gate-changed:
	$(PYTHON) tests/faults/change_gate.py $(EQUIV_NETLIST)

# wire one spare gate into a functional net, as a repair that reused it would
spare-taken:
	FAULT_DB=$(FINAL_DB) $(LAYOUT) tests/faults/take_spare.tcl

# draw the antenna probe's inverter with a 300 um input strap
antenna-probe:
	mkdir -p $(ANTENNA_DIR)
	$(PYTHON) tests/faults/antenna_probe.py 300 $(ANTENNA_PROBE)

# give the route check's figures a hold miss at the fast corner
hold-miss-unlisted:
	sed -i 's/^func_fast_hold_wns .*/func_fast_hold_wns -0.300/' $(LAYOUT_DIR)/8_eco.figures
	grep -q '^func_fast_hold_wns -0.300$$' $(LAYOUT_DIR)/8_eco.figures
