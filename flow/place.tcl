# ------------------------------------------------------------------
# place.tcl : repair, detailed placement and placed timing
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/stitch.odb
source flow/load.tcl

# ------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------

# Synthesis ties every constant to one cell, so each tie gets its own cell beside its load.
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]

# scan_en and test_mode are constant in both modes, so port buffering and repair skip them and
# leave a scan_en net with one load per flop. They are freed for the repair and held again after.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer
}
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair
# A few arithmetic stages miss only because a weak scan flop drives a long wire. Sizing and buffering
# them here keeps placed timing honest; everything else waits for the repair after the clock tree.
# Gate cloning stays off in every repair, because in run 12 it cloned the capture clock gate, and the
# clone drove 32 flops with no tree below it.
repair_timing -setup -skip_gate_cloning -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Timing and drive
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/place_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt

# Vectorless estimate for the grid, with the timer's default input activity
report_power > $out/place_power.rpt

# Failing endpoints by the top-level instances of their start and end
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set units {}
foreach path $failing {
    set key {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        regsub {[.\[/].*} [get_full_name $pin] {} unit
        lappend key $unit
    }
    set slack [get_property $path slack]
    if {[dict exists $units $key]} {
        lassign [dict get $units $key] count worst
        dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set units $key [list 1 $slack]
    }
}
set report [open $out/place_units.rpt w]
puts $report [format "%-16s %-16s %9s %10s" start end endpoints worst_ps]
foreach {key value} [lsort -stride 2 -index {1 0} -integer -decreasing $units] {
    puts $report [format "%-16s %-16s %9d %10.1f" {*}$key {*}$value]
}
close $report

# Threshold flavours
set block [ord::get_db_block]
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        dict incr counts $tag
        incr cells
    }
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]

set report [open $out/place.rpt w]
puts $report [format "wns_ps          %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps          %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_ps         %.1f" [sta::worst_slack -min]]
puts $report [format "cells           %d" $cells]
dict for {tag count} $counts { puts $report [format "cells_%-9s %d" $tag $count] }
puts $report [format "slvt_pct        %.1f" $slvt_pct]
close $report
report_design_area
report_wns
report_tns

if {$slvt_pct > $slvt_limit_pct} {
    puts "Warning: SLVT share [format %.1f $slvt_pct]% is above $slvt_limit_pct%"
}

write_db $out/place.odb

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# The grid hides the cells at this scale. Its wires and pins are dropped from this session
# only, after the database has been written.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -resolution 0.25 $out/place.png
