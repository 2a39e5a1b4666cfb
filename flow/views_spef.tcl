# ============================================================================
# views_spef.tcl : parasitics of the final database at one corner
# ============================================================================

source [file join [file dirname [info script]] views.tcl]

set corner $::env(VIEW_CORNER)
read_db $build/final.odb

# The technology LEF has no cut resistance, so the cuts get the values that sign-off sets.
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/dce_$corner.spef
