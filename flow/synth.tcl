# ============================================================================
# synth.tcl : Yosys synthesis of dce at the slow corner
# ============================================================================

yosys -import
source [file join [file dirname [info script]] config.tcl]
plugin -i slang

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
set top     [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dce"}]
set design  [exec python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))\['files'\]))"]
if {[info exists ::env(SOURCES)]} { set design $::env(SOURCES) }
# A stand-in folder replaces the units of the same file name, for runs ahead of the RTL.
set overlay [expr {[info exists ::env(RTL_OVERLAY)] ? $::env(RTL_OVERLAY) : ""}]
set sources {}
foreach file $design {
  set path $root/$file
  if {$overlay ne "" && [file exists [file join $overlay [file tail $file]]]} {
    set path [file normalize [file join $overlay [file tail $file]]]
  }
  lappend sources $path
}
foreach lib [concat $slow_libs $macro_libs] { read_liberty -lib -ignore_miss_dir -setattr blackbox $lib }
# Arrays become flops, since the SRAMs are macros and the memory mapper refuses arrays written on gated clocks.
read_slang --no-implicit-memories --top $top {*}$sources

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
hierarchy -check -top $top
yosys proc

# Each lane and each BIST collar registers its own copy of the broadcast buses
# beside its logic. Equal registers would otherwise be merged into one flop
# that drives every lane or SRAM across the die.
setattr -set keep 1 w:u_lane_* w:*_collar.* %u %ci1 t:$*dff* %i

synth -top $top -flatten -run :fine
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# Adders and compares take a Kogge-Stone carry network. The stock map gives
# ripple carries, whose depth ABC cannot remove, and they led the placed paths.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top $top -run check:check
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
# Flops take the names of the registers they drive, which the reports and the mode constraints rely on.
yosys rename -wire
dfflibmap -liberty $kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt
set liberty_args {}
foreach lib $slow_libs { lappend liberty_args -liberty $lib }
# The delay target sits below the period, so that ABC keeps the fast carry
# networks instead of trading them back for area.
abc {*}$liberty_args {*}$dont_use_args -D 450
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist and report
# ----------------------------------------------------------------------------
check -assert
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
tee -o $build/synth.rpt stat {*}$liberty_args
