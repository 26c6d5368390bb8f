# Layout settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_64x28.lef]
set tracks_file $platform/openRoad/make_tracks.tcl
set rc_file $platform/setRC.tcl
set sdc_file constraints/ire_func.sdc
set site asap7sc7p5t

# Timing corners, LVT and SLVT with the macros' typical views
set liberty_dir $platform/lib/NLDM
set corner_files {ss SS ff FF}
define_corners ss ff
foreach {corner tag} $corner_files {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $liberty_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $liberty_dir/fakeram7_64x28.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_length 0.3

# Outline
set core_utilization 0.52
set aspect_ratio 1.3
set core_margin 2.16
set utilization_max 0.66

# Macro field
set regfile_master fakeregfile_128x64
set group_master fakeram7_64x28
set accum_pattern {u_accum.g_column\\?\[([0-9]+)\\?\].g_bank\\?\[([0-9]+)\\?\]}
set slot_pattern {u_slot_table.g_bank\\?\[([0-9]+)\\?\]}
set group_pattern {u_group_table.}
set accum_left_banks {0 1}
set slot_left_banks {0 2}
set west_strip 8.64
set east_strip 8.64
set south_share 0.34
set macro_halo 1.08
set mouth_depth 3.24
set channel_min 14.0

# Pin plan
set bus_share 0.3

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m5_macro_pitch 2.7
set pdn_macro_halo 0.54
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
set scan_chains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} clk_pkt {18} hclk {19}}
set scan_chain_max 600
set scan_leaf_buffer BUFx4f_ASAP7_75t_L
set scan_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_leaf_fanout 32
set scan_trunk_fanout 12

# Placement
set place_density 0.62
set place_padding 1
