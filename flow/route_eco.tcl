# ------------------------------------------------------------------
# route_eco.tcl : timing and slew repair after detailed routing
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/route.odb
set corners $eco_corners
set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set mode  func
set lines {}
set steps {}

# Run time and peak memory of each step, for the report
set step_start [clock seconds]
proc step_done {name} {
    set peak 0
    set status [open /proc/self/status]
    while {[gets $status line] >= 0} {
        if {[regexp {^VmHWM:\s+(\d+)} $line -> kilobytes]} { set peak [expr {$kilobytes / 1048576.0}] }
    }
    close $status
    set now [clock seconds]
    lappend ::steps [format "%-20s %6d %8.1f" $name [expr {$now - $::step_start}] $peak]
    set ::step_start $now
}

# ------------------------------------------------------------------
# Timing table
# ------------------------------------------------------------------

# One table row for every corner of the mode in force, times in ps
proc report_mode {phase} {
    foreach corner $::corners {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner
        set slew [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
        lappend ::lines [format "%-7s %-6s %-6s %9.1f %9.1f %8.1f %9.1f %6d" $phase $::mode $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] $slew]
    }
}

# One extraction serves every corner, because the kit's rules have a single process corner.
proc extract {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    foreach corner $::corners { read_spef -corner $corner $spef }
}

# The extraction before the repair ran in a session of its own (flow/route_extract.tcl), since a
# session that extracts drops the route patches from the database it then writes or reroutes.
foreach corner $corners { read_spef -corner $corner $out/route_eco_before.spef }
step_done read_spef

# ------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------

source flow/hold_margins.tcl
report_mode before
set macro_hold_before [macro_hold_slack]
step_done report_before

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The three threshold flavours of a cell share one layout, so a swap between them is no change
# to its wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}
}

# Footprint, location, orientation and the net on every pin of each cell
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set states [$inst getName] \
            [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

set old_states [cell_states]
set old_masters {}
foreach inst [$block getInsts] { dict set old_masters [$inst getName] [[$inst getMaster] getName] }

# Without new wires only threshold swaps are allowed, since the three flavours of a cell share
# one layout. In run 13 the incremental detailed route of 894 new cells reported 1.96 million
# violations at 60% of its first pass and was stopped. That session had run the extractor, which
# drops the route patches, and the missing patches may be what the router met; this is not yet
# tested. The session now reads the SPEF of flow/route_extract.tcl instead.
if {!$eco_reroute} {
    # The global router must be in incremental mode, or a swap crashes in its callback. The mode
    # is not ended, since its end reroutes the swapped cells' nets and drops their wires (59 open
    # nets in run 13).
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_gate_cloning -skip_buffering -skip_pin_swap \
        -repair_tns 100 -setup_margin $eco_setup_margin_ps
    step_done repair_setup

    # A size change needs new wires, yet repair_timing sized one cell up in run 17 with only
    # threshold swaps in its sequence. Any cell whose footprint changed goes back to its master.
    source flow/vt_recover.tcl
    vt_timer_cells
    set sized_back 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_masters $name]} continue
        set old [dict get $old_masters $name]
        if {[footprint [$inst getMaster]] ne [footprint [[ord::get_db] findMaster $old]]} {
            vt_swap $name $old
            incr sized_back
        }
    }
    puts "route_eco: $sized_back resized cells back to their masters"
    set vt_spef $out/route_eco_before.spef
    step_done size_back

    # Clock trim (doc/flow.rst, section 8): the clock buffers that drive the earliest and the latest
    # sinks of core_clk take a slower or a faster flavour while its skew exceeds the target.
    proc skew_of {latency} {
        set values [lsort -real [dict values $latency]]
        return [list [lindex $values 0] [lindex $values end]]
    }
    vt_timer_cells
    set trim_before [skew_of [vt_clock_latency $clock_trim_clock]]
    set trimmed [vt_clock_trim $clock_trim_clock $clock_trim_skew_ps $clock_trim_rounds $eco_setup_margin_ps \
        $vt_register_hold_floor_ps]
    set trim_after [skew_of [vt_clock_latency $clock_trim_clock]]
    set trim_file [open $out/route_eco_clock_trim.rpt w]
    puts $trim_file "# flow/vt_recover.tcl: clock trim in the routed ECO, $clock_trim_clock skew target\
        $clock_trim_skew_ps ps at the slowest corner, floors setup $eco_setup_margin_ps ps, hold\
        $vt_register_hold_floor_ps ps"
    foreach {phase range} [list before $trim_before after $trim_after] {
        lassign $range low high
        puts $trim_file [format "%-7s min %6.1f ps  max %6.1f ps  skew %5.1f ps" $phase $low $high [expr {$high - $low}]]
    }
    dict for {name old} $trimmed {
        puts $trim_file [format "%-60s %-24s -> %s" $name $old [[[$block findInst $name] getMaster] getName]]
    }
    puts $trim_file [format "total %d" [dict size $trimmed]]
    close $trim_file
    step_done clock_trim

    # Register flavour (doc/flow.rst, section 8): the scan flops at the ends of the paths that
    # the repair left below the setup target take a faster flavour, and those that launch paths
    # below the hold target a slower one.
    set registers [vt_registers $vt_register_setup_ps $vt_register_hold_ps $eco_setup_margin_ps \
        $vt_register_hold_floor_ps $vt_register_rounds]
    set register_file [open $out/route_eco_vt_registers.rpt w]
    puts $register_file "# flow/vt_recover.tcl: register flavour in the routed ECO, targets setup\
        $vt_register_setup_ps ps, hold $vt_register_hold_ps ps, floors setup $eco_setup_margin_ps ps,\
        hold $vt_register_hold_floor_ps ps"
    dict for {name old} $registers {
        puts $register_file [format "%-60s %-24s -> %s" $name $old [[[$block findInst $name] getMaster] getName]]
    }
    puts $register_file [format "total %d" [dict size $registers]]
    close $register_file
    step_done register_flavour

    # Threshold recovery (doc/flow.rst, section 11.3): cells with setup slack to spare take the next
    # slower flavour, which draws less power, and the cells that lose too much go back.
    set recovered [vt_recover $vt_recover_setup_ps $vt_recover_hold_ps $vt_recover_step_ps $vt_recover_rounds]
    set recover_count {}
    dict for {name old} $recovered {
        dict incr recover_count "$old -> [[[$block findInst $name] getMaster] getName]"
    }
    set recover_file [open $out/route_eco_vt_recover.rpt w]
    puts $recover_file "# flow/vt_recover.tcl: threshold recovery in the routed ECO, floors setup\
        $vt_recover_setup_ps ps, hold $vt_recover_hold_ps ps, step $vt_recover_step_ps ps"
    set by_flavour {}
    dict for {change count} $recover_count {
        regexp {_ASAP7_75t_(\w+) -> .*_ASAP7_75t_(\w+)$} $change -> from to
        dict incr by_flavour "$from -> $to" $count
    }
    dict for {change count} $by_flavour { puts $recover_file [format "%-10s %6d" $change $count] }
    puts $recover_file [format "%-10s %6d" total [dict size $recovered]]
    close $recover_file
    step_done recover_thresholds

    # Slew repair (doc/flow.rst, section 8): drivers of pins above their slew limit, made slower
    # by the register or recovery steps, take a faster flavour again.
    lassign [vt_slew_repair $vt_register_hold_floor_ps] slew_fixed slew_left
    set fixed_file [open $out/route_eco_slew_repair.rpt w]
    puts $fixed_file "# flow/vt_recover.tcl: slew repair by flavour in the routed ECO, hold floor\
        $vt_register_hold_floor_ps ps"
    dict for {name old} $slew_fixed {
        puts $fixed_file [format "%-60s %-24s -> %s" $name $old [[[$block findInst $name] getMaster] getName]]
    }
    foreach name $slew_left { puts $fixed_file "left $name" }
    puts $fixed_file [format "total %d, drivers still over %d" [dict size $slew_fixed] [llength $slew_left]]
    close $fixed_file
    step_done slew_repair

    # Clock slew guard (doc/flow.rst, section 8): the buffers that drive clock sinks above the guard
    # at the typical corner take a faster flavour, after every other swap has been made.
    lassign [vt_clock_slew $clock_slew_corner $clock_slew_guard_ps $eco_setup_margin_ps \
        $vt_register_hold_floor_ps] slew_swaps slew_over
    set slew_file [open $out/route_eco_clock_slew.rpt w]
    puts $slew_file "# flow/vt_recover.tcl: clock slew guard in the routed ECO, $clock_slew_guard_ps ps at\
        $clock_slew_corner, floors setup $eco_setup_margin_ps ps, hold $vt_register_hold_floor_ps ps"
    dict for {name change} $slew_swaps {
        puts $slew_file [format "%-60s %-24s -> %s" $name {*}$change]
    }
    dict for {name slew} $slew_over {
        puts $slew_file [format "over %-55s %6.1f ps" $name $slew]
    }
    set slews [lmap pin [vt_clock_sinks] { vt_pin_slew $pin $clock_slew_corner }]
    puts $slew_file [format "total %d, sinks over the guard %d, worst clock sink slew %.1f ps" [dict size $slew_swaps] \
        [dict size $slew_over] [tcl::mathfunc::max {*}$slews]]
    close $slew_file
    step_done clock_slew

    set added 0
    set removed 0
    set rerouted 0
    dict for {name state} [cell_states] {
        if {![dict exists $old_states $name]} { error "route_eco: $name is new, and no new wires are made" }
        if {[dict get $old_states $name] ne $state} { error "route_eco: $name changed more than its flavour" }
    }

    # The swaps are written as a list and applied to the routed database in a session of its own
    # (flow/route_eco_apply.tcl). A database written after extraction here had lost every patch
    # of the detailed routes (207,952 RECT shapes in run 12's DEF, none in run 13's), which broke
    # V1 enclosure on M2 in the deck.
    set swaps [open $out/route_eco_swaps.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_masters $name] && [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            puts $swaps "$name [[$inst getMaster] getName]"
        }
    }
    close $swaps
} else {
    # Nets that the repair leaves alone keep their extracted parasitics, and the ones it changes are
    # estimated by placement. Estimates from the global routes stop repair_design on this database
    # (RSZ-0074), because the guides of the last stage's nets no longer match their pins.
    global_route -start_incremental
    est::set_parasitics_src placement

    # repair_design leaves a net under case analysis alone, and the scan_en loads were most of the
    # slew misses of run 12, so scan_en is freed for it.
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    step_done repair_design

    repair_timing -setup -skip_gate_cloning -repair_tns 100 -setup_margin $eco_setup_margin_ps
    step_done repair_setup

    # scan_en is freed for hold repair, as in the tree stage, so that the scan paths are repaired
    # too. The shift SDC cannot replace the functional one in a session, because OpenSTA can neither
    # unset nor replace a port delay with a reference pin, so shift is timed in sessions of its own.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin_ps
    set_case_analysis 0 [get_ports scan_en]
    step_done repair_hold

    # ------------------------------------------------------------------
    # Legalization
    # ------------------------------------------------------------------

    # Cells that kept their name and footprint are locked, so only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_states $name]} continue
        if {[lindex [dict get $old_states $name] 0] eq [footprint [$inst getMaster]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    step_done legalization

    # ------------------------------------------------------------------
    # Changed nets
    # ------------------------------------------------------------------

    # A net is routed again when one of its cells is new, resized, moved or removed, or when one of
    # its pins was connected anew. Its old wire is destroyed, so the router cannot keep a stale one.
    # A cell that only had a pin reconnected keeps the wires of its other pins, its clock among them.
    set new_states [cell_states]
    set touched {}
    set added 0
    dict for {name state} $new_states {
        if {![dict exists $old_states $name]} {
            incr added
            foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
            continue
        }
        set old_state [dict get $old_states $name]
        if {$old_state eq $state} continue
        if {[lrange $old_state 0 2] ne [lrange $state 0 2]} {
            foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
            continue
        }
        foreach old_net [lindex $old_state 3] new_net [lindex $state 3] {
            if {$old_net ne $new_net} { dict set touched $old_net 1; dict set touched $new_net 1 }
        }
    }
    set removed 0
    dict for {name state} $old_states {
        if {[dict exists $new_states $name]} continue
        incr removed
        foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
    }

    proc destroy_wire {net} {
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { return 0 }
        odb::dbWire_destroy [$net getWire]
        return 1
    }

    set rerouted 0
    foreach net_name [dict keys $touched] {
        if {$net_name eq "-"} continue
        incr rerouted [destroy_wire [$block findNet $net_name]]
    }
    puts "route_eco: $added cells added, $removed removed, $rerouted wires destroyed"

    global_route -end_incremental -congestion_report_file $out/route_eco_congestion.rpt
    step_done global_route

    # ------------------------------------------------------------------
    # Detailed routing
    # ------------------------------------------------------------------

    # On a routed block the router can stop with DRT-1231 on a pin whose net was not changed. The
    # message names the pin only in the log, so the log is read, the pin's net loses its wire too,
    # and the router starts again.
    set log_file $out/route_eco.log
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $out/route_eco_drc.rpt -output_maze $out/route_eco_maze.log \
                -droute_end_iter $eco_route_iterations -verbose 1} message]} break
        if {$message ne "DRT-1231" || $attempt > $eco_route_retries} {
            write_db $out/route_eco_failed.odb
            error $message
        }
        if {![file exists $log_file]} { error "route_eco: DRT-1231, and no $log_file to name the pin" }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log_file]]
        set cleared 0
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL"} { incr cleared [destroy_wire [$iterm getNet]] }
        }
        if {!$cleared} { error "route_eco: DRT-1231 with no wire left to clear" }
        puts "route_eco: attempt $attempt stopped at DRT-1231, $cleared more wires destroyed"
    }
    step_done detailed_route
}

# Every signal net with two or more pins must still have its wire. Only the rerouted database is
# written here, so only it is checked.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted && $eco_reroute} { error "route_eco: $unrouted nets have no wire" }

check_antennas -report_file $out/route_eco_antennas.rpt
if {$eco_reroute} { write_db $out/route_eco.odb }
step_done antennas_and_write

# ------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------

# The database is written, so this session may extract now.
define_process_corner -ext_model_index 0 X
extract $out/route_eco.spef
report_mode after
set macro_hold_after [macro_hold_slack]
step_done report_after

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# With no new wires the markers are those of the route stage.
set markers 0
set drc [open [expr {$eco_reroute ? "$out/route_eco_drc.rpt" : "$out/route_drc.rpt"}]]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc

# The shift rows are added by flow/mode_timing.tcl in sessions of their own.
set report [open $out/route_eco.rpt w]
puts $report [format "cells_added     %d" $added]
puts $report [format "cells_removed   %d" $removed]
puts $report [format "nets_rerouted   %d" $rerouted]
puts $report [format "drc_markers     %d" $markers]
puts $report ""
puts $report [format "%-20s %6s %8s" step seconds peak_gb]
foreach line $steps { puts $report $line }
puts $report ""
puts $report [format "%-7s %-6s %-6s %9s %9s %8s %9s %6s" phase mode corner setup_wns setup_tns \
    hold_wns hold_tns slew]
foreach line $lines { puts $report $line }
close $report

# Hold at the memory data pins, worst over the corners, apart from the rest
set report [open $out/route_eco_macro_hold.rpt w]
puts $report [format "%-7s %-6s %8s" phase mode hold_ps]
puts $report [format "%-7s %-6s %8.1f" before $mode $macro_hold_before]
puts $report [format "%-7s %-6s %8.1f" after $mode $macro_hold_after]
close $report
