# ------------------------------------------------------------------
# area_report.tcl : utilization and threshold flavour shares
# ------------------------------------------------------------------

foreach name {CHECK_ODB CHECK_REPORT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set odb    $::env(CHECK_ODB)
set report $::env(CHECK_REPORT)
if {![file readable $odb]} { error "cannot read $odb" }

# A lowered limit from the environment serves make check-area-bad.
set slvt_limit  [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
set plan_util   52.0
set pending_key slvt_share

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$odb holds no design" }
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Instances by kind and flavour
# ------------------------------------------------------------------

# Logic cells count towards the flavour shares. Taps join them and the macros in the
# utilization, while filler and decap count nowhere.
set kinds {logic tap macro fill}
foreach kind $kinds {
    dict set count $kind 0
    dict set area $kind 0.0
}
foreach flavour {L R SL} {
    dict set flavour_count $flavour 0
    dict set flavour_area $flavour 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } elseif {[string match CORE* $type]} {
        set kind logic
    } else {
        error "instance [$inst getName] of $name has the master type $type"
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    if {$kind ne "logic"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        error "instance [$inst getName] of $name has no threshold flavour"
    }
    dict incr flavour_count $flavour
    dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $cell_area}]
}

set logic [dict get $count logic]
if {!$logic} { error "$odb holds no logic cell" }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]
set used        [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share  [expr {100.0 * [dict get $flavour_count SL] / $logic}]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set file [open $report w]
set rule "# [string repeat - 66]"
puts $file $rule
puts $file "# [file tail $report] : area and threshold flavours, written by checks/area_report.tcl"
puts $file $rule
puts $file ""
puts $file [format "%-14s %s" database $odb]
puts $file [format "%-14s %.3f x %.3f um" die $die_width $die_height]
puts $file [format "%-14s %.3f x %.3f um, %.1f um2" core $core_width $core_height $core_area]
puts $file [format "%-14s %.1f %% (cells, taps and macros over the core; plan start %.0f %%)" utilization $utilization $plan_util]
puts $file [format "%-14s %.1f %% of logic instances (limit %.0f %%)" slvt $slvt_share $slvt_limit]

puts $file "\nInstances by kind\n"
puts $file [format "%-10s %9s %12s" kind count area_um2]
foreach kind $kinds {
    puts $file [format "%-10s %9d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}

puts $file "\nLogic instances by threshold flavour\n"
puts $file [format "%-10s %9s %9s %12s %9s" flavour count share_pct area_um2 area_pct]
foreach flavour {L R SL} {
    set flavour_name [dict get {L LVT R RVT SL SLVT} $flavour]
    puts $file [format "%-10s %9d %9.1f %12.1f %9.1f" $flavour_name [dict get $flavour_count $flavour] \
        [expr {100.0 * [dict get $flavour_count $flavour] / $logic}] [dict get $flavour_area $flavour] \
        [expr {100.0 * [dict get $flavour_area $flavour] / [dict get $area logic]}]]
}

if {$slvt_share > $slvt_limit} {
    set verdict [format "FAIL, SLVT on %.1f %% of instances, above %.0f %%" $slvt_share $slvt_limit]
} else {
    set verdict [format "PASS, SLVT on %.1f %% of instances, utilization %.1f %%" $slvt_share $utilization]
}
# A miss names the row that lists it in signoff/pending while it is open.
if {[string match FAIL* $verdict]} { append verdict " (pending key $pending_key)" }
set verdict "area check: $verdict"
puts $file "\n$verdict"
close $file
puts $verdict
if {![string match "*: PASS*" $verdict]} { exit 1 }
