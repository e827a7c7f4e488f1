# Layout settings

# Product: the base, with two 256x64 SRAMs in each pending-queue bank, or the derivative w128, with one
# 256x128 SRAM in each bank
set variant base
if {[info exists ::env(SAC_VARIANT)]} {
  set variant $::env(SAC_VARIANT)
}
if {$variant ni {base w128}} {
  error "SAC_VARIANT is base or w128, not $variant"
}

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_master [dict get {base fakeram_256x64 w128 fakeram_256x128} $variant]
set srams_per_bank [dict get {base 2 w128 1} $variant]
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                  OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                  SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour]
  }
}
set site_name asap7sc7p5t
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set top_module sac

# Floorplan: outline, fixed at RTL freeze (479 rows of 0.27 um, 3,593 sites of 0.054 um)
set core_width 194.022
set core_height 129.33
set core_margin 0.54

# Floorplan: the outline's targets, which the floorplan check holds it to
set core_utilization 0.52
set core_aspect 1.5

# Floorplan: plain flops and the scan flops that replace them
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Floorplan: the base's SRAM rows, west to east in each row
set bank_rows {north {0 1} south {2 3}}
set channel_width 15.0
set macro_keepout 1.0

# Floorplan: the derivative's SRAMs, flush with the north edge in bank order from west to east, and the
# side that each faces its pins to. Floorplan A puts each pair back to back, and B faces each pair's pins
# across a shared channel. The open width beside them is shared equally between the west, middle and
# east areas.
set w128_floorplan B
if {[info exists ::env(SAC_W128_FLOORPLAN)]} {
  set w128_floorplan $::env(SAC_W128_FLOORPLAN)
}
if {$w128_floorplan ni {A B}} {
  error "SAC_W128_FLOORPLAN is A or B, not $w128_floorplan"
}
set sram_faces [dict get {A {west east west east} B {east west east west}} $w128_floorplan]
set pair_channel [dict get {A 0.0 B 30.0} $w128_floorplan]

# Floorplan: the band under the derivative's SRAMs, kept free of macros across the core (um)
set free_band 45.0

# Floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Floorplan: routing layers and the track share kept for the top level
set signal_layers M2-M7
set reserved_layer M7
set reserved_every 3

# Floorplan: pins, listed in edge order (north to south, or west to east)
set pin_edges {
  west  {M4 M6} {hn_req_valid hn_req_flit hn_req_credit hn_snp_valid hn_snp_flit
                 hn_snp_credit hn_vrd_valid hn_vrd_flit}
  east  {M4 M6} {ms_stash_valid ms_stash_flit ms_stash_credit ms_rsp_valid ms_rsp_flit
                 ms_fill_valid ms_fill_flit}
}
set south_pin_layers {M5 M3}
# The clocks and resets end, and scan starts, 2 um outside the keep-out of the base's south SRAM row (um
# from the die's west edge), where the derivative keeps them too
set south_middle_end 46.086
set south_east_start 148.990
set south_west_pins {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
                     apb_pready apb_pslverr}
set south_middle_pins {presetn pclk rst_n clk}
set south_east_pins {scan_en scan_mode scan_in scan_out}
set pin_step 0.4
set pin_corner_space 2.0

# Power grid: rails and cell straps, as {width spacing pitch offset}
set rail_width 0.018
set m5_straps {0.12 0.072 5.4 0.3}
set m6_straps {0.288 0.096 5.4 0.513}

# Power grid: M7 straps of track width on the two free tracks of every nth reserved period
set m7_period_step 28
# Offset of the first M7 strap pattern: at 0.132 um every strap lies 48 nm from the reserved track on its west
# and 80 nm from the one on its east; at 0.064 um the ground straps came 20 nm from a reserved track and were dropped
set m7_strap_offset 0.132

# Power grid: mesh and SRAM straps, as {width spacing pitch offset}
set m8_straps {1.6 1.6 21.6 2.0}
set m9_straps {1.6 1.6 21.6 2.0}
set sram_m5_straps {0.12 0.072 2.16 0.5}
set sram_grid_halo 1.0

# Power grid: cut pitches that the deck's via spacing needs
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 15 pclk 1}
set scan_band 10.0

# Scan: the enable's tree, as tiles of loads (um) each under leaves of one fanout, and trunk
# buffers over the leaves
set scan_enable_tile 16.0
set scan_enable_leaf_fanout 96
set scan_enable_leaf_cell BUFx12f_ASAP7_75t_R
set scan_enable_trunk_fanout 12
set scan_enable_trunk_cell BUFx12f_ASAP7_75t_R
set sync_first_stage_pattern {*first_stage*}

# Global placement
set place_density 0.60

# Detailed placement: spare cells for metal-only changes, one cluster in each tile of the core that
# holds logic, no logic cell farther than the distance (um, along x and y) from a cluster's centre
set spare_prefix spare_
set spare_tile 28.0
set spare_max_distance 25.0
set spare_cells {
  INVx1_ASAP7_75t_L   2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L  1
  XNOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L   1
  TIEHIx1_ASAP7_75t_L 1
}

# Core clock period of the layout (ps): the 1 GHz grade, which the 900 MHz grade's sign-off then
# times on the same layout at 1111
set layout_clock_period 1000

# Timing repair (times in the Liberty's unit, ps)
set setup_margin 10

# Reports
set report_paths 10
set drain_start_pattern {*occupancy*release*}

# Corners: the slow corner of synthesis and placement, and the fast one for hold
set corners {slow fast}
set fast_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach family {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                  OA_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib
                  SIMPLE_%s_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour]
  }
}

# Clock tree: cells, wire layer and limits (ps)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 50

# Clock tree: bank gates of the SRAM clocks, and how early they see the edge (ps)
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_clock_lead 80

# Timing repair after the tree: hold margin at the fast corner (ps), the same as the post-route ECO's
set hold_margin 6

# Hold buffers that global routing finds unneeded are removed while they keep this much beyond the
# hold margin (ps), which covers the 1.9 ps that extraction took from hold estimates on 95% of paths
set hold_recovery_guard 2

# Setup margin after the tree and on global routes (ps)
# Sign-off at SS must keep 40 ps. With 10 and 5 here, repair on global routes gave 30 ps of slack
# away for area and resized 635 cells, on which hold repair then spent 473 buffers.
set cts_setup_margin 30

# Global routing: capacity kept back for detailed routing, and the setup slack (ps) that
# repair aims at and below which detailed routing is not started
set route_layer_adjustment 0.25
set route_congestion_iterations 100
set route_setup_margin 25
set route_setup_floor -15

# Detailed routing
set route_threads 8
set route_seed 1

# Post-route ECO: setup slack at the slow corner and hold slack at the fast one (ps), on extracted
# wires, below which the ECO repairs and which its repair aims at
set eco_setup_margin 5
# A top level's flat timing can read hold inside a block 4 to 6 ps worse than the block alone, so that
# much is kept
set eco_hold_margin 6

# Finish: fill cells of every threshold voltage, since each gap takes the implant of its
# neighbours. Decap cells are left out, because after routing their metal can break spacing
# to the wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# GDS: the platform's KLayout technology for its layer map, and the cell layouts. The SRAMs
# have no layout and stay abstract.
set gds_layer_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach flavour {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set gds_allow_empty {fakeram_.*}
