# ============================================================================
# views_sdc_check.tcl : hand-off constraints read with the netlist view
# ============================================================================

source [file join [file dirname [info script]] views.tcl]

set mode $::env(VIEW_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $views/dce.v
link_design dce

# The file must read alone, as the integrator reads it; make searches this log for objects not found.
read_sdc $views/dce_$mode.sdc

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} { error "dce_$mode.sdc defines no clock" }
report_checks -path_delay min_max -format end -group_path_count 1
puts "dce_$mode.sdc: clocks [join $clocks {, }]"
