# ------------------------------------------------------------------
# cts.tcl : clock trunk, trees, balancing and repair
# ------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $::env(BUILD_DIR)/place.odb

# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
set corners {SS FF}
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

proc pin_of {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "no pin $inst_name/$pin_name" }
    return $iterm
}

proc new_cell {master_name name x y} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------

# The muxes and gates are instantiated as RVT in the RTL, and the clock path takes LVT.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(AO22x2|ICGx1)_ASAP7_75t_R$} $name -> base] \
            && [regexp {clock_(mux|gate)} [$inst getName]]} {
        $inst swapMaster [master ${base}_ASAP7_75t_L]
    }
}

# The gates drive the roots of trees with up to 1,200 sinks.
foreach name {u_stokes_clock_gate.u_icg u_capture.u_clock_gate.u_icg} {
    [$block findInst $name] swapMaster [master $gate_cell_clock]
}

# ------------------------------------------------------------------
# Core trunk and taps
# ------------------------------------------------------------------

set core_mux   [$block findInst u_core_clock_mux.u_mux]
set core_net   [[pin_of u_core_clock_mux.u_mux Y] getNet]
set gates      [list u_stokes_clock_gate.u_icg u_capture.u_clock_gate.u_icg]
set lane_muxes [list u_lane0.u_clock_mux.u_mux u_lane1.u_clock_mux.u_mux u_lane2.u_clock_mux.u_mux]

# SRAM clock pins leave the tree builder and are hung on a register leaf afterwards,
# so that the macros are not clocked from a tree of their own ahead of the flops.
# A gate that clocks macro pins alone stays on them, and its own clock pin leaves the tree
# builder instead: it gets a feed from the root below, as the register gates do.
set macro_clocks {}
set macro_gates  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net    [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        set macro_only [string match ICG* [[$driver getMaster] getName]]
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} { set macro_only 0 }
        }
        if {$macro_only} {
            if {[dict exists $macro_gates [$driver getName]]} continue
            set gate_clock [$driver findITerm CLK]
            if {[[$gate_clock getNet] getName] ne [$core_net getName]} {
                error "cts: macro gate [$driver getName] is not clocked from the core net"
            }
            dict set macro_gates [$driver getName] $iterm
            $gate_clock disconnect
            $driver swapMaster [master $macro_gate_cell]
            continue
        }
        lappend macro_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# Core sinks by x
set core_sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in [concat $gates $lane_muxes]} continue
    lappend core_sinks [list [lindex [location_um $inst] 0] $iterm]
}
set core_sinks [lsort -real -index 0 $core_sinks]
set sink_count [llength $core_sinks]

# Each tap takes an equal share of the sinks and sits at the median x of its share.
set core_area   [$block getCoreArea]
set trunk_y     [expr {([$core_area yMin] + [$core_area yMax]) / 2000.0}]
set tap_nets    {}
set taps        {}
lassign [location_um $core_mux] root_x root_y
set root        [new_cell $clock_root_cell clock_root $root_x [expr {$root_y - 1.08}]]
set core_net_name [$core_net getName]
set root_net    [new_net clock_trunk]
[$root findITerm A] connect $core_net
[$root findITerm Y] connect $root_net

for {set tap 0} {$tap < $tap_count} {incr tap} {
    set first [expr {$tap * $sink_count / $tap_count}]
    set last  [expr {($tap + 1) * $sink_count / $tap_count - 1}]
    set tap_x [lindex $core_sinks [expr {($first + $last) / 2}] 0]
    set inst  [new_cell $tap_cell_clock clock_tap${tap}_buffer $tap_x $trunk_y]
    set net   [new_net clock_tap$tap]
    [$inst findITerm Y] connect $net
    foreach sink [lrange $core_sinks $first $last] {
        set iterm [lindex $sink 1]
        $iterm disconnect
        $iterm connect $net
    }
    lappend taps [list $tap_x $inst $net]
    lappend tap_nets [$net getName]
    puts [format "tap %d at x %.1f um: %d sinks" $tap $tap_x [expr {$last - $first + 1}]]
}

# The root drives a centre buffer on the trunk line below it, which drives one buffer for each
# half of the taps, at the middle of its taps' span, and each of those drives its four taps. In
# run 20 the root drove the taps over one trunk net, which the tree builder's wire repair cut into
# a daisy chain of two buffers at x 196 um: the far taps' inputs arrived at 164.0 ps (tap 0) and
# 133.7 ps (tap 7) with 138 ps and 133 ps of slew, the nearest at 98.7 ps, and the balancing
# delayed every other tap by up to 67 ps to meet tap 0.
set centre [new_cell $trunk_cell clock_trunk_centre_buffer $root_x $trunk_y]
set centre_net [new_net clock_trunk_centre]
[$centre findITerm A] connect $root_net
[$centre findITerm Y] connect $centre_net
set trunk_nets [list $root_net $centre_net]
set half [expr {$tap_count / 2}]
foreach side {west east} group [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set xs {}
    foreach tap $group { lappend xs [lindex $tap 0] }
    set side_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set inst [new_cell $trunk_cell clock_trunk_${side}_buffer $side_x $trunk_y]
    set net  [new_net clock_trunk_$side]
    [$inst findITerm A] connect $centre_net
    [$inst findITerm Y] connect $net
    foreach tap $group { [[lindex $tap 1] findITerm A] connect $net }
    lappend trunk_nets $net
    puts [format "trunk %s buffer at x %.1f um: taps at x %s um" $side $side_x [join $xs " "]]
}

proc nearest_tap {x} {
    set best {}
    foreach tap $::taps {
        set distance [expr {abs([lindex $tap 0] - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance {*}$tap] }
    }
    return [lrange $best 1 end]
}

# A gate whose sinks lie in groups further apart than gate_split_gap_um gets a copy of itself for
# each further group, on the same enables, with a gated net, a feed and a tree of its own. The
# capture gate's registers lie at x 45 to 134 um by the capture memories and at x 308 to 316 um by
# the reply path. In run 12 and run 13 repair or the tree builder cloned it with no tree below the
# clone, and one tree over both groups arrived about 60 ps after the taps (a trial of this run).
set split_gates {}
foreach name $gates {
    set inst  [$block findInst $name]
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks [list [lindex [location_um [$iterm getInst]] 0] $iterm] }
    }
    set sinks  [lsort -real -index 0 $sinks]
    set groups [list [list [lindex $sinks 0]]]
    foreach sink [lrange $sinks 1 end] {
        if {[lindex $sink 0] - [lindex [lindex $groups end end] 0] > $gate_split_gap_um} {
            lappend groups [list $sink]
        } else {
            lset groups end [concat [lindex $groups end] [list $sink]]
        }
    }
    # The largest group keeps the gate.
    set largest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
        if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} { set largest $index }
    }
    set copy 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $largest} continue
        set copy_name ${name}_split[incr copy]
        set copy_inst [odb::dbInst_create $block [$inst getMaster] $copy_name]
        foreach pin {CLK ENA SE} { [$copy_inst findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set copy_net [new_net [$gated getName]_split$copy]
        [$copy_inst findITerm GCLK] connect $copy_net
        foreach sink [lindex $groups $index] {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy_inst setLocation {*}[$inst getLocation]
        $copy_inst setPlacementStatus PLACED
        lappend split_gates $copy_name
        puts [format "gate %s split: %d sinks from x %.1f um to %s" $name [llength [lindex $groups $index]] \
            [lindex $groups $index 0 0] $copy_name]
    }
}
set gates [concat $gates $split_gates]

# Each clock gate sits at the centre of its sinks' bounding box, where the tree builder itself moved
# the gates of run 13. Its feed buffer sits beside the root and drives a wire of its own to the
# gate, so that the gate waits neither for the trunk nor for a tap's tree. The gated trees were the
# latest branches in run 12 and in the trials with the feed at the gate, and every tap was delayed
# to meet them.
#
# A gate that clocks a memory alone gets a feed as well, and sits beside the memory's clock pin, with
# no tree below it; its branch is balanced with the others. In run 17 it hung on a leaf buffer's
# input net, and its memory's clock pin arrived 50 ps after the latest register (339.5 ps, skew
# 95.2 ps at SS). Two levels higher, on the root net of tap 7 in a trial on run 17's placement, its
# wire to the memory lengthened that net and tap 7's mean arrival rose from 273.5 to 309.4 ps,
# which raised the balancing target, and with it every tap, by 27 ps.
set gated_nets {}
set gate_feeds {}
set gate_feed_nets {}
foreach name [concat $gates [dict keys $macro_gates]] {
    set inst [$block findInst $name]
    set gated [[$inst findITerm GCLK] getNet]
    if {[dict exists $macro_gates $name]} {
        set pin_box [[dict get $macro_gates $name] getBBox]
        set x [expr {[$pin_box xMin] / 1000.0 - 2.0}]
        set y [expr {[$pin_box yMin] / 1000.0}]
        set feed_name clock_[join [lrange [split $name .] 0 end-1] _]_feed
        set xs [list $x]
    } else {
        set xs {}
        set ys {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [location_um [$iterm getInst]] sink_x sink_y
            lappend xs $sink_x
            lappend ys $sink_y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set feed_name clock_[lindex [split $name .] end-1][expr {[regexp {(_split\d+)$} $name -> split] ? $split : ""}]_feed
    }
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    set feed [new_cell $tap_cell_clock ${feed_name}_buffer [expr {$root_x + 2.0 * [llength $gate_feeds]}] [expr {$root_y - 2.16}]]
    set feed_net [new_net $feed_name]
    [$feed findITerm A] connect $root_net
    [$feed findITerm Y] connect $feed_net
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed_net
    if {![dict exists $macro_gates $name]} { lappend gated_nets [$gated getName] }
    lappend gate_feeds $name $feed_name
    lappend gate_feed_nets $feed_net
    puts [format "gate %s at x %.1f um, %d sinks" $name $x [llength $xs]]
}

# The trunk keeps double spacing at the minimum width. A double width on M4 to M7 breaks the
# kit's rule against even multiples of the minimum width (M4.W.3 in run 12).
create_ndr -name clock_trunk -spacing $trunk_ndr_spacing
foreach net [concat $trunk_nets $gate_feed_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------
# Lane muxes
# ------------------------------------------------------------------

# In shift each lane mux takes the core clock from a buffer beside the root, which drives a wire
# of its own to the west end. The buffer chain behind it is lengthened after the trees are built.
set shift_tap [new_cell $tap_cell_clock clock_shift_tap [expr {$root_x - 2.0}] [expr {$root_y - 2.16}]]
set shift_net [new_net clock_shift]
[$shift_tap findITerm A] connect $root_net
assign_ndr -ndr clock_trunk -net clock_shift
[$shift_tap findITerm Y] connect $shift_net
set lane_nets {}
foreach name $lane_muxes {
    set iterm [pin_of $name B1]
    $iterm disconnect
    $iterm connect $shift_net
    lappend lane_nets [[pin_of $name Y] getNet]
}
set lane_net_names {}
foreach net $lane_nets { lappend lane_net_names [$net getName] }

# ------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------

detailed_placement
foreach {name feed} $gate_feeds {
    lassign [location_um [$block findInst $name]] x y
    lassign [location_um [$block findInst ${feed}_buffer]] feed_x feed_y
    puts [format "gate %s at %.1f %.1f um, feed at %.1f %.1f um" $name $x $y $feed_x $feed_y]
}
estimate_parasitics -placement

# The tree builder clones the driver of a listed net whose loads lie in groups further apart than
# its longest wire, and the clone's net gets no tree. In run 13 it so cloned the capture gate, whose
# clone drove 29 registers alone (60.8 ps of clock-pin slew at TT). A fixed driver is not cloned,
# so the gates are locked while the trees are built. The tap buffers stay free: the tree builder
# moves them (tap 0 by 5 um and tap 7 by 20 um in run 13), and locked at their median x the four
# west taps arrived 30 to 40 ps later in a trial on run 13's placement.
set tree_roots {}
foreach net_name $gated_nets {
    set root [[[$block findNet $net_name] getFirstOutput] getInst]
    if {[$root getPlacementStatus] eq "PLACED"} {
        $root setPlacementStatus LOCKED
        lappend tree_roots $root
    }
}

clock_tree_synthesis \
    -clk_nets [concat $tap_nets $gated_nets $lane_net_names] \
    -root_buf $tree_root_buffer \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter \
    -repair_clock_nets

foreach root $tree_roots { $root setPlacementStatus PLACED }
foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]]} { error "cts: the tree builder cloned [$inst getName]" }
}

# ------------------------------------------------------------------
# Macro clocks on register leaves
# ------------------------------------------------------------------

# Leaf nets of a tree: driven by a clock buffer and loading registers
proc leaf_nets {root_net_name} {
    set leaves {}
    set todo [list [$::block findNet $root_net_name]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[$iterm isClocked]} {
                set has_register 1
            }
        }
        if {$has_register} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location_um [$iterm getInst]] }
    }
    error "net [$net getName] has no driver"
}

# A macro clock pin loads 25 fF. Hung on a register leaf with others, it arrived up to 130 ps
# after the registers, and hold repair then padded every macro input for that lateness (2,082
# buffers in run 12). Each pin gets a driver of its own on the net above the nearest leaf buffer,
# so it arrives one buffer below that net, as the registers of the leaf do.
set macro_clock_cell   BUFx8_ASAP7_75t_SL
set macro_drivers      0
foreach {iterm net_name} $macro_clocks {
    if {$net_name eq $core_net_name} {
        set inst [$iterm getInst]
        lassign [location_um $inst] x y
        set net_name [lindex [nearest_tap $x] 2]
        set net_name [$net_name getName]
    }
    lassign [location_um [$iterm getInst]] x y
    set best {}
    foreach leaf [leaf_nets $net_name] {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    set leaf_buffer [[[lindex $best 1] getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name clock_macro_[incr macro_drivers]
    set pin_box [$iterm getBBox]
    set driver [new_cell $macro_clock_cell $name [expr {[$pin_box xMin] / 1000.0 - 2.0}] [expr {[$pin_box yMin] / 1000.0}]]
    set net [new_net ${name}_net]
    [$driver findITerm A] connect $parent
    [$driver findITerm Y] connect $net
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$parent getName]"
}


write_db $out/cts_tree.odb

# ------------------------------------------------------------------
# Propagated timing
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Register and macro clock pins below a net, through the tree's own buffers
proc sinks_below {net_name} {
    set pins {}
    set todo [list [$::block findNet $net_name]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(clkbuf|clock_delay|clock_macro)} [$inst getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
    }
    return $pins
}

# Mean late arrival at SS, in ps
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# ------------------------------------------------------------------
# Clock cell sizing
# ------------------------------------------------------------------

# The tree builder makes every buffer a BUFx16f, though a leaf drives only about 20 clock pins,
# and these buffers drew most of the clock tree's power. A leaf takes the smallest cell whose
# worst slew at its clock pins stays within the target at SS, and the buffers above the leaves,
# which drive the long wires, take a BUFx12f. Upper cells sized by slew too made the latest core
# sink 13 ps later in a trial on run 16's placement. The trunk cells keep their size. The leaves
# are LVT, whose buffers draw about a third less internal energy an edge than SLVT ones at SS;
# the levels above stay SLVT. Run 17 (LVT leaves) ended the tree stage's setup repair at -9.7 ps and
# run 19 (SLVT leaves, same placement) at -28.6 ps, so the flavour of the leaves is not what sets
# the setup of the tree stage.
set sized {}
foreach inst [get_cells -quiet {clkbuf_* wire* max_length*}] {
    set name [get_full_name $inst]
    set net  [[[$block findInst $name] getFirstOutput] getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked]} { set leaf 1; break }
    }
    if {!$leaf} {
        replace_cell $name $clock_upper_cell
        dict incr sized $clock_upper_cell
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    foreach size $clock_leaf_cells {
        replace_cell $name $size
        set slew 0.0
        foreach pin $loads { set slew [expr {max($slew, [get_property $pin slew_max])}] }
        if {$slew <= $clock_slew_target_ps} break
    }
    dict incr sized $size
}
dict for {size count} $sized { puts [format "clock cell sizing: %4d %s" $count $size] }

# The estimate must be made again after the swaps, or insert_buffer stops with EST-0104.
estimate_parasitics -placement

# ------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------

# Every branch is brought to the latest one by delay buffers ahead of its driver: taps ahead of
# the tap buffer, gated branches ahead of the gate, and the lane branches in shift ahead of the
# shift buffer. The lane mux passes its shift clock as it passes the lane clock, so the shift
# arrival of a lane is predicted from its func tree.
proc branch_means {} {
    set means {}
    foreach tap $::tap_nets { dict set means $tap [mean_arrival [sinks_below $tap]] }
    foreach {gate feed} $::gate_feeds {
        set gated [get_name [get_nets -of_objects [get_pins $gate/GCLK]]]
        dict set means $feed [mean_arrival [sinks_below $gated]]
    }
    set shift 0.0
    foreach mux $::lane_muxes {
        set lane_net [get_name [get_nets -of_objects [get_pins $mux/Y]]]
        set tree [expr {[mean_arrival [sinks_below $lane_net]] - [get_property [get_pins $mux/A1] arrival_max_rise]}]
        set shift [expr {max($shift, [get_property [get_pins $mux/B1] arrival_max_rise] + $tree)}]
    }
    dict set means clock_shift $shift
    return $means
}

set report [open $out/cts_balance.rpt w]
# The shift branch counts only in shift, where the lane registers take the core's scan_clk. It is
# delayed when it is early, but a late shift branch sets no target for the functional branches.
set target [tcl::mathfunc::max {*}[dict values [dict remove [branch_means] clock_shift]]]
puts $report [format "target %.1f ps" $target]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set added 0
    dict for {branch mean} [branch_means] {
        puts $report [format "round %2d  %-32s %7.1f ps" $round $branch $mean]
        if {$target - $mean < $balance_min_ps} continue
        set driver [get_name [get_cells -of_objects [get_pins -of_objects [get_nets $branch] -filter "direction==output"]]]
        lassign [location_um [$block findInst $driver]] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $driver/A] \
            -location [list $x $y] -buffer_name clock_delay_${branch}_$round
        incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# A delay cell adds 21 to 27 ps ahead of a tap buffer at SS, too coarse a step for what is left:
# in a trial on run 20's placement tap 3 was 15.3 ps early, took a cell and ended 9.9 ps past the
# target. What is left of at least balance_fine_ps is taken up by a slower flavour of the branch's
# own driver, a BUFx16f: LVT, about 5 ps later at a tap's load of some 25 fF, or from
# balance_rvt_ps on, RVT, about 13 ps later. The slower flavours draw less power as well.
dict for {branch mean} [branch_means] {
    set early [expr {$target - $mean}]
    if {$early < $balance_fine_ps} continue
    set driver [get_name [get_cells -of_objects [get_pins -of_objects [get_nets $branch] -filter "direction==output"]]]
    set master [get_property [get_cells $driver] ref_name]
    regsub {_SL$} $master [expr {$early >= $balance_rvt_ps ? "_R" : "_L"}] slower
    if {$slower eq $master} continue
    replace_cell $driver $slower
    puts $report [format "fine      %-32s %7.1f ps early, %s" $branch $early $slower]
}
estimate_parasitics -placement
dict for {branch mean} [branch_means] {
    puts $report [format "final     %-32s %7.1f ps" $branch $mean]
}
close $report

write_db $out/cts_balanced.odb

# ------------------------------------------------------------------
# Useful skew
# ------------------------------------------------------------------

source flow/useful_skew.tcl

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct
repair_timing -setup -skip_gate_cloning -repair_tns 100 -setup_margin $setup_margin_ps

# scan_en is freed for hold repair, so that the shift paths are repaired along with the
# functional ones. Setup is repaired before, with scan_en held, because a shift path timed
# at the functional period is not a real path.
source flow/hold_margins.tcl
add_hold_margin func [macro_pins clock] $macro_hold_extra_ps
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps
add_hold_margin func [macro_pins clock] 0
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -corner SS > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -corner FF > $out/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_drv.rpt

set means [branch_means]
set report [open $out/cts.rpt w]
puts $report [format "wns_ps          %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps          %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_ps         %.1f" [sta::worst_slack -min]]
puts $report [format "macro_hold_ps   %.1f" [macro_hold_slack]]
dict for {branch mean} $means { puts $report [format "%-15s %.1f" $branch $mean] }
close $report
report_design_area

write_db $out/cts.odb
