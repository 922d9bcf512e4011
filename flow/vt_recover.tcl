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

proc vt_swap {name master} {
    replace_cell [get_cells [list $name]] $master
}

# One round: every candidate with slack above floor plus step takes the slower flavour, and
# the cells whose pins then fall below the floor go back. Returns the number kept.
proc vt_round {setup_floor hold_floor step_ps} {
    set block [ord::get_db_block]
    set swapped {}
    foreach name [vt_candidates] {
        set inst [$block findInst $name]
        set cell [get_cells -quiet [list $name]]
        if {[llength $cell] != 1} { error "vt_recover: $name is not found by the timer" }
        lassign [vt_cell_slacks $cell] setup hold
        if {$setup eq "INF" || $setup < $setup_floor + $step_ps} continue
        if {$hold ne "INF" && $hold < $hold_floor + $step_ps} continue
        set old [[$inst getMaster] getName]
        set new [vt_slower $old]
        if {[[ord::get_db] findMaster $new] eq "NULL"} continue
        vt_swap $name $new
        dict set swapped $name $old
    }
    set tried [dict size $swapped]
    for {set pass 1} {$pass <= 20} {incr pass} {
        set back {}
        dict for {name old} $swapped {
            lassign [vt_cell_slacks [get_cells [list $name]]] setup hold
            if {($setup ne "INF" && $setup < $setup_floor) || ($hold ne "INF" && $hold < $hold_floor)} {
                lappend back $name
            }
        }
        if {![llength $back]} break
        foreach name $back {
            vt_swap $name [dict get $swapped $name]
            dict unset swapped $name
        }
        puts "vt_recover: pass $pass, [llength $back] cells back"
    }
    if {$pass > 20} { error "vt_recover: swapped cells still below the floor after 20 passes" }
    puts "vt_recover: $tried cells tried, [dict size $swapped] kept"
    return $swapped
}

# Every step of flavour, with the worst slack of the mode checked at the end: a round that
# leaves the design's worst setup or hold slack below both its start and the floor goes back
# as a whole, since its loads may have slowed a path that passes no swapped cell.
proc vt_recover {setup_floor hold_floor step_ps rounds} {
    set kept {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set setup_before [sta::worst_slack -max]
        set hold_before  [sta::worst_slack -min]
        set swapped [vt_round $setup_floor $hold_floor $step_ps]
        set setup_after [sta::worst_slack -max]
        set hold_after  [sta::worst_slack -min]
        if {($setup_after < $setup_floor && $setup_after < $setup_before) ||
            ($hold_after < $hold_floor && $hold_after < $hold_before)} {
            dict for {name old} $swapped { vt_swap $name $old }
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
