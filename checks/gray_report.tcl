# ------------------------------------------------------------------
# gray_report.tcl : Gray pointer bus delay and spread
# ------------------------------------------------------------------

source flow/settings.tcl

foreach name {CHECK_ODB CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set odb    $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
if {![file readable $odb]} { error "cannot read $odb" }

# Lowered limits from the environment serve make check-gray-bad.
set delay_limit  [expr {[info exists ::env(GRAY_DELAY_LIMIT_PS)] ? $::env(GRAY_DELAY_LIMIT_PS) : 600.0}]
set spread_limit [expr {[info exists ::env(GRAY_SPREAD_LIMIT_PS)] ? $::env(GRAY_SPREAD_LIMIT_PS) : 200.0}]
set pending_key  gray_pointers

# Pointer width of a 16-word buffer. Every bus must show bits 0 to 4.
set bus_bits 5

# ------------------------------------------------------------------
# Database at one corner, functional mode
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set clock_layer [expr {[info exists clock_wire_layer] ? $clock_wire_layer : "M5"}]
set_wire_rc -clock -layer $clock_layer

set block [ord::get_db_block]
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
    set parasitics "extract_parasitics in this session, rcx_patterns.rules of the platform"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------

# First synchronizer stages of both pointers of every lane
set buses {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(u_lane[0-9]+\.u_sync_(write|read)_pointer)\.stage1} $name -> bus]} {
        dict lappend buses $bus $cell
    }
}
if {[dict size $buses] != 6} {
    error "found [dict size $buses] Gray pointer buses, expected six: [dict keys $buses]"
}

# The data path of one bit runs from the source clock pin to the first-stage D pin. It is the
# path's arrival at D less the arrival at that clock pin, so clock latency drops out. The hold
# between the two clocks is a false path, so the earliest path is found as unconstrained.
proc bit_delay {source data path_delay} {
    set paths [find_timing_paths -from $source -to $data -path_delay $path_delay -unconstrained]
    if {[llength $paths] != 1} { error "[llength $paths] $path_delay paths to [get_full_name $data]" }
    set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    set launch [get_property $source [expr {$path_delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    foreach value [list $arrival $launch] {
        if {![string is double -strict $value] || $value eq "INF"} {
            error "no $path_delay arrival from [get_full_name $source] to [get_full_name $data]"
        }
    }
    return [expr {$arrival - $launch}]
}

set rows {}
set summary {}
foreach bus [lsort [dict keys $buses]] {
    set named [lmap cell [dict get $buses $bus] { list [get_full_name $cell] $cell }]
    set cells [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
    set indices [lsort -integer [lmap cell $cells {
        if {![regexp {stage1\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
            error "[get_full_name $cell] carries no bit index"
        }
        set bit
    }]]
    set expected {}
    for {set bit 0} {$bit < $bus_bits} {incr bit} { lappend expected $bit }
    if {$indices ne $expected} { error "$bus has bits {$indices}, expected {$expected}" }
    set highs {}
    set lows {}
    foreach cell $cells {
        set data [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
        set data [lsearch -all -inline -regexp [lmap pin $data { get_full_name $pin }] {/D$}]
        if {[llength $data] != 1} { error "no D pin on [get_full_name $cell]" }
        set data [get_pins [lindex $data 0]]
        set sources [get_fanin -to $data -startpoints_only -flat]
        if {[llength $sources] != 1} {
            error "[get_full_name $data] has [llength $sources] start points, expected one source register"
        }
        set source [lindex $sources 0]
        if {![get_property $source is_register_clock]} {
            error "[get_full_name $data] starts at [get_full_name $source], which is no register clock pin"
        }
        set high [bit_delay $source $data max]
        set low  [bit_delay $source $data min]
        lappend highs $high
        lappend lows $low
        regexp {stage1\[([0-9]+)\]} [get_full_name $cell] -> bit
        set from [lindex [get_property $source clocks] 0]
        set to [lindex [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] clocks] 0]
        lappend rows [list $bus $bit [get_full_name [get_cells -of_objects $source]] \
            [get_name $from] [get_name $to] $low $high]
    }
    set worst [tcl::mathfunc::max {*}$highs]
    set spread [expr {$worst - [tcl::mathfunc::min {*}$lows]}]
    dict set summary $bus [list [llength $cells] [tcl::mathfunc::min {*}$lows] $worst $spread]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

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

set file [open $report w]
set rule "# [string repeat - 66]"
puts $file $rule
puts $file "# [file tail $report] : Gray pointer buses, written by checks/gray_report.tcl"
puts $file $rule
puts $file ""
puts $file [format "%-12s %s" database $odb]
if {[info exists ::env(CHECK_RUN)]} { puts $file [format "%-12s %s" run $::env(CHECK_RUN)] }
puts $file [format "%-12s %s" mode func]
puts $file [format "%-12s %s" corner $corner]
puts $file [format "%-12s %s" parasitics $parasitics]
puts $file [format "%-12s %s" delay "source clock pin to first-stage D, no clock latency, early and late derates"]
puts $file [format "%-12s %s" spread "latest late delay of any bit less the earliest early delay of any bit"]
puts $file [format "%-12s %s" limits "delay $delay_limit ps, spread $spread_limit ps"]

puts $file "\nBuses\n"
set misses {}
set bus_rows {}
dict for {bus values} $summary {
    lassign $values bits low high spread
    set met [expr {$high <= $delay_limit && $spread <= $spread_limit}]
    lappend bus_rows [list $bus $bits [format %.1f $low] [format %.1f $high] [format %.1f $spread] \
        [expr {$met ? "met" : "missed"}]]
    if {!$met} { lappend misses [format "%s delay %.1f ps spread %.1f ps" $bus $high $spread] }
}
put_table $file {bus bits min_ps max_ps spread_ps result} $bus_rows

set largest_delay  [lindex [lsort -real -decreasing -index 3 $bus_rows] 0]
set largest_spread [lindex [lsort -real -decreasing -index 4 $bus_rows] 0]
puts $file ""
puts $file [format "%-15s %7s ps  %s" "largest delay" [lindex $largest_delay 3] [lindex $largest_delay 0]]
puts $file [format "%-15s %7s ps  %s" "largest spread" [lindex $largest_spread 4] [lindex $largest_spread 0]]

puts $file "\nBits\n"
put_table $file {bus bit source from to min_ps max_ps} \
    [lmap row $rows { lreplace $row 5 6 [format %.1f [lindex $row 5]] [format %.1f [lindex $row 6]] }]

if {[llength $misses]} {
    set verdict "FAIL, [join $misses {; }]"
} else {
    set verdict [format "PASS, %d buses within %s ps and %s ps, largest %s ps and %s ps" [dict size $summary] \
        $delay_limit $spread_limit [lindex $largest_delay 3] [lindex $largest_spread 4]]
}
# A miss names the row that lists it in signoff/pending while it is open.
if {[string match FAIL* $verdict]} { append verdict " (pending key $pending_key)" }
set verdict "gray check $corner: $verdict"
puts $file "\n$verdict"
close $file
puts $verdict
if {![string match "*: PASS*" $verdict]} { exit 1 }
