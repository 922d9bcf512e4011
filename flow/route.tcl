# ------------------------------------------------------------------
# route.tcl : detailed routing
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/grt.odb
set ::clock_tree_built 1
source flow/load.tcl

# The guides come with the database's global routes.
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
    -droute_end_iter $drt_end_iteration -verbose 1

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
