# ============================================================================
# finish.tcl : final database, DEF, netlist and extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/eco.odb
read_corners
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_variation

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_power.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
# Extraction writes the SPEF only; timing reads it back for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/final_hold_paths.rpt
report_wns -digits 1 > $build/final.rpt
report_tns -digits 1 >> $build/final.rpt
report_worst_slack -min -digits 1 >> $build/final.rpt
report_design_area >> $build/final.rpt
