B0 setup on the fixed-outline A0, and the call of 54947ea
=========================================================

On the A0 whose engine outline is fixed (``3f7b403``; top DEF ``a86d0e288c7f``, as
``eco/a0_top.sha256`` holds), B0's respin of ``b1e6c7d`` missed setup in flat timing at SS by
89.8 ps (run record Repairs and a new layout, section After the call). ``54947ea`` closes it. Its
``make signoff`` call passed the engine, the front end, the top and every one of the project's own
checks, but B0's run in it failed on a stale name (section The call), so that call did not sign
off the repaired design. Figures named "dev
build" come from a working build of ``b1e6c7d`` in a clone on a new machine, with the layout steps
on four threads; its A0 top DEF hashes as ``eco/a0_top.sha256`` holds, and its A0 flat timing gave
+10.9 ps at SS and +16.2 ps of hold at FF, as before.

B0's setup
----------

Each row is one respin on the dev build's A0, judged by ``make flat-timing-b0`` (func mode at SS;
hold at FF was +16.2 ps in every row). Each row keeps the changes of the rows above it unless it
says otherwise, and names the worst path that it left.

.. list-table::
   :header-rows: 1
   :widths: 52 10 38

   * - Respin
     - Setup (ps)
     - Worst path
   * - ``b1e6c7d``: thirteen masks, ``record_forced`` from a NAND2 and one x1 inverter driving four
       XOR2x2 buffers
     - -89.8
     - ``record_pending_count[2]`` through that inverter (108 ps, 236 ps of slew) to engine 0's mask
   * - the pointer's load enable made by one AOI22 in place of three masks on its OA33; an
       inverter for each buffer
     - -69.9
     - engine 0's ``wr_valid`` through its mask at ``_22216_/A3``: the mask's inverter stood 20 um
       off on the long wire from the engine (50 ps of wire, 66 ps)
   * - inputs ranked by the top's own timing on extracted wires; ``record_forced`` from
       NOR2(~count, grant) beside the registers, with a spare inverter of the grant's QN
     - -100.6
     - engine 0's ``wr_last`` through a mask at ``_22217_/B1``, where the top's timing read 162 ps
       and flat timing has 16 ps; on the path to the pointer the AOI22 and the inverter after it
       took 79 ps, where A0's OR2 takes 28 ps
   * - the pointer masked at the second OR group of its OA33 again, but for engine 3's request,
       which its own masks cover; a net that an inverter drives masked from the inverter's input;
       masks one gate up below 250 ps of the top's own slack
     - -56.0
     - ``record_grant`` through the one spare inverter driving five NOR2s, a NOR2 driving the wire
       to its buffer (77 ps) and a buffer with three masks (89 ps and 28 ps of wire)
   * - each NOR2 beside its buffer, masks in pairs, two inverters of the grant
     - -52.3
     - the buffer of engine 3's pair taken 25 um west of the registers, for masks 75 um east of
       them (51 ps of wire)
   * - buffers matched to the pairs in their order along the strip, an inverter of the grant for
       each two NOR2s
     - -1.7
     - engine 0's mask at ``_22216_/A1``, which the top's timing had ranked above ``A3`` (flat
       timing: 51.3 against 65.7 ps)
   * - inputs ranked by flat timing of A0 at SS (the table ``flat.pin_slacks.tsv``), masks one gate
       up below 150 ps
     - -5.2
     - the hint bit to its register stage: the chain's first 52 um hop hung on the read-back's wire
       (163 ps)
   * - the chain's first inverter beside the read-back's inverter (``54947ea``)
     - +3.6
     - the same chain; the worst record path is +4.3 ps (``record_grant`` to ``mesh_rdcpl_ready``)

With masks on the pointer path at inputs of the gates, each mask's data side costs a spare inverter
and a NOR2 with their wires (50 to 60 ps), so the respin needs inputs with that much slack, and
only flat timing of A0 reads the engines' paths truly. ``record_forced`` reaches its masks from
the registers in three x1 gates and a buffer, 160 to 200 ps at SS; an x1 gate that drove more
than two inputs over 20 um took 55 to 80 ps of that again.

The call
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of ``54947ea`` beside the
project, with ``build`` a link to an empty folder and ``HOME`` an empty folder, from 16:55 UTC. Its
build took 15 min 17 s, and its routed DEFs hash as the dev build's: A0 top ``a86d0e288c7f`` (the
value in ``eco/a0_top.sha256``), engine ``8d528db14a82``, front end ``ff50f5b88daf``, B0
``06d9bd91e9dc``. Every one of the project's own checks passed::

    flat:  func   slow  routed             10.9          0.0        0       35.5          0.0        0  PASS
    flat:  func   fast  routed            215.2          0.0        0       16.2          0.0        0  PASS
    flat:  func   slow  routed              3.6          0.0        0       35.6          0.0        0  PASS   (B0)
    flat:  func   fast  routed            215.2          0.0        0       16.2          0.0        0  PASS   (B0)
    gds_xor: PASS, XOR empty on all 18 layers (68.2 s, 15.1 s of it reading)
    ok   pins: all 1936 signal pins of build/route/dma_top_b0/dma_top.def have the layer and shape of flow/dma_top/pin_places.tsv

with scan shift and four-state of A0 and B0, and the spares after routing at 2.10% in the engine,
2.12% in the front end and 2.30% at the top and in B0, every flop within 16.8 um of a cluster.

The sign-off runs, setup and hold in ps from each run's ``report.json``::

    level         func SS       func TT       func FF       shift SS        shift TT        shift FF        IR (VDD/VSS)
    dma_engine    +5.4/+42.5    +77.5/+28.8   +114.8/+17.6  +2755.5/+42.5   +2827.6/+28.8   +2864.9/+17.6   0.64/0.85 %
    dma_frontend  +16.3/+32.4   +74.3/+23.6   +92.7/+16.1   +2766.4/+32.4   +2824.4/+23.6   +2842.8/+16.1   0.51/0.54 %
    dma_top       +16.0/+33.4   +165.4/+23.5  +222.0/+16.1  +169.7/+33.4    +397.3/+23.5    +498.2/+16.1    0.92/0.90 %
    dma_top_b0    +13.0/+33.4   +165.5/+23.6  +222.0/+16.1  +170.1/+33.4    +397.6/+23.6    +498.2/+16.1    0.92/0.90 %

(B0's from its run at ``0caeb6b`` below.)

The engine (``SIGNOFF PASS dma_engine: 28 passed``), the front end (28 passed) and the top
(``SIGNOFF PASS dma_top: 29 passed``, die 173,759 um2 against its goal of 174,000, 202.2 mW at TT
on the workload) passed. B0's run failed its crossings check::

    FAIL  crossings    6 of 8 items passed, 348 s
            fail unlisted/func: 18 crossings with no [[crossing]] entry: u_register_bridge.request_address[9] (regclk) to spare_51_sdfhx1_0 (clk), ...
            fail qualified/u_register_bridge.request_address: spare_38_sdfhx1_0: matches no crossing that an earlier entry has not taken

The crossing from the register bridge into B0's ``CONTROL`` bit named ``spare_38_sdfhx1_0``, the
spare flop that the respin took on release 1.1's layout; on the A0 of ``6e9dd48``, which this
call rebuilt, the flop nearest the register block's enable register is ``spare_51_sdfhx1_0``. No sign-off run of B0
had been made on that A0 (the call of ``99a2cbf`` stopped before it, and the dev build's run of
``54947ea`` left the crossings check out). The run was stopped during its layout checks, and the
call ended at 18:38 UTC with every other step passed. ``0caeb6b`` names the flop anew (``signoff
run --only crossings`` on the dev build: 8 of 8 items); it changes ``signoff/dma_top_b0.toml``
alone, which no layout step reads, so B0's run was made again with ``--record`` at ``0caeb6b`` in
the call's clone, on the call's build, from 18:46 UTC:

::

    PASS  crossings    8 of 8 items passed, 104 s
    PASS  frozen       7 of 7 items passed, 191 s
    PASS  drc          3 of 3 items passed, 2757 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dma_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 46 min 7 s and wrote B0's figures to ``runs/signoff.csv``, with the call's figures of the
other three levels. The reports of ``runs/reports`` (``make reports report-excerpts``) and the
picture come from this build; B0 uses 59 spares, 57 gates and the two flops.
On the same build ``make handoff-top`` wrote the hand-off views of A0 and B0 and passed every one
of its checks on both (58 free M7 stripes, 33.8% of the area, with no M7 shape of the layout).

CI (``.ci/run``, empty ``HOME``) passed on a clean clone of ``54947ea`` in 17 min 3 s, beside the
call's build.

After the call, an unused procedure (``inverted_net``) was taken out of ``flow/b0_respin.tcl``;
the respin run again with it removed, on the dev build, gives B0's DEF byte for byte as the call's
(``06d9bd91e9dc``).
