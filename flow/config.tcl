# ============================================================================
# config.tcl : flow settings by stage
# ============================================================================

# Stages run from a copy of the scripts in the build folder, and name the checkout in FLOW_ROOT.
set root       [expr {[info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : [file normalize [file join [file dirname [info script]] ..]]}]
set build      [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/dce"}]
set kit        [expr {[info exists ::env(KIT)] ? $::env(KIT) : "$root/build/kit"}]
set platform   /opt/orfs/flow/platforms/asap7
set threads    [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
set vt_flavours    {L R SL}
set vt_names       {LVT RVT SLVT}
set slow_libs      {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $kit/lib/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
  lappend slow_libs $kit/lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs     [list $kit/lib/fakeregfile_128x64.lib $kit/lib/fakeram7_128x64.lib]

# Fast corner, for hold repair after the clock tree
set fast_libs      {}
foreach lib $slow_libs { lappend fast_libs [string map {_SS_ _FF_} $lib] }

# Typical corner, where the clock pin slew limit is judged
set typ_libs       {}
foreach lib $slow_libs { lappend typ_libs [string map {_SS_ _TT_} $lib] }

# Sign-off times every mode with 5% on-chip variation and 10% on the SRAMs'
# typical-only views, so the flow repairs against the same derates.
proc set_variation {} {
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  foreach macro $::macros {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
  }
}

proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner fast $lib }
}
set tech_lef       $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs     [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_128x64.lef]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN.
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macros         {fakeregfile_128x64 fakeram7_128x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze from 54% starting utilization, 8,931.1 um2 of
# cells and 4,093.1 um2 of SRAMs at 4:1; check_floorplan holds the resulting
# utilization to 54% within one point.
set utilization    0.54
set aspect         4.0
set core_width     310.176
set core_height    77.760
set core_margin    2.16
set site           asap7sc7p5t
set macro_halo     2.0
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25
set min_layer      M2
set max_layer      M7
set pin_layer_h    M4
set pin_layer_v    M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set bump_pitch     50.0
set bump_rows      25.0
set pad_size       16.0
set strap_width    1.6
set strap_pitch    10.0

# Two rows at half height +/- 25 um on a grid centred on the die, VDD and VSS alternating in both directions
proc bump_centres {die_width die_height} {
  set pitch   $::bump_pitch
  set columns [expr {int(floor(($die_width / 2 - $::pad_size / 2) / $pitch - 0.5)) + 1}]
  set bumps {}
  foreach {row y} [list 0 [expr {$die_height / 2 - $::bump_rows}] 1 [expr {$die_height / 2 + $::bump_rows}]] {
    for {set column 0} {$column < 2 * $columns} {incr column} {
      set x [expr {$die_width / 2 + ($column - $columns + 0.5) * $pitch}]
      lappend bumps [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y
    }
  }
  return $bumps
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_cell      SDFHx1_ASAP7_75t_R
set tie_low_cell   TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density  0.62
set slew_margin    20
set cap_margin     20
set setup_margin   0.0
set hold_margin    0.0
set test_inputs    {scan_en test_mode scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# Wire RC of the placement estimate, per um of Steiner length, from the
# extracted wires of run dce2. Its nets of 50 to 100 um carried 0.223 fF and
# 32.5 ohm per um there, against the kit's 0.173 fF, which left the estimate
# 70 ps kinder than sign-off. Clock nets carried 45.8 ohm and 0.167 fF per um.
set estimate_signal_rc {0.0325 0.223}
set estimate_clock_rc  {0.0458 0.167}
proc set_estimate_rc {} {
  lassign $::estimate_signal_rc resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  lassign $::estimate_clock_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# buffer_ports skips inputs under case analysis, which left scan_clk0 driving
# its two clock muxes straight from the pin (run dce2). Each shift clock pin
# whose net has a load other than a buffer gets a buffer beside the pin.
proc buffer_shift_clock_ports {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_clk[0-3]$} [$port getName]]} { continue }
    set net  [$port getNet]
    set bare 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![string match BUF* [[[$term getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} { continue }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMax] + 2 * $dbu) / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name "[$port getName]_port_buffer"
  }
}

# The test pins are held by case analysis in func, so the repair would leave
# scan_en (one pin per flop), test_mode and the shift clocks unbuffered. They
# are repaired with the case analysis lifted, which is then restored.
proc repair_design_with_test_pins {} {
  set pins [get_ports $::test_inputs]
  unset_case_analysis $pins
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 $pins
}

# Hold repair names its cells hold*, and delay cells are HB*, so the SRAM
# input delay cells count too. Taps, fillers, decaps and spares are not logic cells.
# Returns the count of hold cells, their area and the logic cell area in um2.
proc hold_share {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  set hold  0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [is_spare $inst]} continue
    set area  [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total [expr {$total + $area}]
    if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  return [list $count $hold $total]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group on each point of a lattice of 29 columns and 7 rows, the middle
# row on the middle band, in RVT for low leakage. Points on an SRAM get no
# group. Every input of a group is held by its own tie cell.
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_R
  xor   XOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  buf   BUFx4_ASAP7_75t_R
  inv0  INVx2_ASAP7_75t_R
  inv1  INVx2_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_R
}
set spare_columns   29
set spare_rows      7
set spare_row_pitch 11.52
set spare_reach     8.0

# A free site on each side of a spare keeps its pins and its neighbours' reachable.
set spare_gap       1

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Verilog refuses a net named as an instance, so the tie net is not named as its tie cell.
proc spare_tie_net {prefix} {
  return ${prefix}_tie_low
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the router's patches.
proc write_final_views {} {
  write_db $::build/final.odb
  write_def $::build/final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::build/final.v
  write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $::build/final_power.v
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/final.spef
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_setup_margin 10.0
set route_hold_margin  10.0

# Each threshold flavour has its own implant, so each gets its own filler.
proc place_fillers {} {
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
