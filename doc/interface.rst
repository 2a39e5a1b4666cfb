=====================================
Acklins-DCE interface
=====================================

1. Ports
========

Every port is synchronous to ``clk`` except APB (``pclk``) and the test ports. Handler ``i`` (0 to 7)
owns bits ``64i+63:64i`` of ``cmd_data`` and bits ``4i+3:4i`` of ``evt_done`` and ``evt_error``. The
ports are listed in the table below.

======================== ===== ===== ======== ===========================================================
Port                     Width Dir   Edge     Function
======================== ===== ===== ======== ===========================================================
``clk``                  1     in    north    core clock, 1.0 GHz
``rst_n``                1     in    north    core reset, active low
``cmd_valid``            8     in    north    command beat valid, one bit per handler
``cmd_data``             512   in    north    command words, 64 bits per handler
``cmd_ready``            8     out   north    command beat accepted
``evt_valid``            8     out   north    event valid, one cycle per event cycle
``evt_done``             32    out   north    counters that post an event, four per handler
``evt_error``            32    out   north    error flag of each posting counter
``dma_valid``            1     out   south    host DMA descriptor valid
``dma_desc``             128   out   south    host DMA descriptor
``dma_ready``            1     in    south    host DMA descriptor accepted
``dma_cpl_valid``        1     in    south    host DMA completion valid
``dma_cpl``              16    in    south    host DMA completion word
``ntx_valid``            1     out   south    network descriptor valid
``ntx_desc``             128   out   south    network descriptor
``ntx_ready``            1     in    south    network descriptor accepted
``ntx_cpl_valid``        1     in    south    network completion valid
``ntx_cpl``              16    in    south    network completion word
``pclk``                 1     in    west     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``              1     in    west     APB reset, active low
``apb_addr``             12    in    west     byte address
``apb_sel``              1     in    west     select
``apb_enable``           1     in    west     access phase
``apb_write``            1     in    west     write
``apb_wdata``            32    in    west     write data
``apb_rdata``            32    out   west     read data
``apb_ready``            1     out   west     access done
``apb_slverr``           1     out   west     access error, valid with ``apb_ready``
``test_mode``            1     in    west     selects shift clocks, bypasses reset synchronizers
``scan_en``              1     in    west     scan enable, used only by the stitched chains
``scan_clk0`` to ``3``   4     in    west     shift clock of group 0 to 3
``scan_in``              16    in    west     chain inputs, chain ``c`` in group ``c/4``
``scan_out``             16    out   west     chain outputs (tied low before stitching)
======================== ===== ===== ======== ===========================================================

A command beat, descriptor or APB access transfers on an edge at which valid and ready (or
``apb_enable`` and ``apb_ready``) are both high. Completions and events are valid-only and cannot be
stalled. ``dma_ready`` and ``ntx_ready`` may change on any cycle.

2. Command word
===============

The command word has the fields in the table below.

======= ============== ==========================================================================
Bits    Field          Meaning
======= ============== ==========================================================================
63:62   opcode         0 host-write, 1 remote-put, 2 get, 3 end-of-message marker
61      fence          granted only when no earlier command of this handler is outstanding
60:59   counter        message counter of this handler
58:52   window         window index, 0 to 127
51:38   length         bytes, 1 to 16383 (0 is rejected)
37:24   scratchpad     scratchpad byte address
23:0    offset         byte offset into the window
======= ============== ==========================================================================

Opcode 0 leaves on the host DMA port and opcodes 1 and 2 on the network port. A marker (opcode 3)
needs ``cmd_ready`` like any beat, and all its fields other than the counter are ignored.

3. Window table
===============

The window table holds 128 windows in two words, addressed by window index, as the table below
shows.

======= ======= =================================
Word    Bits    Field
======= ======= =================================
0       47:0    base address
0       63:48   target node
1       24:0    window length in bytes
1       25      permission host-write
1       26      permission remote-put
1       27      permission get
1       28      valid
1       63:29   zero
======= ======= =================================

The window stage checks each command in the order of the table below. The first failing check is
the cause. A rejected command frees its tracker entry, decrements its counter with an error and
issues no burst.

====== ==================== =============================================================
Cause  Check                Fails when
====== ==================== =============================================================
1      invalid window       valid = 0
2      zero length          length = 0
3      permission           the permission bit of the opcode is clear
4      out of bounds        offset + length > window length, compared with carry
5      scratchpad           scratchpad + length > 16384
====== ==================== =============================================================

The target address is base + offset in 48 bits.

4. Descriptor
=============

A command is cut into bursts. Each burst ends at the earliest of 256 bytes after its start, the next
4 KB boundary of the target address and the end of the command, and the scratchpad address advances
with it. The descriptor has the fields in the table below.

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
47:0      address      target byte address of the burst
56:48     length       burst length in bytes, 1 to 256
70:57     scratchpad   scratchpad byte address of the burst
86:71     node         target node from the window
88:87     opcode       opcode of the command
96:89     tag          port-local tag, one per command
99:97     handler      handler number
100       last         last burst of the command
101       first        first burst of the command
127:102   zero
========= ============ =====================================================

Descriptors of one port leave in grant order. Order between the two ports is free.

5. Completion word
==================

The fabric sends exactly one completion per command after it has accepted the command's last burst.
The completion word has the fields in the table below. A completion may arrive on every cycle on each
port.

====== ========= =========================================
Bits   Field     Meaning
====== ========= =========================================
7:0    tag       port-local tag of the command
15:8   status    0 success, any other value an error
====== ========= =========================================

A completion of a live tag frees the command's tracker entry and decrements its counter, with an
error if the status is not 0. A completion of a tag that is not live is dropped and counted in
``STALE_COUNT``.

6. Message counters and events
==============================

Each handler has four 8-bit counters. A counter is incremented when its port accepts a command
(opcode 0 to 2) that names it, and decremented when that command completes or is rejected. Its error
flag is set when such a command ends in error. A marker sets the counter's marker flag on the edge
after its beat. Let edge e be
the first edge after which the marker flag is set and the count is zero. The event register is
loaded on edge e + 1, so ``evt_valid[i]`` is high for the one cycle after that edge with
``evt_done[4i+k]`` for counter ``k`` and ``evt_error[4i+k]`` equal to its error flag. A command on
the same counter that leaves the input register in the cycle after edge e holds the event back.
The event clears the marker and error flags. Several counters of one handler can post in the same
cycle, and while ``evt_valid[i]`` is high the ``evt_done`` and ``evt_error`` bits of handler i's
counters that post no event are 0; while it is low all of them are free. Without a marker no event
is posted. Software reuses a counter only after its event, and a second marker on a counter is sent
only after the first one's event.

7. Registers
============

The APB map uses 12-bit byte addresses and 32-bit word registers, in APB3 with wait states. Core
registers are reached through a four-phase handshake to the core domain, and ``apb_ready`` stays low
until it is done. An address that the table does not list, an unaligned one included, is unmapped.
An unmapped address, a write to a read-only register, a core access while the core domain is in
reset or a ``CONTROL`` write while BIST runs ends with ``apb_slverr`` (reads return 0). Bits that
the table does not name read as 0, and writes to them are ignored. A read of ``WIN_COMMAND`` or
``BIST_CONTROL`` returns 0. Every register reads 0 after the reset of its own domain, apart from ID
and ``STATUS`` bit 1. The registers are listed in the table below.

=============== ============ ======= ====== ===================================================================
Address         Name         Domain  Access Fields
=============== ============ ======= ====== ===================================================================
0x000           ID           pclk    RO     31:16 0xDCE0, 15:8 version 0x01, 7:0 ``TRACKER_ENTRIES``
0x004           CONTROL      core    RW     0 enable
0x008           STATUS       core    RO     0 enable, 1 engine idle
0x010           WIN_INDEX    pclk    RW     6:0 window index
0x014           WIN_DATA0    pclk    RW     31:0 base 31:0
0x018           WIN_DATA1    pclk    RW     15:0 base 47:32, 31:16 target node
0x01C           WIN_DATA2    pclk    RW     24:0 window length
0x020           WIN_DATA3    pclk    RW     0 host-write, 1 remote-put, 2 get, 3 valid
0x024           WIN_COMMAND  core    WO     1 writes window ``WIN_INDEX`` from WIN_DATA0 to 3, 2 reads it into
                                            WIN_DATA0 to 3, other values end with ``apb_slverr``
0x040           BIST_CONTROL core    WO     bit 0 = 1 starts BIST or is refused
0x044           BIST_STATUS  core    RO     13:0 pass per SRAM, 16 done, 17 running, 18 last start refused
0x080 + 8n      BIST_SIG_LO  core    RO     MISR 31:0 of SRAM ``n``, n = 0 to 13
0x084 + 8n      BIST_SIG_HI  core    RO     MISR 63:32 of SRAM ``n``
0x100           STALE_COUNT  core    RW     15:0 stale completions, saturating, any write clears
0x104           REJECT_COUNT core    RW     15:0 rejected commands, saturating, any write clears
0x108           LAST_REJECT  core    RO     2:0 cause, 6:4 handler, 14:8 window
=============== ============ ======= ====== ===================================================================

The ``WIN_COMMAND`` access completes when the table access is done. SRAM ``n`` is numbered as the
table below shows.

======== =========================================
n        SRAM
======== =========================================
0 to 7   queue of lane 0 to 7
8, 9     window word 0, word 1
10, 11   scoreboard host DMA bank 0, bank 1
12, 13   scoreboard network bank 0, bank 1
======== =========================================

8. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome, or the fact that the order is
free, is given in the table below.

=============================================== ===========================================================================
Case                                            Outcome
=============================================== ===========================================================================
overlapping commands of one handler             The later one waits until the earlier has completed or been rejected.
                                                The free is seen one cycle after it arrives.
overlapping commands of different handlers      Not ordered. Order is free.
fence                                           Granted only when no entry of its handler is valid, the head included.
                                                Later commands of the handler wait behind it in its queue.
aliased windows (two windows, one memory)       Not ordered. Order is free, and software must fence.
scratchpad overlap across windows               Ordered like overlapping commands.
two completions and a reject on one counter     All three are taken in the cycle. The counter falls by the number of
in one cycle                                    them and the error flag is set if any one is in error.
several frees on one lane in one cycle          All taken. Each entry is seen free one cycle later.
APB window access against a lookup              The access takes one lookup slot and stalls the window stage one cycle.
                                                A command reads the table as of its own lookup. Order between a write
                                                and a lookup in flight is free, so software changes only windows that
                                                no command in flight uses.
BIST start against traffic                      Refused (``BIST_STATUS`` bit 18) unless enable is 0, the engine is
                                                idle and BIST is not running. Nothing else changes.
BIST running                                    Enable is 0, so every ``cmd_ready`` is low. A ``CONTROL`` write ends
                                                with ``apb_slverr`` and leaves the enable at 0. The window table is
                                                overwritten and must be reloaded. A ``WIN_COMMAND`` access has no
                                                defined effect on the table or on the data read.
core reset in mid-transfer                      Ports are idle from the first edge at which reset is seen. A beat that
                                                transferred on that edge is discarded. Descriptors and events held
                                                inside are lost. Owed completions later count as stale.
APB reset in mid-access                         The access is abandoned and ``apb_ready`` stays low during reset.
                                                Whether a core register access was performed is not reported.
core reset during an APB core access            The core side decides. An access that it performed before the reset
                                                ends normally, once, with its read data. One whose request it sees
                                                in reset, or had taken but not performed, ends with ``apb_slverr``
                                                and is never performed. A request that reaches the core side after
                                                the reset is performed normally.
first access after a reset ends                 A port is ready from the first edge after its domain leaves reset.
                                                A core access reaches the core side three ``clk`` cycles after its
                                                access phase is sampled at most, so one sampled up to three cycles
                                                before the core domain leaves reset can still end with
                                                ``apb_slverr``. Every later one is performed.
stale completion                                Dropped and counted in ``STALE_COUNT``. It never frees a tag.
completion while enable is 0                    A live tag is processed normally. A non-live tag is stale.
full queue                                      ``cmd_ready`` is low until an entry is free.
full tracker                                    The head waits until an entry is freed.
tag ring                                        Right after each allocation the port searches forward from the
                                                allocated tag and keeps the first free tag that it finds until it is
                                                used. A tag freed behind the search is taken when the ring comes
                                                round again. A slow completion holds only its own tag. A free tag
                                                always exists, because at most 8 x ``TRACKER_ENTRIES`` are live.
egress stalled                                  The splitter stalls for both ports.
marker with the count already zero              The event register is loaded on the edge after the one that sets the
                                                marker flag.
marker with commands outstanding                The event is posted when the count next reaches zero.
command after a marker, before its event        Counted as usual. The event waits for the count to reach zero.
counter overflow past 255                       Not possible. A counter counts at most the 128 queued commands, the
                                                lane registers and ``TRACKER_ENTRIES`` outstanding commands.
=============================================== ===========================================================================
