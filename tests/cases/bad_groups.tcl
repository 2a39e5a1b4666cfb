# ============================================================================
# bad_groups.tcl : copy with a delay cell at the root of group 3
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The first buffer after the group 3 mux becomes a hold delay cell, which
# delays that whole tree by about 0.1 ns.
set root [$block findInst clkbuf_0_u_clock_mux_3.clock_out_regs]
if {$root eq "NULL"} { error "no root buffer of group 3" }
$root swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
write_db $::env(BAD_ODB)
