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
set sources {}
foreach file $design { lappend sources $root/$file }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -lib -ignore_miss_dir -setattr blackbox $lib }
read_slang --top $top {*}$sources


# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
hierarchy -check -top $top
synth -top $top -flatten -run :fine
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# No stock adder map, so ABC sees the adders as plain logic and maps them for delay.
synth -top $top -run fine:check
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set merged $build/synth_cells.lib
dfflibmap -liberty $kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt
set liberty_args {}
foreach lib $slow_libs { lappend liberty_args -liberty $lib }
abc {*}$liberty_args {*}$dont_use_args -D 1000
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets -ports
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist and report
# ----------------------------------------------------------------------------
check -assert
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
tee -o $build/synth.rpt stat {*}$liberty_args
