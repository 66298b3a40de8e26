========================
Deniliquin DMA interface
========================

Deniliquin DMA talks to the uncore through three mesh channels on its south edge (read
requests, read completions and write requests) and to software through a descriptor submission
port and a register port on its west edge. Clocks, resets and scan also enter on the west edge.
The ready, acknowledge and response outputs of the block come straight from flops.

The contents of descriptors and completion records, and the result of each operation, are given
in the specification (section Operations). The reset schedule with its edge names (E1 to E10, R1
to R12, F1 to F3 and G1 to G3) is in the specification (section Reset stages).


Conventions
===========

On a valid/ready channel a beat moves on a rising edge of ``clk`` at which valid and ready are
both high. Valid, once raised, holds with its payload until the beat moves, in both directions.
The one exception is a ``clk``-domain reset, which withdraws the block's pending mesh requests at
E10. Payload outputs (addresses, data, byte enables, PASID, hint, tag, ``sub_rsp_retry`` and
``reg_rdata``) have a defined value only while their valid or acknowledge is high.

The external delays below are counted from the mean clock arrival at the port registers.


Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock, 1.2 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, asynchronous, active low
   * - ``regclk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``regrst_n``
     - in
     - 1
     - reset of the ``regclk`` domain, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func``, 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - one bit per scan chain, 4 ns budget in ``shift``

Both clocks must run while their reset is low, and a reset must stay low across at least two
rising edges of its clock.

Mesh read requests
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mesh_rdreq_valid``
     - out
     - 1
     - a request is offered
   * - ``mesh_rdreq_ready``
     - in
     - 1
     - the mesh takes it
   * - ``mesh_rdreq_addr``
     - out
     - 64
     - 64-byte line address, bits 5:0 zero
   * - ``mesh_rdreq_pasid``
     - out
     - 20
     - PASID of the descriptor (of the batch for a batch's children and list)
   * - ``mesh_rdreq_tag``
     - out
     - 10
     - ``{engine[1:0], line[7:0]}``

Mesh ports are on the south edge with a 300 ps budget in ``func``. A tag is outstanding at most
once, and all 1,024 may be outstanding together. The requests of one engine follow its source
lines in order (descending for a descending memory move). Compare requests source 2's first line
first, then a second source 2 line when source 2 starts later in its 64-byte line than source 1,
then alternates while both sources have lines left, and ends with source 1's remaining lines. This
order decides which fault a compare reports when both sources fault. The engines' requests are
merged by round robin. No request moves after E10 of a ``clk``-domain reset until the drain ends
at R10 + 1024.

Mesh read completions
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mesh_rdcpl_valid``
     - in
     - 1
     - a completion is offered
   * - ``mesh_rdcpl_ready``
     - out
     - 1
     - the block takes it
   * - ``mesh_rdcpl_data``
     - in
     - 512
     - the line, byte k in bits 8k+7 to 8k
   * - ``mesh_rdcpl_tag``
     - in
     - 10
     - tag of the request
   * - ``mesh_rdcpl_status``
     - in
     - 2
     - 2'b00 OK, 2'b01 page fault (data don't care), 2'b10 and 2'b11 treated as page faults

Completions come back in any order, each tag once. The mesh must offer each completion within
1000 cycles of its request, counting only cycles in which ``mesh_rdcpl_ready`` is high, and must
return only tags that are outstanding. Completions of requests made before a ``clk``-domain reset
are the exception, and the drain absorbs them.

``mesh_rdcpl_ready`` is low from E5 to R11 around a reset, for one cycle for each descriptor that a
batch fetch passes to the front end, and for one cycle when a list fetch ends at a faulting line. It
is high at all other times, and during the drain (R11 to R10 + 1024) all completions are taken and
discarded.

Mesh write requests
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mesh_wrreq_valid``
     - out
     - 1
     - a write is offered
   * - ``mesh_wrreq_ready``
     - in
     - 1
     - the mesh takes it
   * - ``mesh_wrreq_addr``
     - out
     - 64
     - 64-byte line address, bits 5:0 zero
   * - ``mesh_wrreq_data``
     - out
     - 512
     - byte k in bits 8k+7 to 8k
   * - ``mesh_wrreq_be``
     - out
     - 64
     - one enable per byte, set for exactly the bytes written
   * - ``mesh_wrreq_pasid``
     - out
     - 20
     - PASID of the descriptor (of the batch for its children)
   * - ``mesh_wrreq_hint``
     - out
     - 1
     - Cache Control flag of the descriptor on data writes, 1 on completion records

There is no write response. The mesh must make writes visible in the order that the port accepts
them to every later read over the mesh, including the processor's reads of completion records.
The block relies on this to order a completion record after its data. A completion record is one
beat that covers half a line, as the specification describes.

Descriptor submission
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sub_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``sub_ready``
     - out
     - 1
     - the block takes it
   * - ``sub_wq``
     - in
     - 3
     - work queue, 0 to 7
   * - ``sub_desc``
     - in
     - 512
     - the descriptor, byte k in bits 8k+7 to 8k
   * - ``sub_rsp_valid``
     - out
     - 1
     - one-cycle response beat
   * - ``sub_rsp_retry``
     - out
     - 1
     - with ``sub_rsp_valid``, 1 if the descriptor was not queued

The submission port is on the west edge with a 415 ps budget. ``sub_ready`` does not depend on
``sub_valid``, so the submitter may drop or change an offer that has not moved. Exactly one
response beat follows each descriptor that moves, in the order the descriptors moved, no later
than the fourth rising edge after the one at which it moved. The retry bit is set when the queue is
full (16 descriptors), when its ``WQ_ENABLE`` bit is clear, or when ``CONTROL.enable`` is clear. A
descriptor answered without retry is queued and completes as the specification describes.
``sub_ready`` is low from E5 to R11 around a reset and may be low at other times.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - access requested
   * - ``reg_ack``
     - out
     - 1
     - access done
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address, bits 1:0 zero
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read

The register port is on the west edge, runs on ``regclk`` and has a 4 ns budget. It uses a
four-phase handshake. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack`` once the access is done, the requester drops
``reg_req``, and the block drops ``reg_ack``. The inputs stay stable until ``reg_ack`` is high, and
a new request waits until ``reg_ack`` has fallen. An access takes a few ``regclk`` cycles, because
it crosses into the ``clk`` domain and back, and the testbench must not assume a fixed count. The
outcome of an access with ``reg_addr[1:0]`` not zero is not specified.


Reset behaviour at the ports
============================

No port accepts a transfer while the logic behind it is in reset. The edges are those of the
specification's reset schedule.

.. list-table::
   :header-rows: 1

   * - Port
     - ``clk``-domain reset
     - ``regclk``-domain reset
   * - ``sub_ready``
     - low from E5 to R11. The last descriptor can move at E5 and the first at R12.
     - not affected
   * - ``sub_rsp_valid``
     - a descriptor that moved by E5 still gets its response, by E9. Low from E10 to R10.
     - not affected
   * - ``mesh_rdcpl_ready``
     - low from E5 to R11, then high through the drain
     - not affected
   * - ``mesh_rdreq_valid``
     - low from E10. A request offered before E10 can still move at E10. A request offered and
       not taken by then is withdrawn. No request until R10 + 1024.
     - not affected
   * - ``mesh_wrreq_valid``
     - low from E10. A request offered before E10 can still move at E10. A write offered and not
       taken by then is withdrawn.
     - not affected
   * - ``reg_ack``
     - low while the register file is in reset (below)
     - low from F3 to G3 and until the next access is done

A descriptor that was queued before the reset, including one answered without retry at E5, is
lost and gets no completion record. A descriptor that was running may leave part of its destination
written. After a ``clk``-domain reset ``CONTROL`` and ``WQ_ENABLE`` are 0, so all descriptors get
a retry until software enables the device and its queues again.

The reset stages and ``ports_open`` have no reset, and every other register resets synchronously.
After power-up, ``mesh_rdreq_valid``, ``mesh_wrreq_valid`` and ``sub_rsp_valid`` and their payloads
are therefore undefined until E10 of the first ``clk``-domain reset, and ``sub_ready`` and
``mesh_rdcpl_ready`` until its E5. The mesh stop and the submitter must ignore the block and offer
nothing until then, for example by leaving their own reset at least ten ``clk`` edges after the
block's first reset starts.

Register accesses around a reset
--------------------------------

A reset of the ``clk`` domain alone returns every register to its reset value. An access that the
``clk`` side had already performed when the reset started is not performed again, and its
acknowledge still reaches the requester. An access that arrives while the ``clk`` domain is in
reset waits, and is performed in the first cycle after the reset ends and then acknowledged, so a
write made during the reset lands on the reset values.

A reset of the ``regclk`` domain alone leaves the registers as they are. ``reg_ack`` and
``reg_rdata`` are low from the third ``regclk`` edge after ``regrst_n`` falls until the reset ends.
An access that had reached the ``clk`` side is finished there but not acknowledged. If the
requester still holds ``reg_req`` when the reset ends, the access is performed again and
acknowledged, so a write can land twice with the same data. Every register write is idempotent.


Registers
=========

The registers are 32 bits wide at 4-byte aligned byte offsets and live in the ``clk`` domain.
Other offsets read 0 and ignore writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x444D_4130
     - block ID, "DMA0"
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enable. Bit 1 is reserved for revision B0, and in A0 it reads 0 and ignores
       writes. Other bits read 0.
   * - 0x0008
     - ``WQ_ENABLE``
     - RW
     - 0
     - bits 7:0, one enable per work queue. Other bits read 0.
   * - 0x000C
     - ``STATUS``
     - RO
     - 0x0000_0002 during the drain, then 0
     - bit 0 enabled (``CONTROL.enable``), bit 1 drain in progress, bits 11:8 engine e busy
       in bit 8 + e, from the dispatch of a work item to the engine until the engine frees that
       item's slot. Other bits read 0.
   * - 0x0010
     - ``RETRY_COUNT``
     - RO
     - 0
     - bits 15:0, responses with retry since the ``clk``-domain reset, saturating at 0xFFFF
   * - 0x0020 + 4q
     - ``WQ_OCC_q``
     - RO
     - 0
     - bits 4:0, descriptors held in work queue q (0 to 16)

Revision B0 makes ``CONTROL`` bit 1 read/write (section Revision B0).

A register write takes effect before ``reg_ack`` rises. A descriptor that moves after the
requester has seen ``reg_ack`` sees the new setting, and one that moves while the access is open
may see either. Clearing a queue's ``WQ_ENABLE`` bit stops new acceptances into it and holds the
descriptors already queued there. None of them leaves the queue after the requester has seen
``reg_ack`` for the write, and they are dispatched once the bit is set again. A descriptor that had
left the queue before the write took effect still runs. Clearing ``CONTROL.enable`` holds the
queued descriptors of every queue in the same way. A batch in progress still dispatches its
children, whichever enable is clear.


Where requests meet
===================

The block keeps the order below and nothing more. Where two requests meet on one address or
resource and no rule applies, the order is free, and the testbench must accept any order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - reads and writes of the same address from different engines, that is two descriptors
       running at once where one reads bytes that the other writes, or both write the same bytes
     - free. A byte ends with the value of the write beat that the port accepted last, and a read
       sees a write only if the read request moved after the write beat was accepted. Software
       orders such descriptors with Fence inside a batch or by waiting for the first record.
   * - reads and writes of one engine to the same address within one memory move
     - the result is that of ``memmove``, for any overlap of source and destination
   * - overlapping source and destination in copy with CRC
     - not specified
   * - a completion record and the data writes of its descriptor
     - the record beat is accepted after all data beats of the descriptor, so a read that sees the
       record also sees the data. Where the record overlaps the destination, the record's bytes
       are the ones left.
   * - records of descriptors on one engine
     - in the order the engine took the items
   * - records of descriptors on different engines, and front-end error records
     - free
   * - a batch's record and its children's records
     - the batch's record comes after the records of all children that were dispatched
   * - a child writing into the descriptor list of its batch
     - whether a later entry is fetched before or after the write is free
   * - write beats of one engine
     - in item order, and within an item in address order (descending for a descending memory
       move)
   * - descriptors of one queue
     - dispatched in the order they moved, between queues by round robin. They may complete in
       any order.
   * - responses to submissions
     - in the order the descriptors moved
   * - submissions and completions around a ``clk``-domain reset
     - as in Reset behaviour at the ports. Completions that move during the drain are discarded.
   * - register accesses around either reset
     - as in the paragraphs above

Write arbitration
-----------------

The four engines and the completion writer take turns at the write port, by round robin in revision
A0. While the port moves beats, a requester that has a beat waiting is granted after at most one
beat of each of the other four. An engine can be granted in two consecutive cycles, so one engine
alone can write a line every cycle, but the last beat of each item and a batch fetch's descriptor
beats wait a cycle after the engine's previous grant. Record-only beats of an engine pass the
arbiter in order with its data beats but do not reach the port, and a batch fetch's descriptor beats
pass it and go to the front end instead of the port. While ``mesh_wrreq_ready`` is held low the wait
is not bounded, so the latency figure holds only with the port ready.

The four engines take turns at the read-request port by round robin in the same way, and one
engine alone can send a request every cycle.

In revision B0 a full record queue takes priority over the engines (section Revision B0).


Revision B0
===========

B0 is a metal-only respin of A0 with the same ports, budgets and register map. Two changes can be
seen from outside. ``CONTROL`` bit 1 turns the cache hint off, and a full completion-record queue
takes priority at the write port. Everything else in this description holds for both revisions.

CONTROL in B0
-------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - enable
     - RW
     - 0
     - as in A0
   * - 1
     - hint off
     - RW
     - 0
     - 1 sends every write with ``mesh_wrreq_hint`` at 0
   * - 31 to 2
     - none
     - RO
     - 0
     - read 0, writes ignored

Bit 1 is reset with the other ``clk``-domain registers, so a ``clk``-domain reset clears it and a
``regclk``-domain reset leaves it as it is.

Cache hint
----------

While ``CONTROL`` bit 1 is clear, the hint is that of A0, the descriptor's Cache Control flag on
data writes and 1 on completion records. While it is set, every write leaves the port with
``mesh_wrreq_hint`` at 0, data writes and completion records alike.

The bit reaches the write port through one register stage, so it acts from the second cycle
after the ``CONTROL`` write, on a write as it enters the port's output stage. A write that enters
in the cycle between keeps the old setting, and a write that the port already offers when the bit
changes, because ``mesh_wrreq_ready`` has held it there, keeps the hint it had. The register
port acknowledges the write many cycles later (``reg_ack`` crosses back into ``regclk``), so every
write of a descriptor that moves after the requester has seen ``reg_ack`` for the
``CONTROL`` write follows the new setting, as the rule for register writes above says, while a
descriptor that is running at the time may have writes with either hint.

Record priority
---------------

The completion writer queues up to four records for the write port. In B0, while all four are
pending, the engines are not granted, so the record at the head of the queue takes the next grant.
The cycle in which the head record is itself being granted is left to the engines, because the
record writer is never granted in two consecutive cycles. A forced grant does not move the
round-robin pointer, so the engines then carry on with their turns where they left off. Record-only
beats and batch fetch beats of the engines wait like data beats while the queue is full.

The order rules of section Where requests meet hold in B0 as well, because a record enters the
queue only after the last beat of its descriptor has been granted.

With ``mesh_wrreq_ready`` high in every cycle, an engine can wait one cycle longer for its grant
than in A0, and a record waits no longer than in A0 and not at all once the queue is full. The
specification derives these waits (section Waits with record priority). The latency from a read
completion at the pins to its first write request can therefore reach 16 cycles in B0, one more
than in A0 and still within the limit. While ``mesh_wrreq_ready`` is held low, waits are not
bounded in either revision.

Telling the revisions apart
---------------------------

B0 keeps the ``ID`` value 0x444D_4130, because a new ID would cost logic in a metal-only change.
Software finds the revision from ``CONTROL`` bit 1 instead. It writes ``CONTROL`` with bit 1 set
and the enable bit it wants, reads ``CONTROL`` back, and writes it again with bit 1 clear. A0
reads bit 1 as 0 and B0 as 1. Software should make this test before it enables the device or
while no descriptor runs, since in B0 a write that enters the port while the bit is set goes out
without the hint.
