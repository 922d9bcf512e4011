# ------------------------------------------------------------------
# load.tcl : open a checkpoint with its corners and constraints
# ------------------------------------------------------------------

# Expects settings.tcl to be sourced and checkpoint to name the .odb to open. A stage that
# repairs hold sets corners to {SS FF} first, and one after the tree sets ::clock_tree_built.
if {![info exists corners]} { set corners SS }
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [concat [corner_libs $corners] $macro_libs] { read_liberty $lib }
}
read_db $checkpoint

# A session holds one mode (a port delay with a reference pin cannot be unset), func unless the
# stage sets sdc_mode.
if {![info exists sdc_mode]} { set sdc_mode func }
read_sdc constraints/$sdc_mode.sdc

# ------------------------------------------------------------------
# Parasitic estimate
# ------------------------------------------------------------------

source $platform_dir/setRC.tcl

# Clock nets are estimated on one layer, not by the platform's 51 ohm/um average.
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
