# ------------------------------------------------------------------
# mode_timing.tcl : extracted timing of one mode, all corners
# ------------------------------------------------------------------

# A session holds one mode, since a port delay with a reference pin cannot be unset. The mode
# and the phase (before or after the routed ECO), and so the database and SPEF, come from the
# environment, and the rows join the routed ECO's report. Note that in shift the registers
# behind the two clock gates are untimed here, because OpenSTA passes no edge through an ICG
# whose SE is held at 1.
source flow/settings.tcl
set out   $::env(BUILD_DIR)
set mode  $::env(TIMING_MODE)
set phase $::env(TIMING_PHASE)
set database [dict get {before route.odb after route_eco.odb} $phase]
set spef     [dict get {before route_eco_before.spef after route_eco.spef} $phase]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$eco_corners
foreach corner $eco_corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $out/$database
foreach corner $eco_corners { read_spef -corner $corner $out/$spef }

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

set report [open $out/route_eco.rpt a]
foreach corner $eco_corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set slew [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    puts $report [format "%-7s %-6s %-6s %9.1f %9.1f %8.1f %9.1f %6d" $phase $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] $slew]
}
close $report

source flow/hold_margins.tcl
set report [open $out/route_eco_macro_hold.rpt a]
puts $report [format "%-7s %-6s %8.1f" $phase $mode [macro_hold_slack]]
close $report

report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -corner FF -format end > $out/route_eco_${mode}_${phase}_hold.rpt
