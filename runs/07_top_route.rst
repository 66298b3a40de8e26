First routes of the top
=======================

The top was taken from placement through the clock tree, routing, fill and GDS on the hand-off
views of the routed partitions (``make route-dma_top``). Four routes were needed. The first two
showed faults of the flow, the third missed timing on the buses that cross the whole strip, and
the fourth met timing with no routing violations. The RTL changes that came out of them are in
commits ``9d0be7e`` (write merge chains) and ``a1e37ef`` (dispatch and staging registers), and the
flow changes in ``56c73da`` and ``157248b``.

.. image:: images/dma_top_route.png
   :width: 800
   :alt: The routed top: the front end and four engines in a row over the routed strip

Strip height and congestion (review R9)
---------------------------------------

The first global route of the placed top overflowed by 20,051 tracks (``03_first_placement.rst``).
That figure was taken with a quarter of every layer kept back for pin access, which commit
``14ec2a9`` later cut to 5% on M3 to M7 for the partitions' SRAM channels. With today's settings
the same RTL and placement flow left 39 tracks of overflow, so the strip's height of 105 um
stands. Merging the engines' write beats in two chains then took the wirelength down by 7%.

================================================ ============= ============ ============
Global route of the placed top                   First routes  Final        Wirelength
================================================ ============= ============ ============
four write buses into one merge (``7b5118b``)    297,168       39           1,790,958 um
write merge in two chains (``9d0be7e``)          233,556       8            1,661,800 um
================================================ ============= ============ ============

Overflow is in tracks over capacity, from the layout flow's router. The congestion map below comes
from the open router's global route of the final placement (``make congestion-map-dma_top``),
which ended with no overflow. The north half of the strip, under the partitions' pins, carries
most of the wires. The partitions show as full because the top may not route over them below M7.

.. image:: images/dma_top_congestion.png
   :width: 800
   :alt: Congestion of the top's global route, highest under the partitions' pins in the strip

Routes
------

===== ===================================== ===================================================
Route Change                                Result
===== ===================================== ===================================================
1     placed partitions' views              clock latency 1,249 to 1,262 ps and 2.5 ns of slew,
                                            since a placed partition has no tree and its clock
                                            pin carries every flop; stopped
2     routed partitions' views              repair after global route added 23,363 buffers
                                            against switching neighbours on nets over the
                                            partitions, and routing stopped with 11,970 tracks
                                            of overflow (GRT-0232)
3     those cures off                       routed clean; setup -284 ps at the front end's
                                            staging inputs and -220 ps at ``u_engine3``'s
                                            dispatch inputs, scan inputs from the west edge
                                            -295 ps at global route
4     scan ports beside the partitions,     setup +24.4 ps, hold +14.8 ps in the flow's
      dispatch and staging registers        extraction, no routing violations
===== ===================================== ===================================================

Routes 2 and 3 ran on views written in a scratch session from the routed partitions with
placement-estimated wires. Route 4 ran on the hand-off views (``make handoff-LEVEL``), which are
extracted from the routed layouts, one corner per session.

The noise cures are a feature of the layout tool that buffers nets into and over hardened blocks.
No limit of the sign-off command asks for them, and they are turned off for the top only
(``tools/pnr_top_settings.tcl``). The scan ports had been placed on the west edge beside the
strip. In functional timing they keep 40% of the period outside, so the chains of ``u_engine2``
and ``u_engine3`` had 500 um to cover in the rest. Each chain's top ports now stand on the edge
next to the partition's own scan pins.

The dispatch bus and the front end's copy of the read-completion register run about 500 um and
300 um along the strip, through 25 inverters on the worst net in route 3. Each now passes one
register on the way, which costs one cycle on dispatch and on staging and nothing on the
measured figures (copy 61.39 B/cycle, completion to write 14 cycles).

Route 4 through the stages
--------------------------

Setup at SS and hold at SS and FF in ps, estimated at the tree and at global route, extracted at
the end. Utilization counts the strip's cells over the core less the partitions.

=============== ========= ========= ========= ========= ======== ========== =======
Stage           Setup SS  TNS       Hold SS   Hold FF   Cells    Area (um2) Util.
=============== ========= ========= ========= ========= ======== ========== =======
clock tree      +8.5      0         +46.3     +19.1     40,930   3,876      5.1%
global route    -41.3     -253.6    +38.3     +20.0     48,614   5,049      6.6%
final           +24.4     0         +30.0     +14.8     48,614   5,049      6.6%
=============== ========= ========= ========= ========= ======== ========== =======

The ``clk`` tree reaches the top's registers at 326 to 558 ps. The partitions' clock pins are
sinks of the same tree, balanced by the insertion delay of their views (about 190 to 230 ps in
the engine), so that the partitions' registers and the top's are clocked together.

Before this run the stage summaries took the slack of the first path group as the worst. The
summary now takes the least over all groups. The figures of ``05_first_route.rst`` were made the
old way, and their sign-off slacks there come from the sign-off command, not from these
summaries.
