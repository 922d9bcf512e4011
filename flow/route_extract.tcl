# ------------------------------------------------------------------
# route_extract.tcl : extraction of the routed database, in a session of its own
# ------------------------------------------------------------------

# A session that has run the extractor loses the patches of the detailed routes from its
# database (run 13: 207,952 RECT shapes in run 12's DEF, none after), so the routed ECO, which
# writes and reroutes its database, reads the SPEF that this session writes. One extraction
# serves every corner, because the kit's rules have a single process corner.
source flow/settings.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $out/route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/route_eco_before.spef
