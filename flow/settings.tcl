# Flow settings for dms_home

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

# Keep the synthesis list, and also keep scan flops and clock gates away from the resizer.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set site_name asap7sc7p5t
set core_utilisation 0.52
set die_step 2.16
# The bounding box holds the 36-entry netlist at the starting utilisation, and the link
# controller's notch keeps its size and pin order, so only the two arms grow.
set die_side 274.32
set notch_size 132.84
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set notch_clearance 0.1

# routing layers
set signal_layer_bottom M1
set signal_layer_top M7
set route_layer_bottom M2
set clock_layer_bottom M4
set supply_layers {M1 M2 M5 M8 M9}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# pins
set pin_order_file [file join [file dirname [info script]] dms_home.pins]
set pin_length 0.3
set pin_track_step 3
set pin_edge_margin 2.0

# macros
set bank_master fakeram_256x64
set fifo_master fakeregfile_64x64
set bank_channel 12.0
set fifo_channel 10.0
set fifo_corner_gap 10.8
set fifo_stack_gap 10.8
set macro_halo 1.08
set bank_pair_gap 4.32
set macro_orients {R0 MY}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set mesh_width 1.6
set mesh_spacing 8.4
set mesh_pitch 20.0
# M8 straps at a third of the mesh pitch, rounded to the 1 nm grid, VSS and VDD alternating
set m8_pitch 6.666
set m8_spacing 1.733

# scan cells
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_master_format {SDFHx%s_ASAP7_75t_%s}

# scan chains
set scan_exclude {u_occ_* u_pclk_mux.* u_reset.u_sync_cclk.* u_reset.u_sync_lclk.* u_reset.u_sync_pclk.*}
set scan_chains 17
set scan_chain_limit 1200
set scan_enable_buffer BUFx4f_ASAP7_75t_L

# placement
set thread_count 8
set place_density 0.62
set cell_padding 1

# corners
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# clock tree
set clock_wire_layer M5
# Route every clock net above the leaves (tck's route, the trunks, the balance chains and the
# builder's branches) on M6 and M7, since the global router gives the clock layers to the nets
# that drive no register and the signal layers to the leaves. With M4 to M7, P13's global route
# put the trunks and tck's route on M4 and M5 at the default width, 1.6 times the resistance of
# M6 and M7 and over three times that of the trunks' wide rule: at FF three stages of tck and
# cclk read 50.6, 57.7 and 113.2 ps there, against 28.2, 28.9 and 51.0 ps as the clock tree stage
# prices them.
set clock_branch_layer_bottom M6
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_slew_limit 60
set macro_clock_pins {clk wclk rclk}
# Put the cclk controller 36 um below its pin, at the inner corner where its registers centre,
# so that tck runs about 140 um from the bottom edge and not up to y = 162 um and back down.
set controller_places {u_occ_cclk {cclk -8 -36} u_occ_lclk {lclk 0 -6} u_pclk_mux {pclk 0 6}}
set controller_masters {ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_SL OR2x2_ASAP7_75t_R OR2x6_ASAP7_75t_SL}
set clock_merges {u_occ_cclk.u_merge.u_or u_occ_lclk.u_merge.u_or u_pclk_mux.u_merge.u_or}
set functional_gates {u_occ_cclk.u_fast_gate.u_icg u_occ_lclk.u_fast_gate.u_icg u_pclk_mux.u_func_gate.u_icg}
set balance_buffer BUFx4f_ASAP7_75t_SL
set balance_tolerance 10
set balance_steps 24
# Insert as many balance buffers at once as cover the delay, each about 14.5 ps at SS ahead of a
# trunk buffer, because one a step took a minute a buffer on the 36-entry netlist.
set balance_delay 14.5
# Give every clock net above the leaves double spacing at the default width.
set branch_rule clock_branch
set branch_spacing *2
set hold_margin 10
# Derate the clock network above the leaf buffers (the port buffers, tck's route, the trunks, the
# tap and balance buffers and their nets) to these factors (early, late) while hold is repaired
# before the detailed route, against the constraints' 0.95 and 1.05. On P18's routed database the
# extraction read the trees' mean arrival at FF 49, 33 and 4 ps later than the estimate (cclk with
# three trunk levels, lclk with one, pclk with one short one), about 40% of the trunk's estimated
# delay to the taps, and the cclk taps 41.7 ps apart at FF where the estimate had them 12.6 ps
# apart; the misses lay where launch and capture clocks part above the leaves. A derate on that
# part gives a margin that grows with the trunk path that launch and capture do not share and none
# to paths between leaf clusters of one tap. Derating every clock path to 0.88 and 1.12 (run P19)
# took 5,750 more hold buffers, 38 extra global-route iterations and the trunk rule off one trunk.
set trunk_hold_derate {0.80 1.20}
# Lay tck's own route from its pin to the controllers with a buffer at least every segment (um).
set tck_route_buffer BUFx16f_ASAP7_75t_SL
set tck_route_segment 150
# Buffer the functional clocks at their pins.
set clock_ports {cclk lclk pclk}
set clock_port_buffer BUFx16f_ASAP7_75t_SL
# Split each register tree into quarters by count until a part holds at most the tap size, with
# a trunk buffer at the centre of each part. The tree builder only clusters the sinks of a tap.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_tap_sinks 320
# Cluster a tap's sinks within 30 um, because clusters of up to 50 um, the builder's choice,
# gave the sparse taps 35 to 55 ps from tap to register against 30 in the dense ones.
set cluster_size 20
set cluster_diameter 30
# Route the trunk at three times the minimum width on M6 and M7 and at double spacing, and price
# it on M6 and M7 in the estimates. The kit's rules M6.W.3 and M7.W.3 forbid a width that is an
# even multiple of the minimum: at double width every trunk line end broke them (64 markers in
# the 157 windows that sign-off checked on run P17).
set trunk_rule clock_trunk
set trunk_layers {M6 M7}
set trunk_width *3
set trunk_spacing *2

# global route
# Keep half of M2 and over a third of M3 free of global routes, because the first detailed
# route of P5 left 18,706 end-of-line markers on M2 where the cell pins are reached. Reserve
# nothing on M6 and M7, where the clock branches now run: with a quarter reserved there the
# router could not clear its overflow and dropped the trunks' rule (GRT-0273, then GRT-0116);
# with a tenth it cleared it after 26 extra iterations at -160.3 ps of setup before repair, and
# with none after 15 at -74.0 ps and 2% less wire, with M6 and M7 at 15.5% and 7.1% of their
# tracks (runs/p13_route.rst).
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.0 M7 0.0}
set congestion_iterations 30

# Estimate M6 and M7 with the capacitance per micron that R1's extraction gave, and repair against
# tighter limits than sign-off's. With that table R1's worst 100 paths still read up to 26 ps
# better than extracted, and its slow nets up to a fifth faster.
set route_layer_capacitance {M6 0.235 M7 0.218}
set route_slew_margin 25
set route_cap_margin 20
set route_setup_margin 27

# detailed route
# Stop after 20 passes, because the last markers are left to the ECO stage on the routed database.
set route_iterations 20

# mesh
# Three straps of each rail in every mesh pitch on M8 and M9, because one left 15% of static drop
# with the bumps 50 um apart.
set mesh_straps 3
set stack_rows 8
# New stacks on routed databases: cut rows to try, step along the strap in dbu, and clearance in
# um. The M6 pad is wider than 0.033 um, so the spacing table asks 0.072 um there.
set new_stack_rows {8 4 2}
set stack_step 16
set stack_clearance {M6 0.08 M7 0.064}
# Least M7 enclosure of a V7 cut on every side, in dbu (V7.M7.EN.1).
set v7_enclosure 11

# eco
# Aim a tenth under the slew and capacitance limits, because the rerouted nets are only
# estimated until the stage extracts them again.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 5
# Aim hold 8 ps high, because sign-off read hold 3.3 ps worse than the ECO session on run R2's
# routed database.
set eco_hold_margin 8
# Insert hold buffers only where threshold-voltage swaps leave less than this (ps), since each
# buffer needs an ECO route. Four covers the 3.3 ps by which sign-off read hold worse than the ECO
# session on R2.
set eco_hold_floor 4
# Check the rules in tiles of this size (um) around the nets that the ECO route routed, in this
# many processes of this many threads each, because the router missed corner spacing to held nets
# in run R3. A second round that routed both nets of each violation again left as many violations
# as the first on R3's database (146 and 146), so one round is the default.
set eco_check_tile 15
set eco_check_processes 6
set eco_check_threads 2
set eco_route_rounds 1
# Swap cells on paths under the hold margin to the slowest flavour where every pin keeps this much
# setup slack (ps), in up to this many passes.
set eco_swap_setup_margin 40
set eco_swap_passes 20
# Swap cells on paths under the setup margin to the fastest flavour where every pin keeps this much
# hold slack (ps).
set eco_swap_hold_margin 15
set eco_clock_slew 70
# Drive slow clock pins from a new leaf buffer at their centre where their driver stands farther
# than this (um); nearer, upsize the driver.
set eco_clock_reach 10
set clock_upsizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# final
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set allow_empty_gds fake.*

# repair
# Drive the SE pins through a tree of quarters down to this many pins a leaf, in place of the
# chain that placement builds, so that scan_en reaches every SE pin within the tester rules' gap.
set scan_enable_tree_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_pins 80
set tie_cells {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}
set tie_separation 2
set setup_margin 0
# Repair setup to this margin before the last legalisation of detailed placement, because
# legalising the repaired 36-entry netlist cost 5.7 ps (+1.1 ps repaired, -4.6 ps legalised).
set legalise_setup_margin 10
