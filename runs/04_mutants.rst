Mutants at every level
======================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the
testbench runs must catch 85% and 70% of them. The first runs, on the testbench of ``93cda6b``, passed
at the top and engine levels and missed at the front end. The testbench of ``7b3a148`` added checks
aimed at the survivors, with the RTL unchanged. Figures from
``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants``.

============== ============ ============ ================ ================
Level          All, before  All, after   Control, before  Control, after
============== ============ ============ ================ ================
dma_frontend   23 of 30     29 of 30     19 of 20         20 of 20
dma_top        27 of 30     29 of 30     18 of 20         18 of 20
dma_engine     26 of 30     26 of 30     18 of 20         18 of 20
============== ============ ============ ================ ================

The new checks: batches on every queue with a fenced child that reads what the child before it
wrote, a failed child followed by fenced children that must be abandoned, a 24-entry list that
faults in its second chunk, and batches without a record; every address one bit away from a
register must read 0 and ignore writes; the read grants must follow the round-robin order; a third
main reset lands in the middle of CRCs, compares and batches; and copies fault on their first or
second line straight after a fill. The twelve runs take 8.1 s together in Verilator.

Survivors
---------

Each survivor below was run with the mutant on and off over all twelve runs, and the writes at the
mesh port were compared. None changed a write that the interface defines. The runs on the RTL of
``33c7bd4`` left the same engine and front-end survivors under new numbers, given in parentheses.
At the top they left 31 and 100, named in their rows, and with each of them the writes of all
twelve runs matched the design's cycle for cycle.

======================================= ==========================================================
Mutant                                  Why no run shows it
======================================= ==========================================================
front end 18 (17), a batch lane's       A lane cut in a batch retires an empty item, with no
``active`` not reset                    record, in the first cycles after the reset, long before
                                        any descriptor can be queued. Only the front end's queue
                                        pointer differs, and the next pick overwrites it. Only a
                                        run from an unknown start shows it (below).
top 29, top 31 of ``33c7bd4`` and       The read register reloads, or the SRAM is read, at a
engine 30 (29), a faulting head         faulting head. Only bytes whose enables are clear change.
engine 3 and 99 (3 and 99), bank select Extra reads of bank 0 while bank 1 is selected; bank 0 is
                                        read again before its data is next used.
engine 8 and 109 (8 and 110), top 93,   They matter only for a reset of one cycle. The reset is held
the CRC and compare units' reset and    for at least two edges at the pin, so the partitions are
gate enables                            reset for at least two cycles. 93 lets the compare unit
                                        move on during write stalls, and its result still arrives
                                        while the marked beat waits for it.
top 101 and top 100 of ``33c7bd4``, the Extra writes land only in the free result slot. The slot
CRC result write enable                 index is the count after the pop, and at a count of 2 it
                                        lies past the two entries, so the write is dropped.
engine 28 (27), ``setup_op[3]``         The front end dispatches operations 0 to 7 only, so the bit
                                        is always 0.
======================================= ==========================================================

These are weaknesses of the testbench that stay listed here.

On ``33c7bd4`` the top's first run also left 26, bit 25 of the dispatch register's data stuck
at 0. In the second dispatch beat that bit carries bit 25 of the record address, which every
record address of the testbench had clear. Record lines are now scattered over address bits 44:6
and 63:46, with bit 45 always set to keep records clear of the buffers, and two records still
share a line. The top's second run catches 26 in ``test=arbiter``. The first runs used the earlier
testbench and the second runs the new record addresses, each with ``signoff run
signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``.

============== ================ ================ ================ ================
Level          All, first run   All, second run  Control, first   Control, second
============== ================ ================ ================ ================
dma_frontend   29 of 30         29 of 30         20 of 20         20 of 20
dma_top        28 of 30         29 of 30         19 of 20         19 of 20
dma_engine     26 of 30         26 of 30         18 of 20         18 of 20
============== ================ ================ ================ ================

Every level's bench passes its twelve runs on the new record addresses. They take 6.8 s together
in Verilator, the same as on the earlier testbench.

Front end 18
------------

The sign-off command describes mutant 18 as ``rst_n`` stuck at 1 in the reset branch of the batch
lanes' ``active`` flags (``dma_batch_control``, line 213), so the flags follow their next state
through a reset. ``tests/cases/mutants/frontend_18.patch`` holds the same change.

Until now no run reset the block while a batch lane was active. The third main reset of
``test=reset_main`` comes while the batches still wait in their queues behind CRCs and compares. We
added a fourth reset to that run, taken once six of eight batches of 40 children are running. From
that reset until a new descriptor moves, the bench fails on any read request, write request or
submission response, and after the drain it reads ``STATUS`` and every ``WQ_OCC_q`` as 0. Every
queue then takes a new batch and a copy. The run passes on the design, and both levels' benches
pass (``signoff run signoff/dma_top.toml --only lock,design,bench`` and the same for
``dma_frontend.toml``, 12 runs each, copy 61.39 bytes per cycle and 14 cycles of latency as
before).

The check does not kill the mutant, and we found no check at the pins that could in a run that
starts from zeros, as the sign-off command's runs do. Each lane that the reset cut asks for its
record in the first cycle after the reset, is picked, and retires the item without a record, since
its record flags were reset. What is left is the position of the front end's round-robin pointer
over the queues. The first pick after the reset overwrites that pointer, and it always has a
single requester, because a descriptor is queued only once both ``CONTROL.enable`` and its
``WQ_ENABLE`` bit are set, and is picked in the cycle after it arrives. In runs from zeros we
compared every submission, response, read request and write with the design's, for the flag's reset
removed in every lane (``test=reset_main`` and a reset in batches on every queue, seed 1) and in
lane 3 alone (the reset in batches, seeds 1 to 6). They matched cycle for cycle, and the patch
itself passes ``test=reset_main`` with the new reset.

From an unknown start the flags are never reset, stay unknown and reach the ready and valid
outputs, so every run fails at the first reset. ``make mutant-cases`` runs ``test=reset_main`` on
each patch in ``tests/cases/mutants`` in the simulator from an unknown start.

============================================ ==========================================================
Case                                         Result of ``make mutant-cases``
============================================ ==========================================================
``frontend_18.patch``                        rejected, "a valid or ready output is unknown after
                                             reset" at cycle 98
``frontend_batch_lane_kept.patch``, lanes    rejected by the new check, "read request at edge R1039
reset at power-up only                       with no descriptor moved since the reset"
============================================ ==========================================================

``signoff run signoff/dma_frontend.toml --only mutants`` with the new run caught 29 of 30 mutants
over all modules and 20 of 20 in control logic, as before, and 18 survived. The run was made before
the check was moved into the bench's port processes, which changed the order of its messages but
not what it rejects. Front end 18 stays listed as a weakness of the runs from zeros.

Batch lane check
----------------

Since nothing differs at the pins, we watch the lanes from inside the batch control.
``tb/dma_batch_lane_check.sv`` is bound to ``dma_batch_control`` and fails the run, through the
bench's usual failure report, when a lane is active, asks for a child, a fetch or its record, or is
picked, after a reset and before a descriptor has started a batch on that lane. It reads only the
module's ports. ``make batch-lane-check`` runs the top's twelve runs from zeros with the check
bound, then each case in ``tests/cases/lane_check``, and CI runs it. From zeros it rejects the
change of mutant 18 at the fourth reset of ``test=reset_main``::

    BENCH FAIL batch lane 0 is active, requests its record and is picked at edge E2 of the front
    end's reset, with no batch started on it since (test reset_main, seed 1, cycle 10672, 8890192)

The check cannot stand in the bench that the sign-off command runs. With the bind in
``tb/dma_tb.sv``, the command's design check failed at both levels, because its benches may not
reach inside the design (``fail bench/inside: ... tb/dma_tb.sv:2256 bind dma_batch_control``). The
same run still listed 18 as a survivor, since each mutant is simulated on a flat netlist of the
front end that keeps neither the module nor its signal names, so the bind has nothing to attach
to. The gate-level runs take flat netlists as well. The command's bench is therefore unchanged.

======================== ===================================================================
Run                      Result
======================== ===================================================================
batch lane check, design ``make batch-lane-check``: all 12 runs pass; ``reset_main`` saw 5
                         resets and 24 batch starts, ``batch`` 45
batch lane check, case   ``active_not_reset.patch`` (mutant 18) rejected at E2 of the front
                         end's reset
mutant cases             ``make mutant-cases``: as before
front end, sign-off      ``signoff run signoff/dma_frontend.toml --only
                         lock,design,bench,mutants``: design and bench pass; mutants 29 of
                         30 and 20 of 20, 18 survives
top, sign-off            ``signoff run signoff/dma_top.toml --only lock,design,bench``: design
                         and bench pass, 61.39 bytes per cycle and 14 cycles of latency
======================== ===================================================================

Front end 18 stays a survivor of the sign-off command's draw. The check treats a lane as started
from its first batch start until the next reset, so a lane that turns active again after its
record with no new start is not caught, and it leaves unknown flags to the bench's check of
unknown outputs. The start from zeros is the simulator's two-state mode, which the simulator
still marks as a trial. The gate-level runs were not repeated, since the bench they compile is
unchanged.
