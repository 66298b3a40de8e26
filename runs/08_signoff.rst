First full sign-off of every level, and RTL freeze
==================================================

Every level was run through the whole sign-off command on its final layout: the two partitions
with ``--record``, which adds their rows to ``signoff.csv``, and then the top on the partitions'
hand-off views. The project's own checks ran on the same netlists: the scan shift through every
chain, the four-state run after reset and flat timing across the hierarchy. The layouts are those
that the flow of commit ``e9fbb6b`` made, and the runs were made over commits ``e9fbb6b`` to
``7d4d072``, which changed no input of them.

Verdicts
--------

============== ================= ======== ========= ========= ============ =============
Level          Verdict           Checks   Setup SS  Hold FF   IR drop      Power (TT)
============== ================= ======== ========= ========= ============ =============
dma_engine     SIGNOFF PASS      28 pass  +3.0 ps   +14.0 ps  0.77%        142.1 mW
dma_frontend   SIGNOFF PASS      28 pass  +10.3 ps  +15.2 ps  0.72%        47.3 mW
dma_top        SIGNOFF FAIL      28 pass, +22.9 ps  +15.0 ps  see below    27.1 mW, own
                                 1 fail                                    cells only
============== ================= ======== ========= ========= ============ =============

Each partition's first full run after the freeze failed only ``record``: its row of
``signoff.csv`` was written by that run while ``pending`` still listed the row as missing. With the
row committed and the pending entry gone, the next full run of each passed. The lines of the
engine's last run::

    PASS  drc          3 of 3 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1494 s
    PASS  ir           2 of 2 items passed, 1577 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's full run passed every check that judges its own layout and logic, DRC and LVS of the
merged GDS included, and failed ``levels``::

    PASS  lvs          7 of 7 items passed, 4376 s
    PASS  drc          3 of 3 items passed, 6823 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail dma_engine: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dma_top (not signed off): 28 passed; failed: levels; not applicable: frozen,
    antenna, rebuilt, faults, record

The top named the hand-off copies of the partitions' GDS, which are equal to the routed files
byte for byte but are not the files that the partitions' runs judged. The top now names
``build/route/LEVEL/LEVEL.gds``, and ``--only levels`` then passed (2 of 2). The run started while
the partitions' final runs were still going, so its power and IR checks counted the top's own
cells alone (27.1 mW, drop 1.06%). Run again with ``--only power,ir`` once the partitions had
passed, each engine counted with 142.1 mW and the front end with 47.3 mW of their own runs, and
the drop failed::

    FAIL  ir           0 of 2 items passed, 1416 s
            fail drop/VDD: 13.842 % (at most 2), 96.9 mV at u_engine2 (439.704, 189.089)
            fail drop/VSS: 14.526 % (at most 2), 102 mV at u_engine2 (439.704, 188.705)

The partitions draw about 0.88 A over 0.17 mm2, some 3.6 W/mm2 and twice that over an engine,
through a mesh of 1.6 um straps at a 21.6 um pitch on M8 and M9. The command also puts all of a
partition's current into one node at its centre instead of spreading it over the partition's 31
M6 supply pins, which makes the worst point worse than it would be. Both entries stand in
``signoff/pending``, and the top has no row in ``signoff.csv`` yet.

One trial, outside the repository, gave M8 and M9 straps of 2 um (the widest that pdngen takes on
these layers) at a 5.4 um pitch, four times the metal. The top was placed and routed again on it
and fed at the 1,386 and 1,419 points that the bumps then covered. The drop fell to 4.39% (VDD)
and 4.92% (VSS), still at the centre of ``u_engine2``, while the router left 329 violations and
setup came out at -29.1 ps in the flow's report. So the mesh is a large part of the drop but not
all of it, and a denser mesh costs the top's M7 routing. The next step is to find where the rest
of the drop sits (the M7 straps and via stacks into the partitions, and the single node of the
command's model) before the grid is changed.

RTL freeze
----------

The RTL is frozen at commit ``a1e37ef``. The last changes came from the top's first routes
(``07_top_route.rst``): the engines' write beats merge in two chains, and the dispatch bus and the
front end's staging copy each pass one register along the strip. From here on an RTL change needs
a reason from a report, a review or a failing test. Coverage is part of CI from this commit on
(lines and branches, 90% at least at every level; the last runs gave 100% of 607, 405 and 1,235
lines and 257, 164 and 498 branches).

The outlines that the flow gives at the target utilizations are fixed with the RTL.

============== =================== =================== ==========================================
Level          Die (um)            Core (um)           Utilization after routing
============== =================== =================== ==========================================
dma_engine     117.072 x 168.210   114.912 x 166.050   46.9% (target 47%)
dma_frontend   113.832 x 142.830   111.672 x 140.670   53.6% (target 52%)
dma_top        624.618 x 277.560   622.458 x 275.400   strip 105 um, channels 8 um
============== =================== =================== ==========================================

Utilization is standard-cell area over core area less the macros, and counts the clock tree, the
hold buffers and the spares. The front end sits 1.6 points over its target because its height is
set by three SRAMs in a column and its width by the channel between the columns.

Flat timing
-----------

``make flat-timing`` links the top with the partitions' routed netlists, reads each instance's
parasitics with ``read_spef -path`` (the four engines share one file) and times both modes at SS
and FF with the top's constraints.

====== ====== ============== ============= ========
Mode   Corner Setup WNS (ps) Hold WNS (ps) Verdict
====== ====== ============== ============= ========
func   SS     +10.6          +30.0         PASS
func   FF     +215.6         +14.8         PASS
shift  SS     +139.8         +30.0         PASS
shift  FF     +495.1         +14.8         PASS
====== ====== ============== ============= ========

No path fails in any mode or corner (``build/flat/summary.txt``). The same timer gives +21.4 ps
for the top alone on the partitions' views, +3.3 ps for the engine and +7.8 ps for the front end
alone, each with its own constraints.

The worst paths across the partitions' borders, at SS in the functional mode:

================================ ========== =========
Border                           Setup (ps) Hold (ps)
================================ ========== =========
partition to top register        +27.7      +115.5
top register to partition        +29.5      +114.7
partition to partition           +80.5      +411.8
input port to partition          +26.2      +102.8
partition to output port         +133.4     +108.8
================================ ========== =========

Timed flat, hold inside a partition comes out 4 to 12 ps worse than the partition alone, and in
three of the engines one setup endpoint (``write_line[15]``) is 39 ps worse flat. Neither is
explained yet. All such paths still meet. The layout tool's timer also gives other slacks than the
sign-off command on single paths inside the engine (``issue_line_a[49]`` setup 41 ps against
154 ps), while the worst slacks agree within 0.3 ps. A cross-check of the functional mode at SS in
OpenSTA agreed within 1 ps on every border but the partition outputs to the top's ports (178.7 ps
against 133.4 ps).

Floorplan checks and synthesis
------------------------------

``scripts/check_floorplan.py`` passed on the placements that the routes above came from: spares
are 2.06% of cell area in the engine (60 clusters), 2.03% in the front end (29) and 1.93% in the
top (75), every flop lies within 20 um of a cluster, and 32.7% of the top's M7 tracks are kept for
the mesh in 57 stripes. The synthesized netlists that these layouts were built from have 34,491
cells in the engine (12.6% SLVT), 16,922 in the front end (3.5%) and 14,985 in the top (0.3%),
from the synthesis logs of the frozen RTL.

Congestion of the engine's SRAM channels (review R15)
-----------------------------------------------------

The engine's SRAM pins all face 6 um channels, and every pin wire leaves the SRAM band through the
foot of its channel. The open router's global route of the placed engine (``make
congestion-map-dma_engine``) shows the channels and their feet as the hottest places, and left 150
tracks of overflow there (the layout flow's own router left 243, ``03_first_placement.rst``).
Detailed routing closed them with no violation, so the channels stay at 6 um.

.. image:: images/dma_engine_congestion.png
   :width: 400
   :alt: Congestion of the engine's global route, highest in the SRAM channels and at their feet

Scan shift and four-state runs
------------------------------

Each level's final netlist was simulated at gate level with the kit's cell models and no timing
(``make scan-shift``). With ``scan_en`` high and every other input but the clocks held, each
chain took a flush of zeros, a walking one and a random word as long as the longest chain. A chain
passes when its ``scan_out`` gives back every bit exactly its traced length later, with the
inversion of its flops and inverters, and never shows an unknown once the flush has reached it.
The lengths are traced from ``scan_in`` to ``scan_out`` in the netlist and compared with the
stitch step's log.

============ ============================================== ===========================
Level        Chain lengths (flops)                          Output inverted
============ ============================================== ===========================
dma_engine   1940, 1941, 1940, 1941                         chains 1 and 3
dma_frontend 1088, 1088, 1088, 1089                         chain 3
dma_top      0-3 as the front end, 4-19 as the engines,     chain 3, the odd engine
             20 (clk) 3115, 21 (regclk) 63                  chains, 20 and 21
============ ============================================== ===========================

The four-state runs (``make four-state``) start the RTL and the final netlists of every level with
every register unknown, apply the reset as the specification gives it, and watch the control
outputs in ``tb/xstate/control_outputs.txt`` at every rising edge after the reset, through a few
hundred idle cycles and then traffic. No control output was unknown at any checked edge, and each
netlist gave the same counts of edges, asserted outputs and transfers as its RTL.

Both checks fail on the bad inputs in ``tests/cases`` (``make verify-cases``): a cut chain, two
chains crossed, a stitch log one flop short, a flop with its scan enable tied low, a clock gate
with its test enable tied low, and an engine register without its reset. The bad cases cover the
engine only.

What is open
------------

- The top's static drop with the partitions' power, 13.8% and 14.5% against 2% (above). A trial
  with four times the M8 and M9 metal still gave 4.4% and 4.9%.
- Global routing did not end at zero overflow before detailed routing: 23 tracks at the top, 5 in
  the engine and 3 in the front end over the router's adjusted capacity, each edge with free tracks
  left. Detailed routing ended with no violation at every level.
- Flat timing finds hold inside the partitions 4 to 12 ps worse than alone, and one setup endpoint
  of three engines (``write_line[15]``) 39 ps worse. Neither is explained, and all still meet.
- The engine meets setup at SS by 3.0 ps. The front end's port buffers on eleven ``rdcpl_data``
  inputs are put back by the ECO after setup repair removes them, rather than kept by the flow.
- The top's spares are 1.93% of its cell area at placement, against 2%, because the strip's cells
  grew with the new registers after the clusters were sized.
- The bad cases of the scan shift and four-state checks cover the engine only.
