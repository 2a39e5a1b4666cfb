# ============================================================================
# rename_spare_ties.tcl : tie nets of spare groups renamed on a final database
# ============================================================================

# The spares stage of commit 616b33d named each group's tie net as its tie
# cell, which Verilog refuses in one scope. This brings a final database of
# that stage to the names the stage now gives, with no change to the layout.
source [file join [file dirname [info script]] .. flow config.tcl]
read_db $build/final.odb
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^spare_\w+_\d+_tie$} $name] || [$block findInst $name] eq "NULL"} continue
  $net setDoNotTouch 0
  $net rename ${name}_low
  $net setDoNotTouch 1
  incr renamed
}
puts "tie nets renamed: $renamed"
if {$renamed == 0} { error "no spare tie net named as its tie cell in $build/final.odb" }

# ----------------------------------------------------------------------------
# Views of the finish stage
# ----------------------------------------------------------------------------
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_power.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
