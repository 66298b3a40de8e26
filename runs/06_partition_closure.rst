Closing the partitions and writing their hand-off views
========================================================

Both partitions now pass every sign-off check but the record row, which is added with the commit.
The front end was placed again with a gap in its SRAM stacks and routed again, and both routed
layouts went through a new ECO stage that restores port buffers and strengthens drivers near their
slew limit (``make route-LEVEL`` runs it, ``make pnr-route-eco-LEVEL`` repeats it alone). The
timing views, abstracts, netlists and parasitics that the top is placed on are written from the
routed layouts by ``make handoff-LEVEL``. The layouts were made on the working tree over commit
``7b5118b`` and the final sign-off runs over ``157248b``. In between only the top's RTL changed,
which matters here because the testbench runs the partitions inside the top.

.. image:: images/dma_engine_route.png
   :width: 300
   :alt: The routed engine after the ECO

.. image:: images/dma_frontend_route.png
   :width: 300
   :alt: The routed front end with its SRAM stacks two tracks apart

SRAM stacks of the front end
----------------------------

The router left four M4 spacing faults where the SRAMs of each column meet. The whole macro is an
M4 blockage in its LEF, and M4's spacing table asks 72 nm between wide metal and any other shape.
The first pin of each upper SRAM lies 48 nm above the macro's edge, so with abutted macros the wire
into that pin ran 48 nm from the blockage below. A gap of one M4 track (48 nm) moved the pin wires
clear but left the two blockages 48 nm apart, and the router reported the same four faults between
the macros themselves. The stacks now leave 72 nm rounded up to the track pitch, 96 nm, between
macros (``SRAM_STACK_GAP``). The core keeps its height of 140.67 um, because its spare row holds
both gaps.

=============================== ============= ============= =============
Router faults on M4             Abutted       48 nm gap     96 nm gap
=============================== ============= ============= =============
at the upper SRAMs' first pins  4             0             0
between stacked SRAMs           0             4             0
=============================== ============= ============= =============

Placement and routing ran again with nothing else changed. Utilization after routing is 53.6%
against the target of 52% (53.9% before).

Slew in the engine's scan enable tree
-------------------------------------

All five pins over the slew limit sat on one net of the ``scan_en`` tree. An ``INVx4``
(``rebuffer2819``) drove 29 inverters over 148.6 um of wire, 75.6 fF in all (24.3 fF of wire). Its
input came through ``load_slew6540`` (``BUFx2``, 13 loads) and ``load_slew6542`` (``BUFx5``, 18
loads) from the port buffer. The functional constraints hold ``scan_en`` by case analysis, and with
the case in place the timer gives the tree's pins the slew of an idle pin (at most 77 ps on this
net, against 321 ps with the case lifted). The flow lifts the case for one repair after the clock
tree, on placement estimates, and every later repair saw nothing, while sign-off judges the tree
switching.

The ECO stage lifts the case, extracts the routed wires and gives every driver of a pin within 10%
of its limit the next stronger cell of its family, until no pin is left in that band. Here that
was one cell, ``rebuffer2819`` from ``INVx4`` to ``INVx5``, which took the 30 pins of the band from
317 to 325 ps down to 264 to 274 ps on the flow's extraction (4 ps above sign-off's). The two nets
of the cell were routed again without a fault. The stage fails when a pin stays over its limit;
with the stronger inverters barred it stopped with 14 pins over, as it should.

Port buffers of the front end
-----------------------------

After its new route the front end failed ``port_buffers`` with eleven ``rdcpl_data`` inputs wired
straight to logic. The flow buffers every port after the clock tree, but setup repair removes
buffers on failing paths (187 after the tree and 237 at global route), and these ports were among
them. The ECO puts a buffer on every port that meets a cell other than a buffer or inverter. The
ports lie on the south edge and their logic 80 to 100 um north, so the buffer's place and strength
decided the slack of those paths. The table gives the worst setup slack at SS, from the flow's own
report and from sign-off.

============================================ ============== ==============
Buffer on the eleven ports                   Flow (ps)      Sign-off (ps)
============================================ ============== ==============
none (before the ECO)                        +8.2           +13.8
``BUFx2`` near the pin                       -93.8          not run
``BUFx2`` beside the logic                   -4.8           not run
``BUFx6f`` RVT at the pin                    -2.8           -0.2
``BUFx6f`` LVT at the pin                    +8.1           +10.3
============================================ ============== ==============

Beside the logic, the buffer took the slow ramp of the long wire (133 ps) and added 55 ps. A strong
buffer at the pin drives the wire as the port's own driver did before. The rows at the pins were
full, so the legalizer put the buffers 15 to 33 um in. Hold at FF went from +12.3 to +15.2 ps.

Hand-off views
--------------

``make handoff-LEVEL`` writes ``build/handoff/LEVEL`` from the layout in ``build/route/LEVEL``. The
abstract and each corner's Liberty view come from a session that holds that corner alone, read from
the final constraints without their ``set_driving_cell`` lines, on parasitics extracted from the
routed layout with the platform's rules. The target then checks that every output's clock-to-output
in the fast view is below 0.8 of the slow one, and that the check refuses the slow view offered as
the fast one. A typical view for power analysis is written in the same way.

============== ================== =========== ===========
Level          Output             Slow (ps)   Fast (ps)
============== ================== =========== ===========
engine         ``evt_bytes[0]``   338.0       194.1
front end      ``disp_beat``      321.0       177.6
============== ================== =========== ===========

These figures include the clock tree, about 240 ps at SS in the engine. Written again from the same
layout, the engine's views came out byte for byte the same.

Final sign-off runs
-------------------

``signoff run signoff/LEVEL.toml`` on the final layouts, with reports and logs in
``build/route/LEVEL.signoff``. Slack is the sign-off command's own, from extracted parasitics, in
the functional mode. Utilization is standard-cell area over the core less the macros, from the
flow's final report.

======================== ======================== ========================
Figure                   Engine                   Front end
======================== ======================== ========================
Verdict                  OPEN (record only)       OPEN (record only)
Setup SS / TT / FF (ps)  +3.0 / +69.4 / +108.0    +10.3 / +59.6 / +83.4
Hold SS / TT / FF (ps)   +37.3 / +21.9 / +14.0    +37.0 / +25.2 / +15.2
Worst slew at SS (ps)    259.9                    272.2
Utilization              46.9%                    53.6%
Die (um)                 117.072 x 168.210        113.832 x 142.830
Core (um)                114.912 x 166.050        111.672 x 140.670
Placed cells             48,461                   24,533
IR drop                  0.77% (5.38 mV)          0.72% (5.04 mV)
Clock skew / latency     12.7 / 238.9 ps          10.8 / 194.4 ps
======================== ======================== ========================

Engine::

    PASS  electrical   13 of 13 items passed, 289 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  routing      6 of 6 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1204 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN dma_engine (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Front end::

    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 215 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  ir           2 of 2 items passed, 776 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN dma_frontend (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Before and after, from the sign-off runs of ``05_first_route.rst`` and these:

=================================== ================ ================
Item                                Before           After
=================================== ================ ================
Engine pins over the slew limit     5 (321.2 ps)     0 (259.9 ps)
Engine setup / hold (ps)            +3.6 / +13.5     +3.0 / +14.0
Front end M4 spacing faults         4                0
Front end ports without a buffer    150, then 11     0
Front end setup / hold (ps)         +23.2 / +10.3    +10.3 / +15.2
=================================== ================ ================

Open items
----------

Neither run has its row in ``runs/signoff.csv`` yet. The engine's setup slack at SS is only +3.0 ps
(``disp_valid`` to its clock gate's enable). The port buffers are restored by the ECO, not kept by
the flow: a new route loses them to setup repair again, and the ECO puts them back. Keeping port
buffers out of setup repair in the flow itself was not tried. The platform has one set of RC rules,
so the slow and fast SPEF files are the same extraction. Flat timing across the levels was not
part of these runs. The pictures were shrunk by hand with the
make rule's command, since ``make runs/images/LEVEL_route.png`` finds nothing to do (its rule
does not match).
