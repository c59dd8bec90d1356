source flow/bht_top/setup.tcl

# ROUTED PARASITICS FOR THE ECO STAGE
# Extraction drops the router's patches from the session's database, as in
# the final stage, so it runs in a session of its own that writes only the
# SPEF. The ECO stage reads that SPEF, and the database that it saves keeps
# the router's wires.
# STAGE names the database: 5_route for the ECO stage, 5_2_eco for its FF
# session.
set stage [from_env STAGE 5_route]
read_db [stage_db $level $stage]
set spef [level_dir $level]/$stage.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file delete -force $spef
write_spef $spef
if {![file exists $spef]} {
    utl::error FLW 904 "extraction wrote no parasitics"
}
