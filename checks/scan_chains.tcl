# ------------------------------------------------------------------
# scan_chains.tcl : chain lengths and inversions of a netlist
# ------------------------------------------------------------------

source flow/settings.tcl
foreach name {SCAN_NETLIST SCAN_CHAINS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file readable $::env(SCAN_NETLIST)]} { error "cannot read $::env(SCAN_NETLIST)" }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(SCAN_NETLIST)
link_design $design

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Hold repair strings buffers on scan paths (more than four in run 12), so the search passes through
# up to max_steps cells.
set max_steps 24

# From a net to the next scan flop or to a scan_out port, through buffers,
# inverters, lockup latches or the AND gates that hold scan_out low in functional mode.
# Returns the kind, the object, the next net and the inversions.
proc next_step {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set inst [$iterm getInst]
            return [list flop $inst [[$inst findITerm QN] getNet] 1]
        }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} { return [list port [$term getName] {} 0] }
    }
    if {$depth >= $::max_steps} { return {} }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|DLL|DHL|AND2)} $master]} continue
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        set found [next_step $output [expr {$depth + 1}]]
        if {[llength $found]} {
            if {[string match INV* $master]} { lset found 3 [expr {[lindex $found 3] + 1}] }
            return $found
        }
    }
    return {}
}

# One line per chain: index, flops, inversions and the scan_out bit where the trace ended (-1 for none)
set flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDF*]]
set file [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
    set net [$term getNet]
    set length 0
    set inversions 0
    set end none
    set last none
    while {$net ne "NULL" && $length <= $flops} {
        set step [next_step $net 0]
        if {![llength $step]} break
        lassign $step kind object net inverting
        incr inversions $inverting
        if {$kind eq "port"} { set end $object; break }
        set last [$object getName]
        incr length
    }
    set port -1
    regexp {^scan_out\[([0-9]+)\]$} $end -> port
    puts $file "$chain $length $inversions $port"
    puts "scan chains: chain $chain, $length flops, $inversions inversions, ends at $end after $last"
}
close $file
