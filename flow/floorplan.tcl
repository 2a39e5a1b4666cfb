# ============================================================================
# floorplan.tcl : die, macros, pins and taps from the data flow
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $build/synth.v
link_design dce

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# Utilization counts cells and macros over the core, so the macros are part of the area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

set row_height  0.270
set site_width  0.054
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every SRAM has its pins on its west edge, so it stands R0 (pins west) or MY (pins east) and faces its logic.
set core_left   $core_margin
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]
set centre      [expr {$core_margin + $core_width / 2}]
set lane_pitch  [expr {$core_width / 8}]

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found [$inst getName] }
  }
  if {[llength $found] != 1} { error "[llength $found] macros match $pattern" }
  return [lindex $found 0]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Queue SRAMs against the north edge, above their lanes, on a row boundary since place_macro snaps upwards
for {set lane 0} {$lane < 8} {incr lane} {
  set name [macro_named "^u_lane_${lane}\\W.*u_macro$"]
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_left + ($lane + 0.5) * $lane_pitch - $width / 2}]
  set y [expr {$core_bottom + floor(($core_height - $height) / $row_height) * $row_height}]
  put_macro $name $x $y [expr {$lane < 4 ? "MY" : "R0"}]
}

# Window pair at south centre, pins into the channel between them
set window_gap 12.0
set name  [macro_named {^u_window\W.*word\D?0(\D.*)?u_macro$}]
set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
put_macro $name [expr {$centre - $window_gap / 2 - $width}] $core_bottom MY
put_macro [macro_named {^u_window\W.*word\D?1(\D.*)?u_macro$}] [expr {$centre + $window_gap / 2}] $core_bottom R0

# Scoreboard pairs between lane columns, host DMA south-west of centre, network south-east
set bank_gap 6.0
foreach {port place} {dma 0.25 ntx 0.75} {
  set name  [macro_named "^u_scoreboard\\W.*${port}\\D*0(\\D.*)?u_macro$"]
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  set middle [expr {$core_left + $place * $core_width}]
  put_macro $name [expr {$middle - $bank_gap / 2 - $width}] $core_bottom MY
  put_macro [macro_named "^u_scoreboard\\W.*${port}\\D*1(\\D.*)?u_macro$"] [expr {$middle + $bank_gap / 2}] $core_bottom R0
}

# Halos as hard blockages
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

set die_right [expr {$core_width + 2 * $core_margin}]

# North: one handler port above each lane, clock and reset at the centre
for {set lane 0} {$lane < 8} {incr lane} {
  set names [concat [list "cmd_valid\[$lane\]" "cmd_ready\[$lane\]" "evt_valid\[$lane\]"] \
    [bits cmd_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
    [bits evt_done [expr {4 * $lane}] [expr {4 * $lane + 3}]] \
    [bits evt_error [expr {4 * $lane}] [expr {4 * $lane + 3}]]]
  set from [expr {$core_left + $lane * $lane_pitch + 1.0}]
  set_io_pin_constraint -pin_names $names -region top:[span $from [expr {$from + $lane_pitch - 2.0}]]
}
set_io_pin_constraint -pin_names {clk rst_n} -region top:[span [expr {$centre - 2.0}] [expr {$centre + 2.0}]]

# South: host DMA west of centre, network east of centre
# Each port's pins are kept within 70 um, so that the ready pin reaches all of
# its egress registers within its budget.
set_io_pin_constraint -pin_names [concat dma_valid dma_ready dma_cpl_valid [bits dma_desc 0 127] [bits dma_cpl 0 15]] \
  -region bottom:[span [expr {$centre - 75.0}] [expr {$centre - 5.0}]]
set_io_pin_constraint -pin_names [concat ntx_valid ntx_ready ntx_cpl_valid [bits ntx_desc 0 127] [bits ntx_cpl 0 15]] \
  -region bottom:[span [expr {$centre + 5.0}] [expr {$centre + 75.0}]]

# West: APB, its clock and reset, test pins
set west_names [concat pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr \
  [bits apb_addr 0 11] [bits apb_wdata 0 31] [bits apb_rdata 0 31] \
  test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3 [bits scan_in 0 15] [bits scan_out 0 15]]
set_io_pin_constraint -pin_names $west_names -region left:*

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 0.144

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set report [open $build/bumps.rpt w]
foreach {net x y} [bump_centres $die_width $die_height] {
  puts $report [format "%-4s %8.3f %8.3f" $net $x $y]
}
close $report

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
set macros 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
set report [open $build/floorplan.rpt w]
puts $report [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $report [format "die_area_um2    %.1f" [expr {$die_width * $die_height}]]
puts $report [format "core_um         %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2   %.1f" $cell_area]
puts $report [format "macro_area_um2  %.1f" $macro_area]
puts $report [format "macros          %d" $macros]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
write_db $build/floorplan.odb
