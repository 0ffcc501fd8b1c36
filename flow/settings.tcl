# Layout settings

# paths
set repo [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# settings beyond OpenROAD's commands, for the stages that call layout_hook
if {[info exists ::env(XPIC_LAYOUT_HOOKS)]} {
  source [file join $repo $::env(XPIC_LAYOUT_HOOKS)]
}
# Take the technology and cell views of the flow platform, which sign-off reads the layout with.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_cell.lef

# Liberty of the cells as the sign-off command reads them, and of the SRAM
# The platform's copies of the cells differ from the kit's. On one routed
# layout the kit's cells timed the channel products at -0.072 ns and the
# platform's at +0.122 ns, and sign-off passed them, so the flow and the own
# checks time the cells with the files that sign-off reads. The platform's copy
# of the SRAM writes A_DOUT's max_capacitance as "6.4e-14" in a library whose
# unit is the pF, and the layout's repair put a buffer on every A_DOUT, so the
# SRAM's Liberty stays the kit's, which gives 0.064 pF and is the same otherwise.
set liberty_dir $platform/lib
set slow_libs [list $liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]

if {[info exists ::env(XPIC_NETLIST)]} {
  set netlist $::env(XPIC_NETLIST)
} else {
  set netlist $repo/build/xpic/synth/xpic.v
}
if {[info exists ::env(XPIC_SDC)]} {
  set sdc_file $::env(XPIC_SDC)
} else {
  set sdc_file [lindex [lsort [glob -nocomplain $repo/constraints/*func*.sdc]] 0]
}
if {[info exists ::env(XPIC_LAYOUT)]} {
  set layout_dir $::env(XPIC_LAYOUT)
} else {
  set layout_dir $repo/build/xpic/layout
}
file mkdir $layout_dir

# Keep the thread count of the command line. Placement depends on it, so a
# layout repeats exactly only at the same count.
set threads [thread_count]

# floorplan
set aspect_ratio 1.15
set notch_width_share 0.2
set notch_height_share [expr {1.0 / 3.0}]
set utilization 0.63
# The outline is sized for release 1.5's synthesized cells at their scan size,
# at the starting utilization above, and stays as it was. The memory test's
# cells go into the same outline, so the netlist's own start is higher.
set outline_cell_area 1300896.0
set core_margin 12.0
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch 0.42

# channel columns and the SRAM row
# The columns share the west field_share of the core, one per SRAM. At three
# quarters, ten columns left strips of 38 um whose openings overflowed in the trial
# global route, so the field is widened.
set field_share 0.85
set min_strip_width 30.0
set sram_halo 2.0
set sram_orientation R270
set sram_pin_west_limit 1.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing 1.68
set pin_corner_keepout 20.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.3 Metal5 0.15}
set opening_depth 30.0

# power grid
set supply_layer TopMetal1
set core_strap_width 4.0
set metal5_strap_width 1.6
set metal5_strap_pitch 52.92

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 8
set cfg_chain 7
set scan_out_buffer sg13g2_buf_2
set port_buffer sg13g2_buf_2
set clock_ports {clk_smp clk_cfg}
set sync_first_stage_pattern {(^|\.)first$}

# placement
# At a target of 0.70 the placer spread the memory test's netlist evenly over the
# core, which left the channel logic apart from its registers and the wire 30%
# longer than in release 1.5. At 0.78 the cells gather around their registers.
set place_density 0.78
# The strips beside the SRAMs are capped while the placer spreads the cells, to
# keep room for the SRAM inputs' hold cells. The memory test's compare and BIST
# registers belong there too, so the cap rose from 40 to 50%. The notch's inner
# corner is capped at 15% to keep its tracks for the wires that pass it.
set strip_max_density 50
set notch_corner_max_density 15
# The memory test's sequencer stands in a block 120 um wide east of the SRAM row.
set test_sequencer_width 120.0
set hold_delay_cell sg13g2_dlygate4sd3_1
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# slice placement
# Each stage finds its registers by a pattern on the register name: in a channel
# stage the first capture is the channel, and the captures after it are i0, i1 and
# so on. A stage stands at x microns from its column's west edge (from the SRAM
# row's east end for the tree), in slices of slice_pitch, with its bit rows spread
# over the band below the SRAM row from the top down. The weight register instead
# sits against the SRAM pin named by its row. Contributions, products and tree share
# the bit rows 21 * field + bit, fields in the order co_i, co_q, cross_i, cross_q.
set slice_stages {
  input   {^gen_channel\[(\d+)\]\.u_channel\.sample_q\[(\d+)\]$}
          band 2 {0} {$i0} 32
  product {^gen_channel\[(\d+)\]\.u_channel\.(co|cross)_(h|v)_(i|q)\[(\d+)\]$}
          band 40 {"$i1" eq "v"} {21 * (2 * ("$i0" eq "cross") + ("$i2" eq "q")) + $i3} 84
  contrib {^gen_channel\[(\d+)\]\.u_channel\.(co|cross)_(i|q)\[(\d+)\]$}
          band 100 {0} {21 * (2 * ("$i0" eq "cross") + ("$i1" eq "q")) + $i2} 84
  weight  {^gen_channel\[(\d+)\]\.u_channel\.weight_q\[(\d+)\]$}
          pins 0 {0} {A_DOUT[%d]} 64
}
set tree_stages {
  t1 {^u_tree\.g_part\[(\d+)\]\.(low|high)_q\[(\d+)\]$} 10 {"$i1" eq "high"} {21 * $i0 + $i2} 84
  t2 {^u_tree\.g_part\[(\d+)\]\.sum_q\[(\d+)\]$}         60 {0} {21 * $i0 + $i1} 84
  t3 {^u_tree\.s\[(\d+)\]$}                                 90 {0} {21 * ($i0 / 16) + $i0 % 16 + 3} 84
}
set slice_pitch 20.0
set slice_tolerance 1.0

# spare cells
# Each region is a name, a pattern on the register name, its number of clusters
# and the clock domains of its spare flops. A capture in the pattern goes into the
# name, so each channel gets its own regions. A region with no cluster of its own
# is only measured against the others.
set spare_regions {
  column%s_band  {^gen_channel\[(\d+)\]\.u_channel\.(?!weight_q)}                 1 clk_smp
  column%s_strip {^gen_channel\[(\d+)\]\.(?:u_channel\.weight_q|u_weight_ram\.)}  2 clk_smp
  tree           {^u_tree\.}                                                      1 clk_smp
  canceller      {^u_canceller\.}                                                 3 clk_smp
  lms            {^u_lms\.}                                                       4 clk_smp
  regs           {^u_regs\.u_handshake\.|^u_reset_cfg\.}                          1 {clk_smp clk_cfg}
  east           {^u_output\.}                                                    1 clk_smp
  west           {^gen_channel\[\d+\]\.u_channel\.sample_q}                       0 {}
  register_map   {^u_regs\.(?!u_handshake)}                                       0 {}
}
set spare_gates {
  inv   sg13g2_inv_2   4
  nand2 sg13g2_nand2_1 6
  nor2  sg13g2_nor2_1  6
  a21oi sg13g2_a21oi_1 2
  a22oi sg13g2_a22oi_1 2
  xor2  sg13g2_xor2_1  2
  mux2  sg13g2_mux2_1  2
  buf   sg13g2_buf_4   2
}
set spare_flop sg13g2_dfrbpq_1
set spare_flops_per_domain 2
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_cluster_width 30.0

# timing corners from the clock tree on
# Hold is repaired and reported at both corners, so the later stages read the
# fast corner beside the slow one.
set fast_libs [list $liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]

# timing modes from the clock tree on
# The functional constraints come with the netlist, and the test modes are read
# from the constraints folder, so that hold is repaired in every mode that
# sign-off times. The test constraints source their common part from the
# project's root, which the layout runs from.
set mode_constraints [list func $sdc_file \
  shift $repo/constraints/xpic_shift.sdc capture $repo/constraints/xpic_capture.sdc]

# clock tree
# A buffer distance of 160 um made a tree 34 levels and 3 ns deep, so the bound
# is set far enough out that the tree builder keeps its own levels (9 to 10).
set cts_cluster_size 8
set cts_buffer_distance 1000.0
# The margins are spent by routing. On extracted wires at the slow corner the long
# nets into the beam-sum tree lost 0.3 ns of setup, and at the fast corner the
# converter inputs lost 0.13 ns of hold at global route and the SRAM inputs 0.1 ns.
set setup_margin 0.3
set hold_margin 0.15
set sram_hold_margin 0.2
set sram_hold_rounds 4
set sram_input_pins {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BIST_ADDR* A_BIST_DIN* A_BIST_MEN A_BIST_WEN A_BIST_REN}

# global and detailed routing
# The placer reads the layer adjustments above. Routing keeps part of Metal2 and
# Metal3 back for pin access and leaves Metal4 and Metal5 open for the vertical
# traffic past the notch's inner corner. With 0.65, 0.5 and 0.15 above, that
# corner overflowed by over 140 tracks, and with half of Metal2 held back by a few.
# With 40% of Metal2 held back, the placement drawn after the notch pins moved onto
# the face kept one track of overflow under either clock tree. The memory test's
# cells brought 59 tracks of overflow back at 35%, and 28% with a cap on the cell
# density at the notch corner left 1.
set route_layer_adjustment {Metal2 0.28 Metal3 0.28 Metal4 0.0 Metal5 0.0}
# The repair at global route keeps no margin. Its estimates take the vias at
# the platform's 2 Ohm, so its +0.007 ns (160 MHz) and +0.095 ns (176 MHz) read
# -0.197 ns and -0.211 ns once routed and extracted, but with 0.1 ns in hand
# the 176 MHz grade's routed layout read -0.495 ns (run record "Release 1.8").
set route_setup_margin 0.0
set route_setup_floor -0.05
# Detailed routing starts only where no gcell edge needs more tracks than exist.
# The global router counts overflow against the capacity left after the
# adjustments above, and with the memory test it ended with 1 to 9 such tracks at
# the notch's inner corner and at strip openings, each on an edge that it reports
# as still having free tracks, so only part of the share kept for pin access is
# used there.
set route_iterations 64
set route_congestion_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set rcx_rules $platform/rcx_patterns.rules

# read the cut layers' resistance from the technology LEF
# The platform's RC script, which gives the estimates their wire and via RC,
# also overwrites the technology's cut resistance in the database, which
# extraction reads: Via1 to Via4 came out at 2 mOhm against the technology's
# 20 Ohm, and extraction read a long net of a channel product about 0.5 ns fast
# against sign-off. The estimates keep the platform's 2 Ohm vias, because with
# the technology's the repair at global route went further off (run record
# "Release 1.8").
proc technology_cut_resistances {} {
  global tech_lef
  set lef [open $tech_lef]
  set layer ""
  set cut 0
  set resistances {}
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          dict set resistances $layer [lindex $words 1]
        }
      }
      END {
        set layer ""
        set cut 0
      }
    }
  }
  close $lef
  if {[dict size $resistances] == 0} {
    error "technology_cut_resistances: no cut layer resistance in $tech_lef"
  }
  return $resistances
}

# give the database the technology's cut resistance before each extraction
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [technology_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# ECO on the routed layout
# The stage changes the layout only where a mode misses these margins at either
# corner. The hold margin covers the gap between the flow's extraction and
# sign-off's. The setup margin covers the legalization and routing after the
# repair: a repair that reached 0.000 ns in its session timed at -0.012 ns in
# the judge step.
set eco_hold_margin 0.02
set eco_setup_margin 0.03

# Setup misses that the repair leaves are upsized stage by stage, on the worst
# 20 paths of each scene, for up to four rounds. An upsized cell that the legalizer
# moves more than 25 um is taken back, since up to about seven rows of Metal2
# (5 fF) the stronger drive still gains, and further moves seen were 42 and 87 um.
set eco_upsize_rounds 4
set eco_upsize_paths 20
set eco_upsize_move 25.0

# Plain logic cells within 10 um (about three rows) of a new or resized cell may
# shift in the ECO's legalization to make room for it.
set eco_neighbour_reach 10.0

# The fill adds 10.4% to the wire capacitance of all nets, and 28% to one net of
# the read-back path. Setup is judged with the slow corner's wires 15% heavier,
# and the fill check times the filled layout itself.
set fill_allowance 1.15

# The finish stage's repair against the fill keeps 50 ps of setup, because the
# layout is filled again after it and the new fill differs around the rerouted
# nets. With no margin a repair that reached 0 ns read -0.004 ns once filled again.
set fill_setup_margin 0.05

# fill, parasitics and GDS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set capacitance_scale {slow 1.12 fast 0.88}
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram_cell.gds]
# The SRAM's GDS holds empty placeholder cells of its bit cell kit.
set sram_empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
