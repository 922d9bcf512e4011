# ------------------------------------------------------------------
# view_compare.tcl : flat port timing at one corner
# ------------------------------------------------------------------

source flow/settings.tcl

foreach name {COMPARE_CORNER COMPARE_ODB COMPARE_SPEF COMPARE_SDC COMPARE_LIB COMPARE_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(COMPARE_CORNER)
set odb    $::env(COMPARE_ODB)
set spef   $::env(COMPARE_SPEF)
set sdc    $::env(COMPARE_SDC)
set model  $::env(COMPARE_LIB)
set report $::env(COMPARE_REPORT)
if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
foreach file [list $odb $spef $sdc $model] {
    if {![file readable $file]} { error "cannot read $file" }
}
set_thread_count 2

# ------------------------------------------------------------------
# Load axis of the model
# ------------------------------------------------------------------

# The output figures are taken at the first load of each output's tables in the model.
set first_load {}
set pin ""
set channel [open $model]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && ![dict exists $first_load $pin] && [regexp {^\s*index_1\("\s*([-0-9.eE+]+)} $line -> value]} {
        dict set first_load $pin $value
    }
}
close $channel
set loads [lsort -unique -real [dict values $first_load]]
if {![llength $loads]} { error "no output table in $model" }

# ------------------------------------------------------------------
# Database at one corner
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $odb

# Same order as the session that wrote the model, so that the reference registers of the port
# budgets are chosen on the extracted wires and the loads reach the reduced nets.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $first_load $name]} { set_load [dict get $first_load $name] $port }
}
read_spef $spef
report_parasitic_annotation

# ------------------------------------------------------------------
# Source of the input paths
# ------------------------------------------------------------------

# The model times every input from an arrival that belongs to no clock of the SDC. A virtual
# clock stands in for it, added beside the SDC's own input delay because a delay with a
# reference pin cannot be replaced, and no exception of the SDC names it. Its arrival is set far
# out, late for setup and early for hold, so that its path is the worst at every endpoint. The
# figures count from the arrival at the pin, so its value drops out.
set source_offset 10000
create_clock -name model_source -period 800
set sources {}
foreach port [all_inputs] {
    if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
    lappend sources $port
}
set_input_delay -add_delay -clock model_source -max $source_offset $sources
set_input_delay -add_delay -clock model_source -min -$source_offset $sources

set clocks {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { lappend clocks $clock }
}

set sinks [all_registers -clock_pins]
if {![llength $sinks]} { error "no register clock pin found" }

# ------------------------------------------------------------------
# Figures of one pass
# ------------------------------------------------------------------

proc ps {time} { format %.3f [sta::time_sta_ui $time] }

# Latest and earliest arrival of the rising edge of each clock at the register and macro clock
# pins, as the clock tree arcs of the model count it
proc insertion_rows {pass} {
    sta::worst_slack_cmd max
    set earliest {}
    set latest {}
    foreach pin $::sinks {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                if {$side eq "min"} {
                    if {![dict exists $earliest $clock] || $time < [lindex [dict get $earliest $clock] 0]} {
                        dict set earliest $clock [list $time [get_full_name $pin]]
                    }
                } elseif {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0]} {
                    dict set latest $clock [list $time [get_full_name $pin]]
                }
            }
            $paths finish
        }
    }
    set rows {}
    foreach clock $::clocks {
        set name [get_name $clock]
        if {![dict exists $earliest $name] || ![dict exists $latest $name]} {
            error "clock $name reaches no register clock pin with its rising edge"
        }
        lassign [dict get $earliest $name] low low_pin
        lassign [dict get $latest $name] high high_pin
        lappend rows [list insertion $pass $name [ps $low] [ps $high] $low_pin $high_pin]
    }
    return $rows
}

# Latest arrival at each output after the rising edge that launches it
proc output_rows {pass} {
    set rows {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set row [list output $pass $name]
        set launch {}
        foreach edge {rise fall} {
            set ends [find_timing_paths -rise_from $::clocks -${edge}_to $port -path_delay max]
            if {![llength $ends]} break
            set end [lindex $ends 0]
            set start [[$end path] start_path]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$start tag] -> clock]} {
                error "no launching clock in the tag of the path to $name: [$start tag]"
            }
            lappend row [ps [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time rise]}]]
            lappend launch $clock
        }
        if {[llength $launch] != 2} continue
        if {[lindex $launch 0] ne [lindex $launch 1]} { error "$name is launched by [join $launch { and }]" }
        if {![dict exists $::first_load $name]} { error "$name has a path but no table in the model" }
        lappend row [lindex $launch 0] [dict get $::first_load $name]
        lappend rows $row
    }
    return $rows
}

# Setup and hold requirement of each input. For setup it is the largest of (data delay from
# the pin plus setup, less the capture clock's early insertion) over the endpoints, and for hold
# the largest of (late insertion plus hold, less the data delay), as write_timing_model reduces
# them.
proc input_rows {pass} {
    set rows {}
    foreach port $::sources {
        set name [get_full_name $port]
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 1]
            set worst {}
            set count 0
            foreach end $ends {
                if {[$end is_unconstrained] || [$end is_output_delay] || [$end target_clk] eq "NULL"} continue
                set start [[$end path] start_path]
                if {[lindex [$start tag] 3] ne "model_source"} {
                    error "the worst $check path from $name to [get_full_name [$end pin]] starts on [lindex [$start tag] 3]"
                }
                set data [expr {[$end data_arrival_time] - [$start arrival]}]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
                incr count
                if {$worst eq "" || $value > [lindex $worst 0]} {
                    set worst [list $value [get_full_name [$end pin]]]
                }
            }
            if {!$count} continue
            lappend rows [list $check $pass $name [ps [lindex $worst 0]] $count [lindex $worst 1]]
        }
    }
    return $rows
}

# ------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside while it writes the model, so the judged
# pass runs without them. The pass with the derates shows what the chip top must add.
set rows {}
foreach pass {derated plain} {
    if {$pass eq "plain"} { unset_timing_derate }
    lappend rows {*}[insertion_rows $pass]
    lappend rows {*}[output_rows $pass]
    lappend rows {*}[input_rows $pass]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set file [open $report w]
puts $file "# Written by flow/view_compare.tcl"
puts $file [format "%-12s %s" corner $corner]
puts $file [format "%-12s %s" database $odb]
puts $file [format "%-12s %s" parasitics $spef]
puts $file [format "%-12s %s" constraints $sdc]
puts $file [format "%-12s %s" model $model]
puts $file [format "%-12s %s" load_ff [join $loads ,]]
foreach row $rows { puts $file [join $row " "] }
puts $file "end of report"
close $file
puts "view compare $corner: [llength $rows] rows in $report"
