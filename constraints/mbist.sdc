# ============================================================================
# mbist.sdc : memory BIST mode timing, times in ps, loads in fF
# ============================================================================

source [file join [file dirname [file normalize [info script]]] func.sdc]

# ----------------------------------------------------------------------------
# BIST select
# ----------------------------------------------------------------------------
# Each collar registers the sequencer's select, and that register drives every SRAM bus mux. The sequencer holds
# it for the whole mode, so its output (QN, active low) is held and only the BIST side of the muxes is timed.
set_case_analysis 0 [get_pins -of_objects [get_cells {*.active_q$*}] -filter "direction == output"]
