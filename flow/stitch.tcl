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
set start 0
for {set band 0} {$band < $scan_chains} {incr band} {
    set length [expr {$total / $scan_chains + ($band < $total % $scan_chains ? 1 : 0)}]
    set members [lrange $by_height $start [expr {$start + $length - 1}]]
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

# A chain must not end on the first stage of a synchronizer, so the last other flop moves to its end.
set fixed {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $chain $last 1] getName]]} { incr last -1 }
    set item [lindex $chain $last]
    set chain [lreplace $chain $last $last]
    lappend fixed [linsert $chain end $item]
}
set chains $fixed

set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable   [[$block findBTerm $scan_enable_port] getNet]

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

    # The RTL ties scan_out low. Its port buffer now takes the gate instead.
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
        $port connect $net
        if {[$tie getName] eq [$port getName]} { $tie rename scan_out_tie_$index }
    }

    puts "stitch: chain $index, [llength $chain] flops"
    incr index
}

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
close $report

write_db $out/stitch.odb
