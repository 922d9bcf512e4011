# ------------------------------------------------------------------
# global_route.tcl : global routing and repair on routed parasitics
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/cts.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $grt_adjustment
pin_access
global_route -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $out/grt_congestion.rpt -verbose

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The slew repair is routed in an incremental session of its own. With both repairs in one
# session, the router stopped at the start of the setup repair of run 24 with GRT-0229, an edge
# usage of 65535 (an underflow), after repair_design had buffered two nets.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold is repaired with scan_en free, as in the tree stage.
global_route -start_incremental
repair_timing -setup -skip_gate_cloning -repair_tns 100 -setup_margin $setup_margin_ps
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_repair.rpt
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -corner SS > $out/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -corner FF > $out/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/grt_drv.rpt

set report [open $out/grt.rpt w]
puts $report [format "wns_ps          %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps          %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_ps         %.1f" [sta::worst_slack -min]]
close $report
report_design_area

write_guides $out/route.guide
write_db $out/grt.odb
