# =============================================================================
# settings.tcl  Layout settings of kmb by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set design_top      kmb
set platform_dir    $::env(PLATFORM_DIR)
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
                      $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master     fakeram_256x64
set sram_count      12
set lib_dir         $platform_dir/lib/NLDM
set lib_files       {}
foreach vt {RVT LVT SLVT} {
  foreach family {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                  OA_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                  SEQ_%s_SS_nldm_220123.lib} {
    lappend lib_files $lib_dir/asap7sc7p5t_[format $family $vt]
  }
}
set corners         {slow fast}
set rc_rules        $platform_dir/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set site_name         asap7sc7p5t
set target_util       0.53
set aspect_ratio      1.5
set core_margin       1.08
set sram_halo         1.0
set channel_min       14.0

# SRAMs of each row from west to east, by bank and set, in pairs whose pin
# edges face a shared channel, and the orientations of a pair's west and east
# macro. A revision may add a half to each entry and give each row its own
# channel width between the macros.
set sram_rows {
  north {{0 0} {0 1} {0 2} {1 2} {1 1} {1 0}}
  south {{2 0} {2 1} {2 2} {3 2} {3 1} {3 0}}
}
set sram_orients {
  north {MY R0}
  south {MY R0}
}
set sram_channels {}
set keepout_gap       14.0
set keepout_size      30.0
set keepout_layers    {M1 M2 M3 M4}
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      20
set pin_layer_side    M4
set pin_layer_top     M5
set pin_end_margin    2.0
# M4 and M5 tracks share this grid
set pin_track_offset  0.012
set pin_track_pitch   0.048
set min_routing_layer M2
set max_routing_layer M7

# ports by edge: pattern, edge, layer
set pin_edges {
  {s_vox_*     left   M4}
  {m_map_*     right  M4}
  {ring_*      top    M5}
  {clk         bottom M5}
  {rst_n       bottom M5}
  {test_mode   bottom M5}
  {scan_en     bottom M5}
  {scan_in*    bottom M5}
  {scan_out*   bottom M5}
}

# scan flop for each plain flop
set scan_swap {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
# revision ties of the release-B1 hooks
set revision_tie_pattern {u_ring_node.u_revision_tie_*}
# ties held for a metal-only respin, and their count
set held_tie_patterns    {u_ring_node.u_revision_tie_* u_ring_node.u_overflow_flag_tie}
set held_tie_count       9

# reset synchronizers stay plain
set scan_exempt_masters {DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m7_width        0.544
set m7_spacing      0.192
set m7_pitch        10.8
set m6_m7_cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density     0.62
set place_timing      1
set scan_chains_clk   9
set scan_chain_ring   9
set scan_buffer       BUFx2_ASAP7_75t_R
set spare_pitch_max   28.0
set spare_reach       25.0
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_flop        SDFHx1_ASAP7_75t_R
set spare_gates {
  NAND2xp5_ASAP7_75t_R 4
  NOR2xp33_ASAP7_75t_R 4
  AND2x2_ASAP7_75t_R   2
  OR2x2_ASAP7_75t_R    2
  INVx1_ASAP7_75t_R    4
  BUFx2_ASAP7_75t_R    2
  AOI21xp5_ASAP7_75t_R 2
  OAI21xp5_ASAP7_75t_R 2
  XOR2xp5_ASAP7_75t_R  2
  AO22x1_ASAP7_75t_R   2
}
set spare_flops_per_group 2
set synchronizer_first    {*stage1_q*}

# timing classes by instance name, and the path stages' patterns that a
# revision replaces
set context_pattern *ctx*
set sort_pattern    *sort*
set stage_patterns  {}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_wire_layer  M5
set clock_max_skew    25
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set sram_clock_pin    clk
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_gate_levels  1
# SRAM clock gates beside the SRAM's clock pin (pin) or beside the tree
# buffer whose net feeds them (tree)
set sram_gate_place   pin
# buffer that feeds each SRAM gate from the tree, or none
set sram_gate_feed    ""
# Chains in clock tree order (tree), leaving and returning to the ports
# (ports), or in tree order between end flops beside the ports (ports_tree)
set scan_order        tree
set setup_margin      10
# Hold repair keeps 15 ps in hand, because the global-route estimate reads up
# to 14 ps more hold slack than extraction does at the SRAM inputs.
set hold_margin       15
# setup slack that hold repair must leave, or none
set hold_setup_margin {}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set clock_min_layer   M4
set layer_adjustments {
  M2 0.35
  M3 0.30
  M4 0.25
  M5 0.20
  M6 0.15
  M7 0.15
}

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------

# Rows hold all three Vt implants, and each needs fill of its own kind.
set fill_masters {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$vt
  }
}

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

set cell_gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set klayout_tech   $platform_dir/KLayout/asap7.lyt

# -----------------------------------------------------------------------------
# Revision
# -----------------------------------------------------------------------------

# A later revision's own settings override the ones above.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------

# The revision may name another SRAM, so its views are added last. The fast
# corner takes the FF views, and the SRAM's one view serves both corners.
set sram_lef        $platform_dir/lef/$sram_master.lef
lappend lib_files   $lib_dir/$sram_master.lib
set fast_lib_files  {}
foreach lib $lib_files {
  lappend fast_lib_files [string map {_SS_ _FF_} $lib]
}
