# ------------------------------------------------------------------
# route.tcl : detailed routing
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/eco.odb
set ::clock_tree_built 1
source flow/load.tcl

set macro_track_phase 6

# ------------------------------------------------------------------
# Macro pin access
# ------------------------------------------------------------------

# Every macro pin is a 24 nm M4 stub on the west edge, and in the floorplan each lies between two
# M4 tracks (779 pins "not on routing grid"). The first detailed route could not reach three pins
# of the tap store (DRT-0255), and the second lost the connection of some macro net after its first
# iteration (DRT-0206). Each macro is therefore moved by less than one pitch, north for a macro on
# the south edge and south for one on the north edge, until its pins lie on M4 tracks, and east
# until its west edge lies 6 nm past an M5 track, as the macro that routed first did. The supply
# pins are M4 stripes 96 nm tall, so the grid's vias stay on them.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set core   [$block getCoreArea]
proc track_grid {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set points [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $points 0] [expr {[lindex $points 1] - [lindex $points 0]}]]
}
lassign [track_grid M5 x] x_origin x_pitch
lassign [track_grid M4 y] y_origin y_pitch
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y

    # A signal pin's centre, and the move that puts it on the next track in the free direction
    set pin_y {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        break
    }
    set up [expr {($y_origin - $pin_y) % $y_pitch}]
    set y_shift [expr {$y - [$core yMin] < [$core yMax] - [[$inst getBBox] yMax] ? $up : $up - $y_pitch}]
    if {$up == 0} { set y_shift 0 }
    set x_shift [expr {($macro_track_phase - ($x - $x_origin)) % $x_pitch}]
    if {$x_shift == 0 && $y_shift == 0} continue

    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $x_shift}] [expr {$y + $y_shift}]
    $inst setPlacementStatus $status
    puts "route: [$inst getName] moved by $x_shift nm east and $y_shift nm north"
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# The guides come with the database's global routes. In run 12 the markers fell from 36,475 to 45
# in six iterations and then stayed near 41, while each further pass over the die took 5 minutes,
# so the router stops after six and the markers left are reported.
set route_iterations 6
# A router that stops still leaves its wires, which are kept for the search of the cause.
if {[catch {detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
        -droute_end_iter $route_iterations -verbose 1} message]} {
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
