Repairs: seven RTL defects, two restored checks and a new layout of A0 and B0
=============================================================================

Seven defects of release 1.1's RTL were found by running cases through the documents, and two of
the project's checks were found weaker than the statement of work. Each defect was mended in the
RTL, with a test of the top's testbench that fails on release 1.1's RTL and passes after; the two
checks were restored; and A0 and B0 were laid out again. The ``make signoff`` call of ``99a2cbf``
failed the engine's die-area goal, which ``3f7b403`` mends, and B0 misses setup on the A0 that
follows, so the repaired design is not signed off (section Open). Figures named "dev build" come
from a working build in a clone, with an empty ``HOME`` and the layout steps on four threads; the
call of ``99a2cbf`` rebuilt that commit's dev build byte for byte from a clean checkout.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause
     - Repair (commit)
   * - A fenced batch child read before the earlier child's data was accepted
     - The completion writer sent ``cpl_done`` when it took the child's event, while the child's
       last beat could still wait in the write port's port register or skid entry with
       ``mesh_wrreq_ready`` low
     - Each child's report waits in a four-entry queue with the count of beats that the buffer
       held when its event was taken, and leaves once they are accepted (``c2dc652``)
   * - A ``clk`` reset of two to five edges reopened ``sub_ready`` and ``mesh_rdcpl_ready``
       inside the reset
     - ``ports_open`` took the first and the last stage only; a short pulse has left the first
       before it reaches the last
     - ``ports_open`` takes every stage (``94cf705``)
   * - A faulted descriptor's record came before its outstanding reads returned, and a held read
       could move after it
     - The engine raised the event with the marked fault beat while the discard of the item's
       lines ran beside it
     - The marked beat of a faulted item waits at the write register until the slot's lines have
       drained; discards no longer wait for the pipeline (``e13951c``)
   * - The last line of a copy with CRC reached its write 14 cycles after its completion alone,
       17 under load
     - The marked beat of a CRC item waited at the write register for the fold's result
     - Marked beats leave without their results; the event waits for them in a two-entry queue
       (``e13951c``)
   * - Clearing ``WQ_ENABLE`` or ``CONTROL.enable`` still dispatched one descriptor
     - A queue pick held in the pick register was dispatched when it moved, whatever the enables
       said by then
     - The held pick is dropped, and its lane freed, once its queue or the device is disabled
       (``e1ee69b``)
   * - A misaligned record address passed when RCR was clear
     - The 0x1B check tested RCR, not CRAV
     - It tests CRAV (``e1ee69b``)
   * - One engine alone moved 32 bytes a cycle
     - Both arbiters never granted a source in the cycle after its grant, since its next beat is
       not visible when the grant is decided
     - Each engine gives ``rdreq_next_valid`` and ``wr_next_valid`` (a flop), and the arbiters
       grant it again when they are high (``e13951c``, ``c2dc652``)

Tests
-----

Each test was run on release 1.1's RTL (``87c39a7``) with the new bench, and on the repaired RTL.
The sign-off command's bench allows twelve runs, so ``+test`` takes a list and each new test runs
in turn after an existing one, from a fresh reset.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Test
     - Release 1.1's RTL
     - Repaired RTL
   * - fence_order
     - fails: a fenced child reads a line while 1 data line of the child before it is not accepted (seeds 1 to 7)
     - passes
   * - reset_pulse
     - fails: ``sub_ready`` is 1 at E8 (two edges), E9 (three) and E10 (four), and ``mesh_rdcpl_ready`` at E11 (five)
     - passes
   * - fault_drain
     - fails: a read of a move moves after its record, and compares' records are accepted with a read not yet completed
     - passes
   * - crc_latency
     - fails: the last line of a lone copy with CRC takes 14 cycles (limit 11), 17 under load
     - passes: 11 alone, 14 under load
   * - queue_disable
     - fails: ``WQ_OCC_2`` reads 15 with its bit clear, and with ``CONTROL.enable`` clear
     - passes
   * - record_align
     - fails: a CRAV-only move with its record at ...001C reads its source
     - passes
   * - engine_rate
     - fails: 31.62, 31.64 and 31.64 bytes a cycle (bar 62)
     - passes: 62.59 for all three

The twelve runs take 7.2 s together in Verilator (limit 40 s). Two of the new checks ask for more
than the interface guarantees at their edges and are noted here: ``crc_latency``'s load part
counts only completions that arrived 10 cycles after every earlier line of their engine, and it
catches release 1.1 on five of seven seeds alone (the lone part catches it on every seed);
``queue_disable`` reads the occupancy once the other work has drained, plus 1,000 cycles, rather
than after a fixed 15,000 cycles.

Mutants
-------

The top's mutant run on the repaired RTL left mutant 26 (record address bit 25 stuck at 0 in the
dispatch register) alive, because every record address lay in one small range. The bench now
scatters record lines over the high address bits, and ``test=arbiter`` catches it. The other
survivors at every level are the ones listed before under new numbers (``04_mutants.rst``).

Checks restored
---------------

M7 reservation. The stripe is now 57 tracks (3.648 um) a strap period, rounded up from 56.25, and
58 stripes hold 3,306 of the die's 9,781.6 M7 tracks, 33.80% against the third of 3,260.5 (56
tracks gave 33.21%). The floorplan check fails under a third, or more than three points over it,
and rejects the old stripes (``tests/cases/floorplan/top_m7_share_under_third.def.txt``)::

    ok   tests/cases/floorplan/top_m7_share_under_third.def.txt rejected: layers: 33.21% of M7 reserved, under a third

Crossing entry. The top's static ``[[crossing]]`` entry named whole buses; it now names the 90
constant bits of the partitions' own lists one by one (150 with the four engines), and the other
307 bits are judged. On the dev build the crossing check passed with 636 crossings from those
bits, and with ``fe_evt_crc[31]`` left out it failed with 4 unlisted crossings.

Layout
------

The top's first routes with the repaired RTL and the wider stripes failed the electrical ECO
twice, for two causes, and B0's respin failed twice on the new netlist.

- A clock trunk net (``clknet_3_2_0_clk``, span 113 um at y = 104 um) had been routed over
  ``u_engine1`` on M7 and back along the north margin, 459 um, because the strip's middle, where
  the write port's merge chains meet (x = 357 to 369 um), has no horizontal track to spare at any
  height; its far end saw 413 ps of slew at SS, and the ECO's larger driver and drive buffers
  moved the tree's latency (hold -24.3 ps at FF). Global route on the same tree, with every clock
  net that feeds only tree buffers given a length limit of 1.2 times its span plus 15 um, which
  routes those nets first, kept that net within 98 to 108 um of height (``aa9863a``, ``33c7bd4``).
- Two merge-chain wires of 150 um to one load each (``remap34638/A1``, ``remap34701/A1``) came
  back longer from every reroute while their drivers grew, and ended at 383 and 323 ps against
  320. The top's ECO now cuts such a wire with a BUFx6f repeater at its middle when it is longer
  than 100 um (``cd76c87``).
- Placement's timing repair folded ``engine0_write_request`` and ``write_pointer_update`` into its
  own gates, and the respin stopped. The top marks B0's seven nets dont-touch after global
  placement (``5f02647``), and the respin lifts the flag on the nets that it takes over and makes
  the reset's true level from a spare inverter, since A0 no longer has an inverter of the reset
  stage's QN (``fe326f6``).

============================== ========== ========== ========== ==========================
Top, dev build                 setup SS   hold FF    over limit ECO result
============================== ========== ========== ========== ==========================
first route                    +10.9      +17.4      1          failed, -53.8 / -24.3 ps
clock trunks routed first      +22.4      +19.5      2          failed, +15.8 / +19.5 ps
and the repeaters              +22.4      +19.5      0          passed, +16.0 / +19.5 ps
and B0's nets kept             +27.3      +17.2      0          passed, +17.8 / +17.6 ps
============================== ========== ========== ========== ==========================

Setup and hold in ps are the ECO's own on extracted wires (before its first pass, and at its
end); "over limit" counts pins over 320 ps at the end.

B0's respin on the repaired A0
------------------------------

The first respin on the repaired A0 stopped twice and then missed setup. Placement's timing repair
had folded ``engine0_write_request`` and ``write_pointer_update`` into its own gates; the top now
keeps B0's seven nets whole from global placement (``5f02647``), and the respin lifts the flag on
the nets it takes over (``fe326f6``). A0 no longer has an inverter of the reset stage's QN, so a
spare inverter makes the reset's true level for the hint register. Each engine request is now an
AND-OR gate (the mux on its grant) and the pointer's update an OA33, so the respin found no AND
input to mask and put its masks after the gates, on the path from ``wr_last`` to the round-robin
pointer. Masks at an input of each AND term, or at every input of one OR group, with
``record_forced`` through a buffer for each group of three masks (``99a2cbf``), closed it on the
dev build:

=================================================== =============== ===============
B0 flat timing of the dev build, func SS            setup (ps)      hold at FF (ps)
=================================================== =============== ===============
masks after the gates                               -59.7           +10.1
at inputs with 150 ps of slack (engines 1 and 2)    -53.6           +10.1
at inputs with 100 ps (engines 1 to 3)              -40.7           +10.1
at inputs with 90 ps, or their drivers' (all)       -12.5           +10.1
and ``record_forced`` buffered for each group        +10.0           +10.1
=================================================== =============== ===============

With every mask at an input, the two x1 inverters that drove ``record_forced`` to eleven masks
took 158 ps with 347 ps of slew; a buffer (a cluster's XOR2x2) for each group of three masks,
fed by one inverter, removed that.

The call of ``99a2cbf``
-----------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of ``99a2cbf`` beside the
project, with ``build`` a link to an empty folder and an empty ``HOME``, from 05:38 UTC. Its build
took 25 min 44 s, and its routed DEFs hash as the dev build's: A0 top ``a44e12bcb27d`` (the value
in ``eco/a0_top.sha256``), engine ``3be9ec8bccdd``, front end ``ff50f5b88daf``, B0
``48d0906bb1a5``. Every one of the project's own checks passed::

    flat:  func   slow  routed             10.0          0.0        0       37.2          0.0        0  PASS
    flat:  func   fast  routed            209.0          0.0        0       10.1          0.0        0  PASS
    gds_xor: PASS, XOR empty on all 18 layers (100.9 s, 27.8 s of it reading)
    ok   pins: all 1936 signal pins of build/route/dma_top_b0/dma_top.def have the layer and shape of flow/dma_top/pin_places.tsv

(flat timing of A0; B0's lines are the same but for shift FF setup, +487.5 ps). The spares after
routing are 2.12% in the engine and the front end and 2.29% at the top and in B0, every flop
within 16.6 um of a cluster.

The sign-off runs, setup and hold in ps from each run's ``report.json``::

    level         func SS       func TT       func FF       shift SS        shift TT        shift FF        IR
    dma_engine    +14.5/+37.8   +78.8/+24.3   +111.1/+7.7   +2764.6/+37.8   +2828.9/+24.3   +2861.2/+7.7    0.61 %
    dma_frontend  +16.3/+32.4   +74.3/+23.6   +92.7/+16.1   +2766.4/+32.4   +2824.4/+23.6   +2842.8/+16.1   0.54 %
    dma_top       +29.5/+37.0   +152.5/+23.4  +210.8/+17.1  +162.8/+37.0    +376.2/+23.4    +491.5/+17.1    0.92/0.90 %

The front end passed (``SIGNOFF PASS dma_frontend: 28 passed``). The engine failed one goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 19819 (at most 19700)
    SIGNOFF FAIL dma_engine (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's outline came from its synthesized area at 47% utilization (``flow/outline.tcl``),
and the repaired RTL synthesizes to 35,147 cells against 34,491, so the outline grew by four rows
to 117.072 x 169.29 um, and the top's die with it to 174,435 um2, over its own goal of 174,000.
The top passed every check but two: its levels check, which reads the engine's failed run, and
its own die-area goal::

    FAIL  levels       1 of 2 items passed, 0 s
            fail dma_engine: build/signoff/dma_engine/report.json says FAIL
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.7443e+05 (at most 1.74e+05)
    SIGNOFF FAIL dma_top (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its DRC ran for 61 minutes and passed, and it draws 201.2 mW at TT on the workload.
The call was stopped before B0's sign-off run, which reads the engine's run and could not pass.

After the call
--------------

``3f7b403`` fixes the engine's outline at its RTL-freeze size (117.072 x 168.21 um, as the front
end's is fixed), which puts the top's die back at 173,759 um2. On the dev build the engine then
measured 48.01% utilization after routing, just over the point above its 47% target that the
floorplan check allows, and its timing and electrical checks passed (``signoff run
signoff/dma_engine.toml --only timing``: setup +5.4 ps at SS, hold +17.6 ps at FF). The top's ECO
then failed on one pin, the far end of a net with several loads along the strip (``rebuffer19413/A``,
351 to 375 ps while its driver grew from INVx6 to INVx13); ``1f9ef18`` gives such nets a repeater
halfway to their far loads, and the ECO then ended in one pass with no pin over the limit (setup
+10.5 ps, hold +16.2 ps on the ECO's timer), and flat timing of A0 gives +10.9 ps at SS and
+16.2 ps of hold at FF. ``eco/a0_top.sha256`` holds that top's DEF (``a86d0e288c7f``,
``fe98884``). Its hand-off (``make handoff-top``) passed, with 58 free M7 stripes, 33.8% of the
area, that hold no M7 shape of the layout, and its spares after routing are 2.10% in the engine,
2.12% in the front end and 2.30% at the top and in B0.

B0's respin on that A0 missed setup in flat timing by 118.0 ps, with the pointer's update and
engine 0's request masked after their gates again, since an input of each had under 90 ps of
slack. ``6e9dd48`` masks an input of each term whatever its slack, because a mask at an input
delays only the paths through it; flat timing of B0 is then -89.8 ps at SS, on the path from
``record_pending_count[2]`` through ``~record_forced``'s NAND2, the x1 inverter that drives the four
group buffers (108 ps, 236 ps of slew) and a buffer to engine 0's mask at ``_22216_/A3``. A trial
that made ``record_forced`` by a NOR2 beside each group, from the count's QN and A0's inverter of
the grant, loaded that inverter with five long wires and missed by 407.7 ps, and one with a NOR2
beside the registers for each group's buffer loaded it with five inputs and missed by 155.5 ps on
the grant's own paths (``record_grant`` to ``mesh_rdcpl_ready``); two such NOR2s, each feeding
half the buffers, still missed by 113.8 ps on the path from ``record_grant``. None was kept: A0's
inverter of the grant has no load to spare.

CI (``.ci/run``, empty ``HOME``) passed on a clean clone of ``99a2cbf`` in 18 min 20 s, beside
that call's build, and on one of ``67d05ea`` in 15 min 59 s.

Open
----

- B0's setup on the A0 of ``6e9dd48`` (-89.8 ps in flat timing at SS): ``record_forced`` must
  reach its thirteen masks on the pointer path sooner without loading A0's inverter of the grant, for
  example from a spare inverter of the grant's own QN beside the registers, or with fewer masks
  on the pointer path (``signoff/pending``, row ``b0_setup``).
- The call of the current layouts, with ``--record``, and its release runs
  (``signoff/pending``, row ``signoff_call``).
- The engine's utilization after routing, 48.01% on its fixed outline.
- Global route over its adjusted capacity before detailed routing, as before (8, 15 and 1 gcell
  edges in the engine, the front end and the top on the dev build of ``6e9dd48``).
- The ``crc_latency`` and ``queue_disable`` tests' limits (section Tests), and the mutant
  survivors of ``04_mutants.rst``.
