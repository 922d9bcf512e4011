# ------------------------------------------------------------------
# eco.tcl : cell names and a second repair before routing
# ------------------------------------------------------------------

source flow/settings.tcl

set checkpoint $::env(BUILD_DIR)/grt.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# A written netlist cannot hold a cell and a net of one name, so such a cell gets a suffix. Flops
# are named after their registers and their nets carry the type, so only a new cell can clash.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename [$inst getName]_buffer }
}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

proc masters {} {
    set found {}
    foreach inst [$::block getInsts] { dict set found [$inst getName] [[$inst getMaster] getName] }
    return $found
}

# Cells that kept their name and master are locked while the new and resized ones are legalized.
proc legalize_changed {old} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $old $name] && [dict get $old $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set old_masters [masters]
global_route -start_incremental

# ------------------------------------------------------------------
# Useful skew
# ------------------------------------------------------------------

# The tree stage delays leaves at the placement estimate (flow/useful_skew.tcl). At global route
# a leaf can still capture a miss that no resizing mends: run 27 read u_stokes.sum0[23] at
# -23.7 ps after an adder chain of 20 SLVT cells, launched and captured on two leaves of the
# estimator's gated tree, so the derate took 15 ps beyond the common path. A leaf that captures
# a miss takes one more delay cell here, under the rules of the tree stage, except that any miss
# counts and the latest register clock is the one at global route. The hold repair below covers
# its capture paths.

proc eco_worst_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Leaves of core_clk, with the capture, launch and clock pins of their registers
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] { dict set core_registers [sta::sta_to_db_inst $cell] 1 }
set eco_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set capture {}
    set launch  {}
    set clocks  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isClocked]} continue
        set inst [$iterm getInst]
        if {![dict exists $core_registers $inst]} continue
        lappend clocks [get_pins [$iterm getName]]
        foreach pin_iterm [$inst getITerms] {
            set name [[$pin_iterm getMTerm] getName]
            if {$name eq "D"} {
                lappend capture [get_pins [$pin_iterm getName]]
            } elseif {$name in {Q QN}} {
                lappend launch [get_pins [$pin_iterm getName]]
            }
        }
    }
    if {[llength $capture]} { lappend eco_leaves [list $net $capture $launch $clocks] }
}

proc eco_latest_clock {clocks} {
    set latest 0.0
    foreach pin $clocks { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
    return $latest
}

set eco_latest 0.0
foreach leaf $eco_leaves { set eco_latest [expr {max($eco_latest, [eco_latest_clock [lindex $leaf 3]])}] }

# insert_buffer legalizes the new cell against the detailed placer's grid, which must be built.
detailed_placement

set skew_report [open $out/eco_useful_skew.rpt w]
puts $skew_report [format "# flow/eco.tcl: %d leaves, latest register clock %.1f ps, wns before %.1f ps" \
    [llength $eco_leaves] $eco_latest [sta::worst_slack -max]]
set eco_delayed 0
for {set round 0} {$round < $skew_rounds} {incr round} {
    set added 0
    foreach leaf $eco_leaves {
        lassign $leaf net capture launch clocks
        set capture_slack [eco_worst_slack $capture]
        if {$capture_slack >= 0} continue
        set launch_slack [eco_worst_slack $launch]
        if {$launch_slack < $capture_slack + 2 * $skew_step_ps} continue
        set latest [eco_latest_clock $clocks]
        if {$latest + $skew_step_ps > $eco_latest} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/A] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_delay_eco_[incr eco_delayed]
        puts $skew_report [format "round %d  %-36s capture %7.1f  launch %7.1f  latest clock %6.1f ps" \
            $round [$net getName] $capture_slack $launch_slack $latest]
        incr added
    }
    puts $skew_report "round $round: $added leaves delayed"
    if {!$added} break
    estimate_parasitics -global_routing
}
puts $skew_report [format "wns after %.1f ps" [sta::worst_slack -max]]
close $skew_report

repair_timing -setup -skip_gate_cloning -repair_tns 100 -setup_margin $setup_margin_ps
source flow/hold_margins.tcl
add_hold_margin func [macro_pins clock] $macro_hold_extra_ps
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
add_hold_margin func [macro_pins clock] 0
set_case_analysis 0 [get_ports scan_en]
legalize_changed $old_masters
global_route -end_incremental -congestion_report_file $out/eco_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report [open $out/eco.rpt w]
puts $report [format "wns_ps          %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps          %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_ps         %.1f" [sta::worst_slack -min]]
puts $report [format "macro_hold_ps   %.1f" [macro_hold_slack]]
close $report

write_db $out/eco.odb
