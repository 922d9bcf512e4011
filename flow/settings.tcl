# ------------------------------------------------------------------
# settings.tcl : flow settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

set design        kkrx_slice
set platform_dir  /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054

# Threshold flavours in order of preference
set vt_tags       {L R SL}

set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty of one corner (SS or FF), with the platform's file dates
proc corner_libs {corner} {
    set libs {}
    foreach tag $::vt_tags {
        set vt ${tag}VT
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return [lsort -unique $libs]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit ships only typical Liberty for these.
set macro_masters {fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synth_corner     SS

# Logic delay target of ABC: the period less 24 ps of uncertainty, 40 ps of derate, about 100 ps
# of clock-to-output and setup, and about 85 ps for the wires of placement
set abc_delay_ps     550

# DFFHQx4 and DFFLQx4 have no scan twin. The rest is the kit's own list.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
}

set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set abc_driver     BUFx2_ASAP7_75t_L
set abc_load_ff    3.898

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Plain flop master prefix and its scan twin
set scan_swap {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
    DFFLQNx1  SDFLx1
    DFFLQNx2  SDFLx2
    DFFLQNx3  SDFLx3
}
set scan_enable_port  scan_en
set scan_chains       8

# Buffer trees of scan_en and test_mode, built by scan band and x region
set scan_tree_root     BUFx12f_ASAP7_75t_L
set scan_tree_trunk    BUFx8_ASAP7_75t_L
set scan_tree_leaf     BUFx8_ASAP7_75t_L
set scan_tree_loads    48
set scan_tree_span_um  20.0
set scan_tree_step_um  75.0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline frozen with the RTL, in um. The core is 341 rows tall.
set die_um           {376.920 94.230}
set core_um          {1.080 1.080 375.840 93.150}
set utilization      0.52
set aspect_ratio     4.0

# Region table of the plan, x in um from the west core edge
# macro instance           x_from   x_to    edge    orient  align
set macro_regions {
    u_capture.u_ram0.u_sram    51.6   110.7   north   R0      west
    u_capture.u_ram1.u_sram    51.6   110.7   north   R0      west
    u_capture.u_ram2.u_sram    51.6   110.7   north   R0      west
    u_lms.u_hist0.u_macro     191.8   317.2   south   R0      centre
    u_lms.u_hist1.u_macro     191.8   317.2   south   R0      centre
    u_tapstore.u_ram.u_sram   317.2   374.76  south   R0      west
}

# Macro pins are 24 nm M4 stubs on the west edge. The router reaches them only with the pins on
# M4 tracks and the west edge 6 nm past an M5 track.
set macro_track_phase_nm  6

set channel_um       4.0
set macro_halo_um    2.0

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance_um  25

# Pin layers and spacing along an edge
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_pitch_um          0.480

# Routing layers
set signal_layers      M2-M7
set clock_layers       M4-M7
set top_routing_layer  M7

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# layer  width   spacing  pitch   offset
set pdn_straps {
    M5     0.120   0.072    5.400   0.300
    M6     0.288   0.096    5.400   0.513
    M7     0.544   0.160   10.800   1.000
    M8     1.600   0.400   10.800   2.000
}
set pdn_pin_layer    M8

# Straps over the macros, offset from the macro's lower left corner to the first strap's centre
# layer  width   spacing  pitch   offset
set pdn_macro_straps {
    M5     0.312   0.288    1.200   0.300
    M7     0.544   0.536    2.160   0.300
}

# Cut pitches within the deck's V5 (33 nm) and V6 (45 nm) spacing
set cut_pitch_v5     {0.058 0.066}
set cut_pitch_v6     {0.078 0.078}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density    0.62
set port_buffer      BUFx4_ASAP7_75t_L
set slvt_limit_pct   32
set thread_count     8
if {[info exists ::env(THREADS)]} { set thread_count $::env(THREADS) }

# Slew and capacitance are repaired to this share below their limits, in percent, because a routed
# net is longer than its estimate: run 13's one slew miss (330.7 ps against 320 ps at SS) was a
# 140 um net that repair had left at its limit.
set repair_slew_margin_pct 10
set repair_cap_margin_pct  10

# ------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------

# Filler only. Decap has M1 shapes of its own, so it can go in only before detailed routing.
# The filler beside a cell must be of its threshold flavour, so every flavour gets its own.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}

set klayout_tech     $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# The kit has no layout for any of its fake memories, so all six macros stay empty cells in the GDS.
set gds_empty_cells  $macro_masters

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_wire_layer       M5
set tap_count              8
set clock_root_cell        BUFx16f_ASAP7_75t_SL
set tap_cell_clock         BUFx16f_ASAP7_75t_SL
set trunk_cell             BUFx16f_ASAP7_75t_SL
set gate_cell_clock        ICGx4_ASAP7_75t_L
set macro_gate_cell        ICGx2_ASAP7_75t_L
set tree_root_buffer       BUFx16f_ASAP7_75t_SL
set tree_buffers           {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Leaf buffers are sized up this list until the slew at their clock pins meets the target
set clock_leaf_cells       {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew_target_ps   40
set clock_upper_cell       BUFx12f_ASAP7_75t_SL
set sink_cluster_size      20
set sink_cluster_diameter  30
# A clock gate whose sinks lie in groups further apart than this gets a copy for each group
set gate_split_gap_um      60
set trunk_ndr_spacing      {M4:M7 *2}
set delay_cell             BUFx2_ASAP7_75t_L
set balance_rounds         8
# A branch takes a delay cell ahead of its driver while it is at least balance_min_ps earlier than
# the balancing target, and the rest of at least balance_fine_ps by its driver's flavour (cts.tcl).
# A delay cell adds 21 to 27 ps ahead of a tap buffer at SS. With 18 ps, in a trial on run 20's
# placement, five taps took one and ended up to 6.6 ps past the target, and the stage's setup repair
# ended at -15.6 ps (TNS -66.3 ps); with 30 ps no tap took one, the taps took the RVT driver
# instead, and the repair ended at -4.0 ps (TNS -5.0 ps).
set balance_min_ps         30
set balance_fine_ps        2
set balance_rvt_ps         7.5
set setup_margin_ps        0
# Useful skew (flow/useful_skew.tcl): leaves whose registers capture setup slack below
# skew_capture_ps at the placement estimate take up to skew_rounds delay cells, of about
# skew_step_ps each at SS, where their launch paths can give the time.
set skew_capture_ps        10
set skew_step_ps           14
set skew_rounds            2
# Run 13's routed hold at FF was up to 7 ps below the estimate that repair had met with 5 ps.
set hold_margin_ps         10
# Extra hold margin in shift at the synchronizers' first stages, on top of the shift constraints'
# hold uncertainty. Run 14 missed hold there by 4.1 ps after routing, from +10 ps.
set sync_hold_extra_ps     20
# Extra hold margin at the memory macros' data pins in every hold repair. Their timing views are
# typical only, with a hold constraint of 50 ps at every corner, so a fifth of it is added.
set macro_hold_extra_ps    10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set grt_adjustment             0.25
set grt_congestion_iterations  50
set drt_end_iteration          64

# ------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------

set eco_corners           {SS TT FF}
set rcx_rules             $platform_dir/rcx_patterns.rules

# On run 12 the flow's extracted slack equalled sign-off's for setup at SS and was up to 2 ps
# lower for hold at FF. The margins cover the placement estimate of the changed nets in repair.
set eco_setup_margin_ps   10
set eco_hold_margin_ps    10
# 0: threshold swaps only, with the routes kept as they are
set eco_reroute           0
# Threshold recovery in the routed ECO (flow/vt_recover.tcl): a cell takes the next slower flavour
# when its pins keep floor plus step of setup slack (and of hold slack at a register's data pins),
# and goes back when the rounds' swaps leave it below the floor. The floors are 5 ps above the
# ECO's repair margins.
set vt_recover_setup_ps   15
set vt_recover_hold_ps    15
set vt_recover_step_ps    10
set vt_recover_rounds     2
# Register flavour in the routed ECO (flow/vt_recover.tcl): the scan flops at both ends of a path
# below the setup target take the next faster flavour, and the one that launches a path below the
# hold target the next slower. A register made slower keeps the ECO's setup margin. One made faster
# keeps 7 ps of hold, 2 ps above the +5 ps that the routed database must keep at FF, since the
# sign-off's hold at FF was up to 2 ps below the flow's in run 12; the ECO's 10 ps would leave out
# every register that launches a scan path, whose hold repair stopped at 10 ps.
set vt_register_setup_ps  12
set vt_register_hold_ps   10
set vt_register_hold_floor_ps 7
set vt_register_rounds    2
# Clock trim in the routed ECO (flow/vt_recover.tcl): while the core_clk skew at the slowest corner
# exceeds the target, the clock buffers that drive its earliest and latest sinks take a slower or a
# faster flavour. The target keeps 5 ps of the plan's 60 ps in hand; run 21 ended at 60.1 ps.
set clock_trim_clock      core_clk
set clock_trim_skew_ps    55
set clock_trim_rounds     2
# Clock slew guard in the routed ECO (flow/vt_recover.tcl): the specification's clock slew limit
# is 60 ps at the typical corner, and run 23's sign-off read 60.163 ps at a capture-gate sink whose
# buffer the clock trim had left as it was. The guard keeps 2 ps of that limit in hand.
set clock_slew_corner     TT
set clock_slew_guard_ps   58
set eco_route_iterations  8
set eco_route_retries     3
