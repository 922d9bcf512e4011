# ------------------------------------------------------------------
# stitch.tcl : scan chains by location after global placement
# ------------------------------------------------------------------

source flow/settings.tcl
set out $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $out/global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Scan flops by clock tree
# ------------------------------------------------------------------

# In shift every register runs on scan_clk, but the lane registers hang on their own lane
# mux. A chain gets a lockup latch wherever it passes from one of these trees to another.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {[string match *clock_mux* [$inst getName]]} { return [$inst getName] }
        # Through a clock gate or a buffer to its input clock
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return [$inst getName] }
        set net [$input getNet]
    }
    return [$net getName]
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_root $inst] $inst
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# The scan ports are on the east edge, so each chain is a band of rows that runs west along its
# upper half and back east along its lower half, with both ends near the ports. Lane registers
# are walked by tree at the western turn, so a chain changes tree twice for each lane it meets.
proc walk {items order} {
    set core {}
    set lanes {}
    foreach item $items {
        lassign $item y root flop
        set entry [list $root [lindex [$flop getLocation] 0] $flop]
        if {[string match u_lane* $root]} { lappend lanes $entry } else { lappend core $entry }
    }
    set core  [lsort -integer -$order -index 1 $core]
    set lanes [lsort -$order -index 0 [lsort -integer -$order -index 1 $lanes]]
    set parts [expr {$order eq "decreasing" ? [list $core $lanes] : [list $lanes $core]}]
    set walked {}
    foreach part $parts {
        foreach entry $part { lappend walked [list [lindex $entry 0] [lindex $entry 2]] }
    }
    return $walked
}

set by_height {}
dict for {root members} $flops {
    foreach flop $members { lappend by_height [list [lindex [$flop getLocation] 1] $root $flop] }
}
set by_height [lsort -integer -index 0 $by_height]
set total [llength $by_height]

# Bands from south to north go to the scan ports in the same order.
set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    lappend ports [list [[$term getBBox] yMin] $index]
}
set band_of {}
set band 0
foreach port [lsort -integer -index 0 $ports] {
    dict set band_of [lindex $port 1] $band
    incr band
}

set bands {}
set band_floors {}
set start 0
for {set band 0} {$band < $scan_chains} {incr band} {
    set length [expr {$total / $scan_chains + ($band < $total % $scan_chains ? 1 : 0)}]
    set members [lrange $by_height $start [expr {$start + $length - 1}]]
    lappend band_floors [lindex $members 0 0]
    incr start $length
    set half [expr {$length / 2}]
    set lower [lrange $members 0 [expr {$half - 1}]]
    set upper [lrange $members $half end]
    lappend bands [concat [walk $upper decreasing] [walk $lower increasing]]
}
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend chains [lindex $bands [dict get $band_of $index]]
}
dict for {root members} $flops { puts "stitch: [llength $members] flops on $root" }

# ------------------------------------------------------------------
# Order at synchronizers
# ------------------------------------------------------------------

# A synchronizer's first stage may feed only its second stage and flops of its own clock, so no
# run of one clock tree may end on it, neither at scan_out nor before a lockup latch. The last
# other flop of the run moves to its end.
proc settle_run {run} {
    set last [expr {[llength $run] - 1}]
    set index $last
    while {$index >= 0 && [string match *stage1* [[lindex $run $index 1] getName]]} { incr index -1 }
    if {$index < 0} {
        error "stitch: a run of [llength $run] flops on [lindex $run 0 0] holds only first stages"
    }
    if {$index == $last} { return $run }
    set item [lindex $run $index]
    puts "stitch: [[lindex $item 1] getName] moved behind [[lindex $run $last 1] getName]"
    incr ::moves
    return [linsert [lreplace $run $index $index] end $item]
}

# A band edge can leave a run of first stages alone between runs of another tree. Such a run
# joins the start of the nearest other run of its tree in the same chain, where a first stage
# feeds a flop of its own clock.
proc first_stages_only {run} {
    foreach item $run {
        if {![string match *stage1* [[lindex $item 1] getName]]} { return 0 }
    }
    return 1
}

proc chain_runs {chain} {
    set runs {}
    set run [lrange $chain 0 0]
    foreach item [lrange $chain 1 end] {
        if {[lindex $item 0] ne [lindex $run 0 0]} {
            lappend runs $run
            set run {}
        }
        lappend run $item
    }
    lappend runs $run
    return $runs
}

# Where a chain holds no other run of that tree, the run's first flop changes places with a flop of
# its tree that is no first stage, from a run of another chain that keeps one more.
set moves 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set runs [chain_runs [lindex $chains $index]]
    foreach run $runs {
        if {![first_stages_only $run]} continue
        set root [lindex $run 0 0]
        set partner 0
        foreach other $runs {
            if {[lindex $other 0 0] eq $root && ![first_stages_only $other]} { set partner 1 }
        }
        if {$partner} continue
        set swapped 0
        for {set other 0} {$other < [llength $chains] && !$swapped} {incr other} {
            if {$other == $index} continue
            foreach candidate [chain_runs [lindex $chains $other]] {
                if {[lindex $candidate 0 0] ne $root} continue
                set plain [lsearch -all -inline -not [lmap item $candidate {
                    expr {[string match *stage1* [[lindex $item 1] getName]] ? "" : $item}
                }] {}]
                if {[llength $plain] < 2} continue
                set lone [lindex $run 0]
                set given [lindex $plain 0]
                set here [lsearch -exact [lindex $chains $index] $lone]
                set there [lsearch -exact [lindex $chains $other] $given]
                lset chains $index $here $given
                lset chains $other $there $lone
                puts "stitch: [[lindex $lone 1] getName] changed chains with [[lindex $given 1] getName]"
                incr moves
                set swapped 1
                break
            }
        }
    }
}

set settled {}
foreach chain $chains {
    set runs [chain_runs $chain]
    for {set index 0} {$index < [llength $runs]} {incr index} {
        set run [lindex $runs $index]
        if {![first_stages_only $run]} continue
        set target -1
        for {set distance 1} {$distance < [llength $runs] && $target < 0} {incr distance} {
            foreach other [list [expr {$index - $distance}] [expr {$index + $distance}]] {
                if {$other < 0 || $other >= [llength $runs] || $target >= 0} continue
                set candidate [lindex $runs $other]
                if {[lindex $candidate 0 0] eq [lindex $run 0 0] && ![first_stages_only $candidate]} {
                    set target $other
                }
            }
        }
        if {$target < 0} continue
        puts "stitch: [llength $run] first stages on [lindex $run 0 0] joined a run of their tree"
        incr moves [llength $run]
        lset runs $target [concat $run [lindex $runs $target]]
        lset runs $index {}
    }
    set fixed {}
    foreach run $runs {
        if {[llength $run]} { lappend fixed {*}[settle_run $run] }
    }
    lappend settled $fixed
}
set chains $settled
puts "stitch: $moves flops moved behind synchronizer first stages"

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_L]
set port_master   [$db findMaster $port_buffer]
set scan_enable   [[$block findBTerm $scan_enable_port] getNet]
set core          [$block getCoreArea]

# Macros with their halo and pin channel, where no cell may go
set keepouts {}
set channel [expr {round($channel_um * 1000)}]
set halo    [expr {round($macro_halo_um * 1000)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $halo}]]
}

# Nearest site and row to a point, outside every keep-out and inside the core
proc free_spot {x y} {
    set core $::core
    set xmax [expr {[$core xMax] - 2000}]
    set ymax [expr {[$core yMax] - 1000}]
    set x [expr {min(max($x, [$core xMin]), $xmax)}]
    set y [expr {min(max($y, [$core yMin]), $ymax)}]
    # Neighbouring keep-outs overlap, so a point pushed out of one is tested again.
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach box $::keepouts {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set options {}
            if {$x0 > [$core xMin]} { lappend options [list [expr {$x - $x0}] [expr {$x0 - 3000}] $y] }
            if {$x1 < $xmax}        { lappend options [list [expr {$x1 - $x}] [expr {$x1 + 1000}] $y] }
            if {$y0 > [$core yMin]} { lappend options [list [expr {$y - $y0}] $x [expr {$y0 - 1000}]] }
            if {$y1 < $ymax}        { lappend options [list [expr {$y1 - $y}] $x [expr {$y1 + 1000}]] }
            lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
        }
    }
    set site [expr {round($::site_width * 1000)}]
    set row  [expr {round($::row_height * 1000)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    return [list $x $y]
}

# Place a new cell on top of a neighbour; detailed placement legalizes it.
proc new_cell {master name beside} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} { return [odb::dbNet_create $::block $name] }

set latches 0
set index 0
foreach chain $chains {
    # Scan input port through a buffer to the first flop
    set first [lindex $chain 0 1]
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net "scan_in\[$index\]"]
        $port connect $port_net
    }
    set buffer [new_cell $buffer_master scan_in_buffer_$index $first]
    [$buffer findITerm A] connect $port_net
    set net [new_net scan_in_net_$index]
    [$buffer findITerm Y] connect $net

    set previous_root [lindex $chain 0 0]
    set previous {}
    foreach item $chain {
        lassign $item root flop
        if {$previous ne "" && $root ne $previous_root} {
            # The latch opens while the launching clock is low, so the next tree captures
            # on its following rising edge whatever the skew between the two trees.
            set latch [new_cell $latch_master scan_lockup_$latches $flop]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [new_net scan_lockup_net_$latches]
            [$latch findITerm Q] connect $net
            incr latches
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        set previous $flop
        set previous_root $root
    }

    # The last flops have no reset, so scan_out would be unknown in functional mode. An AND with
    # scan_en holds it low there, as the RTL does.
    set gate [new_cell $gate_master scan_out_gate_$index $previous]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    set net [new_net scan_out_gate_net_$index]
    [$gate findITerm Y] connect $net

    # The RTL ties scan_out low, so placement gave the port no buffer. The gate now drives the
    # port through a buffer of its own.
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        # The tie net may carry the port's name, which a written netlist would then drive twice.
        set tie [$port getNet]
        $port disconnect
        if {[llength [$tie getITerms]] <= 1} {
            foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie
        } elseif {[$tie getName] eq [$port getName]} {
            $tie rename scan_out_tie_$index
        }
        set box [$port getBBox]
        set buffer [odb::dbInst_create $block $port_master scan_out_buffer_$index]
        $buffer setLocation {*}[free_spot [$core xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [new_net "scan_out\[$index\]"]
        [$buffer findITerm Y] connect $net
        $port connect $net
    }

    puts "stitch: chain $index, [llength $chain] flops"
    incr index
}

# ------------------------------------------------------------------
# Static signal trees
# ------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in both modes, so placement repair treats them
# as ordinary long nets. Each gets a tree here: a root beside the port, one trunk per scan band
# that runs west along the middle of the band, and a leaf buffer at the centroid of every group of
# loads in the band.
proc band_of {y} {
    set band 0
    foreach floor [lrange $::band_floors 1 end] {
        if {$y < $floor} break
        incr band
    }
    return $band
}

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation {*}[free_spot $x $y]
    $inst setPlacementStatus PLACED
    set net [new_net ${name}_net]
    [$inst findITerm Y] connect $net
    return [list $inst $net]
}

proc build_tree {port_name} {
    set port [$::block findBTerm $port_name]
    set port_net [$port getNet]
    set core $::core

    # Loads by band
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} { error "stitch: $port_name has a driver besides its port" }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend loads [band_of $y] [list $x $y $iterm]
    }

    # Root beside the port
    set box [$port getBBox]
    lassign [new_buffer $::scan_tree_root ${port_name}_tree_root [$core xMax] [$box yMin]] root root_net
    [$root findITerm A] connect $port_net
    lappend ::marked_nets $root_net

    set step  [expr {round($::scan_tree_step_um * 1000)}]
    set span  [expr {round($::scan_tree_span_um * 1000)}]
    set leaves 0
    set trunks 0
    dict for {band members} [lsort -stride 2 -integer -index 0 $loads] {
        set floor [lindex $::band_floors $band]
        set ceiling [expr {$band + 1 < [llength $::band_floors] ? [lindex $::band_floors $band+1] : [$core yMax]}]
        set middle [expr {($floor + $ceiling) / 2}]

        # Groups of at most scan_tree_loads within scan_tree_span_um
        set groups {}
        set group {}
        foreach member [lsort -integer -index 0 $members] {
            if {[llength $group] == $::scan_tree_loads
                    || ([llength $group] && [lindex $member 0] - [lindex $group 0 0] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $member
        }
        lappend groups $group

        # Trunk from the east end of the band to its westernmost group
        set west_x [lindex $groups 0 0 0]
        set segments [expr {([$core xMax] - $west_x) / $step + 1}]
        set trunk_nets {}
        set input $root_net
        for {set segment 0} {$segment < $segments} {incr segment} {
            set x [expr {[$core xMax] - $segment * $step}]
            lassign [new_buffer $::scan_tree_trunk ${port_name}_tree_trunk_${band}_$segment $x $middle] trunk net
            [$trunk findITerm A] connect $input
            lappend trunk_nets $net
            lappend ::marked_nets $net
            set input $net
            incr trunks
        }

        # Leaf buffers at the centroids, each on the trunk segment above it
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach member $group {
                incr sum_x [lindex $member 0]
                incr sum_y [lindex $member 1]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            lassign [new_buffer $::scan_tree_leaf ${port_name}_tree_leaf_${band}_$index $x $y] leaf net
            set segment [expr {min(([$core xMax] - $x) / $step, $segments - 1)}]
            [$leaf findITerm A] connect [lindex $trunk_nets $segment]
            foreach member $group {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr index
            incr leaves
        }
    }
    puts "stitch: $port_name tree with $trunks trunk and $leaves leaf buffers"
    return [list $trunks $leaves]
}

set marked_nets {}
set trees {}
foreach port_name [list $scan_enable_port test_mode] {
    dict set trees $port_name [build_tree $port_name]
}

# Repair never buffers or rebuilds a net marked dont-touch, so the root and trunk nets are marked
# and stay as built. The leaf nets are left free because the tree builder reconnects the clock gates
# on them (ODB-0373 on a marked net), and the port nets because placement buffers them.
foreach net $marked_nets { $net setDoNotTouch 1 }

# ------------------------------------------------------------------
# Report and write
# ------------------------------------------------------------------

set report [open $out/stitch.rpt w]
puts $report "chains          [llength $chains]"
set index 0
foreach chain $chains {
    puts $report [format "chain_%-9d %d" $index [llength $chain]]
    incr index
}
puts $report "lockup_latches  $latches"
puts $report "sync_moves      $moves"
dict for {port_name counts} $trees {
    puts $report [format "%-15s %d" ${port_name}_trunk [lindex $counts 0]]
    puts $report [format "%-15s %d" ${port_name}_leaf [lindex $counts 1]]
}
close $report

write_db $out/stitch.odb
