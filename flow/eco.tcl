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
