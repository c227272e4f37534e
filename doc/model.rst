Read path models
================

The read path returns beats to the fabric in request order, although the NoC returns bursts out
of order across IDs, and it must stay correct across a fabric-side reset at any moment. We check
its ordering rules with two Murphi models. The message model follows whole requests, bursts and beats. The cycle model follows the
response loop bus cycle by bus cycle. Both are in ``model/`` and run with ``make model``, which
uses Rumur (Debian package ``rumur``) on 4 threads and fails when either model reports an error or
runs for more than five minutes. CI does not run it.

Message model
-------------

``model/read_order.m`` has one rule per message or per step of the tile:

- The fabric sends a read request of 1 to 3 beats into the read-request FIFO.
- The splitter takes the request and cuts it into bursts of at most 2 beats. A request can start
  on the last beat before a 4 KB boundary, and its first burst is then one beat long.
- A burst is issued when a tag is free, its ID has fewer than 2 bursts outstanding and the
  reorder buffer has a free slot for each beat. It takes the ID with the fewest bursts
  outstanding (the lowest on a tie) and the lowest free tag, and it reserves its slots as one run
  from the tail. The ID queue gets {tag, base slot, length}.
- The NoC returns the next beat of the oldest burst of any ID. Beats of different IDs therefore
  interleave, and bursts of one ID return in AR order.
- The tile writes the beat at base + count of the head entry of its ID queue. On RLAST it pops
  the entry and frees the tag.
- The head slot drains to the read-data FIFO when the FIFO has room, and the fabric takes beats
  from the FIFO.
- The fabric side can be reset between any two steps, and the reset ends at any later step.

Each beat carries the request it belongs to and its position in it, which stands for the data
that the NoC returns at that address. The fabric checks every beat it takes against its own list
of open requests. A message that the tile does not expect is an error: an R beat on an ID with
no burst outstanding, an RLAST that does not match the burst length, or a beat for a free tag or
for a slot that its burst did not reserve.

Cycle model
-----------

``model/response_loop.m`` holds the tables of the response loop (per-ID queues with their head
counts, the request table, the valid bits, the head and tail pointers and the credit count) and
its pipeline registers. One rule is one bus cycle. Its choices are the ID whose next beat enters
the R port register (or none) and whether a burst of 1 or 2 beats is issued. The fabric takes
beats, and the fabric reset starts and ends, between bus cycles.

========= ===================================================================================
Cycle     Model step
========= ===================================================================================
0         R port register
1         slot = base + count, count update, pop and tag free on RLAST, request-table read for
          an RLAST beat, beat dropped while DRAIN or ``fabric_down`` is high
2         reorder-buffer write, valid bit set, RD_LAST into the sideband
3         head check (valid bit and a credit), register-file read, valid bit cleared, head
          advanced, credit taken
4         register-file data into the output register
5         read-data FIFO write
6         write pointer published, so the fabric can take the beat from the next step on
========= ===================================================================================

The model has only the stalls that the plan states. The head waits for its valid bit and for a
credit, nothing after cycle 3 stalls, and there is no bypass.

Properties
----------

Both models check these properties:

- Ownership. A slot is reserved only when it is free, a tag is allocated only when it is free,
  and a beat is written only into a slot that its own burst reserved. A busy tag is in exactly
  one ID queue entry.
- Data. Every beat that the fabric takes is the next beat of its oldest open request, and
  RD_LAST is 1 exactly on the last beat of each request.
- Order. Delivery is in request order, which the data check covers. For per-ID order, the head
  of the tile's queue for RID must be the burst that the NoC is answering.
- Deadlock. See below.
- DRAIN. No AR is issued while a burst from before a fabric reset is outstanding, and the fabric
  never takes a beat of a request from before its reset.

The cycle model also checks these:

- The reorder buffer is never read and written at one slot in one cycle, and the request table
  is never read and written at one tag in one cycle.
- The credit count plus the beats in cycles 4 and 5 and in the FIFO always equals the FIFO depth.
  The count therefore never goes negative, and the FIFO is never written while full.
- A beat that completes the head while a credit is free reaches the FIFO write within 7 bus
  cycles of the R port register. It takes 5, and the check fails if the bound is set to 4.

The message model allows two fabric resets per run, so every state without a reset still to
come is checked without the help of one. Rumur checks that some step changes every state and
that the idle state can be reached from every state. The cycle model allows any number of
resets, so it checks instead that every state is idle or has a step other than a reset that
moves a beat, issues a burst or ends a reset.

Sizes and results
-----------------

============================== ========= =============== =============
Quantity                       Design    Message model   Cycle model
============================== ========= =============== =============
AXI IDs                        16        2               2
Request-table tags             64        3               3
Bursts outstanding per ID      4         2               2
Reorder-buffer slots           128       4               4
Beats per burst                16        2               2
Beats per fabric request       2048      3               not modeled
Open fabric requests           any       3               not modeled
Read-request FIFO entries      32        2               not modeled
Read-data FIFO entries         64        2               3
Fabric resets per run          any       2               any
============================== ========= =============== =============

As in the design (16 IDs of 4 bursts for 64 tags), the per-ID limit never stops an issue,
because the least-loaded ID always has room when a tag is free. The cycle model gets three FIFO
entries so that cycles 3, 4 and 5 can all hold a beat.

=================== ============ ============= ============== =========
Model               States       Rules fired   Time           Result
=================== ============ ============= ============== =========
``read_order``      2,977,310    10,983,486    41 s           no error
``response_loop``   4,090,693    15,705,406    39 s           no error
=================== ============ ============= ============== =========

Times are wall clock on 4 threads and vary with the load of the machine.

To see that the checks can fail, we broke each model on purpose and ran it again:

========================================================= ==========================================
Fault put into the model                                   Check that fails
========================================================= ==========================================
slot = base + count + 1                                    slot ownership (both models)
RD_LAST from RLAST alone                                   data (message model)
AR issued during DRAIN                                     DRAIN (message model)
beat written while DRAIN is high                           slot ownership (cycle model)
head read without a credit                                 credit count overflow (cycle model)   
head read only with two credits                            7-cycle bound (cycle model)
request-table read at the wrong tag                        data (cycle model)
========================================================= ==========================================

What the models found
---------------------

The first versions followed the plan and the specification as written. Those give the fate of R
beats of old bursts, of the FIFOs and of AR issue across a fabric reset, but they say nothing
about the reorder buffer, the loop's pipeline registers or the credit count. The models found
four errors there, and a fifth run showed why DRAIN is needed.

1. Reorder buffer kept across the reset (message model). Request A (2 beats) goes out as one
   burst on ID 0 into slots 0 and 1, and its first beat is written to slot 0. The fabric side is
   reset before the beat drains. When the reset ends, slot 0 drains and the fabric takes a beat
   of A, a request it sent before its reset. In the design this needs the beat to wait in the
   reorder buffer, which happens when it waits behind an earlier slot or for a credit.
2. Only the valid bits cleared (message model). Request A (1 beat) completes into the read-data
   FIFO. Request B (3 beats, starting one beat before a 4 KB boundary) is split into bursts of 1
   and 2 beats on IDs 0 and 1, and all three beats are written to slots 1 to 3. The fabric side
   is reset. The slots stay in use with their valid bits clear, so the head never moves again. A
   2-beat read sent after the reset can neither issue nor drain.
3. Beats after the head read kept (cycle model). A 2-beat burst returns back to back. Its first
   beat is read from the reorder buffer (cycle 3) in the cycle before ``fabric_down`` rises. The
   reset clears the reorder buffer and the FIFO and restores the credits, but the beat goes on
   through the output register and is written into the FIFO after ``fabric_down`` falls. The
   fabric takes a beat of a burst from before its reset, and the credit count then exceeds the
   FIFO depth. The error needs a clear that lasts fewer than 3 bus cycles. With the clear held
   for 3 cycles the model passes. The stretched fabric reset is far longer, but a clear made on
   the rising edge of ``fabric_down`` lasts one cycle.
4. Credits not restored (cycle model). Three single-beat bursts return, and two of their beats
   are past the head read when the reset comes. The reset drops them and empties the FIFO, but
   their credits never come back, and the head read in the reset cycle takes the last one. After
   the reset, four new beats fill the reorder buffer and nothing moves again. In the design, each
   beat that is in the FIFO or in cycles 3 to 5 at the reset loses its credit for good.
5. AR issued during DRAIN (message model with the DRAIN rule removed). After the reset, the
   fabric sends new requests, and their first bursts are issued while a burst from before the
   reset is still outstanding. Their beats arrive while DRAIN is 1 and are dropped with the old ones, so
   their slots are never written and the head stops. The DRAIN rule of the specification stays
   as it is.

Decisions
---------

The models fix these points, which the RTL must follow:

- While ``fabric_down`` is high, the reorder buffer is empty. Every valid bit is cleared, the
  head and tail pointers go to slot 0, and the clear overrides a cycle 2 write in the same cycle.
- R beats are dropped at cycle 1 while DRAIN or ``fabric_down`` is high. The ID queue count, the
  pop and the tag free still happen, so old bursts complete normally. DRAIN is set while
  ``fabric_down`` is high and a burst is outstanding, and it is cleared when no burst is
  outstanding.
- In a cycle with ``fabric_down`` high, the beats in cycles 3 to 5 are dropped, the read-data
  FIFO is held empty, and the credit count is set to the FIFO depth.
- A tag is freed at the end of cycle 1, so the issue logic can reuse it from cycle 2 on. The
  request-table read of an RLAST beat (cycle 1) then never meets the issue write of the same
  tag.
- A slot is freed by the head read (cycle 3), and the issue logic sees it from cycle 4 on.
- The ID queue entry is written at issue, before the AR handshake, so an R beat never finds its
  queue empty.
- The head check uses the registered valid bits and credit count, with no bypass from the cycle
  2 write. A beat that completes the head is written into the FIFO in cycle 5.
- The issue logic takes the lowest free tag. Any free tag is correct, and the models use the
  lowest.

Bench tests
-----------

Each finding above becomes a test of the top-level testbench. Addresses are beat addresses
(RREQ_ADDR), and the fabric keeps RD_READY at 1 unless stated otherwise.

1. Reset with a beat waiting behind an open head (findings 1 and 2). The fabric sends read A
   (0x100, RREQ_LEN 1) and read B (0x200, RREQ_LEN 0), which go out on ARID 0 and ARID 1. The NoC
   returns B's beat, then the first beat of A, and holds A's last beat. ``fabric_rst_n`` is
   asserted for its minimum length. The NoC returns A's last beat after the reset ends, and
   the fabric then sends read C (0x300, RREQ_LEN 0). The fabric must see exactly one beat after
   the reset, C's, with RD_LAST 1 and the data of 0x300. No AR for C may appear before A's
   RLAST beat, and STATUS.DRAIN is 1 until then. Repeat with A's last beat returned during the
   reset.
2. Reset with the read-data FIFO full (findings 1 and 4). The fabric holds RD_READY at 0 and sends
   five reads of 16 beats (0x1000, 0x1010, 0x1020, 0x1030, 0x1040). The NoC returns them in
   order, so the read-data FIFO fills and the remaining beats wait in the reorder buffer. Then
   ``fabric_rst_n`` is asserted for its minimum length. After the reset, the fabric sets RD_READY
   to 1 and sends eight reads of 16 beats from 0x2000. The fabric must see only these 128 beats,
   in order and with their data, and all of them must arrive.
3. Reset at every offset of the loop (finding 3). The fabric sends a single-beat read A, and
   ``fabric_rst_n`` is asserted k bus cycles after the R handshake of A's beat, for k from -2 to
   12, one reset per k. After each reset the fabric sends a single-beat read and then 70 more.
   A's beat must not reach the fabric after the reset ends. Every later beat must arrive, in
   order and with its data.
4. New request during DRAIN (finding 5). The fabric sends read A (0x100, RREQ_LEN 15), and the
   NoC takes its AR and holds every R beat. ``fabric_rst_n`` is asserted for its minimum length,
   and right after the reset the fabric sends read B (0x200, RREQ_LEN 0). The NoC returns A's
   beats 200 bus cycles after the reset ends. No AR for B may appear before A's RLAST beat,
   STATUS.DRAIN is 1 until then, none of A's beats reaches the fabric, and B then completes with
   its own data.

What the models leave out
-------------------------

- The sizes are those in the table above. Bursts of up to 16 beats, 64 tags and 128 slots are
  not checked, and neither is the wrap of the real pointers.
- RRESP, the error log and the late change (worst RRESP per request) are not modeled. Addresses
  are reduced to a request and a beat position, the 4 KB rule to one boundary after the first
  beat, and the wrap at 4 GB is left out.
- The clock crossing is not modeled: no Gray pointers, synchronizers or FIFO flush handshake.
  The fabric takes beats between bus cycles, and a taken beat returns its credit at once. The
  bus side sees only the credit count, so a slower credit return looks the same to it as a
  fabric that takes beats later.
- ``fabric_down`` is an input of the cycle model that stays high for at least one bus cycle. The
  real one stays high for at least 16 fabric cycles. The fabric reset stands for
  ``fabric_rst_n``, ``ahb_hresetn`` and a clear of EDGE_EN, which the specification treats alike.
  The bus reset is not modeled.
- The AR handshake happens in the issue cycle. An ARREADY stall only delays the NoC's answer,
  which its free timing already covers. RREADY is always 1, as specified.
- The cycle model issues bursts from a source without a splitter, and its request-last flag is
  set for tag 0 only. A free choice of the flag made the cycle model 25 times larger, and the
  message model checks RD_LAST with a free choice.
- The message model keeps at most 3 fabric requests open.
- Throughput and the latency range of the specification are not checked. The write path and the
  streams are not modeled.
- The target memory is not modeled, so requests on one address have no order to check. The
  specification leaves that order free.

Late change
-----------

The late change (*Worst response of a split read* in the interface note) is added to the cycle
model by a patch in `eco/model`, which `make eco-model` applies to a copy and runs. Each beat
carries an RRESP, each tag a split flag, and the head keeps the worst response since the last
request ended. The invariant is that the last beat of a split read carries the worst response
over the read's beats.

- The model runs with 2 tags, a read-data FIFO of 2 and at most one erroring beat on its way to
  the fabric at a time: 10,938,982 states in 117 s. With 3 tags it passed 60 million states
  without ending in 10 minutes, and with a FIFO of 3 it took 413 s.
- Each reset chooses which tag ends requests, since with the request-last flag on tag 0 alone
  the first read after a reset is never split.
- The model showed that the open-request flag must clear on a fabric-side flush. Kept, it marks
  the last burst of the next read as split, which then takes an error from its own earlier
  beats. That trace is a case of the late change's `split_resets` bench run.
- A copy that gives the last beat its own response, as the frozen design does, fails the
  invariant (`make eco-model-bad`).
- The crossing of the status bit and the AHB-Lite register are not modeled.
