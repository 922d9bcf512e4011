# ------------------------------------------------------------------
# eco.tcl : names, scan order and macro clocks before routing
# ------------------------------------------------------------------

source flow/settings.tcl

set checkpoint $::env(BUILD_DIR)/grt.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# A written netlist cannot hold a cell and a net of one name, and the tree stage gave its tap and
# feed buffers the names of the nets they drive. Such cells get a suffix.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename [$inst getName]_buffer }
}

# ------------------------------------------------------------------
# Macro clock drivers
# ------------------------------------------------------------------

proc masters {} {
    set found {}
    foreach inst [$::block getInsts] { dict set found [$inst getName] [[$inst getMaster] getName] }
    return $found
}

# Cells that kept their name and master are locked while the new and resized ones are legalized.
proc legalize_changed {old} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $old $name] && [dict get $old $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------
# Scan order at synchronizers
# ------------------------------------------------------------------

set old_masters [masters]
global_route -start_incremental

# A synchronizer's first stage may feed only its second stage and flops of its own clock. Where a
# chain leaves its tree right after a first stage, into a lockup latch, the last other flop
# before that run of first stages moves behind it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set swapped 0
foreach stage [$block getInsts] {
    if {![string match *stage1* [$stage getName]] || [$stage findITerm QN] eq "NULL"} continue
    set out_net [[$stage findITerm QN] getNet]
    set latch_input {}
    foreach iterm [$out_net getITerms] {
        if {[string match scan_lockup_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            set latch_input $iterm
        }
    }
    if {$latch_input eq ""} continue
    # The run of first stages that ends here starts behind the last other flop.
    set first $stage
    set previous [driver_of [[$first findITerm SI] getNet]]
    while {$previous ne "NULL" && [string match *stage1* [$previous getName]]} {
        set first $previous
        set previous [driver_of [[$first findITerm SI] getNet]]
    }
    if {$previous eq "NULL" || ![string match SDF* [[$previous getMaster] getName]]} {
        error "eco: [$stage getName] ends its tree, and no flop before it can take its place"
    }
    set in_net    [[$first findITerm SI] getNet]
    set chain_net [[$previous findITerm SI] getNet]
    [$previous findITerm SI] disconnect
    [$first findITerm SI] disconnect
    $latch_input disconnect
    [$first findITerm SI] connect $chain_net
    [$previous findITerm SI] connect $out_net
    $latch_input connect $in_net
    puts "eco: [$previous getName] moved behind [$stage getName] in its chain"
    incr swapped
}

# A macro clock pin loads 25 fF. Hung on a register leaf with others, it arrived up to 130 ps
# after the registers. Each pin now gets a driver of its own on the net above its leaf buffer,
# so it arrives one buffer below that net, as the registers of the leaf do.
set macro_clock_cell   BUFx8_ASAP7_75t_SL
set macro_clock_offset 2000

set drivers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set leaf [$iterm getNet]
        set leaf_buffer [[$leaf getFirstOutput] getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        set name clock_macro_[incr drivers]
        set driver [odb::dbInst_create $block [$db findMaster $macro_clock_cell] $name]
        set pin_box [$iterm getBBox]
        $driver setLocation [expr {[$pin_box xMin] - $macro_clock_offset}] [$pin_box yMin]
        $driver setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$driver findITerm A] connect $parent
        [$driver findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] from [$parent getName]"
    }
}
global_connect

legalize_changed $old_masters
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set old_masters [masters]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
legalize_changed $old_masters
global_route -end_incremental -congestion_report_file $out/eco_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report [open $out/eco.rpt w]
puts $report [format "macro_drivers   %d" $drivers]
puts $report [format "scan_swaps      %d" $swapped]
puts $report [format "wns_ps          %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps          %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_ps         %.1f" [sta::worst_slack -min]]
close $report

write_db $out/eco.odb
