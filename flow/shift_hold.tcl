# ------------------------------------------------------------------
# shift_hold.tcl : hold repair in shift on the tree stage's database
# ------------------------------------------------------------------

# In shift every register takes scan_clk, the lane registers through the shift feed and the lane
# muxes. The paths from a lane register into the core's synchronizers are crossings in func and
# are repaired there by no one, but in shift they are timed on one clock: run 13 missed hold on
# them by 12.8 ps at FF (19 endpoints), since the shift feed is balanced at SS only. The shift SDC
# needs a session of its own, so this one follows the tree stage, loads shift alone, repairs hold
# at SS and FF, and writes the tree stage's database again.

source flow/settings.tcl

set checkpoint $::env(BUILD_DIR)/cts.odb
set corners {SS FF}
set sdc_mode shift
set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

proc hold_row {phase} {
    return [format "%-7s hold SS %7.1f ps  FF %7.1f ps  FF tns %9.1f ps" $phase \
        [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF] \
        [sta::total_negative_slack -min -corner FF]]
}

# The synchronizers' first stages capture from lane registers on another branch of the shift feed,
# and routing took 14 ps (run 14) and 23 ps (run 13) of their hold from the placement estimate,
# more than from any other path. Their capture pins get a larger hold uncertainty in this session
# only, so that repair leaves them that much more margin. A pin uncertainty replaces the clock's.
set sync_pins {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {\.u_sync_[a-z_]+\.stage1(\[[0-9]+\])?$} $name]} {
        set pin [sta::find_pin "$name/CLK"]
        if {$pin eq "NULL" || $pin eq ""} { error "shift_hold: $name has no CLK pin" }
        lappend sync_pins $pin
    }
}
if {[llength $sync_pins] == 0} { error "shift_hold: no synchronizer first stage found" }
source flow/hold_margins.tcl
add_hold_margin shift $sync_pins $sync_hold_extra_ps
add_hold_margin shift [macro_pins clock] $macro_hold_extra_ps
puts "shift_hold: [llength $sync_pins] synchronizer capture pins with $sync_hold_extra_ps ps more hold margin"

set before [hold_row before]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -corner FF -format end > $out/shift_hold_before.rpt

set cells_before [llength [$block getInsts]]
set old_masters {}
foreach inst [$block getInsts] { dict set old_masters [$inst getName] [[$inst getMaster] getName] }

repair_timing -hold -hold_margin $hold_margin_ps

# Only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
estimate_parasitics -placement

set after [hold_row after]
add_hold_margin shift [macro_pins clock] 0
set macro_hold [macro_hold_slack]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -corner FF -format end > $out/shift_hold_after.rpt

set report [open $out/shift_hold.rpt w]
puts $report "# flow/shift_hold.tcl: hold in shift at the placement estimate, margin $hold_margin_ps ps,\n#   $sync_hold_extra_ps ps more at [llength $sync_pins] synchronizer first stages,\n#   $macro_hold_extra_ps ps more at the memory data pins"
puts $report $before
puts $report $after
puts $report [format "cells_added     %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report [format "macro_hold_ps   %.1f" $macro_hold]
close $report

write_db $out/cts.odb
