One call with the runs in turn, and the open layout items
=========================================================

This record covers the ``make signoff`` call that ran the top and B0 one after the other, the
attempts on the layout items that stayed open after the release (global-route overflow and the
spares after routing), and the cause of the hold differences between flat timing and the levels
alone. None of the attempts was kept, so the layouts are those of the release. The attempts ran
in working copies beside the project with the RTL, the synthesis results and the flow of
``7a2663e``, and are described here by the settings they changed. "The layout tool's timer" is a
session of the layout tool on the extracted layout, as in ``10_release.rst``.

The one call
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once, in one call, in a clean clone
of commit ``7a2663e`` beside the project, with ``build`` a link to an empty folder and an empty
``HOME``, from 21:06 to 00:08 UTC (10,884 s). The build made every level and B0 from the sources
in 20 minutes, with the layout steps on four threads, and the sign-off runs used ten cores each.
The partitions' runs went side by side with the project's checks, then the top's run alone
(70 minutes), then B0's (72 minutes). The largest process held 22.8 GB. Every exit code in
``build/signoff_status`` is 0::

    build                        exit 0
    dma_engine                   exit 0
    dma_frontend                 exit 0
    dma_top                      exit 0
    dma_top_b0                   exit 0
    flat-timing-b0               exit 0
    flat-timing                  exit 0
    four-state-dma_top_b0        exit 0
    four-state                   exit 0
    gds-xor                      exit 0
    scan-shift-dma_top_b0        exit 0
    scan-shift                   exit 0

==================== ==========================================================================
Step                 Result
==================== ==========================================================================
dma_engine           ``SIGNOFF PASS`` (28 checks)
dma_frontend         ``SIGNOFF PASS`` (28 checks)
dma_top              ``SIGNOFF PASS`` (29 checks), 203.3 mW, 5,287 um2 of cells
dma_top_b0           ``SIGNOFF PASS`` (30 checks, frozen and levels among them)
scan shift           pass: every chain of every level and of B0
four-state           pass: RTL and netlists of every level and of B0
flat timing          pass: A0 func SS +9.6 ps setup and +30.1 ps hold, FF hold +12.6 ps; B0 func
                     SS +9.5 ps setup
gds-xor              pass: empty on all 18 device layers and M1
==================== ==========================================================================

The main figures (slacks in ps, setup/hold, from each run's ``report.json``; IR as the sign-off
command gives it per rail). Utilization is the floorplan check's on the routed DEF, spares are the
spare report's share of the routed cell area, and the SLVT share counts the routed standard cells
without fill, decap and taps::

    level         func SS       func TT       func FF       shift SS        shift FF        IR VDD/VSS     die um2   B/cycle  cycles
    dma_engine    +11.2/+36.5   +80.9/+21.8   +112.4/+15.4  +2761.3/+36.5   +2862.5/+15.4   0.69/0.68 %    19,693   61.39    14
    dma_frontend  +5.9/+30.5    +58.4/+20.4   +85.5/+13.3   +2756.0/+30.5   +2835.6/+13.3   0.56/0.62 %    16,459   61.39    14
    dma_top       +18.3/+27.5   +136.1/+19.5  +192.6/+12.5  +209.9/+27.5    +526.9/+12.5    0.91/0.91 %    173,759   61.39    14
    dma_top_b0    +18.2/+27.5   +136.1/+19.5  +192.6/+12.5  +193.2/+27.5    +508.1/+12.5    0.91/0.91 %    173,759   61.39    14

    level         util    spares  SLVT
    dma_engine    47.0%   1.84%   11.2%
    dma_frontend  51.9%   1.79%   6.2%
    dma_top       -       1.47%   27.7%

Every figure equals the release's (``10_release.rst``), and the run's ``--record`` left
``runs/signoff.csv`` unchanged. ``make reports`` and ``make report-excerpts`` on the call's build
afterwards rewrote ``runs/reports`` with the same content, apart from the layouts' dates and the
XOR's run time. CI (``.ci/run``, empty ``HOME``) passed on a clean clone of ``65ab24f``, which
adds the batch lane check, in 1,088 s while the call's top run used ten of the 15 cores, and on
one of ``da49caf`` in 982 s on an idle machine.

Global-route overflow
---------------------

Global routing ended 1 (engine), 7 (front end) and 2 (top) gcell edges over the adjusted capacity
in the release build, each by one track, with free tracks left on every edge. Detailed routing then
ended clean at every level. We looked at where each level overflows and tried a fix at that place.

Front end
~~~~~~~~~

The front end's south edge holds 1,098 pins at four tracks' spacing, from x = 0 to 105 um, and
its SRAM columns stand on that edge from x = 1 to 34 um and from 81 to 114 um. 532 pins lie under
an SRAM, 305 of them on M3. The overflow sits in the 1.1 um strip between the die's edge and the
SRAMs, at the SRAMs' inner corners (x = 33 and 81 um), where the wires from those pins turn from
the strip up into the logic. Three attempts changed how the pins under the SRAMs leave:

=========== ============ ============ ======= ============ ===========================================
Attempt     First route  After repair Setup   Hold buffers Change
=========== ============ ============ ======= ============ ===========================================
release     8 edges      7 edges      +2.4 ps 4,165
1           1            4            +9.9 ps 6,116        M3 blocked under the SRAMs before pin
                                                           placement, so the placer puts the pins
                                                           between them
2           12           11           +0.5 ps 4,108        M3 pins under the SRAMs moved to the
                                                           nearest free M5 track (302 pins), so they
                                                           rise over the SRAMs
3           40           28           -13.8   4,247        as 2, with M2 and M4 blocked in the strip
                                                           under the SRAMs
=========== ============ ============ ======= ============ ===========================================

Setup is the layout tool's figure at global route, at SS. In attempt 1 the placer packed the pins
between the SRAMs, next to their logic. The strip cleared, but the shorter wires called for 1,951
more hold buffers and the utilization at global route rose from 51.9% to 54.6%, against a target of
52%. In attempts 2 and 3 the wires still ran along the strip, or turned onto M6 over the SRAMs,
where the submission pins' wires from the west edge already use most of the tracks. A fourth
setting, no M2 reserve over the die's margins, left the router fewer resources in all than before
(1,482,315 against 1,494,497) and 32 edges over, and was dropped.

Engine
~~~~~~

The engine's edge is the column of gcells along the pin edge of lane 4's SRAMs, at the foot of the
band (x = 64.4 um). Lane 4 is the middle column, and ten nets to pins near the bottom of that edge
climb the column that holds the pins. The channel's other columns have room. An attempt that kept
each SRAM's write mask on one tie net (the flow had given each of the 1,024 mask pins its own tie
or buffer below the band again after our merge) dropped the router's usage from 33.0% to 29.1% and
the share of the die above full from 5.5% to 0.8%, but left the same edge at 10 nets on 9 tracks.
After hold repair it ended with 4 edges, since the shorter wires took 1,392 more hold buffers.
More rounds of the router (100 in place of 30) stopped at round 26 with the same edge. A deeper
keep-out under the band (six rows in place of four), to give the wires room to turn toward the
channel's free columns, stopped at the tree's placement check, since it covered tap cells, and was
not pursued. The spares attempts below moved the engine's count to 1 and 5.

Top
~~~

The top's overflow lies in the strip under the engines, in the band between 55 and 100 um where
the write arbiter's merged buses and the read-data broadcast run along the strip on M2, M4 and
M6. These attempts used the partitions of the first spares attempt below, whose views left the
top at 13 edges with the release settings:

=========== ============ ==========================================================
Attempt     After repair Change and note
=========== ============ ==========================================================
reference   13 edges     release settings on the new views; the ECO met, +17.3 ps
1           25           placement density 0.22 in place of 0.30
2           109          spares sized for the routed area (the first spares attempt
                         below); the ECO left 17 pins over the slew limit
3           146          the strip's M5 and M6 straps at 10.8 um in place of 5.4 um
                         (9% more M6 tracks); 163 with the spares of 2
=========== ============ ==========================================================

More room on M6 did not lower the count, and the count moved between 2 and 163 with changes that
hardly touch the strip. The band carries buses whose tracks are nearly all taken, and the edges
that end one track over change from run to run. Only a taller strip or fewer bits along it would
change that, and neither fits the die-area goal and the frozen RTL.

Spares after routing
--------------------

The clusters are sized against the cell area at global placement, and the tree, hold buffers and
the electrical ECO then grow that area by 10 to 13% in the partitions and by 45% at the top. The
attempts sized them for the routed area (``SPARE_AREA_GROWTH`` 0.12 in the engine, 0.15 in the
front end, 0.50 at the top), with the floorplan check's band scaled by the same factor. The
clusters beyond the grid's first went to the grid cells with the most flops in the first attempt,
as the top's did before, and to those with the fewest in the second. The first also kept each
engine SRAM's write mask on one tie net (see the engine's overflow above). The second repaired
setup and hold on the extracted wires in the partitions' electrical ECO, as the top's does.

================ ============ ======== ============ ======= ========= ==========
Attempt          Level        Clusters Routed share Setup   Hold      GR edges
================ ============ ======== ============ ======= ========= ==========
release          dma_engine   60       1.84%        +11.2   +15.4     1
release          dma_frontend 29       1.79%        +5.9    +13.3     7
release          dma_top      80       1.47%        +18.3   +12.5     2
1, most flops    dma_engine   67       2.10%        +0.5    +14.8     1
1, most flops    dma_frontend 34       2.08%        +1.6    +13.6     5
1, most flops    dma_top      113      -            -       -         109
2, fewest flops  dma_engine   67       2.02%        +3.0    +18.5     5
2, fewest flops  dma_frontend 34       2.08%        +13.9   +16.3     3
2, fewest flops  dma_top      113      -            -       -         14
================ ============ ======== ============ ======= ========= ==========

Setup and hold are in ps, the worst at SS and FF. The release rows come from the one call, the
partitions' attempt rows from ``signoff run signoff/LEVEL.toml --only timing,electrical`` (both
groups passed). Neither top was signed off. The first left 17 pins over the slew limit after its
ECO, the second 4 (up to 410 ps against 288 ps, on load buffers of long nets), with setup at
+19.8 ps in the layout tool's timer. The top's extra clusters were 33, at 3.0% of its cell area
at global placement.

In the first attempt the extra clusters stood among the engine's critical logic, and its margin
fell to +0.5 ps. Placed by the fewest flops, with timing repair on the extracted wires, the front
end came out better than the release on every figure, and the engine at +3.0 ps. Neither was kept,
since the top did not close with either, and partitions without a matching top, B0 and flat check
would have left the release's one call behind.

Hold inside the partitions, flat against alone
----------------------------------------------

The flat check of the one call reads hold inside ``u_engine0``, ``u_engine2`` and ``u_engine3``
up to 16.7 ps worse at SS than each engine alone (``levels.txt`` of ``make flat-timing``), and
inside ``u_engine1`` and the front end no worse. We timed the worst of these endpoints in both
sessions and compared them arc by arc. Two causes show.

The engine's constraints load every output with 10 fF. A cell that drives an output port and a
register inside the engine sees that load alone, and in the top only its real wire and pins. On
``u_engine3``'s path to ``g_slot[0].stored[366]``, the buffer that drives ``scan_out[0]`` also
feeds the register's input inverter, and drives 11.6 fF alone and 6.1 fF in the top::

    alone  port_buffer_309347/Y (BUFx4)  11.64 fF  53.8 ps slew  50.20 ps   slack 115.03
    flat   port_buffer_309347/Y (BUFx4)   6.08 fF  33.2 ps slew  41.46 ps   slack  98.28

With the next inverter's faster input, the data arrive 16 ps earlier in the top. The clock pin's
slew is not the cause. The top's tree brings 24 to 27 ps to the clock pins of engines 0 and 3,
against 42 ps from the driving cell alone, and timing the engine alone with 26.9 ps there moved
no hold endpoint by more than 2.2 ps.

The other paths differ at cells where several inputs switch together. On ``u_engine0``'s path to
``write_line[10]``, ``_39219_`` (OA332x1) takes 25.95 ps alone and 18.57 ps flat, with the same
input slew and load. That is the flat session's term for inputs that switch together, which made
``write_line[15]`` 46 ps slower for setup there (``10_release.rst``) and here makes the cell
faster for hold.

The first cause belongs in the partitions' constraints. A minimum output load near the top's
(``set_load -min`` on the outputs) would let hold repair inside the engine see these paths. In the
layout tool's timer, the routed engine alone with ``set_load -min 2 [all_outputs]`` reads 34.9 ps
of hold at SS (37.7 ps with 10 fF) and 15.8 ps at FF (16.0 ps), so the present layout would meet
it. The constraint was not changed, since it would change every partition's sign-off inputs and
hand-off after the one call.

Timing views of the partitions
------------------------------

Each corner's view of a partition is written in a session that holds that corner alone, from
constraints without ``set_driving_cell`` (``flow/write_views.tcl``), so the fast view does not
take the slow clock-to-output. In the release build the engine's first register output arc reads
174.9 ps at FF against 310.5 ps at SS (the smallest entry of each table).

Not run or not kept
-------------------

None of the attempts above reached sign-off in full, and their layouts were discarded. The
spares attempt's partitions were run through the sign-off command's timing and electrical groups
only, and its top to global route and the ECO. No B0 respin was made on any attempt.
