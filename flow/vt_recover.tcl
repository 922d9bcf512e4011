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

# Next slower or faster flavour of a master, or nothing
proc vt_next {name way} {
    set order [expr {$way eq "slower" ? {SL L R} : {R L SL}}]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} { return {} }
    set next [lindex $order [expr {[lsearch -exact $order $flavour] + 1}]]
    return [expr {$next eq "" ? "" : "${base}_ASAP7_75t_$next"}]
}
proc vt_slower {name} { vt_next $name slower }
proc vt_faster {name} { vt_next $name faster }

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

# The named cells of a dict of swaps (name to old master, or to old and new master) take their old
# masters again and leave the dict, and the parasitics are read again.
proc vt_send_back {swaps_name names} {
    upvar 1 $swaps_name swaps
    foreach name $names {
        vt_swap $name [lindex [dict get $swaps $name] 0]
        dict unset swaps $name
    }
    vt_parasitics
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
        vt_send_back swapped $back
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

# Slew repair by flavour (doc/flow.rst, section 8): a cell that drives a pin above its slew limit
# at any loaded corner takes the next faster flavour, which drives the same wire harder, and goes
# back when its own hold or that of a pin driving it falls below the floor and below its value
# before. Returns the swaps kept, name to old master, and the drivers still over.
proc vt_slew_repair {hold_floor} {
    set block [ord::get_db_block]
    vt_timer_cells
    set swapped {}
    set before {}
    foreach name [vt_slew_drivers] {
        set old [[[$block findInst $name] getMaster] getName]
        set new [vt_faster $old]
        if {$new eq "" || [[ord::get_db] findMaster $new] eq "NULL"} continue
        dict set before $name [vt_register_slacks [dict get $::vt_cells $name]]
        vt_swap $name $new
        dict set swapped $name $old
    }
    vt_parasitics
    set back {}
    dict for {name old} $swapped {
        lassign [dict get $before $name] setup0 hold0 launch0 driver_setup0 driver_hold0
        lassign [vt_register_slacks [dict get $::vt_cells $name]] setup hold launch driver_setup driver_hold
        if {[vt_below $hold $hold0 $hold_floor] || [vt_below $launch $launch0 $hold_floor] ||
            [vt_below $driver_hold $driver_hold0 $hold_floor]} {
            lappend back $name
        }
    }
    if {[llength $back]} { vt_send_back swapped $back }
    return [list $swapped [vt_slew_drivers]]
}

# Database names of the cells that drive a pin above its slew limit at any loaded corner
proc vt_slew_drivers {} {
    set names {}
    foreach corner $::corners {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner
        foreach line [split [sta::redirect_string_end] "\n"] {
            if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {![llength $pin]} { error "vt_slew_drivers: $pin_name is not found by the timer" }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                set name [vt_path_cell $driver]
                if {$name ne ""} { dict set names $name 1 }
            }
        }
    }
    return [dict keys $names]
}

# Slacks of a register in ps: worst setup over its signal pins, worst hold at its data pins and at
# its outputs (the paths that it launches), and worst setup and hold at the pins driving it. Pins
# without a constrained path (a scan enable held by case analysis) are passed over, and a kind
# with none is INF.
proc vt_register_slacks {cell} {
    return [concat [vt_pin_slacks $cell] [vt_driver_slacks $cell]]
}

# Worst setup over the pins of a cell but its clock pins, worst hold at its inputs and worst hold
# at its outputs, in ps; pins without a constrained path are passed over, and a kind with none is
# INF.
proc vt_pin_slacks {cell} {
    set setup INF
    set hold INF
    set launch INF
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($setup eq "INF" || $slack < $setup)} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} continue
        if {[get_property $pin direction] eq "input"} {
            if {$hold eq "INF" || $slack < $hold} { set hold $slack }
        } elseif {$launch eq "INF" || $slack < $launch} {
            set launch $slack
        }
    }
    return [list $setup $hold $launch]
}

# The database name of the register at one end of a path (a pin of its clock or data), or nothing
# for a port or a cell that is not a register. Clock gates are left out.
proc vt_path_register {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} { return {} }
    set plain [get_full_name $cells]
    if {![dict exists $::vt_names $plain]} { return {} }
    set name [dict get $::vt_names $plain]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} { return {} }
    return $name
}

# The database name of the register that launches a path, given its pins from the endpoint back:
# the first register before the endpoint, or nothing for a path from a port or a clock gate. The
# pins of a propagated clock follow the register's clock pin, so the search stops at the first
# register.
proc vt_path_launch {pins} {
    foreach pin [lrange $pins 1 end] {
        if {[catch {get_cells -quiet -of_objects $pin} cells] || ![llength $cells]} { return {} }
        set master [[ord::get_db] findMaster [get_property $cells ref_name]]
        if {$master ne "NULL" && [$master isSequential]} { return [vt_path_register $pin] }
    }
    return {}
}

# Register flavour (doc/flow.rst, section 8). The repair may not swap a scan flop (they are
# left out of its cells, so that it neither maps nor sizes them), so the registers at the two ends
# of a path below the setup target take the next faster flavour, and the registers that launch a
# path below the hold target the next slower one. A swap goes back when the cell's own slack of
# the other kind, or that of a pin driving it, falls below the floor and below its value before,
# and a round goes back as a whole when the mode's worst slack of the other kind does. A register
# moved one way is not moved the other way. Returns the swaps kept, name to old master.
proc vt_registers {setup_target hold_target setup_floor hold_floor rounds} {
    set block [ord::get_db_block]
    vt_timer_cells
    set kept {}
    set moved {}
    # Hold first: a register made faster is judged on the hold of the pins that drive it, which can
    # share paths with the hold misses that the slower launch registers then lift.
    foreach kind {min max} {
        for {set round 1} {$round <= $rounds} {incr round} {
            set target [expr {$kind eq "max" ? $setup_target : $hold_target}]
            set names {}
            dict for {end state} [vt_endpoints $kind $target] {
                set pins [lindex $state 1]
                set ends [list [vt_path_launch $pins]]
                if {$kind eq "max"} { lappend ends [vt_path_register [lindex $pins 0]] }
                foreach name $ends {
                    if {$name eq "" || ([dict exists $moved $name] && [dict get $moved $name] ne $kind)} continue
                    dict set names $name 1
                }
            }
            set worst_setup [sta::worst_slack -max]
            set worst_hold  [sta::worst_slack -min]
            set before {}
            set swapped {}
            foreach name [dict keys $names] {
                set old [[[$block findInst $name] getMaster] getName]
                set new [expr {$kind eq "max" ? [vt_faster $old] : [vt_slower $old]}]
                if {$new eq "" || [[ord::get_db] findMaster $new] eq "NULL"} continue
                set cell [dict get $::vt_cells $name]
                dict set before $name [vt_register_slacks $cell]
                dict set swapped $name $old
            }
            if {![dict size $swapped]} break
            dict for {name old} $swapped {
                vt_swap $name [expr {$kind eq "max" ? [vt_faster $old] : [vt_slower $old]}]
            }
            vt_parasitics
            set tried [dict size $swapped]
            for {set pass 1} {$pass <= 20} {incr pass} {
                set back {}
                dict for {name old} $swapped {
                    set cell [dict get $::vt_cells $name]
                    lassign [dict get $before $name] setup0 hold0 launch0 driver_setup0 driver_hold0
                    lassign [vt_register_slacks $cell] setup hold launch driver_setup driver_hold
                    if {$kind eq "max"} {
                        set bad [expr {[vt_below $hold $hold0 $hold_floor] || [vt_below $launch $launch0 $hold_floor] ||
                            [vt_below $driver_hold $driver_hold0 $hold_floor]}]
                    } else {
                        set bad [expr {[vt_below $setup $setup0 $setup_floor] || [vt_below $driver_setup $driver_setup0 $setup_floor]}]
                    }
                    if {$bad} {
                        lappend back $name
                        puts [format "vt_registers: %s back, setup %s hold %s launch %s driver %s %s ps, before %s %s %s %s %s" \
                            $name $setup $hold $launch $driver_setup $driver_hold $setup0 $hold0 $launch0 \
                            $driver_setup0 $driver_hold0]
                    }
                }
                if {![llength $back]} break
                vt_send_back swapped $back
                puts "vt_registers: $kind round $round pass $pass, [llength $back] registers back"
            }
            if {$pass > 20} { error "vt_registers: swapped registers still below the floor after 20 passes" }
            set setup_after [sta::worst_slack -max]
            set hold_after  [sta::worst_slack -min]
            if {($kind eq "max" && [vt_below $hold_after $worst_hold $hold_floor]) ||
                ($kind eq "min" && [vt_below $setup_after $worst_setup $setup_floor])} {
                dict for {name old} $swapped { vt_swap $name $old }
                vt_parasitics
                puts [format "vt_registers: %s round %d undone, worst setup %.1f ps and hold %.1f ps" \
                    $kind $round $setup_after $hold_after]
                break
            }
            puts [format "vt_registers: %s round %d, %d of %d registers kept, worst setup %.1f ps, hold %.1f ps" \
                $kind $round [dict size $swapped] $tried $setup_after $hold_after]
            if {![dict size $swapped]} break
            dict for {name old} $swapped {
                if {![dict exists $kept $name]} { dict set kept $name $old }
                dict set moved $name $kind
            }
        }
    }
    return $kept
}

# Latency of every clock pin of one clock at the registers, latches and macros, in ps from the
# clock port, rising edge, with the late derate (the project's clock check reads it the same way).
# A pin reached by more than one clock is left out.
proc vt_clock_sinks {} {
    set pins [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [dict get $::vt_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    return $pins
}

proc vt_clock_latency {clock_name} {
    set clock [get_clocks $clock_name]
    set base [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
    # The pins are kept by name, since a pattern would read the brackets of a name.
    set ::vt_clock_pins {}
    set latency {}
    foreach pin [vt_clock_sinks] {
        set clocks [lmap c [get_property $pin clocks] { get_name $c }]
        if {$clocks ne $clock_name} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        dict set latency [get_full_name $pin] [expr {$arrival - $base}]
        dict set ::vt_clock_pins [get_full_name $pin] $pin
    }
    return $latency
}

# Worst setup and hold slack over the pins of a clock sink's cell but its clock pins, in ps
proc vt_sink_slacks {cell} {
    lassign [vt_pin_slacks $cell] setup hold launch
    if {$launch ne "INF" && ($hold eq "INF" || $launch < $hold)} { set hold $launch }
    return [list $setup $hold]
}

# Clock trim (doc/flow.rst, section 8): while the skew of one clock exceeds the target, the clock
# buffer that drives the earliest sinks takes the next slower flavour and the one that drives the
# latest the next faster, so that its sinks move towards the middle without a new wire. A buffer
# goes back when a data pin of its sinks' cells falls below the floor of its kind and below its
# value before, and a round goes back as a whole when the skew does not fall. Clock gates and the
# tree above the buffers that drive sinks are left alone. Returns the swaps kept.
proc vt_clock_trim {clock_name target rounds setup_floor hold_floor} {
    vt_timer_cells
    set kept {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set latency [vt_clock_latency $clock_name]
        if {![dict size $latency]} { error "vt_clock_trim: no sink of $clock_name" }
        set values [lsort -real [dict values $latency]]
        set low [lindex $values 0]
        set high [lindex $values end]
        set skew [expr {$high - $low}]
        puts [format "vt_clock_trim: round %d, %s from %.1f to %.1f ps, skew %.1f ps" $round $clock_name $low $high $skew]
        if {$skew <= $target} break
        # The buffer on each sink's clock net
        set moves {}
        dict for {name value} $latency {
            if {$value >= $high - $target && $value <= $low + $target} continue
            set way [expr {$value < $high - $target ? "slower" : "faster"}]
            set buffer [vt_clock_buffer [dict get $::vt_clock_pins $name]]
            if {$buffer eq ""} continue
            if {[dict exists $moves $buffer] && [dict get $moves $buffer] ne $way} { set way none }
            dict set moves $buffer $way
        }
        set swapped [vt_clock_swaps $moves $setup_floor $hold_floor vt_clock_trim]
        if {![dict size $swapped]} break
        set values [lsort -real [dict values [vt_clock_latency $clock_name]]]
        set skew_after [expr {[lindex $values end] - [lindex $values 0]}]
        if {$skew_after >= $skew - 0.05} {
            dict for {buffer change} $swapped { vt_swap $buffer [lindex $change 0] }
            vt_parasitics
            puts [format "vt_clock_trim: round %d undone, skew %.1f ps" $round $skew_after]
            break
        }
        puts [format "vt_clock_trim: round %d kept %d of %d buffers, skew %.1f ps" $round [dict size $swapped] \
            [dict size $moves] $skew_after]
        dict for {buffer change} $swapped {
            if {![dict exists $kept $buffer]} { dict set kept $buffer [lindex $change 0] }
        }
    }
    return $kept
}

# Swaps of clock buffers, each to the slower or faster flavour that a dict of buffer to way names
# ("none" for neither). A buffer goes back when a data pin of its sinks' cells falls below the
# floor of its kind and below its value before. Returns the swaps kept, buffer to old and new master.
proc vt_clock_swaps {moves setup_floor hold_floor tag} {
    set block [ord::get_db_block]
    set swapped {}
    set before {}
    dict for {buffer way} $moves {
        if {$way eq "none"} continue
        set old [[[$block findInst $buffer] getMaster] getName]
        set new [expr {$way eq "slower" ? [vt_slower $old] : [vt_faster $old]}]
        if {$new eq "" || [[ord::get_db] findMaster $new] eq "NULL"} continue
        set cells {}
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects [dict get $::vt_cells $buffer] -filter "direction==output"]]] {
            if {[get_property $load direction] ne "input"} continue
            set cell [get_cells -of_objects $load]
            dict set cells [get_full_name $cell] [list $cell [vt_sink_slacks $cell]]
        }
        dict set before $buffer $cells
        dict set swapped $buffer [list $old $new]
    }
    if {![dict size $swapped]} { return {} }
    dict for {buffer change} $swapped { vt_swap $buffer [lindex $change 1] }
    vt_parasitics
    for {set pass 1} {$pass <= 20} {incr pass} {
        set back {}
        dict for {buffer change} $swapped {
            dict for {name state} [dict get $before $buffer] {
                lassign $state cell slacks
                lassign $slacks setup0 hold0
                lassign [vt_sink_slacks $cell] setup hold
                if {[vt_below $setup $setup0 $setup_floor] || [vt_below $hold $hold0 $hold_floor]} {
                    lappend back $buffer
                    puts [format "%s: %s back, %s setup %s hold %s ps, before %s %s" \
                        $tag $buffer $name $setup $hold $setup0 $hold0]
                    break
                }
            }
        }
        if {![llength $back]} { return $swapped }
        vt_send_back swapped $back
    }
    error "$tag: buffers still below the floor after 20 passes"
}

# The buffer on the clock net of a sink pin, or nothing where a clock gate or a port drives it
proc vt_clock_buffer {pin} {
    set block [ord::get_db_block]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set buffer [vt_path_cell $driver]
        if {$buffer eq ""} continue
        if {[string match BUF* [[[$block findInst $buffer] getMaster] getName]]} { return $buffer }
    }
    return {}
}

# Slew of a pin at one corner, the larger of rise and fall, in ps
proc vt_pin_slew {pin corner} {
    array set keys [list -scenes $corner]
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Clock slew guard (doc/flow.rst, section 8): the buffer that drives a clock sink whose slew at the
# corner exceeds the limit takes the next faster flavour, which drives the same wire harder, within
# the floors of vt_clock_swaps. Returns the swaps kept and the sinks still above the limit, by name.
proc vt_clock_slew {corner limit setup_floor hold_floor} {
    vt_timer_cells
    set moves {}
    foreach pin [vt_clock_sinks] {
        if {[vt_pin_slew $pin $corner] <= $limit} continue
        set buffer [vt_clock_buffer $pin]
        if {$buffer ne ""} { dict set moves $buffer faster }
    }
    set swapped [vt_clock_swaps $moves $setup_floor $hold_floor vt_clock_slew]
    set over {}
    foreach pin [vt_clock_sinks] {
        set slew [vt_pin_slew $pin $corner]
        if {$slew > $limit} { dict set over [get_full_name $pin] $slew }
    }
    return [list $swapped $over]
}

# The database name of the cell of a pin, or nothing for a port
proc vt_path_cell {pin} {
    if {[catch {get_cells -quiet -of_objects $pin} cells] || ![llength $cells]} { return {} }
    set plain [get_full_name $cells]
    if {![dict exists $::vt_names $plain]} { return {} }
    return [dict get $::vt_names $plain]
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
