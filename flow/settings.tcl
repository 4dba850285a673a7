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
set sram_lef        $platform_dir/lef/$sram_master.lef
set lib_dir         $platform_dir/lib/NLDM
set lib_files       {}
foreach vt {RVT LVT SLVT} {
  foreach family {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                  OA_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                  SEQ_%s_SS_nldm_220123.lib} {
    lappend lib_files $lib_dir/asap7sc7p5t_[format $family $vt]
  }
}
lappend lib_files   $lib_dir/$sram_master.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set site_name         asap7sc7p5t
set target_util       0.53
set aspect_ratio      1.5
set core_margin       1.08
set sram_halo         1.0
set channel_min       14.0
set keepout_size      30.0
set keepout_layers    {M1 M2 M3 M4}
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      20
set pin_layer_side    M4
set pin_layer_top     M5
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

# timing classes by instance name
set context_pattern *ctx*
set sort_pattern    *sort*
