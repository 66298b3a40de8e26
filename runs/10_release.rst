B0 closure, two layout trials and the release run
=================================================

This record covers B0's second and third layouts, two trials on A0 that were not kept, and the one
``make signoff`` call from a clean checkout that signs off both revisions. A0's layouts are those
of ``09_closure.rst``: the trials were made in the working tree and undone, and the release run
rebuilt every level from the sources. Figures name the run that made them. "The layout tool's
timer" means a session of the layout tool on the routed database with extracted wires and the
flow's constraints; its slack at SS came out 5 to 15 ps below the sign-off command's on the same
layouts.

B0: record priority
-------------------

B0's first layout missed setup at SS by 53.7 ps on ``mesh_wrreq_ready`` to
``u_write_arbiter.after_last[3]`` (``09_closure.rst``). In the layout tool's timer that path
read -66.2 ps, against +71.1 ps for A0, so the respin cost it 137 ps::

    remap17254/Y          (AOI31xp33)   4.0 fF   47.3 ps   was 0.8 fF and 16.1 ps in A0
    spare_5_aoi22x1_5/Y   (as a NAND2)  5.0 fF   60.7 ps   cluster 17 um from the driver
    spare_6_nor2x1_3/Y    (as an INV)   2.4 fF   40.4 ps

The first script took its gates from the three clusters nearest the middle of all the masked
nets' loads, in turn, so the pointer's update got the gates that were left, two clusters apart,
and the AOI31 of the smallest drive then drove a wire to them. The respin now takes every gate
from the free spare nearest the point where it is needed, real NAND2s and inverters before an
AOI22 or a NOR2 standing in for one, and treats the five masked nets by the gate that drives them:

- Each engine request comes from an AND3 in the routed netlist (``engine0_write_request`` from
  ``_21836_``), whose inputs A and C carry ``wr_grant`` and ``wr_valid`` late (563 to 594 ps) and
  whose input B is early (376 to 432 ps). ANDing any input of an AND with a signal ANDs its output,
  so the mask goes on the input with the most setup slack (191 to 267 ps at placement estimates),
  and the request's output, its wires and the path from ``mesh_wrreq_ready`` keep A0's delay.
- The pointer's update comes from an AOI31, which no single input can mask, so its loads move to
  a NAND2 and an inverter in cluster 69, 5 um from the driver, and ``~record_forced`` comes from a
  NAND2 beside them.

With one shared ``~record_forced`` NAND driving five masks (the second layout), the mask inputs
became the worst path: ``record_pending_count[2]`` through its inverter, the shared NAND (13.4 fF,
116 ps) and each mask's NAND and inverter reached ``u_write_arbiter.push`` with +0.6 ps in the
layout tool's timer. The third layout builds each engine mask as the inverse of
``AOI22(s, ~count, s, grant)``, with ``~count`` straight from the register's QN and ``grant`` from
A0's inverter, so two spare gates stand between the registers and the AND. Worst setup in the
layout tool's timer after each layout:

======================================= =========================== ==========================
B0 layout                               after_last[3] from ready    worst clk endpoint
======================================= =========================== ==========================
first (``e4c42d0``)                     -66.2 ps                    -72.6 ps
second: nearest gates, masks at inputs  +16.9 ps                    -154.7 ps (the hint, below)
third: AOI22 masks, register stage      +17 ps                      +5.2 ps
======================================= =========================== ==========================

B0: the hint-off bit
--------------------

``CONTROL`` bit 1 lives in the spare flop near the register block, at the west end of the strip,
and the hint gate sits at the write port under ``u_engine1``, 371 um away in Manhattan distance.
In the first layout the flop's QN drove that wire alone (822 ps of slew, 48.1 fF). The second
layout carried it through a chain of spare inverters, each driving at most 60 um to the next,
and missed setup by 154.7 ps::

    spare_75_sdfhx1_0/QN   17.1 fF  200.5 ps
    spare_32_invx1_4/Y     14.6 fF  144.1 ps
    spare_54_invx1_4/Y     15.2 fF  164.2 ps
    spare_63_invx1_4/Y     11.7 fF  118.9 ps
    spare_73_invx1_4/Y      7.9 fF   96.4 ps
    spare_14_invx1_4/Y      7.8 fF   72.1 ps
    spare_7_invx1_4/Y       9.4 fF   86.4 ps
    spare_12_nand2x1_2/Y    0.8 fF   20.6 ps   the hint gate, then its inverter

The wire is about 0.2 fF/um once routed, and an x1 inverter gives about 9 ps/fF, so 370 um cost
about 750 ps in the chain whatever its step, more than the 833 ps cycle leaves after the flop and
the hint gate. Larger spares would need an A0 change, and so would a register block beside the
write port (next section). The B0 RTL patch (``eco/rtl/02_hint_off.patch``) therefore adds one
register stage, ``control_hint_off_stage`` in the top, taken by the spare flop nearest the midway
point (cluster 21), with four inverters on each side; the first inverter after the stage stands
beside it, since a flop's QN is weak. The hint then follows a ``CONTROL`` write one cycle after the
bit's read-back does. The register port acknowledges the write later than that, so software cannot
see the difference; the specification and the interface description say so. The testbench needed
no change: it lets writes of work that runs while a ``CONTROL`` write is in flight carry either
hint, and ``make b0-bench`` passes all fifteen runs on the patched sources.

The bit's next state takes the top's reset from an inverter on the reset flop. In the third
layout that net went 2.8 ps over the slew limit at the new AOI22 input (322.8 ps against 320),
so the respin now takes the reset from the branch of its buffer tree whose driver lies nearest
the flop.

The third layout uses 28 spare gates and two spare flops (the specification's table) and routes
60 nets again, with no router violation. Sign-off of B0 with ``--only``, on that layout:

======================================================= ==========================================
Checks                                                  Result
======================================================= ==========================================
slack, electrical, equiv, rtl, frozen, crossings        pass: setup +19.7 ps, hold +12.5 ps;
                                                        equivalence matches the spare flops to
                                                        ``control_hint_off`` and
                                                        ``control_hint_off_stage``
bench (16 runs), gatesim (24), coverage, mutants        pass
======================================================= ==========================================

The rows of B0 in ``signoff/pending`` went with these runs, and ``make b0-bench-cases`` still
rejects each of its six bad inputs.

A0 trial: the register block between u_engine1 and u_engine2
-------------------------------------------------------------

The specification places the register block between ``u_engine1`` and ``u_engine2``; the placer
took it to the west end of the strip, beside the register port's pins and the front end. A trial
held its 52 registers in an inclusive region of x 350 to 406 um, y 62 to 104 um
(``PLACE_REGIONS``, ``flow/place_regions.tcl``). The registers went to the region's west edge
(x 350 to 359 um), and the bridge's read-data registers followed them. At global route the top
timed better than the kept layout at the same stage, but it crowded the north half of the strip:

=============================== ======================= ======================================
Global route of the top         kept layout (A0)        register block in the region
=============================== ======================= ======================================
setup at SS, TNS                -142.4 ps, -29,221 ps   -30.0 ps, -38.7 ps
gcell edges over capacity       2                       134 to 556 in its global routes, on M2
                                                        and M4, mostly x 300 to 340 um and
                                                        near x 500 um, y 80 to 100 um
=============================== ======================= ======================================

The electrical ECO then stopped with an error on a kept net: the register port's output buffers had
followed the logic east, so the nets from them to the west-edge pins were long, and those nets are
kept whole from the tree on. With the port buffers moved to their pins before the nets are kept
(``PORT_BUFFER_REACH = 40``, 136 buffers moved), the ECO's three passes left two broadcast nets
over the slew limit (``rebuffer6022/A`` 451 ps against 320, on ``rdcpl_data[150]`` to
``u_engine2``), with setup +7.2 ps and hold +18.0 ps in the layout tool's timer. Its global routes
left 218 to 355 gcell edges over capacity. The trial was undone: it needs a new strip plan for the
register port's wires, and A0's signed-off layout would have to be closed again. Both settings stay
in the flow, off.

A0 trial: spares of 2% after routing in the partitions
-------------------------------------------------------

The spare clusters are sized at global placement, and the tree, hold buffers and repair grow the
cell area by 12 to 13% after that. With ``SPARE_AREA_GROWTH = 0.15`` in both partitions:

=============== =============== ================= ============================ =====================
Level           Spares, placed  Spares, routed    Setup SS (sign-off --only)   gcell edges over
=============== =============== ================= ============================ =====================
dma_engine      2.36%           2.08%             -3.5 ps (``disp_valid`` to   7 (1 before)
                                                  ``u_disp_gate.u_icg/ENA``)
dma_frontend    2.38%           2.08%             +1.6 ps                      5 (7 before)
=============== =============== ================= ============================ =====================

The engine then fails sign-off on the path that the LVT clock gate fixed in ``09_closure.rst``,
and the front end keeps 1.6 ps, so the trial was undone and the spares after routing stay below 2%
(engine 1.84%, front end 1.79%, top 1.47%). Holding 2% after routing takes either more room in the
engine's outline or spares placed where they cost no timing; neither was tried.

Flat against alone: write_line[15]
----------------------------------

``09_closure.rst`` left open why the engine's ``write_line[15]`` reads 46 ps worse in the flat
session than in the engine's own session of the same timer (37.6 against 83.7 ps, in engines 0, 2
and 3), with the same loads and input slews. The delay calculation of one cell on the path,
``_39217_`` (OA21x2, input B to Y), was reported in both sessions, on the same libraries and the
same parasitics file (``report_dcalc``, scratch copies of ``flow/flat_timing.tcl`` outside the
repository; the lines are in ``tools/excerpts.rst``). Both read 29.123 ps from the table, to the
last digit. The flat session then adds a term of the layout tool's timer for a gate whose other
inputs switch near the same time, 11.3 ps here, and the same term makes the OA21x2 and the four
FAx1 carries of the path 10 to 13 ps slower each. The arrival
windows at the gate's three inputs are the same in both sessions, shifted by the clock's 358 ps,
so the term is switched on by the session, not by the windows; which setting of the flat session
does it was not found. OpenROAD's own timer (``sta``) on the engine's netlist and parasitics
gives 30.57 ps for the same arc and 110.1 ps of slack, with no such term, against 30.58 ps in the
engine session. The difference is therefore pessimism of the flat session's timer, not of the
views, the parasitics or the top's tree. Engine 1 does not show it on this path (its largest
change inside is -10.6 ps), and that was not traced. The hold differences inside the partitions
(4 to 17 ps) were not examined for the same term.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran once, in one call, in a clean clone of commit
``4de7306`` beside the project, with ``build`` a link to an empty folder, from 17:03 to 19:31 UTC
(8,912 s). The build step made every layout from the sources in 22 minutes, with the figures of
``09_closure.rst``: the top's ECO ended at +10.4 ps setup and +12.6 ps hold in the layout tool's
timer, global route left 1, 7 and 2 gcell edges over capacity (engine, front end, top), and the
spares were 2.06%, 2.03% and 2.12% of cell area at placement. The B0 respin routed 60 nets again.
The steps' exit codes, from ``build/signoff_status``::

    build                        exit 0
    dma_engine                   exit 0
    dma_frontend                 exit 0
    dma_top                      exit 137
    dma_top_b0                   exit 0
    flat-timing-b0               exit 0
    flat-timing                  exit 0
    four-state-dma_top_b0        exit 0
    four-state                   exit 0
    gds-xor                      exit 0
    scan-shift-dma_top_b0        exit 0
    scan-shift                   exit 0
    make: *** [Makefile:108: signoff] Error 1

The top's sign-off run had passed 22 checks, the last gatesim at 1,220 s, when the kernel killed
it for want of memory: it and B0's run went side by side, and the sign-off command's own process
held 16.9 GB for the top (``Out of memory: Killed process 31263 (python3) ... anon-rss:16857044kB``)
and 11.6 GB for B0, with their layout checks on top, against 47 GB. The call therefore did not
sign off the top. ``make signoff`` now runs B0 after the top (``4b866f4``); a second call with
that change was not made, since it would end after this session. The top's run was repeated
alone on the same build of the same clean clone (``signoff run signoff/dma_top.toml -j 12
--record``), with the result below.

=================== ============================================================================
Step                Result
=================== ============================================================================
dma_engine          ``SIGNOFF PASS`` (28 checks): setup +11.2 ps, hold +15.4 ps, 36.65 mW, die
                    19,693 um2, 34,491 cells
dma_frontend        ``SIGNOFF PASS`` (28 checks): setup +5.9 ps, hold +13.3 ps, 27.17 mW, die
                    16,459 um2, 16,922 cells
dma_top             killed in the call; repeated alone on the same build, ``SIGNOFF PASS`` (29
                    checks) in 3,240 s with 12 cores: setup +18.3 ps at SS, hold +12.5 ps at FF,
                    IR 0.91% on each rail, 203.3 mW, die 173,759 um2
dma_top_b0          ``SIGNOFF PASS`` (30 checks, frozen and levels among them): setup +18.2 ps at
                    SS, hold +12.5 ps at FF, IR 0.91% on each rail (6.40 and 6.35 mV), 203.3 mW;
                    no cell added, removed, moved or resized, 145 nets routed again as the
                    frozen check counts them; bench 16 runs, mutants 90%, DRC clean
scan shift          pass: every chain of every level and of B0
four-state          pass: RTL and netlists of every level and of B0
flat timing         pass: A0 func SS +9.6 ps setup, +30.1 ps hold, FF hold +12.6 ps; B0 func SS
                    +9.5 ps
gds-xor             pass: empty on all 18 device layers and M1 (62.3 s)
=================== ============================================================================

The main figures of the four sign-off runs (slacks in ps, setup/hold; IR as the sign-off command
gives it per rail). Utilization is the floorplan check's on the routed layouts (``09_closure.rst``,
the same layouts), spares are at placement (the build's floorplan check), and the SLVT share counts
the routed layout's standard cells without fill, decap and taps::

    level         func SS       func TT       func FF       shift SS        shift FF        IR VDD/VSS     die um2   util   spares  SLVT   B/cycle  cycles
    dma_engine    +11.2/+36.5   +80.9/+21.8   +112.4/+15.4  +2761.3/+36.5   +2862.5/+15.4   0.69/0.68 %    19,693    47.0%  2.06%   11.2%  61.39    14
    dma_frontend  +5.9/+30.5    +58.4/+20.4   +85.5/+13.3   +2756.0/+30.5   +2835.6/+13.3   0.56/0.62 %    16,459    51.9%  2.03%   6.2%   61.39    14
    dma_top       +18.3/+27.5   +136.1/+19.5  +192.6/+12.5  +209.9/+27.5    +526.9/+12.5    0.91/0.91 %    173,759   -      2.12%   27.7%  61.39    14
    dma_top_b0    +18.2/+27.5   +136.1/+19.5  +192.6/+12.5  +193.2/+27.5    +508.1/+12.5    0.91/0.91 %    173,759   -      2.12%   27.7%  61.39    14

Every A0 figure equals that of ``09_closure.rst``: the build repeats the layouts, and the rows of
the engine, the front end and the top in ``signoff.csv`` are unchanged by the runs' ``--record``;
B0's rows are new. The reports of every level and of B0 (``make reports`` on this build) and the
hand-off views of A0 and B0 (``make handoff-top``, both checks passing) were made afterwards from
the same build; their excerpts are in ``runs/reports`` (``make report-excerpts``). B0's spare
report lists the 30 spares that the respin used (28 gates and two flops) and, near the write
arbiter and the register block, the free ones that remain.

Release 1.0 is commit ``14186dc``, tagged ``v1.0``. Its layouts and sign-off inputs are those of
``4de7306``, on which these runs were made. CI (``.ci/run``, empty ``HOME``) passed
on a clean clone of ``4de7306`` in 919 s, and on one of ``318330a`` in 897 s.
