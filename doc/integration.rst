================================
Deniliquin DMA integration notes
================================

Deniliquin DMA reaches the compute die as one hardened block, ``dma_top``. Inside it the front end
and four engines stand in a row over a strip of top logic on the south edge. The mesh ports leave
the south edge under the two middle engines, and the submission port, the register port, clocks
and resets enter on the west edge. The block routes signals on M2 to M7, leaves a third of the M7
tracks free across its whole outline for the chip's own wires, and takes its supplies from an M8
and M9 mesh whose M9 straps are its supply pins. We hand off two revisions with the same outline
and pins: A0, and the metal-only respin B0.

The views are built from the routed layouts. ``make handoff-dma_top`` writes A0's views into
``build/handoff/dma_top`` from the layout in ``build/route/dma_top``, and ``make
handoff-dma_top_b0`` writes B0's into ``build/handoff/dma_top_b0`` from ``build/route/dma_top_b0``.
``make handoff-top`` builds both and fails when either layout, or any view of the partitions, is
missing. The top is timed on the partitions' hand-off views, so ``make handoff`` must have written
those first.

Figures below name the run or the file they come from. Figures of the top's own layout come from
the A0 hand-off of the layouts whose sign-off runs are recorded in ``runs/09_closure.rst`` (every
level ``SIGNOFF PASS``); figures marked as the trial come from an earlier hand-off of a layout
that did not yet meet its clock, and show the form of the views rather than final values.


Outline and origin
==================

The block is a rectangle with its origin at the lower-left corner of the die, and every view is
drawn in orientation R0. The core is inset by 1.08 um on every side, and the outline follows from
the partitions' sizes, the 8 um channels, the 105 um strip and a 2 um margin over the tallest
partition (``flow/outline_top.tcl`` with the settings of ``flow/dma_top/config.mk``).

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Source
   * - die, the abstract's ``SIZE``
     - 626.022 x 277.560, 173,759 um²
     - the routed top's DEF and the trial's abstract
   * - core
     - 623.862 x 275.400
     - outline script
   * - die of the first sign-off runs
     - 624.618 x 277.560
     - sign-off record, section RTL freeze
   * - ``dma_engine``
     - 117.072 x 168.210
     - the engine's hand-off abstract
   * - ``dma_frontend``
     - 115.236 x 142.830
     - the front end's hand-off abstract

The front end's core was widened by 1.404 um after the first sign-off runs, so that its
utilization after routing comes to its 52% target (``flow/dma_frontend/config.mk``). That makes
the top's die 1.404 um wider than in those runs. The top's goal for the die is at most
174,000 um² (``signoff/dma_top.limits.toml``), which leaves 241 um² to spare.

The partitions stand in one row along the top of the core.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Upper-right corner (um)
   * - ``u_frontend``
     - (9.072, 106.112)
     - (124.308, 248.942)
   * - ``u_engine0``
     - (132.336, 106.112)
     - (249.408, 274.322)
   * - ``u_engine1``
     - (257.472, 106.112)
     - (374.544, 274.322)
   * - ``u_engine2``
     - (382.608, 106.112)
     - (499.680, 274.322)
   * - ``u_engine3``
     - (507.744, 106.112)
     - (624.816, 274.322)

The corners come from the routed top's DEF, all in orientation R0. The strip of top logic fills
the core below y = 106.112 um.


Pins
====

All 1,936 signal pins lie on the south and west edges, and the north and east edges carry none.
Pins on the south edge are vertical wires on M3 and M5, and pins on the west edge are horizontal
wires on M4 and M6 (``IO_PLACER_V`` and ``IO_PLACER_H`` in ``flow/dma_top/config.mk``). The pin
placer puts each group within its span (``flow/pins_top.tcl``) and chooses the layer and place of
each pin. The table gives the spans and layers that the trial's abstract shows, with positions
measured along the edge at the pins' centres.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge
     - Span (um)
     - Layers
   * - mesh read requests
     - ``mesh_rdreq_*``
     - 96
     - south
     - x = 296.4 to 433.5
     - M3 57, M5 39
   * - mesh read completions
     - ``mesh_rdcpl_*``
     - 526
     - south
     - x = 266.6 to 398.3
     - M3 315, M5 211
   * - mesh write requests
     - ``mesh_wrreq_*``
     - 663
     - south
     - x = 271.8 to 421.5
     - M3 394, M5 269
   * - scan of the partitions' chains
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 40
     - south
     - x = 9.6 to 619.1, each within 4 um of the partition's own scan pin
     - M3 26, M5 14
   * - descriptor submission
     - ``sub_*``
     - 519
     - west
     - y = 107.1 to 247.9, beside the front end
     - M4
   * - register port
     - ``reg_*``
     - 83
     - west
     - y = 1.3 to 106.0, beside the strip
     - M4 50, M6 33
   * - clocks, resets and scan enable
     - ``clk``, ``rst_n``, ``regclk``, ``regrst_n``, ``scan_en``
     - 5
     - west
     - y = 1.2 to 32.9
     - M4 and M6
   * - scan of the top's chains
     - ``scan_in[21:20]``, ``scan_out[21:20]``
     - 4
     - west
     - y = 1.2 to 106.1
     - M4 and M6
   * - supplies
     - ``VDD``, ``VSS``
     - 29 straps each
     - top face
     - the whole die, see Supplies
     - M9

The mesh pins may stand anywhere from the west edge of ``u_engine1`` to the east edge of
``u_engine2`` (x = 257.5 to 499.7 um), facing the adjacent mesh stop. The submission pins face
the front end's own submission pins on its west edge, so the top's wires to them are short.
The partitions' scan ports stand on the south edge beside the partitions, because from the west
edge the chains of ``u_engine2`` and ``u_engine3`` missed their functional budget by up to 295 ps
after global route (run record First routes of the top, section Routes). The places of the pins
are not fixed between builds, so the chip must read them from the abstract of the build it takes.

The partitions' own pins face the strip. The engine has 1,780 signal pins on its south edge, on M3
and M5, and the front end has its 519 submission pins on M6 on its west edge and 1,098 pins on M3
and M5 on its south edge (the partitions' hand-off abstracts).


Reserved M7 tracks
==================

A third of the M7 tracks are kept free over the whole die for the chip's mesh wiring. The top
never routes signals there, because routing blockages cover them from the floorplan on
(``flow/m7_reserve.tcl``). Each blockage is a stripe of 56 tracks (3.584 um) that runs the full
height of the die, over the partitions too, and one stripe stands in the middle of each 10.8 um
period of the top's M7 power straps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - direction of M7
     - north and south
   * - stripe width
     - 3.584 um, 56 tracks of 64 nm
   * - period
     - 10.8 um
   * - first stripe
     - x = 6.688 to 10.272 um
   * - last stripe
     - x = 622.288 to 625.872 um
   * - stripes
     - 58, 33.2% of the die's width (the trial's abstract)
   * - stripes in the first sign-off runs
     - 57, 32.7% of the M7 tracks (floorplan check, sign-off record)

Chip wires may cross the block on M7 inside the stripes. The partitions below route only up to
M6, so a chip wire in a stripe meets no shape of the block on M7, and M8 and M9 above it belong to
the block's mesh. The abstract blocks every layer that the block uses over the whole die, except
that its M7 blockage leaves the stripes open. The hand-off check reads the abstract and the merged
GDS and fails if any M7 shape of the layout lies inside an open stripe.

The first hand-off of the top failed that check on a ``VDD`` and ``VSS`` pair of M7 power straps
inside stripe 11, in the channel east of ``u_frontend``, where the grid generator had filled the
channel with straps of its own placing. The grid script now removes every supply shape inside a
stripe, and the hand-off of the final layouts, A0 and B0, finds no M7 shape in any of the 58
stripes.


Supplies, mesh and bumps
========================

The block has one supply domain with the nets ``VDD`` and ``VSS``, at 0.7 V nominal. The
partitions have M1 and M2 rails, M5 and M6 straps and their supply pins on the M6 straps. The top
has the same rails and straps in the strip, M7 straps that drop onto the partitions' M6 pins, and
a mesh on M8 and M9 over the whole die (``flow/pdn_top.tcl``). The supply pins of the block are
its M9 straps, which run north and south over the full height of the core (y = 1.071 to 276.489
um), 2 um wide, one ``VDD`` and one ``VSS`` strap in every 6 um. The chip's bumps or
redistribution must reach them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M9 and M8
     - one ``VDD`` and one ``VSS`` strap of 2 um in every 6 um, 1 um apart, over the whole die
   * - M7 over the partitions
     - four pairs of 0.544 um straps in every 10.8 um, clear of the reserved stripe, with via
       arrays at every crossing of the partitions' M6 supply pins
   * - M7 over the strip
     - one pair of 0.544 um straps in every 10.8 um
   * - M6 and M5
     - pairs at a 5.4 um pitch, 0.288 um and 0.12 um wide
   * - M1 and M2
     - rails on every row

The static drop analysis assumed a bump pattern of our own (the specification, section Power),
which the chip's bump map replaces. The feed points that the sign-off command reads are written
from the routed top's DEF by ``scripts/bump_sources.py``.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - grid
     - 50 um square pitch, first bump centred 25 um from the die's south and west edges
   * - rails
     - ``VDD`` and ``VSS`` alternate in a checkerboard
   * - pads
     - 25 x 25 um on M9, each fed at points 2.5 um apart along the M9 straps of its net under it
   * - count
     - 30 ``VDD`` and 30 ``VSS`` bumps, 5 rows of 12 (``signoff/dma_top.bumps.toml``, from the
       first sign-off layout)

The limit is 3% per rail, of which 1% is the partitions' share and 2% the top's. With each
partition counted at its own run's power (36.7 mW an engine, 27.2 mW the front end, with the
SRAMs at the statement of work's 1.5 and 3 mW each), the top dropped 0.91% on each rail (6.40 mV
on ``VDD``, 6.35 mV on ``VSS``), and the partitions 0.69% (engine) and 0.62% (front end) from their
M6 pins (the sign-off runs of ``runs/09_closure.rst``). The block draws 203.3 mW at TT on the
testbench's workload. The SRAMs' figures are the specification's for analysis, not a
characterisation, so the drop is an estimate to that extent.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Reaches
   * - main
     - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - the partitions, the top's logic and the register file
   * - register
     - ``regclk``
     - 10 ns
     - 10 ns
     - the register port's bridge, the port registers and scan chain 21

The two clocks are asynchronous to each other, and the block crosses between them through its own
synchronizers. Each has 25 ps of setup and 8 ps of hold uncertainty in the constraints. The
``clk`` tree runs along the strip and treats the partitions' clock pins as sinks balanced by the
insertion delay that their views give. In the first routed top it reached the top's registers at
326 to 558 ps at SS (run record First routes of the top, section Route 4 through the stages). The
engine's rebuilt slow view gives an insertion of 184 to 241 ps at its shortest and 265 to 330 ps
at its longest, over its range of clock slews.

The chip sees the block's tree through the top's Liberty model. In the trial's slow model the
``clk`` insertion runs from 501 to 585 ps at its shortest and from 580 to 666 ps at its longest,
over the range of clock slews, so the model's arcs at the ports carry it. At the smallest slews
``mesh_rdcpl_data[0]``, for example, needs a setup of -298 ps and a hold of 424 ps against the
edge at the ``clk`` pin, and ``mesh_rdcpl_ready`` comes 861 ps after it. A chip that times the
block with the model needs nothing more. A chip that budgets its side from the port budgets below
must count them from the block's port registers, which see the edge about one insertion delay
after the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - At the pin
     - Inside
   * - ``rst_n``
     - ``clk``
     - asynchronous, active low, low across at least two rising edges of ``clk``
     - a two-flop synchronizer and stage flops, logic in reset from E10 to R10
   * - ``regrst_n``
     - ``regclk``
     - asynchronous, active low, low across at least two rising edges of ``regclk``
     - a two-flop synchronizer and one stage, logic in reset from F4 to G4

Both clocks must run while their reset is low, because every register of the block has a
synchronous reset behind its synchronizer. Each domain can be reset alone, so the two resets
need no order. The edges count from E1, the first ``clk`` edge at which the synchronizer samples
``rst_n`` low, and from R1, the first at which it samples it high again, and F1 and G1 do the same
for ``regrst_n`` on ``regclk`` (the specification, section Reset stages).

.. list-table::
   :header-rows: 1

   * - Edge
     - Seen at the pins
   * - E5
     - ``sub_ready`` and ``mesh_rdcpl_ready`` are low from here, the last edge at which a
       descriptor or completion can move
   * - E10
     - pending mesh requests are withdrawn and the ``clk`` domain is in reset
   * - R11
     - ``sub_ready`` and ``mesh_rdcpl_ready`` may rise
   * - R10 + 1024
     - end of the mesh drain, after which the engines may send reads again

During the drain the block takes and discards every read completion. The drain covers the
completions of requests made before the reset only because the mesh offers each completion within
1,000 cycles of its request, as the interface description requires. After a ``clk``-domain reset
the device is disabled until software sets ``CONTROL.enable`` and ``WQ_ENABLE`` again. A
``regrst_n`` reset alone holds ``reg_ack`` low from F4 to G4 and keeps every register.

``scan_en`` is 0 in functional mode and 1 while shifting. The 22 chains shift at 10 ns, chains 0
to 20 on ``clk`` and chain 21 on ``regclk``. The scan flop has only an inverted output, so a chain
inverts at every flop.


Port budgets
============

The budgets count from the mean clock arrival at the block's port registers, so the chip's side
of each port gets the stated time outside the block. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 10 fF in the constraints, and the minimum delay of
every port is 0 (``constraints/dma_top.func.sdc``, ``constraints/dma_top.shift.sdc``, and the
limits of the sign-off configuration).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - mesh
     - ``mesh_*``
     - ``clk``
     - 300 ps
     - 4 ns
   * - submission
     - ``sub_*``
     - ``clk``
     - 415 ps
     - 4 ns
   * - register port
     - ``reg_*``
     - ``regclk``
     - 4 ns
     - 4 ns
   * - scan, chains 0 to 20
     - ``scan_in[20:0]``, ``scan_out[20:0]``
     - ``clk``
     - 333 ps
     - 4 ns
   * - scan, chain 21
     - ``scan_in[21]``, ``scan_out[21]``
     - ``regclk``
     - 4 ns
     - 4 ns
   * - resets
     - ``rst_n``, ``regrst_n``
     - none
     - 833 ps to the synchronizer
     - 833 ps to the synchronizer

In shift mode every port other than scan gets 40% of its clock outside, so that its paths keep
their checks. Paths between ``clk`` and ``regclk`` are bounded to 833 ps with their hold checks
removed. ``mesh_rdreq_addr[5:0]`` and ``mesh_wrreq_addr[5:0]`` are always 0, and
``reg_wdata[31:8]`` is not read.


Views
=====

Each revision's folder holds the views below. The Liberty views and the SPEF files come from one
session per corner, each with only that corner's libraries loaded, on parasitics extracted from
the routed layout. The functional constraints are read without their ``set_driving_cell`` lines,
because the driving cell would otherwise be counted into every arc.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dma_top.gds``
     - the merged layout, the partitions' layouts included
   * - ``dma_top.lef``
     - the abstract
   * - ``dma_top_slow.lib``, ``dma_top_fast.lib``, ``dma_top_typ.lib``
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V, 25 C)
   * - ``dma_top_slow.spef``, ``dma_top_fast.spef``, ``dma_top_typ.spef``
     - parasitics of the top's own nets
   * - ``dma_top.v``
     - the top's netlist, with the partitions as instances
   * - ``dma_top.partitions.txt``
     - each partition module, its netlist and its instances in ``dma_top.v``
   * - ``dma_top.func.sdc``, ``dma_top.shift.sdc``
     - the constraints of each mode
   * - ``dma_top.sdc``
     - the functional constraints as the layout flow last wrote them, with the port budgets'
       reference register resolved

The partition netlists that ``dma_top.v`` instantiates are
``build/handoff/dma_engine/dma_engine.v`` (``u_engine0`` to ``u_engine3``) and
``build/handoff/dma_frontend/dma_frontend.v`` (``u_frontend``), which the list file names
relative to its own folder. A flat netlist of the block is the top's netlist read with both.

The two mode files source the sign-off command's SDC procedures, which place each port budget at
the mean clock arrival of the port registers. A timer without those procedures can read
``dma_top.sdc`` for the functional mode, where the flow has already resolved them to a reference
register.

What each view leaves out:

.. list-table::
   :header-rows: 1

   * - View
     - Models
     - Leaves out
   * - Liberty, top
     - the block's boundary in functional mode, that is setup and hold at the inputs, clock to
       output, pin capacitance, the clock tree's insertion, minimum period and pulse width, and
       the area
     - power (no leakage or internal power), the shift mode, noise, and every path inside the
       block, which the block's own sign-off covers
   * - Liberty, partitions
     - the same for each partition, which the top's model is built on
     - as above
   * - abstract
     - the outline, every signal pin with its layer and shape, the supply pins on M9, and one
       blockage over the whole die on each layer in use, with the M7 stripes left open
     - antenna data, so nets that the chip brings to a pin are not checked for antennas against
       the block's gates, and the inside of the blockages
   * - SPEF
     - the top's own nets, the strip and the wires to the partitions' pins
     - the partitions' nets, which are in the partitions' own SPEF files. The layout flow has one
       set of extraction rules, so the three corners' files agree to within rounding
   * - GDS
     - every shape of the top and the partitions
     - the SRAM macros, which have no layout in the PDK (below), and metal fill

The hand-off target checks each revision's views before it ends. Every file must exist and be
non-empty, every fast clock-to-output must be below 0.8 of the slow one, and the check must refuse
the slow view offered as the fast one. The merged GDS must have ``dma_top`` as its only top cell,
hold each partition exactly as often as the netlist instantiates it, and hold each partition's
layout with the same shapes and cells as the partition's own GDS. No cell may be empty but the
SRAM macros, and no M7 shape may lie in the open stripes of the abstract. The bad layouts in
``tests/cases/handoff`` must each be refused by that check, for the reason named on their first
line (``make handoff-top-cases``).

In the final hand-off every view was written for A0 and for B0. The fast view's clock-to-output
was below 0.8 of the slow one at all 804 outputs with arcs (``mesh_rdcpl_ready`` 931.3 ps slow
and 524.0 ps fast), and the check refused the slow view as the fast one. The merged
GDS held ``u_engine0`` to ``u_engine3`` and ``u_frontend`` with the same shapes and cells as the
partitions' own GDS files, and its only empty cells were the 70 SRAM placements. The layout check
then failed on the M7 straps in a reserved stripe (Reserved M7 tracks). The SPEF files hold
41,512 nets.


SRAM models
===========

The SRAMs inside the partitions come from the PDK's example memories, and each has one Liberty
view only, at 0.7 V and 25 C (``tt_1.0_25.0`` in ``fakeregfile_128x64.lib`` and
``fakeram7_64x256.lib`` of the platform). The partitions read that one view at SS and at FF alike
(``flow/dma_engine/config.mk``, ``flow/dma_frontend/config.mk``), with 10% of derate on the macros
in place of corners.

.. list-table::
   :header-rows: 1

   * - Macro
     - Placed
     - Clock to output
     - Setup and hold
     - Leakage
   * - ``fakeregfile_128x64``
     - 16 in each engine, 64 in all
     - 218 ps, flat
     - 50 ps each
     - 128.9 uW
   * - ``fakeram7_64x256``
     - 6 in the front end
     - 218 ps, flat
     - 50 ps each
     - 128.9 uW

These figures rest on that one view and are estimates at every corner:

- the partitions' setup and hold at every SRAM pin, and so their slack figures and views
  wherever a path starts or ends at an SRAM
- the hold buffers on every SRAM input and the area that the outlines set aside for them
- the SRAM power that the drop analysis assumes, 1.5 mW for each register file and 3 mW for each
  RAM (the specification, section Power)

The PDK ships no layout for these macros, so they are empty cells in the merged GDS, 70
placements in all, and a check of the chip's layout sees no SRAM geometry there. Their abstracts
in the PDK give their pins and blockages.


A0 and B0
=========

B0 is a metal-only respin of A0. It keeps the device layers and M1, the cells, their places and
sizes, the ports, the pins and the outline, and it changes only spare-cell connections and wires
on M2 and above, near the write arbiter and the register block and along the strip between them.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - ``CONTROL`` bit 1
     - reads 0 and ignores writes
     - read and write, reset 0. While it is set ``mesh_wrreq_hint`` is 0 on all writes,
       completion records included, from the second cycle after the write that sets it
   * - write arbitration
     - round robin among the four engines and the completion writer
     - the completion writer wins once four or more records are pending, and its forced grants
       leave the round-robin pointer where it was
   * - layout
     - as routed
     - 28 spare gates and two spare flops connected, near the write arbiter, near the register
       block and along the strip between them, and M2 and above rerouted for those nets
   * - ports, pins, outline, abstract
     - as above
     - unchanged

Both revisions are hand-off views of the design ``dma_top``, so the chip can take either folder
without a change of names. Since only wires on M2 and above change, we expect B0's Liberty views
to differ from A0's only on boundary paths through the rerouted areas, but the two have not been
compared.


Open items and what was not measured
====================================

- Both revisions are signed off in the release runs (``runs/10_release.rst``), and their views
  were written and checked from that build (``make handoff-top``).
- The slow-model figures of the clock insertion under Clocks and resets are the trial's.
- The SRAM figures rest on the PDK's typical-only example models.
- No view has been read into a chip-level flow, and B0's views have not been compared with A0's.
