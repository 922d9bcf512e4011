# ------------------------------------------------------------------
# useful_skew.tcl : later clocks at leaves that capture setup misses
# ------------------------------------------------------------------

# Sourced by cts.tcl after branch balancing and before repair, with the placement estimate and
# propagated clocks at SS loaded.
#
# The worst setup paths of runs 17 and 19 run between taps: run 17's global route read
# u_lms.accumulator[11][11]/D at -26.9 ps, launched on tap 5 and captured on tap 7 after a
# chain of 25 SLVT cells that repair could not shorten. Below the trunk, no part of such a path's
# two clock branches is common, so the 5% derate each way takes about 28 ps of its period.
#
# A leaf whose registers capture a setup miss, and whose registers launch paths with slack to
# spare, takes a delay cell ahead of its leaf buffer: its capture paths gain the cell's delay,
# and its launch paths lose it. A leaf is delayed when
#   - its worst capture slack is below skew_capture_ps,
#   - its worst launch slack is at least its capture slack plus twice skew_step_ps, so that the
#     worse of the two improves,
#   - its latest register clock stays at or below the latest register clock of the core's taps
#     before the step, so that insertion and skew do not grow.
# The capture paths' hold loses the same delay, and the hold repair of this stage follows.
# Each round adds at most one cell a leaf.

# Worst setup slack at a set of pins, in ps; a large figure where no path is timed
proc worst_pin_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Registers on a leaf net: their capture pins (D) and launch pins (Q, QN)
proc leaf_register_pins {net} {
    set capture {}
    set launch  {}
    set clocks  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isClocked]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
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
    return [list $capture $launch $clocks]
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
    return $latest
}

set skew_report [open $out/cts_useful_skew.rpt w]
puts $skew_report "# flow/useful_skew.tcl: leaves delayed by $delay_cell ahead of their leaf buffer"
puts $skew_report [format "# capture below %.1f ps, launch at least capture plus %.1f ps" \
    $skew_capture_ps [expr {2 * $skew_step_ps}]]

# Leaf nets of the core's taps and gated trees
set skew_leaves {}
foreach root_net [concat $tap_nets $gated_nets] {
    foreach leaf [leaf_nets $root_net] {
        if {[string match clknet_leaf_* [$leaf getName]]} { lappend skew_leaves $leaf }
    }
}
set skew_latest 0.0
foreach leaf $skew_leaves {
    set skew_latest [expr {max($skew_latest, [latest_arrival [lindex [leaf_register_pins $leaf] 2]])}]
}
puts $skew_report [format "# %d leaves, latest register clock %.1f ps, wns before %.1f ps" \
    [llength $skew_leaves] $skew_latest [sta::worst_slack -max]]

set skew_delayed 0
for {set round 0} {$round < $skew_rounds} {incr round} {
    set added 0
    foreach leaf $skew_leaves {
        lassign [leaf_register_pins $leaf] capture launch clocks
        if {![llength $capture]} continue
        set capture_slack [worst_pin_slack $capture]
        if {$capture_slack >= $skew_capture_ps} continue
        set launch_slack [worst_pin_slack $launch]
        set latest [latest_arrival $clocks]
        if {$launch_slack < $capture_slack + 2 * $skew_step_ps} continue
        if {$latest + $skew_step_ps > $skew_latest} continue
        set driver [[$leaf getFirstOutput] getInst]
        lassign [location_um $driver] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/A] \
            -location [list $x $y] -buffer_name clock_delay_skew_[incr skew_delayed]
        puts $skew_report [format "round %d  %-32s capture %7.1f  launch %7.1f  latest clock %6.1f ps" \
            $round [$leaf getName] $capture_slack $launch_slack $latest]
        incr added
    }
    puts $skew_report "round $round: $added leaves delayed"
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
puts $skew_report [format "wns after %.1f ps" [sta::worst_slack -max]]
close $skew_report
