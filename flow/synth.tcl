# ------------------------------------------------------------------
# synth.tcl : Yosys synthesis of the slice
# ------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set out    $::env(BUILD_DIR)
set taps   $::env(HILBERT_TAPS)
set rtl    $::env(RTL_FILES)
set libs   [concat [corner_libs $synth_corner] $macro_libs]

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

# Cells and macros come in as black boxes, so instances in the RTL resolve to them.
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

read_slang --top $design -G HILBERT_TAPS=$taps {*}$rtl
hierarchy -check -top $design

# Register arrays become flops here, one word each, so a flop keeps the RTL index
# (u_recon.history[24][9]). The memory pass of synth would widen them first and renumber.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# ABC runs once, after flop mapping. Adders use the Kogge-Stone carry map, not FAx1.
synth -top $design -flatten -noabc -booth \
    -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
opt -purge

# ------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------

# Synchronous resets get gates of their own ahead of ABC.
techmap -map flow/sync_reset.v
techmap
opt_clean

# ------------------------------------------------------------------
# Flop names
# ------------------------------------------------------------------

# Name every flop after its register bit, so that equivalence and the SDC can find it. The wire
# it drives takes the cell type as a suffix, because a written netlist cannot hold a cell and a
# net of one name. A flop on a one-bit port (sym_valid) keeps the suffix itself. A recoded state
# machine must keep the name of its state register, or equivalence cannot pair its bits.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# A flop on a bit of a bus port would carry the port bit's name (sym_data[27]). The layout names
# the port's net so too, and a SPEF reader then takes the net's nodes (sym_data[27]:6) for pins of
# the flop: run 13's sign-off extraction lost the coupling of all 50 sym_data and sym_type nets
# that way. Such a flop takes the usual register suffix ahead of the index (sym_data_reg[27]).
set port_flops 0
foreach wire [split [string trim [tee -q -s result.string select -list o:*]] "\n"] {
    set port [lindex [split [string trim $wire] /] end]
    if {$port eq ""} continue
    foreach cell [split [string trim [tee -q -s result.string select -list "c:$port\\\[*\\\]"]] "\n"] {
        set cell [lindex [split [string trim $cell] /] end]
        if {![regexp {^(.*)(\[[0-9]+\])$} $cell -> base index]} continue
        yosys cd $design
        yosys rename $cell ${base}_reg$index
        yosys cd
        incr port_flops
    }
}
puts "synth: $port_flops flops on port bits renamed"

dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

# The mapping passes carry the delay target, so ABC recovers area only down to it and a short
# stage stays short. Without a target every stage is mapped up to the slowest path of the design.
set delay "-D $abc_delay_ps"
set commands [list "&get -n" "&st" "&dch" "&nf $delay"]
for {set pass 0} {$pass < 5} {incr pass} {
    lappend commands "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf $delay"
}
lappend commands "&put" "buffer -c" "topo" "stime -c" "upsize -c $delay" "dnsize -c $delay"

set script $out/abc.script
set channel [open $script w]
puts $channel [join $commands "\n"]
close $channel

abc -script $script -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------
# Check and write
# ------------------------------------------------------------------

tee -o $out/synth_check.rpt check -assert -mapped
set stat [tee -q -s result.string -o $out/synth_stat.rpt stat {*}$lib_args]

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Summary for the floorplan and the run table
regexp {Chip area for (?:top )?module[^:]*:\s+([0-9.]+)} $stat -> area
regexp {\n\s+([0-9]+)\s+[0-9.E+-]*\s*cells\n} $stat -> cells
set channel [open $out/synth_area.rpt w]
puts $channel "hilbert_taps  $taps"
puts $channel "cells         [expr {[info exists cells] ? $cells : {unknown}}]"
puts $channel "area_um2      [expr {[info exists area] ? $area : {unknown}}]"
close $channel
