=====================================
Acklins-DCE design review
=====================================

1. Plan review
==============

The plan was reviewed before any design work by reviewers who had no part in it and were given only
the requirements and the plan. Each finding is a failing case worked through the plan. The findings
and their outcome are given in the table below. Bench runs are named by their ``+test`` argument.

=== ================================================================ ======== ==================================================== ==============================
No  Failing case                                                     Severity Fix or reason for none                               Covered by
=== ================================================================ ======== ==================================================== ==============================
R1  ``dma_ready`` falls while the output register is steered by the  serious  ``dma_ready`` and ``ntx_ready`` drive the output     ``bursts``, sign-off timing
    ready of the previous cycle, so a descriptor is lost or sent              and skid register enables directly, with about
    twice, and a later fence waits forever                                    430 ps left after budget, uncertainty and setup
R2  Tracker entries are held 10 + F cycles, so with 8 entries and    serious  The rate is specified for F up to 32, and            ``workload``
    F = 60 the single-burst rate is 90%                                       ``TRACKER_ENTRIES`` is at least 6
R3  Reset asserts between edges and ``cmd_ready`` is still high at   serious  Port gates AND the pin flop with the domain's        ``resets``
    the next edge, so the handler retires a beat that the lane drops          reset (now registered, see R12)
R4  A completion owed from before a core reset frees a reissued tag  serious  Live bit per tag, stale completions dropped and      ``resets``, ``tagwrap``
    and lets an overlapping command pass                                      counted, software drains before enable
R5  BIST starts while a beat sits in a lane input register, and the  serious  BIST starts only with enable at 0 and the engine     ``bist``
    command later uses an SRAM under test                                     idle, otherwise it is refused
R6  Commands run after BIST against a window table holding LFSR      serious  Enable is cleared at core reset and at BIST start    ``bist``, ``window``
    data                                                                      and set by software after loading
R7  BIST select held by case analysis in both at-speed modes leaves  minor    func leaves the select free, mbist holds it at 1     sign-off timing
    its switching untimed
R8  A get at 0x3F00 of 512 bytes wraps the 14-bit scratchpad and     minor    Ranges compare with carry, and a scratchpad range    ``rejects``, ``ordering``
    misses an overlapping put at 0x0000                                       past 16 KB is rejected with cause 5
R9  Two windows that alias one memory region are not ordered         minor    None. Order across windows is free, and software     ``ordering``
                                                                              must fence
=== ================================================================ ======== ==================================================== ==============================

2. Second review
================

A second review of the plan worked further cases through it. Each was fixed by one of the decisions
in the specification, as the table below shows.

=== ================================================================ ======== ==================================================== ==============================
No  Failing case                                                     Severity Fix or reason for none                               Covered by
=== ================================================================ ======== ==================================================== ==============================
R10 A counter returns to zero and posts its event before the         serious  Opcode 3 is an end-of-message marker, and an event   ``latency``, ``workload``
    handler has sent the message's last command                               is posted only after a marker with the count zero
R11 Clearing enable with commands outstanding drops their            serious  With enable at 0, completions of live tags are       ``resets``, ``bist``
    completions, so their tracker entries are never freed                     processed, and only non-live tags are dropped
R12 Reset assertion reaches flops asynchronously and leaves them in  serious  Each reset is synchronized on assertion and          ``resets``
    different cycles, so a beat is half taken                                 release, and the port gates use the registered reset
R13 One slow completion holds the next tag in ring order, so         serious  Each port keeps the first free tag found forward     ``tagwrap``, ``workload``
    allocation stops and both ports stall                                     from each allocation, so a slow completion holds
                                                                              only its own tag
R14 A short core reset lets the core side see an old APB request     serious  The core side alone decides, answers every request   ``resets``
    again, so an APB write is performed twice                                 in reset too and holds its answer until the request
                                                                              falls (specification, section 10)
=== ================================================================ ======== ==================================================== ==============================

The uncontended latency is covered by ``+test=latency``, whose event checks also sweep a
two-command message across the cycle in which its first completion returns. No review of later
changes has been held beyond these two tables.
