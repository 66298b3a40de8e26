Release 1.1: spares after routing, derated SRAM checks, fixed pins and the A0 gate
==================================================================================

Release 1.0 signed off every level, but its spares fell below 2% of the cell area once routing had
grown it (engine 1.84%, front end 1.79%, top 1.47%). This record covers the changes that close
that target and the faults that a read of the hand-off found: the SRAMs' checks were not derated,
the partitions' outputs had no minimum load, B0's crossing list matched every spare flop, the top's
pins could move between builds, and B0 could start from any A0. The RTL is unchanged since
``a1e37ef``. Figures named "dev build" come from the working build of the same commits that the
one call later rebuilt from a clean checkout (section The one call); "the layout tool's timer" is
a session of the layout tool on the extracted layout, as in ``10_release.rst``.

SRAM checks
-----------

The SRAM views are typical only. The partitions derated their delays by 10% each way, but not
their setup and hold checks, so the specification's hold budget at the macros (50 ps x 1.1 + 8 ps)
was not what the timer used. The timer derates a hold check by the early factor, so the checks
take ``set_timing_derate -early 1.10 -cell_check`` and ``-late 1.10 -cell_check`` on the macro
cells, in both modes of both partitions. On the routed engine of ``7a2663e`` at FF, one write-data
pin of a register file read::

    no check derate          50.00  209.91   library hold time     slack 52.63
    -early 0.90 -cell_check  45.00  204.91   library hold time     slack 57.63
    -early 1.10 -cell_check  55.00  214.91   library hold time     slack 47.63
    -late 1.10 -cell_check  -55.00  893.34   library setup time    (from -50.00)

The second line shows the trap: the delay derate's early factor below 1 would have eased the hold
check. Paths that touch the SRAMs stay estimates, as the sign-off command notes.

Minimum load on the partitions' outputs
---------------------------------------

Every partition output carried 10 fF, for setup and hold alike, so a cell that drives an output
and a register inside the partition read hold better alone than in the top (``11_open_items.rst``).
In the SS parasitics of the ``7a2663e`` top, the lightest net on a partition output is 0.14 fF of
wire (``u_frontend`` ``fe_evt_fault_addr[24]``) into one buffer's pin (0.58 fF for a BUFx2), about
0.7 fF. The partitions' constraints now add ``set_load -min 0.5 [all_outputs]``, and their timing
views are written from them. The sign-off runs' constraint checks accepted it (section The one
call). Flat timing of the rebuilt layouts (``levels.txt`` of ``make flat-timing``, dev build) now
reads hold inside every engine within 0.1 ps of each engine alone:

========================= =================== ===================
Hold inside, flat - alone ``7a2663e``         this release
========================= =================== ===================
``u_engine0`` at SS       -16.7 ps (worst)    -0.1 ps
``u_engine2`` at SS       worse               -0.1 ps
``u_engine3`` at SS       worse               -0.1 ps
flat hold at FF           +12.6 ps            +18.1 ps
========================= =================== ===================

Hold repair inside the partitions now sees these paths. It slowed 122 of the engine's output
buffers to HB1xp67 and added hold buffers on some output paths, which took setup margin from the
engine's write-data outputs (section Results).

Spares
------

The clusters are placed after global placement, and the tree, the hold buffers and the ECO then
grow the cell area. The changes:

- Each level sizes its clusters for the area it expects after routing (``SPARE_AREA_GROWTH``
  0.16 in the engine, 0.18 in the front end, 0.45 at the top). Where the grid gives too few
  clusters, the extras go to the grid cells with the fewest flops (the second attempt of
  ``11_open_items.rst``, whose extras among the most flops cost the partitions setup).
- The partitions' electrical ECO repairs setup and hold again on the extracted wires
  (``ECO_TIMING_REPAIR``, margins of 10 ps, three passes), as the top's already did.
- The top's cluster grows from a flop, a clock gate and four gates to a flop, a clock gate and nine
  gates (1.52 um2 with its tie cell), so the 2% stands in gates where spares already are, with
  fewer clusters than before and so no new flop, clock leaf, scan segment or tie-net span. The two
  earlier attempts added 33 clusters each and left 17 and 4 pins over the slew limit.
- Each cluster's cells are centred on the grid point. They used to start at the point and run
  east, which put the cluster's centre about 1.3 um off and ate into the 2 um that the grid
  leaves for legalization.
- The floorplan check reads a routed DEF (``--routed``), for every level and for B0, and fails
  under 2.0% of the counted cell area (logic, tree, buffers, taps and spares, without fill and
  decap). ``make signoff`` runs it as ``spares-routed`` and ``spares-routed-b0`` after two bad
  cases in ``tests/cases/spares`` that it must reject. At placement the floor is now 2.0% too,
  and the ceiling 1.3 times the share that the level's growth setting asks for.

On the layouts of ``7a2663e`` the routed check fails at every level::

    FAIL spares: dma_engine at 1.84% of counted cell area, under 2.0%
    FAIL spares: dma_frontend at 1.79% of counted cell area, under 2.0%
    FAIL spares: dma_top at 1.47% of counted cell area, under 2.0%
    FAIL spares: dma_top_b0 at 1.47% of counted cell area, under 2.0%

======================= ============ ============ ============ ============
Spares after routing    engine       front end    top          B0
======================= ============ ============ ============ ============
``7a2663e``             1.84% (60)   1.79% (29)   1.47% (80)   1.47% (80)
release 1.1 call        2.14% (70)   2.05% (34)   2.22% (72)   2.22% (72)
farthest flop           16.1 um      15.5 um      17.0 um      17.0 um
======================= ============ ============ ============ ============

The count of clusters is in parentheses. In both builds the top's count is set by the share, not
by the grid: 2% of 3,732 um2 of cells at global placement, grown by 45%, takes 72 clusters of
1.52 um2, where ``7a2663e`` took 80 of 0.99 um2 at a growth of 6%.

Where the top's area grows
--------------------------

The top's cell area grew by 47% from placement to the end of the ECO in ``7a2663e``. We counted
the cells of each stage's database (taps, fill and decap left out):

============================ ================ ================ ================ ================
Top, um2 of cells            placed           after the tree   global route     after the ECO
============================ ================ ================ ================ ================
``7a2663e``                  3,588            3,503            4,954            5,287
hold buffers in it           -                197              936              962
BUFx6f and BUFx12f in it     under 40         -                515              708
this release, dev build      3,728            3,567            4,559            4,725
hold buffers in it           -                194              539              555
BUFx6f and BUFx12f in it     97               -                129              218
============================ ================ ================ ================ ================

Two repairs at global route make most of it. The slew repair found 4,047 pins over its margin on
the long wires along the strip and added 3,920 buffers in ``7a2663e`` (2,585 in this release), and
hold repair added 8,913 buffers and stopped at its buffer cap of 8,914 (4,876 in its first pass in
this release). The
hold buffers end on the top's own registers, most on the D and scan inputs of the write arbiter
(892 and 434 chains in ``7a2663e``), the completion writer and the read return. Only 120 end on a
partition pin. A typical path is ``mesh_wrreq_ready`` into ``u_write_arbiter.mesh_wrreq_valid``:
the input's minimum delay is 0 from the mean clock arrival at the port registers, 369 ps at FF,
while this register's clock comes at 422 ps, through 13 levels of the top's tree and a clock
gate. The 53 ps of skew and the flow's 20 ps hold margin cost four buffers, and the register kept
33.5 ps of hold slack at sign-off. The top's tree is this deep because it matches the latency that
the partitions' views give at their clock pins.

This release's top needs 42% fewer hold buffers and 34% fewer slew buffers, with the same top
constraints. What changed under it is the partitions' views, now written from constraints with
the minimum load, in which hold repair inside each partition has already padded the paths to its
outputs, and the partitions' own layouts. We did not split the saving between those causes.

One more cause was tried and not kept. The platform's hold cells (HB1xp67 to HB4xp67) give two to
three times the delay per area of a BUFx2, and the flow's list of cells not to use bars them with
every ``*xp*`` cell. With them freed, the engine and front end came out 2.9% and 3.9% smaller
(6,658 and 3,340 um2 against 6,855 and 3,477) and their sign-off timing and electrical runs passed
(setup +3.4 and +8.2 ps, hold +16.6 and +13.9 ps, against +2.2, +7.9, +17.9 and +17.2 ps without).
The top's placement then failed the floorplan check: a flop of the completion writer moved 26 um
from the nearest cluster during legalization, into a grid cell that had no flop at global
placement. The top was not measured, and the setting stays as it was. The spares' grid follows
the flops at global placement only, which is a weakness of its own (section Open).

Pins
----

The top's 1,936 signal pins are fixed from ``flow/dma_top/pin_places.tsv``, which
``scripts/pin_places.py`` wrote from the routed A0 top of ``7a2663e``. The pin hook places each
pin from it and stops the flow on a port without a row, a row without a port, a wrong direction,
a port listed twice or a pin that reads back differently; the four bad tables in
``tests/cases/pins`` each stopped the flow with its message. ``make pin-places-check`` holds the
routed A0 and B0 tops to the table and rejects the six bad DEFs and the hand-edited table first::

    ok   pins: all 1936 signal pins of build/route/dma_top/dma_top.def have the layer and shape of flow/dma_top/pin_places.tsv
    ok   pins: all 1936 signal pins of build/route/dma_top_b0/dma_top.def have the layer and shape of flow/dma_top/pin_places.tsv

The M3 and M6 pins have an odd length in nanometres, which the pin command cannot draw, so the
hook redraws them at the table's corners. The table does not check that a pin stands on a track,
since it comes from a routed layout.

B0's start and its crossing
---------------------------

B0's layout now starts only from an A0 top whose routed DEF has the SHA-256 in
``eco/a0_top.sha256`` (``a0-release-check``). Holding the hash of ``7a2663e``'s A0, the check
refused the dev build's A0::

    build/route/dma_top/dma_top.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    a0-release-check: build/route/dma_top/dma_top.def is not the released A0 top (d24ca3cffa31 recorded)

The file now holds the A0 of this release (``c182bf9deeea``), written by ``make a0-release-hash``
from the dev build, and the one call rebuilt that DEF byte for byte (section The one call). B0's
crossing from the register bridge names ``spare_38_sdfhx1_0``, the flop that the respin connects as
``CONTROL`` bit 1, in place of a pattern that matched every spare flop.

B0's record-priority masks
--------------------------

With the new clusters (72 of nine gates, where ``7a2663e`` had 80 of four), the spare nearest a
point stands 10 to 15 um from it, and B0's masks stood farther from the registers that feed them
than in release 1.0. Flat timing of B0 (``make flat-timing-b0``) then failed setup at SS in func
mode, and so did B0 in the interrupted call of ``800bf96``. Every failing path ran from
``u_completion_writer.record_pending_count[2]`` or ``u_write_arbiter.record_grant`` through a mask
into the arbiter's pointer and grant registers. Each trial below changed only
``flow/b0_respin.tcl`` and left A0 as it was; figures are the worst func SS setup slack of flat
timing of B0 and its count of failing endpoints:

=============================================================== ============ =========
Masks                                                           worst setup  endpoints
=============================================================== ============ =========
``800bf96``: gates on the registers' own QN nets and A0's       -188.1 ps    524
inverters, an AOI22 and an inverter at each request
a private spare inverter of each register beside it             -72.7 ps     -
and an inverter of the count beside each AOI22                  -77.1 ps     -
and ``~forced`` made beside the grant register from its QN      -20.7 ps     6
``dccab64``: ``~forced`` from A0's inverter of the count, the   -58.1 ps     10
update's and engine 3's loads over two inverters (call of it)
engine 3 masked one AND gate further up (``remap17053/A``)      -112.3 ps    15
every mask ``NOR2(~s, forced)``, forced made once beside the    -78.1 ps     13
registers and driven by two inverters there
``adfb9b2``: engine 3's mask fed by ``NOR2(~count, grant)``     +4.4 ps      0
and the cluster's XOR2x2 as an x2 buffer
=============================================================== ============ =========

The second to fourth rows are dev-build trials on the layouts of ``800bf96``; their figures were
read from their reports at the time, and the reports went with the machine that made them. The
rest come from this session's dev build of ``dccab64`` layouts (byte-identical to the call's) and
from the stopped call of ``dccab64`` (section The one call).

The reports showed two causes. First, one x1 spare driving all the masks: the count's copy
drove four mask inputs over 33 fF and took 205 ps at SS with a 424 ps slew. Second, engine 3's
request, whose only input with slack lies at ``remap17053``, 85 um east of the registers: the
paths from the count through that mask and then through the pointer update's mask were all of
the last failures. In ``adfb9b2`` forced is made once, ``~forced = NAND2(count, ~grant)`` beside
the registers with two inverters there for the near masks; each request is masked at the input
of its AND tree with the most slack as ``NOR2(~s, forced)``, the update's loads move to two
``NOR2(~update, forced)``; and engine 3's mask takes forced from the count's QN in two gates,
``NOR2`` beside the registers and the cluster's XOR2x2 with its other input tied low, which is
the one x2 spare, over the 85 um. B0 uses 34 spare gates (one of them for the hint, section The
one call) and two spare flops, where release 1.0
used 28 and two (specification, section Spare cells). B0's worst func SS path in flat timing is
now the one from ``mesh_wrreq_ready`` through the update's mask into ``after_last[1]``, +5.0 ps
(+49.8 ps in A0): the mask's inverter and NOR2 cost that path 45 ps.

Results
-------

The figures come from the sign-off runs on the build of the ``b1fc060`` call (section The one
call; slacks in ps as setup/hold from each run's ``report.json``, IR per rail as the command
gives it)::

    level         func SS       func TT       func FF       shift SS        shift TT        shift FF        IR VDD/VSS
    dma_engine    +2.2/+38.5    +63.2/+28.1   +95.7/+17.9   +2752.3/+38.5   +2813.3/+28.1   +2845.8/+17.9   0.89/0.69 %
    dma_frontend  +7.9/+35.8    +67.3/+25.5   +90.0/+17.2   +2758.0/+35.8   +2817.4/+25.5   +2840.1/+17.2   0.52/0.68 %
    dma_top       +38.2/+42.1   +153.2/+28.4  +212.5/+17.2  +149.6/+42.1    +375.9/+28.4    +486.9/+17.2    0.92/0.90 %
    dma_top_b0    +8.1/+42.1    +153.0/+28.4  +212.5/+17.2  +147.3/+42.1    +374.1/+28.4    +485.6/+17.2    0.92/0.90 %

    level         die um2   cells um2  power mW  B/cycle  cycles  util    spares  SLVT
    dma_engine    19,693    6,812.3    36.77     61.39    14      47.0%   2.14%   12.2%
    dma_frontend  16,459    3,439.0    27.22     61.39    14      53.0%   2.05%   8.8%
    dma_top       173,759   4,725.2    201.30    61.39    14      -       2.22%   23.9%
    dma_top_b0    173,759   4,725.2    201.31    61.39    14      -       2.22%   23.9%

Utilization is the floorplan check's measure on the routed DEF (standard cells over the core less
the macros); the front end's 53.0% lies within the point over its 52% target that the check allows;
the top has no utilization target. Spares are the routed check's share, and the SLVT share counts
the routed cells that utilization counts (logic, tree, buffers, taps and spares). Flat timing of
the call's build (``make flat-timing``, ``make flat-timing-b0``): A0 func SS setup +18.9 ps, FF
hold +18.1 ps; B0 func SS setup +4.4 ps, FF hold +18.1 ps.

Margin given up or gained against ``7a2663e`` (``11_open_items.rst``), each level's worst slack
over its modes and corners:

================ ================ ================ ==========================================
Level            setup            hold             main cause
================ ================ ================ ==========================================
``dma_engine``   +11.2 to +2.2    +15.4 to +17.9   the minimum output load: hold repair slowed
                                                   122 output buffers and padded output paths
``dma_frontend`` +5.9 to +7.9     +13.3 to +17.2   the ECO's setup and hold repair on
                                                   extracted wires
``dma_top``      +18.3 to +38.2   +12.5 to +17.2   42% fewer hold and 34% fewer slew buffers
                                                   on the strip (section Where the top's area
                                                   grows)
``dma_top_b0``   +18.2 to +8.1    +12.5 to +17.2   the record-priority masks on the pointer
                                                   path (section B0's record-priority masks)
flat A0          +9.6 to +18.9    +12.6 to +18.1   the views with the minimum load (section
                                                   Minimum load)
flat B0          +9.5 to +4.4     +12.6 to +18.1   the masks' spares farther from their points
                                                   (section B0's record-priority masks)
================ ================ ================ ==========================================

Power at the sign-off command's workload: engine 36.65 to 36.77 mW, front end 27.17 to 27.22 mW,
top with the partitions 203.28 to 201.30 mW.

The one call
------------

Release 1.1's call is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of
``b1fc060`` beside the project, with ``build`` a link to an empty folder and an empty ``HOME``,
from 17:08 UTC on 2026-12-21. Its build made every level and B0 from the sources in 18.5 minutes
(17:08:19 to 17:26:50, the layout steps on four threads, beside the top's release run), and the
routed DEFs hash as follows: A0 top ``c182bf9deeea`` (the value in ``eco/a0_top.sha256``, which the
respin's ``a0-release-check`` compared), engine ``0589e46138ea``, front end ``b301abad0532``, B0
``bd746b0e97e0`` (as the B0 rebuilt beside the ``ea83542`` build, below). The call's summary::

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
    pin-places-check             exit 0
    scan-shift-dma_top_b0        exit 0
    scan-shift                   exit 0
    spares-routed-b0             exit 0
    spares-routed                exit 0

The four sign-off runs' last lines::

    SIGNOFF PASS dma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dma_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dma_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' runs ended at 17:41 and 17:44 (both beside the top's release run), the top's ran
from 17:53 to 18:43 and B0's from 18:43 to 19:36; the call ended with exit 0. Every figure of the
three A0 levels equals that of the ``ea83542`` call. B0's worst slew is 268 ps of the 320 ps
limit, on the first inverter that carries the hint bit along the strip (``spare_20_invx1_10/A``).

Three calls came before it:

- ``dccab64``, the commit before ``adfb9b2``, whose A0 layouts hash the same: ``SIGNOFF PASS``
  for the engine, the front end and the top with ``--record`` (the top's run took from 10:46 to
  12:59 on 2026-12-20 beside other runs), and its flat timing of B0 failed at -58.1 ps, which
  ``adfb9b2`` addresses (section B0's record-priority masks). It was stopped before B0's sign-off
  run.
- ``adfb9b2``, called as ``make signoff SIGNOFF_FLAGS="--record --release"``: its build took 47
  minutes beside other runs and every one of the project's checks passed, but the four sign-off
  runs stopped at once (exit 2), since the command takes ``--record`` and ``--release`` only in
  runs of their own::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The sign-off half, run again on that build with ``--record`` (``make -j3 signoff-steps``), gave
  ``SIGNOFF PASS`` for the engine and the front end; the machine was shut down while the top's
  run was at its layout checks, and the build went with it.
- ``ea83542`` (``adfb9b2`` with changes to the specification and to the header text of a B0 patch
  only), the same call from 14:09 on the replacement machine. Its build took 24 minutes (14:09:40
  to 14:33:19, beside CI), its routed DEFs hash as above with B0 at ``a03c295575e3``, and every
  one of the project's checks passed. The engine, the front end and the top gave ``SIGNOFF PASS``
  with the figures of section Results (the top's run from 14:57 to 16:05), and B0 failed on slew
  alone::

      FAIL  electrical   11 of 13 items passed, 167 s
              fail slew/func/SS: 3 pins over; worst spare_38_aoi22x1_5/A2 0.4323 ns (at most 0.32), _18443_/Y 0.4318 ns (at most 0.32)
              fail slew/shift/SS: 3 pins over; worst spare_38_aoi22x1_5/A2 0.4323 ns (at most 0.32), _18443_/Y 0.4318 ns (at most 0.32)
      SIGNOFF FAIL dma_top_b0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

  The hint register's AOI22 took the bit ``request_data[1]`` of the register bridge from A0's
  INVxp33 ``_18443_`` beside that register, 55 um west of the AOI22 (x = 5.8 against 61.5 um).
  The spare clusters moved in this release, and the hint register's cluster with them; no B0
  sign-off run had been made on this release's layouts before, and flat timing, which the dev
  work read, does not judge slew. ``b1fc060`` gives the AOI22 a spare inverter of its own beside
  the bridge register (``spare_40_invx1_4``, 4.4 um from it), which makes the bit again from the
  register's QN and drives the long wire alone. On B0 rebuilt from that change beside the
  ``ea83542`` build, a sign-off run of the electrical, slack, parasitics, corners and frozen
  checks passed (setup +8.1 ps, hold +17.2 ps), flat timing of B0 stayed at +4.4 ps and the XOR
  was empty. B0 now uses 34 spare gates.

Release 1.1 is commit ``87c39a7`` (tag ``v1.1``): ``b1fc060``'s design, flow, constraints and
checks, with the call's record in ``runs/signoff.csv`` and this record; ``git diff b1fc060
87c39a7`` touches only the README, the run records and pictures, the integration notes, the record
and ``signoff/pending``.

Release runs
------------

Each configuration then ran with ``--release`` (``signoff run signoff/LEVEL.toml --release``,
each with its own ``--out``, an empty ``HOME``) on the build of the ``ea83542`` call, after that
call had written its record, since the command takes the two flags only in runs of their own. The
A0 layouts of that build are byte-identical to those of ``b1fc060``'s call (section The one
call), and so is every figure that the record holds for the three A0 levels::

    dma_frontend, -j 3, 14:53 to 15:15      SIGNOFF PASS dma_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dma_engine, -j 2, 14:58 to 15:41        SIGNOFF PASS dma_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dma_top, -j 8, 16:58 to 18:13           SIGNOFF PASS dma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In each, the record check compared every recorded figure and passed (16, 16 and 17 items).

B0's release run was made in the next session, on a fresh build of ``87c39a7`` (a clean clone,
``make signoff-build`` with an empty ``HOME``, 02:28 to 02:46 on 2026-12-22). Its routed DEFs hash
as the call's (top ``c182bf9deeea``, engine ``0589e46138ea``, front end ``b301abad0532``, B0
``bd746b0e97e0``). The partitions' runs without flags, which the levels check reads, gave
``SIGNOFF PASS`` with 29 checks each, and B0's release run (``-j 8``, 03:06 to 04:39) gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dma_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

with setup +8.1 ps and hold +17.2 ps, as recorded.

CI (``.ci/run``, empty ``HOME``) passed on a clean clone of ``b1fc060`` in 14 min 9 s (18:15 to
18:29, beside the call's top run on ten cores), on one of ``ea83542`` in 15 min 42 s (beside that
call's build) and on one of ``5409324`` (``adfb9b2`` and a change to the specification and to the
header text of a B0 patch) in 26 min 19 s, while the top's sign-off run and the two partitions'
release runs used 14 of the 15 cores.

Open
----

- Global route still ends over its adjusted capacity before detailed routing (6 gcell edges in
  the engine, 3 in the front end, 1 at the top, each by one track; detailed routing ends clean).
  No new attempt was made: the changes of this release opened no new angle on it
  (``signoff/pending``, row ``global_route``).
- B0's write hint goes off one cycle after the bit reads back (``b0_hint``), and front-end
  mutant 18 survives the command's draw (``mutants``), as before.
- Thin margins: the engine's setup at SS is +2.2 ps in its own run, and B0's flat func SS setup
  +4.4 ps, on the path through the pointer update's mask. Both are met; neither has room for a
  change that adds delay there.
- The spares' grid follows the flops at global placement, and legalization can move a flop into
  a grid cell that had none (the HB trial, section Where the top's area grows). The routed check
  would catch it, as it did in that trial's placement check, but the flow does not prevent it.
