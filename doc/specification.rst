============================
Deniliquin DMA specification
============================

Deniliquin DMA is a memory-operation offload engine for a server uncore, built in ASAP7 for a
1.2 GHz clock. Software posts 64-byte descriptors to a front end, which holds them in eight work
queues and hands decoded work to four identical engines. An engine reads its source lines over
the mesh with tags, puts the out-of-order returns back in order in a 256-line reorder buffer, and
retires one line per cycle through a byte rotator, a CRC32C fold and a compare unit into
byte-enabled writes. The top routes read returns to the engines, arbitrates the engines' writes
and the completion records onto one write port, and holds the register port.

The block supports no-op, batch, memory move, fill, compare, compare pattern, CRC generation and
copy with CRC generation, with the descriptor and completion record of the Intel Data Streaming
Accelerator Architecture Specification. Everything seen at the pins, including the register map,
is specified in the interface description (the interface description). This document covers how the
block is built and how it is laid out.

Figures that rest on the typical-only SRAM model (the SRAM timing, the hold buffers that follow
from it, and the outlines that count those buffers) are estimates, and are marked so where they
appear.


Levels and instances
====================

We harden the design in three levels. The engine and the front end run through the whole flow on
their own and are placed in the top as macros. The engine is hardened once and placed four times,
so its port list has no parameters and it learns its index from a 2-bit ``engine_id`` input tied
in the top.

.. list-table::
   :header-rows: 1

   * - Level (module)
     - Instances
     - First estimate
     - Synthesized cells
     - SRAMs
     - Utilization
   * - ``dma_engine``
     - ``u_engine0`` to ``u_engine3``
     - 22,000 each
     - 35,147 each
     - 16 ``fakeregfile_128x64`` (1R1W)
     - 47%
   * - ``dma_frontend``
     - ``u_frontend``
     - 19,000
     - 17,063
     - 6 ``fakeram7_64x256`` (1RW)
     - 52%
   * - ``dma_top``
     - top
     - 10,000 of its own
     - 15,318 of its own
     - none
     - set by the floorplan

The first estimate was about 117,000 cells and 70 SRAMs. Synthesis of the RTL gives about 173,000
cells (172,969: four engines of 35,147, the front end's 17,063 and the top's 15,318), with the same
70 SRAMs. Synthesis reads each level's func constraints, which derate the SRAMs' checks and give
the partitions' outputs a minimum load. Most of the difference is in the engines. Their datapath width
``DATAPATH_BYTES`` lives in ``dma_pkg`` and stays at 64, although 32 would roughly halve the
rotator and the CRC fold, because the function asks for a CRC32C folded at 64 bytes per cycle and
a rotator across the whole 64-byte line, so that each engine copies one line per cycle (76.8 GB/s
at 1.2 GHz). Utilization is standard-cell area
(logic, clock tree, buffers, taps and spares, without fill and decap) over the core area less the
macro footprints.

SRAMs, clock gates and synchronizers are used only through the wrappers in ``rtl/common``
(``dma_regfile_128x64``, ``dma_ram_64x256``, ``dma_clock_gate`` and ``dma_sync2``). The
registers of the ``clk`` domain use a synchronous active-low reset, because ASAP7 has no scan flop
with an asynchronous reset. Wide datapath registers carry no reset.

The partitions meet the top through these groups of signals. A ``ready``, ``grant``, ``ack``
or response that leaves a partition always comes from a flop.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Signals
   * - front end to engines
     - one 256-bit dispatch bus to all four engines (``disp_valid[3:0]``, ``disp_beat``,
       ``disp_data``), two beats per work item, and ``slot_free`` back from each engine (two slots
       per engine)
   * - engine to top, reads
     - ``rdreq_*`` requests with ``rdreq_grant`` and the look-ahead ``rdreq_next_valid``, and the
       broadcast ``rdcpl_*`` completions
   * - engine to top, writes
     - ``wr_*`` beats with ``wr_grant`` and the look-ahead ``wr_next_valid``, each item ending in
       one marked beat (``wr_last``)
   * - engine to top, completions
     - one ``evt_*`` event per item, in item order, taken with ``evt_take``
   * - front end and top
     - staging beats (``stage_*`` on the broadcast ``rdcpl_data``), front-end events ``fe_evt_*``,
       ``cpl_done_*``, configuration, status and ``ports_open``


Clocks, modes and resets
========================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode ``func``
     - Shift mode ``shift``
   * - main
     - ``clk``
     - 0.833 ns (1.2 GHz)
     - 10 ns
   * - register
     - ``regclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, asynchronous

The partitions see only ``clk``. Setup uncertainty is 25 ps and hold uncertainty 8 ps on both
clocks. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets
and 10% on the SRAMs, which have only a typical view. ``scan_en`` is held at 0 in ``func`` and at
1 in ``shift`` by case analysis.

The register file sits in the ``clk`` domain. The register port's request and acknowledge cross
through ``dma_sync2`` in each direction, and the address, write data and read data are held
stable while the handshake is open, so they cross as qualified data.

Reset stages
------------

``rst_n`` and ``regrst_n`` are asynchronous at the pins and active low. Each passes through a
``dma_sync2`` in its own domain and then through stage flops. Both clocks must keep running while
their reset is low, because the block's resets are all synchronous, and a reset pin must stay low
across at least two rising edges of its clock.

In the ``clk`` domain a first stage, five middle stages and a last stage follow the synchronizer,
and the last stage drives ``rst_n`` of the partitions and of the top's logic. ``ports_open`` is a
flop loaded with the AND of every stage's released state. The ready-type outputs of the block
(``sub_ready`` and ``mesh_rdcpl_ready``) are ANDed with ``ports_open`` ahead of their output flops.
So the ports close two edges after the first stage asserts, and open one edge after every stage has
released and ``ports_open`` has followed it. A short pulse leaves the first stage before it reaches
the last, and taking every stage keeps the ports closed from E5 to R11 for every legal pulse width.
We put the last stage six flops behind the first so that the logic runs on until the last
descriptor accepted before the ports closed has had its response.

Edges are counted from E1, the first rising edge of ``clk`` at which the synchronizer samples
``rst_n`` low, and from R1, the first edge at which it samples ``rst_n`` high again.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``clk`` domain
   * - E3
     - first stage asserted
   * - E4
     - ``ports_open`` low
   * - E5
     - ``sub_ready`` and ``mesh_rdcpl_ready`` low. This is the last edge at which a descriptor or
       a read completion can move.
   * - E9
     - last stage asserted
   * - E10
     - the ``clk`` registers take their reset values. The domain is in reset from here, and
       ``mesh_rdreq_valid``, ``mesh_wrreq_valid`` and ``sub_rsp_valid`` are low.
   * - R3
     - first stage released
   * - R9
     - last stage released
   * - R10
     - the ``clk`` logic leaves reset, ``ports_open`` rises and the mesh drain starts
   * - R11
     - ``sub_ready`` and ``mesh_rdcpl_ready`` may rise
   * - R12
     - first edge at which a descriptor or a read completion can move
   * - R10 + 1024
     - end of the drain, after which the engines may send reads

A descriptor that moves at E5 or earlier gets its response within four cycles, so by E9, before
the front end enters reset.

The ``regclk`` domain has no stage after its synchronizer, whose output is the domain's reset.
Counting from F1, the first rising edge of ``regclk`` at which its synchronizer samples
``regrst_n`` low, the ``regclk`` logic takes its reset values at F3, and ``reg_ack`` and
``reg_rdata`` are low from then on. Counting from G1 on release, the logic leaves reset at G3.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1

   * -
     - ``rst_n`` alone
     - ``regrst_n`` alone
   * - Logic reset
     - front end, engines, top logic, register file, ``clk`` side of the register bridge
     - ``regclk`` side of the register bridge
   * - Work in progress
     - lost. Queued and running descriptors get no completion record, and a running descriptor
       may leave part of its destination written.
     - not affected
   * - Registers
     - back to their reset values, so the device is disabled until software sets
       ``CONTROL.enable`` and ``WQ_ENABLE`` again
     - keep their values
   * - Ports
     - closed from E5 to R11. Pending mesh requests are withdrawn at E10.
     - ``reg_ack`` low from F3
   * - Other domain
     - keeps running. A register access in flight is covered in the interface description.
     - keeps running, and descriptors and mesh traffic are not disturbed

The mesh drain
--------------

A ``clk``-domain reset forgets which tags were outstanding, while their completions can still
arrive. If an engine reused a tag too soon, a stale completion would be written into the reorder
line as new data. After the reset the top therefore keeps ``mesh_rdcpl_ready`` high and discards
all completions for ``MESH_DRAIN_CYCLES`` = 1024 cycles counted from R10, and it holds the engines'
``issue_enable`` low for that time, so no read request leaves. The mesh offers each completion
within 1000 cycles of its request, counting only cycles in which ``mesh_rdcpl_ready`` is high, and
ready is high from R11. All stale completions have therefore arrived by R11 + 1000, which leaves 23
cycles to spare. ``STATUS`` bit 1 is set during the drain. Descriptors are accepted and queued in
that time, and work that reads waits for the drain to end.


Data flow and pipeline
======================

Front end
---------

The front end takes a descriptor from the submission port and writes it into its queue SRAMs.
Four ``fakeram7_64x256`` hold the eight queues of 16 descriptors as two banks (queues 0 to 3 and 4
to 7), 512 bits wide, and the other two hold 64 batch staging entries. A full or disabled queue
answers with a retry. An arbiter picks round robin among enabled non-empty queues, the decoder
checks the descriptor, and the dispatcher sends the work item to an engine with a free slot. A
queue pick that waits in the pick register while the pipeline stalls is checked against both
enables again before its descriptor is read, and it is dropped, leaving the descriptor queued, if
either has been cleared. Batch children and list fetches are picked whatever the enables. Each
engine has two slots, and the front end keeps one credit per slot. A descriptor that fails a check
never reaches an engine. The front end raises a completion event for it, and the top's
completion writer writes the record.

Engine
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Operation
   * - read generator
     - Walks the source in 64-byte lines and uses the reorder line as the tag. For two-buffer
       compare it reads lines of both sources in the order that the interface description gives,
       so compare runs at half rate. An engine sends a read only when it holds a free reorder
       line, so each completion has a home.
   * - reorder buffer
     - 256 lines in 16 ``fakeregfile_128x64``, two banks of eight selected by line bit 0, each bank
       512 bits wide. One line is written and one read each cycle. Writes are always whole lines,
       so the write masks are tied high. Valid and fault bits are flops.
   * - retire loop
     - Reads the head line when its valid bit is set. The lookup, the fault check and the pointer
       increment that feeds the next read address take one cycle. The valid bits of the next two
       lines are kept in look-ahead registers, and a completion written at the same edge as a head
       move sets its look-ahead bit directly.
   * - rotator
     - Funnels the previous and the current source line (128 bytes) into one destination line by
       the source-to-destination offset, in two stages of three byte-shift levels. For two-buffer
       compare it keeps a previous-line register per source, rotates source 2 alone to the
       alignment of source 1, and delays source 1 to meet it.
   * - write generator
     - Counts destination lines, not source lines, so it suppresses the first write or adds a
       flush write where a misaligned transfer needs one line fewer or more. It forms the
       addresses, the byte enables of partial lines and the fill data, and counts completed bytes.
   * - CRC32C fold
     - Folds 64 bytes a cycle in a pipelined XOR tree with a one-cycle loop on the 32-bit state.
       The masked bytes of a first or last partial line are zeros, which would still advance the
       CRC, so the start state and the final state are corrected once per descriptor from constant
       tables, outside the loop. Only the item's completion event waits for the corrected result,
       and the last data beat of a copy with CRC does not.
   * - compare unit
     - Covers pattern compare and two-buffer compare and keeps the offset of the first
       differing byte.

A page fault in a read completion ends the descriptor when the faulting line reaches the head.
The rotator is flushed like a last line, with the byte enables cut at the faulting source line, so
all destination bytes whose source lies before that line are written. The engine then stops
sending reads and discards the item's outstanding lines as they return. It raises the item's
completion event, with the bytes completed, only once every read of the item has moved and its
completion has returned. A compare that ends at a fault after a difference waits in the same way.

Each item ends with one marked write beat (``wr_last``). An item that writes nothing
(no-op, compare, compare pattern, CRC generation, or a fault with nothing left to write) ends with
a marked beat that carries no data (``wr_nodata``). It passes the write arbiter in order with the
data beats and is never sent to the mesh. The engine stalls its retire pipeline with one global
enable, ``advance = (~wr_valid | wr_grant) & ~held``, where ``held`` keeps the marked beat of a
faulted item at the write register until the item's outstanding lines have drained. The SRAM read
data holds while no read is started, so the SRAM output acts as a stage that holds.

Top
---

The top holds the read-completion input register and the broadcast of its 512-bit data to the
four engines and the front end, with a valid per destination decoded from the tag. It also holds
the read-request arbiter and the write arbiter (both round robin), the completion-record writer,
the register block with its clock-crossing bridge, the reset synchronizers and stages, and spare
cells. The completion writer takes an engine's event only after that engine's marked beat for the
item has been granted, so a record never overtakes its data and back-to-back descriptors do not
wait for each other. For a batch child it reports the completion to the front end (``cpl_done``)
only once every write beat that the write port's output buffer (the port register and its skid
entry) held when it took the event has been accepted at the port. It holds up to four such reports
in order, and while four wait it takes no event of a batch child.

The top decides each grant one cycle ahead from the registered valids. Because the engine's next
beat is not yet visible there, each engine gives two look-ahead outputs for the cycle after a
grant.

.. list-table::
   :header-rows: 1

   * - Output
     - High in a cycle in which the engine is granted
   * - ``rdreq_next_valid``
     - a read request will be valid in the next cycle
   * - ``wr_next_valid``
     - the next cycle's write beat will be valid and a plain port write, not the item's marked
       beat, a no-data beat or an internal beat

The arbiters may grant an engine again in the cycle after its grant only when the matching
look-ahead output is high. One engine alone therefore moves a line a cycle (64 bytes) on reads and
on writes, and a marked, no-data or internal beat waits a cycle after the engine's previous grant.

Latency
-------

The latency from a read completion at the pins to its write request at the pins, with the head
line present and the write port ready, is 11 cycles of pipeline for every line, the last line of
a copy with CRC included.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - top input register
     - 1
   * - engine input register, driven straight from the top input register
     - 1
   * - reorder write, with the valid bit set at the same edge
     - 1
   * - head lookup and SRAM read into the read register
     - 2
   * - rotator
     - 2
   * - write data register and engine output register
     - 2
   * - registered grant
     - 1
   * - top output register
     - 1
   * - total
     - 11

Round robin adds up to four cycles when all four other writers have a beat waiting, which gives 15
cycles against the limit of 16.


Operations
==========

Descriptors, completion records and the cache hint follow the Intel Data Streaming Accelerator
Architecture Specification, revision 3.0 (chapter Descriptor Formats, sections Common Descriptor
Fields, Flags, Completion Record and Descriptor Types, and sections Descriptor Completion, Batch
Descriptor Processing, Ordering and Fencing and Cache Control). Only the fields and codes that this
block uses are repeated here, and the differences are listed at the end of this section.

Descriptor
----------

``sub_desc[8*k +: 8]`` is byte k of the descriptor, little-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - PASID in bits 19:0. Bits 30:20 are reserved and bit 31 (privilege) is ignored.
   * - 4 to 6
     - flags
   * - 7
     - opcode
   * - 8 to 15
     - completion record address
   * - 16 to 23
     - source address, source 1, fill pattern (low 8 bytes) or descriptor list address
   * - 24 to 31
     - destination address, source 2, or the compare pattern
   * - 32 to 35
     - transfer size in bytes, or the descriptor count of a batch
   * - 40 to 43
     - CRC seed (CRC generation and copy with CRC)
   * - 40 to 47
     - fill pattern, upper 8 bytes (16-byte fill)

.. list-table::
   :header-rows: 1

   * - Flag
     - Bit
     - Use here
   * - Fence
     - 0
     - orders a child after the earlier children of its batch
   * - Block on Fault
     - 1
     - ignored, a fault always ends the descriptor
   * - Completion Record Address Valid (CRAV)
     - 2
     - a record may be written
   * - Request Completion Record (RCR)
     - 3
     - a record is written on success too
   * - Request Completion Interrupt
     - 4
     - ignored, the block has no interrupts
   * - Cache Control
     - 8
     - drives ``mesh_wrreq_hint`` on the descriptor's data writes
   * - 16-byte fill
     - 16
     - fill uses the 16-byte pattern

Other flags are ignored. The supported opcodes are 0x00 no-op, 0x01 batch, 0x03 memory move,
0x04 fill, 0x05 compare, 0x06 compare pattern, 0x10 CRC generation and 0x11 copy with CRC
generation.

Checks
------

The decoder makes these checks in this order, and the first that fails gives the status.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
   * - opcode not supported
     - 0x10
   * - batch inside a batch
     - 0x10
   * - RCR set while CRAV is clear
     - 0x11
   * - transfer size 0 or above ``MAX_TRANSFER_BYTES`` (1 MiB) for move, fill, compare, compare
       pattern, CRC generation or copy with CRC
     - 0x13
   * - batch count below 2 or above ``MAX_BATCH_COUNT`` (256)
     - 0x14
   * - descriptor list address not 64-byte aligned
     - 0x18
   * - completion record address not 32-byte aligned, checked when CRAV is set
     - 0x1B

Completion record
-----------------

A record is written when RCR is set, or when CRAV is set and the status is not success. Without
CRAV nothing is written. The record is 32 bytes at the completion record address.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - status
   * - 1
     - result
   * - 2 and 3
     - 0
   * - 4 to 7
     - bytes completed, or descriptors completed for a batch
   * - 8 to 15
     - fault address, the 64-byte line that faulted (else 0)
   * - 16 to 19
     - CRC value (else 0)
   * - 20 to 31
     - 0

The status codes are 0x01 success, 0x03 page fault, 0x05 batch with a failed child, 0x06 fault on
the descriptor list, and the check codes above. The record leaves the write port as one beat with
``addr`` the record address with bits 5:0 cleared, the 32 byte enables of the record's half of the
line set, the record in that half of ``data`` and zeros in the other half, the descriptor's PASID,
and ``hint`` set to 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Operation
     - On success
     - On a page fault (status 0x03)
   * - no-op
     - bytes completed 0
     - cannot fault
   * - memory move
     - bytes completed = transfer size
     - bytes completed = destination bytes written. Result is 1 if the copy ran in descending
       order, else 0.
   * - fill
     - bytes completed = transfer size
     - cannot fault, since fill reads nothing
   * - compare
     - result 0 and bytes completed = transfer size when equal, result 1 and bytes completed =
       offset of the first differing byte when not
     - result 0, bytes completed = bytes checked before the faulting line. A difference in an
       earlier line is reported as a difference instead.
   * - compare pattern
     - as compare
     - as compare
   * - CRC generation
     - bytes completed = transfer size, CRC value of the buffer
     - bytes completed = bytes folded before the faulting line, CRC value of exactly those bytes
   * - copy with CRC
     - as CRC generation, and the copy
     - bytes completed = destination bytes written, CRC value of exactly those bytes

Fields that these tables do not give are 0.

The CRC is CRC32C with the reflected polynomial 0x82F63B78. The state starts at the inverted seed
and the result is the inverted state, so seed 0 gives the standard CRC32C ("123456789" gives
0xE3069283), and a partial CRC can seed the continuation. Fill writes destination byte i (counted
from the destination address) with pattern byte i mod 8, or i mod 16 with the 16-byte flag, the
pattern bytes coming from descriptor bytes 16 to 23 and then 40 to 47. Compare pattern checks
source byte i against byte i mod 8 of descriptor bytes 24 to 31. A memory move whose destination
starts inside the source (destination above the source and below the source end) is copied in
descending line order, so the result is that of ``memmove``. With a fault in that case the written
bytes are the top of the buffer, and the continuation keeps both addresses and shortens the size.

Faults are seen only on reads, through the completion status. The mesh has no write response, so
a write to an address that fails translation, including a completion record, is not reported.

Cache hint
----------

``mesh_wrreq_hint`` carries the Cache Control flag on a descriptor's data writes (1 asks for the
data to be written to cache, 0 to memory). Completion records always go out with the hint set,
because records are always directed to the cache hierarchy.

Differences from the reference
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Reference
     - This block
   * - bytes completed after full success
     - 0
     - the transfer size
   * - 16-byte fill pattern
     - Pattern Size flag, bit 18
     - flag bit 16
   * - compare, compare pattern and CRC without CRAV and RCR
     - invalid flags (0x11)
     - run, and without RCR the result is not reported
   * - Check Result flag
     - status follows the result
     - ignored, status 0x01
   * - reserved fields, reserved flags, Fence outside a batch
     - 0x11 or 0x12
     - not checked
   * - Block on Fault set
     - waits for the fault to be resolved
     - ends with 0x03 like any fault
   * - misaligned completion record address
     - no record, error logged
     - record with status 0x1B, or an earlier check's status, at the address with bits 4:0
       cleared
   * - batch status 0x05 with RCR clear and CRAV set
     - no record
     - record written
   * - overlapping buffers in copy with CRC
     - error 0x16
     - not checked, the written data is not specified
   * - single-entry batch
     - optional capability
     - status 0x14


Batches
=======

A batch descriptor's list (count entries of 64 bytes at the list address) is fetched through an
engine in chunks. The front end reserves staging entries for a whole chunk, at most 16 and at most
the free entries, before it dispatches the chunk's fetch, so a fetched descriptor always has a
place and no engine waits on staging. Staging is kept as four slots of 16 entries, a chunk takes a
whole slot, and a slot is freed once its last child has been read out. Only one chunk fetch is in
flight at a time, because the staging beats carry no tag that names their batch. The fetch is a work item (``BATCH_FETCH``) that the engine
reads like any source through its reorder buffer. It retires one internal write beat per
descriptor (``wr_internal``), the last one marked. The top never sends internal beats to the mesh.
It lends them a cycle of the read-completion register, holding ``mesh_rdcpl_ready`` low for that
cycle, and the front end takes the descriptor from the broadcast into staging. A batch of 40, for
example, is fetched as chunks of 16, 16 and 8 when staging is free.

The children are dispatched in list order and may run on different engines at once. They use the
batch's PASID. A child with Fence waits until all earlier children of the same batch have
completed and their data beats have been accepted at the write port.
If any earlier child completed with a status other than success, the fenced child and all later
children are abandoned, without dispatch or record. A child that is itself a batch completes with
0x10 and counts as failed. A fault on the list ends the fetch at the faulting line, and the
children fetched before it are still dispatched.

The batch's record is written after the records of all children that were dispatched, with
status 0x01 when all children succeeded, 0x05 when one did not or children were abandoned, and 0x06
when the list fetch faulted, whatever the children's status. Its descriptors-completed field counts
the children that completed. The batch's end waits, like a fenced child, for its children's data
beats to be accepted at the write port. One batch per work queue can be in progress, and the
queue's next descriptor is not dispatched until the batch has completed.


Registers
=========

The register file is in the ``clk`` domain and is reached through the register port. The map,
with access types and reset values, is in the interface description.


Floorplan
=========

The mesh ports fix the top's shape. Four 512-bit write buses and one 512-bit read bus meet the
south edge, and the channels between partitions are 12 um at most, so no bus can run between two
partitions to one behind them. The five partitions therefore stand in one row along a strip of
top logic on the south edge, west to east ``u_frontend`` and ``u_engine0`` to ``u_engine3``, and
each partition has its bus pins on its south edge, facing the strip. The front end stands against
the west edge, so the submission pins reach its west-edge pins with a short top wire.

::

    +---------+  +---------+  +---------+  +---------+  +---------+
    |frontend |  | engine0 |  | engine1 |  | engine2 |  | engine3 |
    |         |  |         |  |         |  |         |  |         |
    |         |  +---------+  +---------+  +---------+  +---------+
    +---------+
    | strip: registers | dispatch | rd broadcast, wr merge, cpl writer          |
    +---------------------------------------------------------------------------+
      west: submission, register, clocks      south: mesh pins under engine1 and engine2

The mesh pins sit under ``u_engine1`` and ``u_engine2``, and the completion writer and the final
write merge sit between them in the strip. The register block stands at the west end of the strip
(44 of its 52 registers lie west of x = 65 um), beside the register port's pins and the front end,
which gives most of its status inputs and takes its configuration outputs. There the register
port's wires and output buffers stay short. We tried holding its registers in a region between
``u_engine1`` and ``u_engine2``. The port buffers followed them east, the north half of the strip
crowded (134 to 556 gcell edges over capacity at global route, against 2), and repair left two
broadcast nets over the slew limit (run record B0 closure, two layout trials and the release run,
section A0 trial: the register block between u_engine1 and u_engine2). B0 carries its new register
bit east to the write port through a register stage (section Metal-only respin B0).

We merge the buses on their way to the middle of the strip. Each engine's write beat, read request
and completion event is gated by its registered grant or select next to its pins and ORed into one
passing bus of each kind, so only one bus of each kind crosses any cut of the strip. Without that
merge the cut just west of the final merge would carry about 3,200 signals. The write beats merge
in two chains, engines 0 and 1 from the west and engines 3 and 2 from the east, which meet at the
final merge.

Two buses run the length of the strip and are registered once on the way. The dispatch bus passes
a register amid the engines, so a beat reaches its engine one cycle after the front end sends it,
in the same order. The front end's copy of the read-completion register, which carries the
internal beats into staging, passes a register halfway to the west edge, one cycle behind the
engines' copy. Neither changes the order of anything that the front end sees, and the front end's
slot credits count the dispatch as before. In the first routed top these paths missed 833 ps by up
to 220 ps (about 500 um from the front end to ``u_engine3``) and 284 ps (about 300 um from the
read-completion register to the front end), as ``runs/07_top_route.rst`` records.

Sizes
-----

The outlines below are first estimates. They are fixed at RTL freeze from the measured cell area
at these utilizations, with the SRAM hold buffers counted in.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - engine core
     - 16 SRAMs of 8.36 x 33.6 um (4,494 um²), about 3,700 um² of cells and 100 um² of hold
       buffers at 47% (8,085 um²). Width from eight SRAM columns of 13.4 um.
     - 108 x 117 um (estimate)
   * - front-end core
     - 6 SRAMs of 33.25 x 46.8 um (9,337 um²), about 2,900 um² of cells and 120 um² of hold
       buffers at 52% (5,808 um²). Height from three SRAMs stacked with 1.08 um between them.
     - 106 x 143 um (estimate)
   * - partition outline
     - core plus 1 um on each side
     - engine 110 x 119 um, front end 108 x 145 um
   * - channels
     - between partitions, under the 12 um limit
     - 10 um
   * - strip height
     - from the signal count at the busiest cut (below)
     - 65 um
   * - top die
     - 5 um west and east margins, 2 um north margin
     - about 600 x 212 um

The first placements and global routes (the runs record of the first placement, commit
``5c2fbde``) moved these figures. The engine's SRAM channels went from 5 to 6 um and its cell area
came out 65% above the estimate, the strip from 65 to 105 um, and the channels between partitions
to 8 um. Until the outlines are frozen, the placed figures are these.

.. list-table::
   :header-rows: 1

   * - Item
     - As placed
   * - engine core
     - 114.9 x 166.1 um
   * - front-end core
     - 111.7 x 140.7 um
   * - channels
     - 8 um
   * - strip height
     - 105 um
   * - top core
     - 622.5 x 275.4 um

A hold buffer (``HB2xp67``, 0.073 um²) is counted on each SRAM data, address and enable input.
That is 80 inputs per engine SRAM with the write masks tied high and 264 per front-end SRAM. The
need for them comes from the SRAM model (below), so these areas are estimates.

Strip height
------------

The strip is sized by its wires, not by its cells. The busiest cuts are the one between
``u_engine0`` and ``u_engine1`` and the one just west of the final merge, and both carry about
1,960 signals. We count the first one here.

.. list-table::
   :header-rows: 1

   * - Signals crossing between engine 0 and engine 1
     - Count
   * - read-completion broadcast westward (data, line, status, engine 0 valid, staging flags)
     - 526
   * - engine 0 write beat and its grant
     - 661
   * - engine 0 read request and its grant
     - 88
   * - completion events of the front end and engine 0, merged, and their takes
     - 236
   * - dispatch to engines 1 to 3, and their ``slot_free``
     - 263
   * - record done, configuration and status of the front end
     - 71
   * - register port wires (``regclk``)
     - 83
   * - resets, ``issue_enable`` and scan for engines 1 to 3 and the top chains
     - 35
   * - total
     - 1,963

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Raw tracks per um
     - Share for signals
     - Usable per um
   * - M2
     - 36 nm, 7 tracks per 0.27 um row
     - 25.9
     - 30%, the rest goes to cell pins
     - 7.8
   * - M4
     - 48 nm
     - 20.8
     - 70%
     - 14.6
   * - M6
     - 64 nm
     - 15.6
     - 70%
     - 10.9
   * - total
     -
     -
     -
     - 33.3

M7 runs north and south and M8 and M9 carry power, so the strip's horizontal wires use M2, M4 and
M6 only. 1,963 signals over 33.3 tracks per um need 59 um, and 10% more for the clock spine,
repeater detours and the strip's local nets gives 65 um. The first global route of the top
overflowed by 208,248 tracks at 65 um and by 20,051 at 105 um, and 125 um gained little more, so
the strip is 105 um and the rest of the overflow, at the seam of ``u_engine1`` and ``u_engine2``, is
left to the merging of the engine buses.

The count above was made with the register block between ``u_engine1`` and ``u_engine2``. With the
block at the west end of the strip (section Floorplan), the 83 register port wires and the front
end's configuration and status lines no longer cross this cut, so it carries fewer signals than
counted. The strip height was set by the global routes and stays 105 um.

Engine
------

The 16 SRAMs stand in eight columns along the north edge, one per 8-byte lane, with bank 0 above
bank 1. Their pins are all on the left edge on M4 and face a routing channel, planned at 5 um, so
a column is 8.36 + 5 = 13.4 um wide and eight columns take 107 um of the 108 um core. The first
global route overflowed by 3,252 tracks with 5 um channels and by 243 with 6 um, so the channels
are 6 um. The rotator, CRC and
compare units lie below the SRAMs in byte-lane order, so that a lane's wires run mostly north and
south. The retire loop sits near the SRAM address pins.

Beside a bank-1 SRAM the channel carries the signal pins of both SRAMs of its column, 2 x 144 = 288
wires (7 + 7 address, 64 + 64 data, two enables each). The vertical tracks there are M3 in the
5 um channel (139) and M5 across the whole 13.4 um column (278), because the SRAMs block only M1 to
M4, so 417 tracks in all and a load of 69%. With the write masks connected it would have been 416
wires, which is why the masks are tied high.

The engine has about 1,780 signal pins on its 108 um south edge, 16.5 per um, against 20.8 tracks
per um on M5 and 27.8 on M3.

Front end
---------

The six SRAMs stand in two columns of three against the west and east edges, the west column
mirrored, with their pins facing a central logic lane of 106 - 2 x 33.25 = 39.5 um. The front end
has about 520 submission pins on its west edge and about 1,100 bus pins on its south edge. The
submission wires cross the west column on M5 and M6.

Layers
------

Partitions route signals on M2 to M6 and have their supply pins on M6. The top routes signals on
M2 to M7, and a third of the M7 tracks are kept free across the whole outline for the uncore mesh,
by routing blockages in an even pattern. M8 and M9 carry the top's power. At all levels signal
routing starts at M2, so M1 holds only cell pins and rails and stays unchanged through the
metal-only respin.


Clock tree
==========

Each partition builds its own tree from its clock pin on its south edge. The SRAM clock pins are
balanced with the register tree, with no separate or delayed macro tree. A late SRAM clock would
make hold at the SRAM inputs worse, since data launched from the earlier register clock would
change sooner against the SRAM's capture edge. Each SRAM input needs about 63 ps of hold at FF
(50 ps from the SRAM model, 10% derate and the 8 ps uncertainty) against about 40 ps
clock-to-output of the launching flop, so each input gets a hold buffer (estimate). The buffers on
the read address sit inside the one-cycle retire loop, and the loop's SS budget carries them.

The top's ``clk`` tree runs along the strip as a spine with taps to the five partition clock pins.
It balances each partition's insertion delay, taken from the partition's timing views, against the
top's registers. The ``regclk`` tree is small and feeds the register bridge and the port's
input and output registers.

Clock gates are ``ICGx1`` cells behind ``dma_clock_gate``, on the wide datapath registers and the
SRAM enables. ``scan_en`` drives the test enable of all clock gates.


Scan
====

There are 22 chains, each with a pair of top ports ``scan_in[n]`` and ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 0 to 3
     - front end
   * - 4 to 7, 8 to 11, 12 to 15, 16 to 19
     - engines 0 to 3
   * - 20
     - top, ``clk`` domain
   * - 21
     - top, ``regclk`` domain

No chain mixes the two clocks. Scan flops are swapped in after the floorplan, and the chains are
stitched by location after global placement by a script of ours. In the RTL each
``scan_out`` is tied to 0 and ``scan_in`` is unread. ASAP7's scan flop has only an inverted output,
so a chain inverts at each flop, and the shift test expects that. Shift runs at 10 ns on both
clocks.


Spare cells
===========

Each level has spare clusters that total at least 2% of its cell area after routing and count in
utilization. No flop is more than 20 um from a cluster, measured in a straight line between cell
centres after legalization. The spare flops sit on an ungated clock leaf and an existing scan
chain, and spare inputs are tied through M2 or above, so that a metal-only change can free them.

.. list-table::
   :header-rows: 1

   * - Level
     - Cluster
     - Cluster area
     - Clusters
     - Spares after routing
   * - engine
     - 2 scan flops, 1 clock gate, 3 NAND2, 3 NOR2, 2 INV, AOI22, OAI22 and XOR2, and a tie cell
     - 2.06 um²
     - 70
     - 147.0 um², 2.10% of 7,001.1 um²
   * - front end
     - as the engine
     - 2.06 um²
     - 35
     - 73.5 um², 2.12% of 3,462.7 um²
   * - top
     - 1 scan flop, 1 clock gate, 2 NAND2, 2 NOR2, 2 INV, AOI22, OAI22 and XOR2, and a tie cell
     - 1.52 um²
     - 73
     - 114.1 um², 2.30% of 4,966.7 um²

The clusters are placed after global placement on a square grid over the flops. A grid point
covers the flops within 18 um, which leaves 2 um for legalization, so the pitch is 25.5 um, and
every grid cell that holds a flop gets a cluster at its centre (or at its nearest flop where the
centre lies under a macro). The tree, the hold buffers and the electrical ECO add cells after
that point, so each level sizes its clusters for the cell area that it expects after routing
(``SPARE_AREA_GROWTH``: 16% in the engine, 18% in the front end and 45% at the top), and the
clusters that the grid leaves short go to the grid cells with the fewest flops, away from the
densest logic. The figures in the table are those of the ``make signoff`` call of ``0958b4a``
(``make spares-routed``).

The top's flops are spread thinly along the strip, so its grid needs about as many clusters as an
engine's. Each cluster holds one flop, and the rest of the 2% is in gates. A B0 change then
finds gates of every kind near the point where it needs them, and the spares add no clock leaf
or scan segment beyond the grid's.

Power
=====

Partitions have M1 and M2 rails along the rows and M5 and M6 straps, with their supply pins on
the M6 straps. The SRAMs' M4 supply straps are reached by M5 straps over them. The top has the
same rails and straps in the strip and an M8 and M9 mesh over the whole die, which reaches the
partitions through via stacks onto their M6 straps.

The static IR-drop limit of 3% per rail is split between the levels, since their drops add. Each
partition may drop 1% from its M6 supply pins to its cells, and the top 2% from the bumps to the
partitions' pins and the strip's cells (7 mV and 14 mV at 0.7 V). For analysis each
``fakeregfile_128x64`` draws 1.5 mW and each ``fakeram7_64x256`` 3 mW (24 mW per engine and 18 mW
in the front end), and the cells draw what the workload run's activity gives.

The bump pattern below is an assumption of this block's analysis. The chip's bump map replaces it
at integration.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - grid
     - 50 um square pitch, first bump centred 25 um from the die's south and west edges
   * - rails
     - VDD and VSS alternate in a checkerboard, so each rail sits on a staggered lattice of
       70.7 um pitch
   * - pads
     - 25 x 25 um on M9, each fed at points 2.5 um apart along the M9 straps of its own rail
       under it
   * - count
     - 12 x 5 = 60 over the 626.022 x 277.560 um die, 30 per rail

A bump is placed wherever its whole pad lies on the die, so the count follows the routed die.
``scripts/bump_sources.py`` writes the feed points from the routed top's DEF for the analysis.


Measurements
============

The top-level testbench prints two figures, each as a line ``FIGURE <name> <value>``.

``copy_bytes_per_cycle`` comes from the workload run. It runs 4 KB copies at random source and
destination byte offsets on all four engines, returns completions out of order within a window,
and keeps the write port ready. It counts the destination bytes written with their byte enables
set, from the first submission to the last completion record, and divides by the cycles. The goal
is at least 60. A misaligned 4 KB copy needs 65 data beats and one record beat, so the ceiling is
4096 / 66 = 62.

``cpl_to_wr_cycles`` comes from the latency run only. It counts rising edges of ``clk`` from the
edge at which a read completion moves at the pins to the edge at which the first write beat
carrying its data moves at the write port, for a line that the engine's head is waiting for. In
that run the completion arrives while the write port is ready and each other writer has one beat
waiting, so the figure includes a full round of arbitration. The figure is the largest such count,
and its limit is 16. Under a saturated write port the wait is not bounded.


Metal-only respin B0
====================

B0 makes two changes in the top and keeps the device layers and M1 of A0, shown by a zero XOR. No
cell is added, moved or resized. Only spare-cell connections and M2 and above change. The frozen
RTL stays A0's, and B0's RTL is that RTL with one patch for each change (``eco/rtl``), which
``make b0-sources`` applies to a copy in ``build/b0/src``. The patches work only on nets that A0
keeps for them, so that each RTL change maps onto spare gates.

.. list-table::
   :header-rows: 1

   * - Change
     - B0 behaviour
     - What A0 reserves
   * - (a) record priority
     - Once four or more records are pending in the completion writer and one is waiting, the four
       engine requests into the write arbiter are masked, so the round robin grants the record and
       never two sources at once. A forced grant does not advance the round-robin pointer, so no
       engine can starve the others.
     - The completion writer keeps an explicit pending count, whose bit 2 is the "four or more"
       condition. Each engine request and the pointer's update enable are separate nets beside a
       spare cluster near the write arbiter.
   * - (b) hint off
     - ``CONTROL`` bit 1 becomes read/write, and while it is set ``mesh_wrreq_hint`` is 0 on all
       writes, records included, from the second cycle after the write that sets it.
     - The bit reads 0 in A0. Its write strobe and data bit exist as nets, the read-data multiplexer
       is an AND-OR per bit that a spare can join, and ``mesh_wrreq_hint`` passes through one gate
       before its output register. The new bit is a spare flop on an ungated leaf near the
       register block.

Record priority
---------------

The completion writer's ``record_pending_count`` is three bits wide and never exceeds the four
queue slots, because a record is taken only when there is room for it and for the one taken in
the cycle before. Four or more pending therefore means bit 2 set and a full queue, and a record
is then always waiting. The patch brings that bit to the write arbiter as ``record_queue_full``.

The arbiter forces the record with ``record_forced = record_queue_full & ~record_grant``. Each
kept engine request is ANDed with ``~record_forced`` on its way into the two picks, and the kept
``write_pointer_update`` is ANDed with it at the pointer's load, so a forced grant leaves the
pointer where it was. We leave out the cycle in which the head record is already granted,
because the record cannot be granted twice in a row. Masking the engines in that cycle as well
would leave the port idle for a cycle after every forced grant, and an engine could then wait
eight cycles, which would take the latency figure to 19 against its limit of 16.

Waits with record priority
--------------------------

We count a wait in cycles from the first cycle in which a requester waits to its grant, with
``mesh_wrreq_ready`` high throughout, so that every cycle grants one requester. In A0 a waiting
engine or record sees at most one grant to each of the other four, so it waits at most four
cycles. In B0 the wait is bounded by three facts.

1. Forced grants are at least four cycles apart. A forced grant at cycle t pops the head record
   at t + 1. The writer decides a take one cycle ahead and counts room without the record that
   leaves, so it cannot take a record at t + 1, and the queue holds three records at t + 2 and
   t + 3. It can be full again at t + 4 at the earliest.
2. Grants that are not forced follow A0's round robin, since a forced grant leaves the pointer. A
   waiting engine still sees at most one unforced grant to each of the other four requesters.
3. The record never takes an unforced grant next to a forced one. In the cycle after a forced
   grant it is the requester just granted, and a grant to it in the cycle before would have
   stopped the force. Between two forced grants an unforced grant would pop a record that the
   writer cannot replace in time, because it counts the record taken in the current cycle
   against the room.

An engine that waited six cycles would have seen six grants to others. At most four of them are
unforced, so two are forced, and by fact 1 they fall four or five cycles apart within the six.
The four unforced grants would then have to include one to the record, which fact 3 rules out.

.. list-table::
   :header-rows: 1

   * - Requester
     - Longest wait in A0
     - Longest wait in B0
   * - engine
     - 4 cycles
     - 5 cycles
   * - completion record
     - 4 cycles
     - 4 cycles, and none once the queue is full

A forced grant only ever goes to the record, so it never delays the record itself. The latency
from a read completion to its write request is then at most 11 + 5 = 16 cycles, still within the
limit. While the port is held not ready the waits are not bounded, as in A0. A property check of
the patched write arbiter and completion writer together, with free engine and event inputs and
the port always ready, was run once and not kept in the repository. It proved both B0 bounds, and
found waits of exactly 5 and 4 cycles.

Hint off
--------

The new register ``control_hint_off`` in the register block resets to 0 with the top's ``rst_n``,
like the enable bit, and loads ``reg_wdata[1]`` on the kept strobe ``control_write``. It is read
back as ``select_control & control_hint_off`` ORed into bit 1 of the read data. A register stage in
the top, ``control_hint_off_stage``, takes the bit on every clock, and the write arbiter ANDs the
kept net ``wrreq_hint_next`` with ``~control_hint_off_stage`` at the D input of
``mesh_wrreq_hint``. The stage needs no reset: reset holds the bit at 0, and the stage follows it
one cycle later. It is there because the register block and the write port lie about 370 um apart
in A0's strip (the register block at its west end, section Floorplan), and the spare inverters that
carry the bit are x1 cells: in the first B0 layout the bit took 930 ps at SS from its flop to the
hint register, more than the 833 ps cycle. With the stage the hint follows a ``CONTROL`` write one
cycle later than the bit's read-back does, which the register port cannot see, since its
acknowledgement takes longer. That net lies after the skid select and after the record's hint term,
so records and beats from the skid entry are covered. A beat already held in the output register
when the bit changes keeps its hint.

Spare cells
-----------

The A0 flops have only an inverted output: the respin takes ``record_pending_count[2]``'s QN as it
is, and the true ``record_grant`` from spare inverters of its QN, since A0's own inverter of the
grant has no load to spare. The
layout of B0 (``flow/b0_respin.tcl``) takes each gate from the free spare nearest the point where
it is needed, so that the x1 spares drive short wires. A0 keeps the seven nets that the respin
takes over whole from global placement on (``KEEP_NETS`` in the top's settings), since the
placement's timing repair would otherwise fold them into its own gates.

An engine request is driven by an AND-OR gate in the routed A0 netlist (the mux on its grant), and
it is masked at one input of each AND term, not at its output, so that the path from ``wr_last``
through the request to the round-robin pointer keeps its A0 wires and delay. The respin takes the
input with the most setup slack in flat timing of A0 at SS (a table that the flat session of A0
writes); where that is under 150 ps, the masks go to the inputs of the gate that drives the term,
if that gate drives nothing else (engines 0, 2 and 3). The pointer's update comes from an OA33
whose first OR group carries the requests: the inputs of its second OR group are masked, but for
the one that is engine 3's request, which its own masks cover. A masked input ``s`` becomes
``NOR2(~s, record_forced)``, a NOR2 beside the gate that it feeds, with ``~s`` from a spare
inverter beside the NOR2, or the input of A0's own inverter where one drives ``s``.
``record_forced`` is made as ``NOR2(~record_pending_count[2], record_grant)`` from the count's own
QN, once for each two masks: each NOR2 stands beside a buffer, the XOR2x2 of a cluster near the
registers with its other input tied low, which drives the wires to its two masks. The true grant
comes from spare inverters of the grant's QN beside the registers, one for each two NOR2s, since
A0's inverter of the grant has no load to spare. The mask farthest from the registers shares the
nearest buffer with the pointer's two masks. With one x1 inverter driving four such buffers, and
masks ranked by the top's own timing on the partitions' views, B0's flat timing at SS missed setup
by 89.8 ps (run record B0 setup on the fixed-outline A0, and the call of 54947ea).

The hint register takes the top's reset at its true level from a spare inverter beside it, fed by
the nearest branch of the reset stage's QN, since the top's registers take the reset from the QN
and A0 has no inverter of it. Its AOI22 takes the data bit from a spare inverter of its own beside
the bridge's data register, because A0 makes that bit with an INVxp33 55 um from the hint register,
and the AOI22 on its wire took the net over the slew limit at SS (432 ps against 320 ps in B0's
sign-off run of the ``ea83542`` call, run record Release 1.1, section The one call). These are the
cells of the respin's log in the ``make signoff`` call of ``0958b4a``.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``record_forced`` for six buffers, from the inverted ``record_pending_count[2]`` and the
       true ``record_grant``, made by three spare inverters of the grant's QN
     - 6 NOR2, 6 XOR2x2; 2 inverters and 1 NOR2 as an inverter
   * - four engine requests, masked at eleven inputs of their AND terms (two of them from A0's
       own inverters)
     - 11 NOR2, 9 inverters
   * - ``write_pointer_update & ~record_forced``, masked at two inputs of its OA33 (one of them
       from A0's own inverter)
     - 2 NOR2, 1 inverter
   * - ``control_hint_off``
     - 1 SDFHx1
   * - its next state, ``control_write ? reg_wdata[1] : control_hint_off & rst_n``, with the
       data bit made again beside the bridge's data register and the reset's true level beside
       the register
     - 1 NOR2, 1 AOI22, 3 inverters
   * - read-back into bit 1 of the read data
     - 2 NAND2, 2 inverters
   * - ``control_hint_off_stage``, about halfway along the strip
     - 1 SDFHx1
   * - the bit to the stage, and the stage's output to the hint gate
     - 4 and 4 inverters
   * - ``wrreq_hint_next & ~control_hint_off_stage``
     - 1 NAND2, 1 INV
   * - total
     - 57 gates (3 NAND2, 21 NOR2, 1 AOI22, 6 XOR2x2 and 26 inverters) and two SDFHx1, no clock
       gate

A top cluster holds two NAND2, two NOR2 and two inverters and one each of the other kinds. A NOR2
with one input tied low can serve as an inverter and an AOI22 with one pair tied low as a NAND2,
and the respin takes an AOI22 for a NAND2 where it stands more than 8 um nearer. The 38 gates of
the record priority come from clusters at the masks, beside the two registers and around them, the flop and its
gates from clusters near the register block and its bridge, the stage from one halfway, the hint
gate from one at the port, and the 8 inverters that carry the bit from clusters along the strip,
each driving at most 60 um of wire, in the same log. Neither flop needs a clock gate, so both stay on their spares' ungated leaves (design
review, R19), and each keeps its place in its scan chain.

What stays as in A0
-------------------

The ports, the ``ID`` value (0x444D_4130), every other register bit and every A0 register with
its name stay as they are, and so do the partitions, the constraints and the read arbiter.
Software tells B0 from A0 by ``CONTROL`` bit 1 read-back, as the interface description says in
section Revision B0. B0 is signed off as a variant of the top with the same limits and a table of
the frozen A0 database.

Checks so far
-------------

We ran the A0 testbench on the B0 sources in the simulator, every test of the sign-off bench.
All but the errors run pass (on the repaired RTL with B0's RTL patches and A0's bench), and B0's
figures equal A0's (``make b0-bench``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - ``copy_bytes_per_cycle``
     - 61.42
     - 61.42
   * - ``cpl_to_wr_cycles``
     - 14
     - 14
   * - ``crc_cpl_to_wr_cycles``
     - 14
     - 14
   * - ``engine_move_bytes_per_cycle``
     - 62.59
     - 62.59

Run on the B0 sources before B0's testbench patch, the errors run failed: it writes ones to every
bit of ``CONTROL`` and expected A0's read value of 0x0000_0001, where B0 reads 0x0000_0003. The
testbench patch (``eco/tb``) expects 3 on B0 and then clears bit 1, and adds three runs of B0's
own (record priority at three, four and five pending, the starvation case with the waits above
held to their bounds, and the hint-off bit around a reset of each domain). ``make b0-bench``
passes all 22 runs on the B0 sources, and ``make b0-bench-cases`` shows each new check fail
on A0's RTL or a bad patch. A copy of the sources with counters in the write arbiter showed the queue full in the
copy_offsets and arbiter runs, with 2 and 7 forced grants, and both runs pass.

Synthesis of the B0 top with the A0 top's script and constraints (``make synth-dma_top_b0``, in
the ``make signoff`` call of ``0958b4a``) gives 15,219 standard cells, against 15,318 for A0.
Synthesis restructures the logic around the changes, so the difference is not the count of the
ECO, which is the table above.

B0 of the repaired design is signed off: its sign-off run in the ``make signoff`` call of
``0958b4a`` passed, with its frozen table, the equivalence against its synthesis and B0's own
bench runs, and the XOR of device layers and M1 against A0 was empty (run record The make signoff
call of 0958b4a). B0 of release 1.1 was signed off before it (run record Release 1.1).
