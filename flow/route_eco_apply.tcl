# ------------------------------------------------------------------
# route_eco_apply.tcl : threshold swaps onto the routed database
# ------------------------------------------------------------------

source flow/settings.tcl
set out $::env(BUILD_DIR)

# With new wires the routed ECO stage writes its own database.
if {$eco_reroute} { exit }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $out/route.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Each line names a cell and its new master, of the same layout in another threshold flavour.
set count 0
set swaps [open $out/route_eco_swaps.txt]
while {[gets $swaps line] >= 0} {
    # The line is not read as a list, which would take the escapes out of a name such as
    # acquire_timeout\[10\].
    if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} { error "route_eco_apply: cannot read: $line" }
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "route_eco_apply: cannot swap $name to $master_name" }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "route_eco_apply: $count cells swapped"

# Every signal net with two or more pins must still have its wire.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "route_eco_apply: $unrouted nets have no wire" }

write_db $out/route_eco.odb
