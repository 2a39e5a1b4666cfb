# ============================================================================
# rename_spare_ties.tcl : tie nets of spare groups renamed on a final database
# ============================================================================

# Before commit f689aa0 the spares stage named each group's tie net as its
# tie cell, which Verilog refuses in one scope. This brings a final database
# of that stage to the names the stage now gives, with no change to the layout.
source [file join [file dirname [info script]] .. flow config.tcl]
read_db $build/final.odb
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^spare_\w+_\d+_tie$} $name] || [$block findInst $name] eq "NULL"} continue
  $net setDoNotTouch 0
  $net rename [spare_tie_net $name]
  $net setDoNotTouch 1
  incr renamed
}
puts "tie nets renamed: $renamed"
if {$renamed == 0} { error "no spare tie net named as its tie cell in $build/final.odb" }

write_final_views
