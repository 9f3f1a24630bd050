source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/rtu_top/setup.tcl
source $project_dir/flow/common/extraction.tcl
set stage $::env(EXTRACT_STAGE)
read_views $top_macros
read_db $build_dir/$stage.odb

plain_names
write_extracted_spef $build_dir/$stage.spef
