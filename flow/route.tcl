# ------------------------------------------------------------------
# route.tcl : detailed routing
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/grt.odb
set ::clock_tree_built 1
source flow/load.tcl

set macro_track_phase 6

# ------------------------------------------------------------------
# Macro pin access
# ------------------------------------------------------------------

# The first detailed route stopped with DRT-0255 on three pins of the tap store, whose west edge
# lay 42 nm east of an M5 track, while the history macro with 6 nm routed. Every macro is moved
# east by less than one pitch so that its edge lies 6 nm past a track. Its supply pins are long
# M4 stripes, so the grid's vias stay on them.
set block [ord::get_db_block]
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [lindex $m5_grid 0]
set track_pitch [expr {[lindex $m5_grid 1] - $track_origin}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set shift [expr {($macro_track_phase - ($x - $track_origin)) % $track_pitch}]
    if {$shift == 0} continue
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    puts "route: [$inst getName] moved east by $shift nm"
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# The guides come with the database's global routes.
# A router that stops still leaves its wires, which are kept for the search of the cause.
if {[catch {detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
        -droute_end_iter $drt_end_iteration -verbose 1} message]} {
    write_db $out/route_failed.odb
    error $message
}

check_antennas -report_file $out/route_antennas.rpt
write_db $out/route.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Each marker in the router's report starts with a violation line.
set markers 0
set drc [open $out/route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc
set report [open $out/route.rpt w]
puts $report [format "drc_markers     %d" $markers]
close $report
