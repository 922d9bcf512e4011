# ------------------------------------------------------------------
# hold_margins.tcl : extra hold margin at chosen capture pins
# ------------------------------------------------------------------

# Hold uncertainty of all clocks in a mode's SDC, in ps
proc sdc_hold_uncertainty {mode} {
    set sdc [open constraints/$mode.sdc]
    set text [read $sdc]
    close $sdc
    if {![regexp -line {^set_clock_uncertainty -hold\s+([0-9.]+) \[all_clocks\]} $text -> hold_ps]} {
        error "hold_margins: no hold uncertainty of all clocks in constraints/$mode.sdc"
    }
    return $hold_ps
}

# A pin uncertainty replaces the clock's, so it is the SDC's figure plus the extra margin. It
# lives only in the session that sets it.
proc add_hold_margin {mode pins extra_ps} {
    if {![llength $pins]} { error "hold_margins: no pin to give $extra_ps ps" }
    set_clock_uncertainty -hold [expr {[sdc_hold_uncertainty $mode] + $extra_ps}] $pins
}

# Pins of the memory macros
proc macro_pins {kind} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            set is_clock [expr {[get_property $pin lib_pin_name] in {clk wclk rclk}}]
            if {($kind eq "clock") == $is_clock} { lappend pins $pin }
        }
    }
    if {![llength $pins]} { error "hold_margins: no macro $kind pin found" }
    return $pins
}

# Worst hold slack over the macro data pins, in ps
proc macro_hold_slack {} {
    set worst INF
    foreach pin [macro_pins data] {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || ![string is double -strict $slack]} continue
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "INF"} { error "hold_margins: no macro data pin is timed for hold" }
    return $worst
}
