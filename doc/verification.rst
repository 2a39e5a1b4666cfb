==========================
Acklins-DCE verification
==========================

The engine is checked by a self-checking testbench against a reference model, by two Murphi
models of its protocols, by mutants of the RTL and by simulations of the final netlist. The
testbench drives only the block's pins and reads back only pins and APB registers.

1. Testbench
============

``tb/dce_tb.sv`` runs one test per run, chosen by ``+test``, and ends each with ``BENCH PASS`` or
the first failure. The reference model ``tb/dce_model.sv`` predicts every descriptor, event and
register value. The runs are listed in the table below.

========== ====================================================================================
Run        Contents
========== ====================================================================================
latency    uncontended first-burst latency, a port held at ready low, exact event timing
workload   sustained traffic on all handlers with completions after 32 cycles (burst rate),
           then each handler's tracker depth of commands alone, each within 10 cycles; the
           sustained section is the power window at peak load
ordering   overlap and fence rules within a handler, free order across handlers, commands of
           length 0 against held commands whose ranges hold their offset
bursts     256-byte and 4 KB cuts of the target and scratchpad addresses
rejects    window, bounds and opcode rejects, register errors, an APB access in test_mode
resets     each reset alone at random phases, an access in the first cycle after it ends
handshake  a core reset pulse swept over APB core accesses (CONTROL, WIN_COMMAND write and read,
           BIST start), each ending with slverr and no trace or normally and performed once
bist       BIST on every SRAM, signatures against the model, a planted SRAM fault, a CONTROL
           write while BIST runs
window     window table loads through APB between commands that use the table
tagwrap    one tag held per bank while the tag ring wraps
========== ====================================================================================

2. Mutants
==========

The sign-off mutant run catches 29 of 30 mutants of all logic and 18 of 20 of the control logic.
Three survive. The argument for each, from reading the RTL, is given below. None was proved by a
tool, and no test was written for them.

- Mutant 4, which by its description is the mutant that release 1.2 numbered 2, loads the BIST
  address register in every sequencer state, where the RTL holds it in
  IDLE, DRAIN and FINISHED. The next address is 0 in those states, and the sequencer never reads
  the register back. Read and write strobes follow only states that load the same address in both
  versions, so the collars see a different address only while their SRAM is idle. No pin can
  differ.
- Mutant 106 changes the window lookup's handler only while the lookup is not valid. Every load
  that uses it is qualified by the valid bit, and the scoreboard's write word takes it only while
  its write enable is low. No pin can differ.
- Mutant 90 adds reads of the host DMA bank 0 SRAM on completions for tags 128 and up. Outside
  test_mode that data is used only in the cycle after a read that both versions make. In
  test_mode the SRAM enables are forced off, and a completion processed on the shift clocks
  would see the changed output. The specification does not define completions in test_mode, so
  this mutant stands as a known weakness of the bench.

3. Netlist simulations
======================

Sign-off runs the same ten runs on the synthesized and the final netlists, which includes the
BIST run with its signature checks. Two short simulations of the project's own run on the final
netlist in Icarus Verilog. ``scripts/scan_shift.py`` shifts a random pattern through all 16
chains, each group on its own staggered shift clock, and compares every bit at ``scan_out``.
``scripts/four_state.py`` resets the block and checks that none of its control outputs is unknown
afterwards.

4. Results
==========

The figures of the latest whole sign-off run (run rel6, release 1.3, commit 8169c76) are given in
the table below. The bench, mutant and coverage figures are sign-off's, on the RTL, and the netlist runs pass
on both netlists.

=================================== ==========================================================
Figure                              Run rel6
=================================== ==========================================================
Bench runs, RTL                     18 of 18 items pass
Gate-level runs, both netlists      20 of 20 items pass, BIST signatures included
Burst rate, sustained 2,000 cycles  100.0%
First-burst latency                 8 cycles (limit 10)
Stalled port latency                8 cycles on each port
Stream latency                      9 cycles
Tag wrap rate                       99.8%
Sustained section                   3,484.5 to 5,484.5 ns of the workload run
Mutants caught                      29 of 30 of all logic, 18 of 20 of the control logic
Coverage                            99.3% of lines, 98.7% of branches
Scan shift, final netlist           pass on 16 chains
Four-state reset, final netlist     pass, 20 control outputs known
=================================== ==========================================================

The sign-off run notes that no bench run toggles the four shift clocks, so shift mode is
exercised only by ``scripts/scan_shift.py``. Equivalence was compared with scan_en and test_mode
held at 0, and one of its 46,474 compare points (``u_splitter.command_entry[3]``) rests on 20,000
random cycles rather than a proof.

