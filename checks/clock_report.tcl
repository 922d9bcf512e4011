# ------------------------------------------------------------------
# clock_report.tcl : clock insertion and skew per domain
# ------------------------------------------------------------------

source flow/settings.tcl

foreach name {CHECK_ODB CHECK_MODE CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set odb    $::env(CHECK_ODB)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }
if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
if {![file readable $odb]} { error "cannot read $odb" }

# Limits of the requirements and budgets of the plan, judged at SS only. The limits can be
# lowered from the environment, which make check-clocks-bad does.
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set skew_limit      [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set insertion_plan  330.0
set skew_plan       60.0
set pending_key     clock_budget

# Nets that the clock tree stage names as outputs of the trunk: the taps, the feeds of the
# clock gates and the feed of the lane muxes in shift
set tap_nets [expr {[info exists ::env(TAP_NETS)] ? $::env(TAP_NETS) : {clock_tap* clock_*_feed clock_shift}}]

# ------------------------------------------------------------------
# Database at one corner
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $odb

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# With scan_en held at 1 the timer drops the rising arc of every ICG, whose Liberty gives the
# rise only in the arc without a condition, and the gated registers lose their rising edge.
# scan_en steers no clock but at the ICG's SE pin, so it is freed for this measurement.
set freed {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set freed "scan_en left free, so that the ICGs pass the rising edge"
}

source $platform_dir/setRC.tcl
set clock_layer [expr {[info exists clock_wire_layer] ? $clock_wire_layer : "M5"}]
set_wire_rc -clock -layer $clock_layer

set block [ord::get_db_block]

# A database with detailed wires is extracted, anything earlier is estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set spef [file rootname $report].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on $clock_layer"
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Register and latch clock pins, and the macro clock pins that have no register behind them
set sink_pins [all_registers -clock_pins]
set known [dict create]
foreach pin $sink_pins { dict set known [get_full_name $pin] 1 }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] && ![dict exists $known [get_full_name $pin]]} { lappend sink_pins $pin }
    }
}
if {![llength $sink_pins]} { error "no register clock pin found" }

# Latency of the rising edge from the clock port. The lockup latches close on the rising
# edge, and a falling-edge flop stops the check, so one edge serves every sink.
set domains [lmap clock [all_clocks] { get_name $clock }]
set port_arrival {}
foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    dict set port_arrival [get_name $clock] [get_property $source arrival_max_rise]
}

set latency   {}
set unclocked {}
foreach pin $sink_pins {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $pin]
    if {[regexp {^S?DFFL} [get_property [get_cells -of_objects $pin] ref_name]]} {
        error "$name belongs to a falling-edge flop"
    }
    if {[llength $clocks] == 0} { lappend unclocked $name; continue }
    if {[llength $clocks] > 1} { error "$name is reached by more than one clock: $clocks" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival eq "INF" || $arrival < 0} {
        error "no rising arrival at $name ($arrival)"
    }
    dict set latency $name [list $clocks [expr {$arrival - [dict get $port_arrival $clocks]}]]
}

# ------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} { return 1 }
    return [expr {[regexp {^AO22} $master] && [string match *clock_mux* [$inst getName]]}]
}

proc output_net {inst} {
    set iterm [$inst getFirstOutput]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# Loads of a net, split into sink pin names and tree cells
proc net_loads {net} {
    set sinks {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        # The database escapes the brackets of bus bits, the timer does not.
        set name [string map {\\ {}} [$iterm getName]]
        if {[dict exists $::latency $name]} {
            lappend sinks $name
        } elseif {[is_tree_cell [$iterm getInst]]} {
            lappend cells [$iterm getInst]
        }
    }
    return [list $sinks $cells]
}

# Nets and sinks below a net, through buffers, inverters, gates and clock muxes
proc walk {start} {
    set nets {}
    set sinks {}
    set seen {}
    set todo [list $start]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        lassign [net_loads $net] found cells
        lappend sinks {*}$found
        foreach cell $cells { lappend todo [output_net $cell] }
    }
    return [list $nets $sinks]
}

proc sinks_below {inst clock} {
    set found {}
    foreach name [lindex [walk [output_net $inst]] 1] {
        if {[lindex [dict get $::latency $name] 0] eq $clock} { lappend found $name }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Taps of a clock are the drivers of the tap nets that the tree stage names. A tree without
# them is followed from the port down its single chain of cells (mux, root buffer, trunk) to
# the first net that fans out to two or more buffers, and those buffers are its taps.
proc find_taps {clock} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set term [$::block findBTerm [get_full_name $source]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "clock port of $clock is not connected" }

    set named {}
    foreach net [lindex [walk [$term getNet]] 0] {
        foreach pattern $::tap_nets {
            if {[string match $pattern [$net getName]] && [driver $net] ne "NULL"} {
                lappend named [list [$net getName] [driver $net]]
                break
            }
        }
    }
    if {[llength $named]} {
        return [list named [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]]
    }

    set net [$term getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_loads $net] sinks cells
        if {[llength $sinks] || [llength $cells] != 1} break
        set net [output_net [lindex $cells 0]]
        if {$net eq "NULL"} { return {none {}} }
    }
    set taps {}
    foreach cell $cells {
        if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} { lappend taps $cell }
    }
    if {[llength $taps] < 2} { return {none {}} }
    return [list split [lsort -dictionary $taps]]
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

proc stats {names} {
    set values [lsort -real [lmap name $names { lindex [dict get $::latency $name] 1 }]]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low [lindex $values 0]
    set high [lindex $values end]
    return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

proc figures {names} {
    lassign [stats $names] count low mean high skew
    return [list $count {*}[lmap value [list $low $mean $high $skew] { format %.1f $value }]]
}

# Columns are as wide as their widest entry. Numbers are aligned right, names left.
proc put_table {file header rows} {
    set widths [lmap title $header { string length $title }]
    set numeric [lmap title $header { expr 1 }]
    foreach row $rows {
        set column 0
        foreach value $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
            if {![string is double -strict $value] && $value ne "-"} { lset numeric $column 0 }
            incr column
        }
    }
    foreach row [linsert $rows 0 $header] {
        set line {}
        foreach value $row width $widths right $numeric {
            lappend line [format [expr {$right ? "%*s" : "%-*s"}] $width $value]
        }
        puts $file [string trimright [join $line "  "]]
    }
}

set rows {}
set misses {}
set plan_misses {}
set members {}
foreach clock $domains {
    set names [dict keys [dict filter $latency script {name value} { expr {[lindex $value 0] eq $clock} }]]
    if {![llength $names]} { error "clock $clock reaches no sink" }
    lassign [stats $names] count low mean high skew
    set limit_met [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
    set plan_met  [expr {$high <= $insertion_plan && $skew <= $skew_plan}]
    lappend rows [list $clock {*}[figures $names] [expr {$limit_met ? "met" : "missed"}] [expr {$plan_met ? "met" : "missed"}]]
    if {!$limit_met} { lappend misses [format "%s insertion %.1f ps skew %.1f ps" $clock $high $skew] }
    if {!$plan_met} { lappend plan_misses $clock }
    dict set members $clock $names
}
set domain_rows $rows

set tap_tables {}
set tap_of {}
foreach clock $domains {
    lassign [find_taps $clock] how taps
    set rows {}
    set tapped {}
    foreach tap $taps {
        set names [sinks_below $tap $clock]
        set net [[output_net $tap] getName]
        if {![llength $names]} {
            lappend rows [list [$tap getName] $net 0 - - - -]
            continue
        }
        lappend rows [list [$tap getName] $net {*}[figures $names]]
        foreach name $names { dict set tapped $name [$tap getName] }
    }
    set rest {}
    foreach name [dict get $members $clock] {
        if {![dict exists $tapped $name]} { lappend rest $name }
    }
    if {[llength $taps] && [llength $rest]} { lappend rows [list "(no tap)" - {*}[figures $rest]] }
    dict set tap_tables $clock [list $how $rows]
    dict set tap_of $clock $tapped
}

# Clock gates are the integrated gating cells, found by their master.
set gate_rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set shown 0
    foreach clock $domains {
        set names [sinks_below $inst $clock]
        if {![llength $names]} continue
        set tap -
        if {[dict exists $tap_of $clock [lindex $names 0]]} { set tap [dict get $tap_of $clock [lindex $names 0]] }
        lappend gate_rows [list [$inst getName] $clock $tap {*}[figures $names]]
        set shown 1
    }
    if {!$shown} { lappend gate_rows [list [$inst getName] - - 0 - - - -] }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set file [open $report w]
set rule "# [string repeat - 66]"
puts $file $rule
puts $file "# [file tail $report] : clock insertion and skew, written by checks/clock_report.tcl"
puts $file $rule
puts $file ""
puts $file [format "%-12s %s" database $odb]
puts $file [format "%-12s %s" mode $mode]
puts $file [format "%-12s %s" corner $corner]
puts $file [format "%-12s %s" parasitics $parasitics]
if {$freed ne ""} { puts $file [format "%-12s %s" constraints $freed] }
puts $file [format "%-12s %s" latency "rising edge at every register, latch and macro clock pin, late derate, from the clock port"]
puts $file [format "%-12s %s" limits "insertion $insertion_limit ps, skew $skew_limit ps at SS (plan $insertion_plan ps, $skew_plan ps)"]
puts $file [format "%-12s %d sink pins, %d without a clock" sinks [llength $sink_pins] [llength $unclocked]]
foreach name [lrange $unclocked 0 9] { puts $file "             no clock at $name" }

puts $file "\nDomains\n"
put_table $file {clock sinks min_ps mean_ps max_ps skew_ps limit plan} $domain_rows

puts $file "\nEarliest and latest sinks\n"
set rows {}
foreach clock $domains {
    set ordered [lsort -real -index 1 [lmap name [dict get $members $clock] { list $name [lindex [dict get $latency $name] 1] }]]
    set count [llength $ordered]
    set shown [lsort -unique -integer [list 0 1 2 [expr {$count - 3}] [expr {$count - 2}] [expr {$count - 1}]]]
    foreach index $shown {
        if {$index < 0} continue
        lassign [lindex $ordered $index] name value
        lappend rows [list $clock [expr {$index < 3 ? "earliest" : "latest"}] $name [format %.1f $value]]
    }
}
put_table $file {clock rank sink latency_ps} $rows

foreach clock $domains {
    lassign [dict get $tap_tables $clock] how rows
    switch $how {
        named { puts $file "\nTaps of $clock, drivers of the nets [join $tap_nets {, }]\n" }
        split { puts $file "\nTaps of $clock, the first buffer level that splits below the port\n" }
        none  { puts $file "\nTaps of $clock\n\nno tap: no named tap net and no buffer level that splits below the port"; continue }
    }
    put_table $file {tap net sinks min_ps mean_ps max_ps skew_ps} $rows
}

puts $file "\nClock gates\n"
if {[llength $gate_rows]} {
    put_table $file {gate clock tap sinks min_ps mean_ps max_ps skew_ps} $gate_rows
} else {
    puts $file "no clock gate in the database"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set plan_note [expr {[llength $plan_misses] ? "plan budget missed by [join $plan_misses {, }]" : "plan budget met"}]
if {[llength $unclocked]} {
    set verdict "FAIL, [llength $unclocked] sinks have no clock"
} elseif {$corner ne "SS"} {
    set verdict "PASS, figures only since the limits apply at SS, $plan_note"
} elseif {[llength $misses]} {
    set verdict "FAIL, [join $misses {; }], $plan_note"
} else {
    set verdict "PASS, $plan_note"
}
# A miss names the row that lists it in signoff/pending while it is open.
if {[string match FAIL* $verdict]} { append verdict " (pending key $pending_key)" }
set verdict "clock check $mode $corner: $verdict"
puts $file "\n$verdict"
close $file
puts $verdict
if {![string match "*: PASS*" $verdict]} { exit 1 }
