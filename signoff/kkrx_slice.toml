# ------------------------------------------------------------------
# kkrx_slice.toml : sign-off configuration of the receiver slice
# ------------------------------------------------------------------

include  = ["signoff/kkrx_slice.limits.toml", "signoff/kkrx_slice.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/kkrx_slice/synth.v"
odb   = "build/kkrx_slice/final.odb"
gds   = "build/kkrx_slice/final.gds"

# The feed points are generated from the final database by make power-sources.
[[rebuilt]]
committed = "signoff/kkrx_slice.power.toml"
built     = "build/kkrx_slice/kkrx_slice.power.toml"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------
# Port budgets that the specification leaves to the implementation
# ------------------------------------------------------------------

# Clock, reset and static inputs: driven like every other input.
[[timing.port]]
name    = "*_clk*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "*rst_n"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "test_mode"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "scan_en"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift the tester holds the functional ports; they get the tester's 2 ns budget.
[[timing.port]]
name     = "lane*"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "cfg_data*"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "cfg_valid"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "sym_*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cfg_ready"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_sync_write_pointer.data_in", "u_lane*.read_gray",
          "u_lane*.overrun", "u_lane*.u_write.write_hold", "u_lane*.read_hold"]
reason = "Gray pointers of the elastic buffers and the flush handshakes, each from a plain register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.buffer"]
to     = ["u_lane*.read_data", "u_lane*.read_marker"]
reason = "buffer words are loaded into the read register only at slots that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n"]
reason = "each domain's reset pin reaches only its own reset synchronizer"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# ------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------

# In func the scan ports see the east-edge budgets of their neighbours.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.36]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Release 1.1 draws at least 10% less than release 1.0 (102.06 mW at SS in func, run 15), with
# the same workload, corner and macro figures.
[[goal]]
figure = "power_mw"
max    = 91.8

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make views writes the abstract and the timing models from the final database, and
# make views-update copies them into views/.
[[rebuilt]]
committed = "views/kkrx_slice.lef"
built     = "build/kkrx_slice/views/kkrx_slice.lef"

[[rebuilt]]
committed = "views/kkrx_slice_*.lib"
built     = "build/kkrx_slice/views/kkrx_slice_*.lib"

# ------------------------------------------------------------------
# Faults for the own checks
# ------------------------------------------------------------------

# Each own check passes on the clean copy and must fail on its planted fault. The database
# faults rewrite the copy's own databases through relative paths.
[[fault]]
name    = "gray_bit_delayed"
build   = "env CASE_ODB=build/kkrx_slice/final.odb CASE_OUT=build/kkrx_slice/final.odb CASE_CELL='u_lane1.u_sync_write_pointer.stage1[2]' CASE_PIN=D openroad -exit -no_init -threads 1 tests/cases/delay_chain.tcl"
command = "make check-gray"
says    = "gray check SS: FAIL"
needs   = ["build/kkrx_slice/final.odb"]

[[fault]]
name    = "buffer_starts_early"
patch   = "tests/cases/fault_start_fill.patch"
command = "make check-occupancy"
says    = "occupancy check: FAIL"

# The same delayed sink is judged in each mode, each in a run of its own.
[[fault]]
name    = "clock_sink_delayed"
build   = "env CASE_ODB=build/kkrx_slice/final.odb CASE_OUT=build/kkrx_slice/final.odb CASE_CELL='u_lane1.u_sync_write_pointer.stage1[0]' CASE_PIN=CLK openroad -exit -no_init -threads 1 tests/cases/delay_chain.tcl"
command = "make check-clocks CLOCK_MODES=func"
says    = "clock check func SS: FAIL"
needs   = ["build/kkrx_slice/final.odb"]

[[fault]]
name    = "clock_sink_delayed_shift"
build   = "env CASE_ODB=build/kkrx_slice/final.odb CASE_OUT=build/kkrx_slice/final.odb CASE_CELL='u_lane1.u_sync_write_pointer.stage1[0]' CASE_PIN=CLK openroad -exit -no_init -threads 1 tests/cases/delay_chain.tcl"
command = "make check-clocks CLOCK_MODES=shift"
says    = "clock check shift SS: FAIL"
needs   = ["build/kkrx_slice/final.odb"]

[[fault]]
name    = "loop_two_stages_longer"
patch   = "tests/cases/fault_broadcast_stages.patch"
command = "make check-latency"
says    = "latency check: FAIL"

# make -o keeps the placed database as it is, since its rule would otherwise rebuild the flow
# from synthesis in the copy.
[[fault]]
name    = "macro_off_edge"
build   = "env CASE_ODB=build/kkrx_slice/place.odb CASE_OUT=build/kkrx_slice/place.odb openroad -exit -no_init -threads 1 tests/cases/macro_moved.tcl"
command = "make -o build/kkrx_slice/place.odb check-floorplan THREADS=4"
says    = "FAIL macro/u_tapstore.u_ram.u_sram/edge"
needs   = ["build/kkrx_slice/place.odb"]

[[fault]]
name    = "lef_pin_moved"
build   = "awk -f tests/cases/lef_pin_moved.awk build/kkrx_slice/views/kkrx_slice.lef > build/kkrx_slice/views/moved.lef && mv build/kkrx_slice/views/moved.lef build/kkrx_slice/views/kkrx_slice.lef"
command = "make check-lef-pins"
says    = "lef pin check: FAIL"
needs   = ["build/kkrx_slice/final.odb", "build/kkrx_slice/views/kkrx_slice.lef"]
