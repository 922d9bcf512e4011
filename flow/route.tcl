# ------------------------------------------------------------------
# route.tcl : detailed routing
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/eco.odb
set ::clock_tree_built 1
source flow/load.tcl

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# The guides come with the database's global routes. In run 12 the markers fell from 36,475 to 45
# in six iterations and then stayed near 41, while each further pass over the die took 5 minutes.
# In run 14 the router was stopped by that limit of six at 78, 7, 5 and 5 markers, with all five
# left at the M3 landings of supply via stacks, so it now has up to sixteen; it ends on its own
# once no marker is left.
set route_iterations 16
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
