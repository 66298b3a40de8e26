Runs
====

One line per run that reached a stage. Figures are at SS with 5% OCV; ``-`` means not measured.
Records of the runs that decided something are beside this file.

============================== ============== ============= ========= ======== ========= ========== ===== ==========
Run (commit)                   Level          Stage         WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC   Area (um2)
============================== ============== ============= ========= ======== ========= ========== ===== ==========
first synthesis (e80008e)      dma_engine     synthesis     +1        0        -         -          -     5,140
first synthesis (e80008e)      dma_frontend   synthesis     +1        0        -         -          -     2,140
first synthesis (e80008e)      dma_top        synthesis     +8        0        -         -          -     1,677
first placement (e80008e)      dma_engine     global route  +37.0     0        -         464        -     6,161
first placement (e80008e)      dma_frontend   global route  +43.4     0        -         633        -     2,898
first placement (e80008e)      dma_top        global route  -3,457    -105,974 -         20,051     -     3,419
placement (5c2fbde)            dma_engine     placement     +14.6     0        -6.7      -          -     6,118
placement (5c2fbde)            dma_frontend   placement     +39.9     0        -0.1      -          -     2,998
placement (5c2fbde)            dma_top        placement     +66.1     0        -10.6     -          -     3,649
route (14ec2a9)                dma_engine     GDS, sign-off +3.6      0        +13.5     5          0     6,841
route (14ec2a9, first layout)  dma_frontend   GDS, sign-off +23.2     0        +10.3     2          4     3,432
closure (f61db75)              dma_engine     GDS, sign-off +3.0      0        +14.0     5          0     6,799
closure (f61db75)              dma_frontend   GDS, sign-off +10.3     0        +15.2     3          0     3,379
first routes (e9fbb6b)         dma_top        GDS, sign-off +22.9     0        +15.0     23         0     4,703
closure (71b7c14)              dma_engine     GDS, sign-off +11.2     0        +15.4     1          0     6,817
closure (71b7c14)              dma_frontend   GDS, sign-off +5.9      0        +13.3     7          0     3,372
closure (71b7c14)              dma_top        GDS, sign-off +18.3     0        +12.5     2          0     5,287
B0 respin (e4c42d0)            dma_top_b0     GDS, sign-off -53.7     -259.6   -         0 (ECO)    -     5,287
B0 respin, second (trial)      dma_top_b0     GDS, tool     -154.7    -        -         0 (ECO)    0     5,287
B0 respin, third (4de7306)     dma_top_b0     GDS, --only   +18.2     0        +12.5     0 (ECO)    0     5,287
register block trial           dma_top        global route  -30.0     -38.7    -         281        -     -
spares trial                   dma_engine     GDS, --only   -3.5      -3.5     +16.3     7          0     6,965
spares trial                   dma_frontend   GDS, --only   +1.6      0        +13.6     5          0     3,434
one call (7a2663e)             dma_engine     GDS, sign-off +11.2     0        +15.4     1          0     6,817
one call (7a2663e)             dma_frontend   GDS, sign-off +5.9      0        +13.3     7          0     3,372
one call (7a2663e)             dma_top        GDS, sign-off +18.3     0        +12.5     2          0     5,287
one call (7a2663e)             dma_top_b0     GDS, sign-off +18.2     0        +12.5     0 (ECO)    0     5,287
front-end pins, 1 (trial)      dma_frontend   global route  +9.9      0        -         4          -     -
front-end pins, 2 (trial)      dma_frontend   global route  +0.5      0        -         11         -     -
front-end pins, 3 (trial)      dma_frontend   global route  -13.8     -        -         28         -     -
SRAM mask ties (trial)         dma_engine     global route  +4.7      0        -         4          -     -
top density 0.22 (trial)       dma_top        global route  -15.2     -        -         25         -     -
top strap pitch (trial)        dma_top        global route  -69.6     -        -         146        -     -
spares, most flops (trial)     dma_engine     GDS, --only   +0.5      0        +14.8     1          -     -
spares, most flops (trial)     dma_frontend   GDS, --only   +1.6      0        +13.6     5          -     -
spares, most flops (trial)     dma_top        global route  -43.2     -        -         109        -     -
spares, fewest flops (trial)   dma_engine     GDS, --only   +3.0      0        +18.5     5          -     -
spares, fewest flops (trial)   dma_frontend   GDS, --only   +13.9     0        +16.3     3          -     -
spares, fewest flops (trial)   dma_top        global route  -88.9     -        -         14         -     -
HB cells freed (trial)         dma_engine     GDS, --only   +3.4      0        +16.6     -          -     6,658
HB cells freed (trial)         dma_frontend   GDS, --only   +8.2      0        +13.9     -          -     3,340
one call (dccab64)             dma_engine     GDS, sign-off +2.2      0        +17.9     6          0     6,812
one call (dccab64)             dma_frontend   GDS, sign-off +7.9      0        +17.2     3          0     3,439
one call (dccab64)             dma_top        GDS, sign-off +38.2     0        +17.2     1          0     4,725
one call (dccab64)             dma_top_b0     GDS, flat     -58.1     -252.1   +18.1     0 (ECO)    -     4,725
B0 masks, upstream (trial)     dma_top_b0     GDS, flat     -112.3    -1,034.0 +18.1     0 (ECO)    -     4,725
B0 masks, NOR2 (trial)         dma_top_b0     GDS, flat     -78.1     -483.6   -         0 (ECO)    -     4,725
call of ea83542                dma_engine     GDS, sign-off +2.2      0        +17.9     6          0     6,812
call of ea83542                dma_frontend   GDS, sign-off +7.9      0        +17.2     3          0     3,439
call of ea83542                dma_top        GDS, sign-off +38.2     0        +17.2     1          0     4,725
call of ea83542, slew fail     dma_top_b0     GDS, sign-off +8.9      0        +17.2     0 (ECO)    0     4,725
B0 hint data inverter (dev)    dma_top_b0     GDS, --only   +8.1      0        +17.2     0 (ECO)    -     4,725
release 1.1 (b1fc060)          dma_engine     GDS, sign-off +2.2      0        +17.9     6          0     6,812
release 1.1 (b1fc060)          dma_frontend   GDS, sign-off +7.9      0        +17.2     3          0     3,439
release 1.1 (b1fc060)          dma_top        GDS, sign-off +38.2     0        +17.2     1          0     4,725
release 1.1 (b1fc060)          dma_top_b0     GDS, sign-off +8.1      0        +17.2     0 (ECO)    0     4,725
call of 99a2cbf (repairs)      dma_engine     GDS, sign-off +14.5     0        +7.7      5          0     6,888
call of 99a2cbf (repairs)      dma_frontend   GDS, sign-off +16.3     0        +16.1     15         0     3,425
call of 99a2cbf (repairs)      dma_top        GDS, sign-off +29.5     0        +17.1     3          0     4,642
call of 99a2cbf (repairs)      dma_top_b0     GDS, flat     +10.0     0        +10.1     0 (ECO)    -     4,642
dev build of 6e9dd48           dma_engine     GDS, --only   +5.4      0        +17.6     8          -     -
dev build of 6e9dd48           dma_top        GDS, tool     +10.5     0        +16.2     1          -     -
dev build of 6e9dd48           dma_top_b0     GDS, flat     -89.8     -618.2   +16.2     0 (ECO)    -     -
B0 respin (54947ea, dev)       dma_top_b0     GDS, flat     +3.6      0        +16.2     0 (ECO)    -     -
call of 54947ea                dma_engine     GDS, sign-off +5.4      0        +17.6     8          0     6,959
call of 54947ea                dma_frontend   GDS, sign-off +16.3     0        +16.1     15         0     3,425
call of 54947ea                dma_top        GDS, sign-off +16.0     0        +16.1     1          0     4,615
call of 54947ea, B0 (0caeb6b)  dma_top_b0     GDS, sign-off +13.0     0        +16.1     0 (ECO)    0     4,615
call of 0958b4a                dma_engine     GDS, sign-off +5.4      0        +17.6     8          0     6,959
call of 0958b4a                dma_frontend   GDS, sign-off +16.3     0        +16.1     15         0     3,425
call of 0958b4a                dma_top        GDS, sign-off +16.0     0        +16.1     1          0     4,615
call of 0958b4a                dma_top_b0     GDS, sign-off +13.0     0        +16.1     0 (ECO)    0     4,615
============================== ============== ============= ========= ======== ========= ========== ===== ==========

Area is the standard-cell area without macros. "tool" is the layout tool's timer on extracted
wires, "--only" a sign-off run of the timing and electrical checks alone, "flat" the project's
flat timing of B0 with the partitions' netlists (``make flat-timing-b0``, func SS; hold at FF); the trials were made in
working copies and not kept (``10_release.rst``, ``11_open_items.rst``). Slack at global route is
the layout tool's estimate at SS after that stage's repair. Hold at placement is with ideal clocks
and before hold repair. For the routes, slack is the sign-off command's own at every corner and overflow is
what was left when detailed routing started.

``signoff.csv`` holds the main figures of each level's recorded sign-off run. The sign-off command
writes it (``signoff run signoff/LEVEL.toml --record``), and later runs must stay within 2% of it.

- ``01_first_synthesis.rst``: cell counts against the plan, and the engine's datapath width
- ``02_first_bench.rst``: the testbench's first runs on the integrated RTL and the fixes
- ``03_first_placement.rst``: floorplans, placement and the first global routes
- ``04_mutants.rst``: mutants at every level, the checks added for the survivors, and those left
- ``05_first_route.rst``: clock trees, routing, GDS and the first full sign-off runs of the partitions
- ``06_partition_closure.rst``: the front end's SRAM stacks, the electrical ECO and the hand-off views
- ``07_top_route.rst``: the top's strip and congestion, its four first routes and the RTL changes
  they called for
- ``08_signoff.rst``: full sign-off of every level, flat timing, the scan and four-state runs,
  and RTL freeze with the outlines
- ``09_closure.rst``: the rebuilt layouts, the SRAMs' power, the top's grid by region and its
  timing repair on extracted wires, sign-off of every level, and the B0 respin
- ``10_release.rst``: B0's second and third layouts, two trials on A0 that were not kept, the cause
  of the flat session's slower engine paths, and the release run of ``make signoff``
- ``11_open_items.rst``: the ``make signoff`` call with the top and B0 in turn, the attempts on
  global-route overflow and on the spares after routing, and the cause of the hold differences
  between flat timing and the levels alone
- ``12_release_1_1.rst``: release 1.1: derated SRAM checks, the minimum output load, spares at 2%
  after routing, where the top's area grows, fixed top pins, B0's start and its masks, the call
  and the release runs
- ``13_repairs.rst``: seven RTL repairs and their tests, the restored M7 and crossing checks, the
  top's clock trunks and repeaters, B0's masks on the new A0, the call of ``99a2cbf`` and the
  engine's fixed outline
- ``14_b0_closure.rst``: B0's setup on the fixed-outline A0, the call of ``54947ea`` and its
  stale crossing name
- ``15_signoff_call.rst``: the ``make signoff`` call of ``0958b4a``, which passed at every level
