# ------------------------------------------------------------------
# vt_recover.tcl : threshold recovery on the routed database
# ------------------------------------------------------------------

# Sourced by flow/route_eco.tcl after its setup repair, in the functional mode, with the
# extracted parasitics of every ECO corner loaded. A cell whose paths all keep enough setup
# slack takes the next slower flavour of the same layout: SLVT to LVT, then LVT to RVT. The
# slower flavour leaks less and draws less internal energy per edge (about a third less from an
# SLVT to an LVT buffer, and about 5% less from an LVT to an RVT scan flop, at SS). The swaps are
# made in rounds of one flavour step; after each, every cell swapped in the round whose pins lost
# their slack goes back, until no pin of a swapped cell is below the floor. Clock cells, clock
# gates, macros and cells on unconstrained paths keep their flavour.

# Next slower flavour of a master, or nothing
proc vt_slower {name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]}  { return ${base}_ASAP7_75t_R }
    return {}
}

# Worst setup slack over the signal pins of a cell, and worst hold slack at the data pins of a
# register, in ps. An unconstrained pin gives INF, and a cell with one is left alone. The clock
# pin of a register is not read.
proc vt_cell_slacks {cell} {
    set setup INF
    set hold  INF
    set sequential [[[ord::get_db] findMaster [get_property $cell ref_name]] isSequential]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} { return [list INF INF] }
        if {$setup eq "INF" || $slack < $setup} { set setup $slack }
        if {$sequential && [get_property $pin direction] eq "input"} {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && ($hold eq "INF" || $slack < $hold)} { set hold $slack }
        }
    }
    return [list $setup $hold]
}

# The timer's cell of each database instance. The timer names a cell without the escapes of
# the database name (acquire_timeout[10] for acquire_timeout\[10\]), and its patterns would
# read the brackets, so the cells are looked up by their full names.
proc vt_timer_cells {} {
    set cells {}
    foreach cell [get_cells *] { dict set cells [get_full_name $cell] $cell }
    set ::vt_cells {}
    set ::vt_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {![dict exists $cells $plain]} { error "vt_recover: [$inst getName] is not found by the timer" }
        dict set ::vt_cells [$inst getName] [dict get $cells $plain]
        dict set ::vt_names $plain [$inst getName]
    }
}

# Worst setup and hold slack at the output pins that drive the cell's inputs. A slower flavour
# can have a smaller input capacitance, which makes its driver faster on every other path: in a
# trial on run 17's placement, such loads took 4.8 ps of hold from a path with no swapped cell.
proc vt_driver_slacks {cell} {
    set setup INF
    set hold  INF
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set slack [get_property $driver slack_max]
                if {[string is double -strict $slack] && ($setup eq "INF" || $slack < $setup)} { set setup $slack }
                set slack [get_property $driver slack_min]
                if {[string is double -strict $slack] && ($hold eq "INF" || $slack < $hold)} { set hold $slack }
            }
        }
    }
    return [list $setup $hold]
}

# Endpoints whose slack of one kind (max or min) lies below the floor, with that slack in ps
proc vt_endpoints {kind floor} {
    set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
    # The paths are read in full before any slack, since a slack query may time the design
    # again and free the paths.
    set paths {}
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $floor] {
        lappend paths [[$path_end path] pins]
    }
    set ends {}
    foreach pins $paths {
        set end [lindex $pins 0]
        dict set ends [get_full_name $end] [list [get_property $end $property] $pins]
    }
    return $ends
}

# A slack falls below its limit when it is under the floor and under its value before the round
proc vt_below {after before floor} {
    if {$after eq "INF"} { return 0 }
    if {$before eq "INF"} { return [expr {$after < $floor}] }
    return [expr {$after < $floor && $after < $before - 0.05}]
}

# Cells that may take a slower flavour: standard cells whose outputs drive no clock net
proc vt_candidates {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match ICG* [$master getName]]} continue
        if {[vt_slower [$master getName]] eq ""} continue
        set clock 0
        set output 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set output 1
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$output && !$clock} { lappend names [$inst getName] }
    }
    return $names
}

# A swap makes the timer estimate the parasitics of the cell's nets again, from placement or the
# global routes, which put a wire of 13.5 fF at 5.5 fF in a trial on run 17's placement and so
# moved the slack of paths that no swap touched. Pins keep their names in a swap, so the
# extracted parasitics still hold: they are read again (vt_spef), or, on a database without
# them, the whole design is estimated again.
proc vt_parasitics {} {
    if {[info exists ::vt_spef]} {
        foreach corner $::corners { read_spef -corner $corner $::vt_spef }
    } else {
        estimate_parasitics -placement
    }
}

proc vt_swap {name master} {
    replace_cell [dict get $::vt_cells $name] $master
}

# One round: every candidate with slack above floor plus step takes the slower flavour, and
# the cells whose pins then fall below the floor go back. Returns the number kept.
proc vt_round {setup_floor hold_floor step_ps} {
    set block [ord::get_db_block]
    # Every slack is read before the first swap, since a swap makes the next read time the
    # design again.
    set eligible {}
    set before {}
    set setup_ends [vt_endpoints max $setup_floor]
    set hold_ends  [vt_endpoints min $hold_floor]
    foreach name [vt_candidates] {
        set cell [dict get $::vt_cells $name]
        lassign [vt_cell_slacks $cell] setup hold
        if {$setup eq "INF" || $setup < $setup_floor + $step_ps} continue
        if {$hold ne "INF" && $hold < $hold_floor + $step_ps} continue
        lappend eligible $name
        dict set before $name [vt_driver_slacks $cell]
    }
    set swapped {}
    foreach name $eligible {
        set old [[[$block findInst $name] getMaster] getName]
        set new [vt_slower $old]
        if {[[ord::get_db] findMaster $new] eq "NULL"} continue
        vt_swap $name $new
        dict set swapped $name $old
    }
    vt_parasitics
    set tried [dict size $swapped]
    for {set pass 1} {$pass <= 20} {incr pass} {
        set back {}
        dict for {name old} $swapped {
            set cell [dict get $::vt_cells $name]
            lassign [vt_cell_slacks $cell] setup hold
            lassign [vt_driver_slacks $cell] driver_setup driver_hold
            lassign [dict get $before $name] before_setup before_hold
            if {($setup ne "INF" && $setup < $setup_floor) || ($hold ne "INF" && $hold < $hold_floor) ||
                [vt_below $driver_setup $before_setup $setup_floor] ||
                [vt_below $driver_hold $before_hold $hold_floor]} {
                lappend back $name
            }
        }
        if {![llength $back]} break
        # The cells are read before any goes back, for the same reason.
        foreach name $back {
            vt_swap $name [dict get $swapped $name]
            dict unset swapped $name
        }
        vt_parasitics
        puts "vt_recover: pass $pass, [llength $back] cells back"
    }
    if {$pass > 20} { error "vt_recover: swapped cells still below the floor after 20 passes" }

    # Endpoints below a floor that lost slack in the round: every swapped cell on their worst
    # path, or loading a net of it, goes back, since a path can be slowed by the changed load of
    # a swapped cell beside it.
    for {set pass 1} {$pass <= 10} {incr pass} {
        set back {}
        foreach {kind floor ends_before} [list max $setup_floor $setup_ends min $hold_floor $hold_ends] {
            dict for {end state} [vt_endpoints $kind $floor] {
                lassign $state slack pins
                if {[dict exists $ends_before $end] && $slack >= [lindex [dict get $ends_before $end] 0] - 0.05} continue
                foreach pin $pins {
                    foreach net [get_nets -quiet -of_objects $pin] {
                        foreach load [get_pins -quiet -of_objects $net] {
                            set plain [get_full_name [get_cells -of_objects $load]]
                            if {![dict exists $::vt_names $plain]} continue
                            set name [dict get $::vt_names $plain]
                            if {[dict exists $swapped $name]} { dict set back $name 1 }
                        }
                    }
                }
            }
        }
        if {![dict size $back]} break
        foreach name [dict keys $back] {
            vt_swap $name [dict get $swapped $name]
            dict unset swapped $name
        }
        vt_parasitics
        puts "vt_recover: path pass $pass, [dict size $back] cells back"
    }
    puts "vt_recover: $tried cells tried, [dict size $swapped] kept"
    return $swapped
}

# Every step of flavour, with the worst slack of the mode checked at the end: a round that
# leaves the design's worst setup or hold slack below both its start and the floor goes back
# as a whole, since its loads may have slowed a path that passes no swapped cell.
proc vt_recover {setup_floor hold_floor step_ps rounds} {
    vt_timer_cells
    set kept {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set setup_before [sta::worst_slack -max]
        set hold_before  [sta::worst_slack -min]
        set swapped [vt_round $setup_floor $hold_floor $step_ps]
        set setup_after [sta::worst_slack -max]
        set hold_after  [sta::worst_slack -min]
        if {[vt_below $setup_after $setup_before $setup_floor] || [vt_below $hold_after $hold_before $hold_floor]} {
            dict for {name old} $swapped { vt_swap $name $old }
            vt_parasitics
            puts [format "vt_recover: round %d undone, worst setup %.1f ps and hold %.1f ps" \
                $round $setup_after $hold_after]
            continue
        }
        puts [format "vt_recover: round %d kept %d swaps, worst setup %.1f ps, hold %.1f ps" \
            $round [dict size $swapped] $setup_after $hold_after]
        dict for {name old} $swapped {
            if {![dict exists $kept $name]} { dict set kept $name $old }
        }
    }
    return $kept
}
