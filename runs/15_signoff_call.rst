The make signoff call of 0958b4a
================================

The call of ``54947ea`` (run record B0 setup on the fixed-outline A0, and the call of 54947ea)
gave ``SIGNOFF PASS`` for the engine, the front end and the top, but B0's run in it failed its
crossings check on a stale flop name, and the call ended with an error. ``0caeb6b`` mended the name,
and B0's run alone passed on that call's build, so no one call had passed at every level, which is
what the statement of work asks for. ``1bff826`` then took an unused procedure out of
``flow/b0_respin.tcl``. This call of ``0958b4a``, with no change to the RTL, the constraints, the
limits or the layout steps since ``1bff826``, is the one that signs off the repaired design.

The call
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of ``0958b4a`` beside the
project, with ``build`` a link to an empty folder and ``HOME`` an empty folder, from 22:24 UTC.
Its build took 13 min 30 s, and its routed DEFs hash as those of the call of ``54947ea``: A0 top
``a86d0e288c7f`` (the value in ``eco/a0_top.sha256``), engine ``8d528db14a82``, front end
``ff50f5b88daf`` and B0 ``06d9bd91e9dc``. Every one of the project's own checks passed::

    flat:  func   slow  routed             10.9          0.0        0       35.5          0.0        0  PASS
    flat:  func   fast  routed            215.2          0.0        0       16.2          0.0        0  PASS
    flat:  func   slow  routed              3.6          0.0        0       35.6          0.0        0  PASS   (B0)
    flat:  func   fast  routed            215.2          0.0        0       16.2          0.0        0  PASS   (B0)
    gds_xor: PASS, XOR empty on all 18 layers (52.4 s, 14.8 s of it reading)
    ok   pins: all 1936 signal pins of build/route/dma_top_b0/dma_top.def have the layer and shape of flow/dma_top/pin_places.tsv
    PASS dma_top scan shift: 22 chains, lengths 1091 1091 1091 1092 1947 1948 ... 3926 63, ... 0.3 min   (B0)
    PASS dma_top netlist four-state: 8 control outputs known at every edge after reset (884 edges or more), 0.1 min   (B0)

with scan shift and four-state of every A0 level as well, and the spares after routing at 2.10% in
the engine, 2.12% in the front end and 2.30% at the top and in B0, every flop within 16.8 um of a
cluster.

The sign-off runs, setup and hold in ps from each run's ``report.json``::

    level         func SS       func TT       func FF       shift SS        shift TT        shift FF        IR (VDD/VSS)
    dma_engine    +5.4/+42.5    +77.5/+28.8   +114.8/+17.6  +2755.5/+42.5   +2827.6/+28.8   +2864.9/+17.6   0.64/0.85 %
    dma_frontend  +16.3/+32.4   +74.3/+23.6   +92.7/+16.1   +2766.4/+32.4   +2824.4/+23.6   +2842.8/+16.1   0.51/0.54 %
    dma_top       +16.0/+33.4   +165.4/+23.5  +222.0/+16.1  +169.7/+33.4    +397.3/+23.5    +498.2/+16.1    0.92/0.90 %
    dma_top_b0    +13.0/+33.4   +165.5/+23.6  +222.0/+16.1  +170.1/+33.4    +397.6/+23.6    +498.2/+16.1    0.92/0.90 %

The top's run gave a die of 173,759 um2 against its goal of 174,000, and 202.2 mW at TT on the
workload. B0's frozen check found A0's cells unchanged (7 of 7 items), and its crossings check
passed with the hint bit's flop ``spare_51_sdfhx1_0`` that ``0caeb6b`` names (8 of 8 items)::

    SIGNOFF PASS dma_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dma_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dma_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The call ended at 00:22 UTC, 1 h 58 min after it started, with every step at exit 0::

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

Its runs wrote their figures to ``runs/signoff.csv``, which holds the same values as after the call
of ``54947ea`` and B0's run at ``0caeb6b``.

The layout logs and the routed DEFs of the call's build give the figures of the open items. Global
route left 8 gcell edges in the engine, 15 in the front end and 1 at the top over the adjusted
capacity, each by one track, before detailed routing, which ended with no violation at every level.
The floorplan check's utilization measure on the routed DEFs gives 48.0% in the engine (target 47%)
and 52.7% in the front end (target 52%). SLVT cells are 8.5% of the engine's standard cells without
fill and decap, 9.1% of the front end's and 21.5% of the top's, counted from the DEFs' components in
a one-off count after the call, since no script of the project counts them. B0's worst paths in flat
timing at SS are the hint bit's chain (``spare_51_sdfhx1_0`` to ``spare_48_sdfhx1_0``, +3.6 ps) and
``record_grant`` to ``mesh_rdcpl_ready`` (+4.3 ps).

After the call
--------------

On the call's build, ``make reports report-excerpts`` wrote the excerpts in ``runs/reports``, and
``make runs/images/dma_top_route.png`` the picture in the README. ``make handoff-top`` wrote the
hand-off views of A0 and B0 and passed every one of its checks on both (58 free M7 stripes, 33.8%
of the area, with no M7 shape of the layout in them). The picture is the same in every pixel as
that of the call of ``54947ea``.

Not run
-------

The release bars (``signoff run --release``) were not run on these layouts.
