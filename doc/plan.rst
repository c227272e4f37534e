Rancagua-BIT plan
=================

Rancagua-BIT is the boundary interface tile between the SoC's programmable fabric and its NoC. It
is one flat hard block, `rancagua_bit`, in ASAP7, with 18 two-port register-file macros. The fabric
side runs on `fabric_clk` (up to 500 MHz) and the NoC side on `bus_clk` (850 MHz). Every transfer
between the two clocks goes through a dual-clock FIFO. The ports and registers are specified in
the interface note (*Rancagua-BIT interface*). This note is the implementation plan: units, sizes,
floorplan, clocking, power and test, with the budgets derived.

We build the tile flat. It is itself the SoC's hardened partition, and a second level would add
budgets on several hundred internal nets for no gain. The late change to the read response path
also runs from the response loop to an AHB-Lite status register, which a partition boundary would
cut.

Clocks and modes
----------------

============== ========================== ============ ============ ======================
Clock          Port                       Period func  Period shift Uncertainty setup/hold
============== ========================== ============ ============ ======================
bus_clk        `bus_clk`, south edge      1,176 ps     10 ns        35 / 8 ps
fabric_clk     `fabric_clk`, north edge   2,000 ps     10 ns        60 / 8 ps
============== ========================== ============ ============ ======================

Timing holds at SS (0.63 V, 100 C) for setup and hold, and at FF for hold, with 5% OCV on cells
and nets and 10% on the macros, whose view is typical only. In `shift` both clocks run at 100 MHz,
`scan_en` and `test_mode` are 1, and the clock gates are open.

Resets
------

There are three resets and two reset domains on the fabric clock.

- `bus_rst_n` resets the bus side: engines, reorder buffer, port logic, the bus half of every
  FIFO and the interrupt outputs.
- `edge_rst` resets the edge pipelines, apart from the BRST_ACK path. It is `fabric_rst_n`
  (synchronized), `ahb_hresetn` or a cleared EDGE_EN.
- `fside_rst` resets the fabric half of every FIFO and the channel logic, and its copy on
  `bus_clk` (`fabric_down`) starts the bus side's part of the reset. It is `edge_rst` or
  STATUS.BUS_RESET, stretched to 16 fabric cycles.
- `ahb_hresetn` resets the AHB-Lite slave and the configuration. It is timed as an AHB-Lite input
  and used directly, so that an address phase in the first cycle after it is taken.

Each side learns of the other's reset through a two-flop synchronizer, on assertion as well as on
release, so a reset never reaches live logic between clock edges. The FIFOs then hold both
pointers at zero until both sides are out of reset.

For every cause the fabric halves of the FIFOs, the channel logic and the flag that crosses to the
bus side enter the fabric-side reset at the same edge. That is the edge that samples `fabric_rst_n`
or `ahb_hresetn` low, or the edge that commits a clear of EDGE_EN, since `fside_rst` takes the
committed value of EDGE_EN rather than the register. The side then stays in reset without a gap
until 16 fabric cycles after the last cause has ended. An EDGE_EN clear whose reset edge is the
edge at which another cause's stretch ends therefore keeps the side in reset.

BRST_ACK has its own pin flops, one for each position of its lane, and its own select, and no
reset clears them. It is read in every cycle through MAP_IN and INV_IN as they stand, with the
latency of the other inbound bits, so that an acknowledge given while an edge reset holds the side
is not lost. Every other inbound pin flop holds its inversion bit in `edge_rst` and the lane
selects are cleared, so `lin` goes to 0 in an edge reset.

Minimum reset length. A side in reset must stay there until the other side has seen it and its
flushed pointer has come back. The other side needs up to 3 of its cycles to see the reset, and
the zero pointer needs up to 3 of the resetting side's cycles to cross back. Eight cycles of each
clock cover 3 + 3 with margin, so the external resets must be low for 8 cycles of both clocks.
The internal fabric-side causes (EDGE_EN, `ahb_hresetn`, BUS_RESET) can be one cycle long, so the
tile stretches `fside_rst` to 16 fabric cycles, which is more than 8 bus cycles because the bus
clock is the faster one.

Ordinary flops use synchronous resets because ASAP7 has no scan flop with an asynchronous reset.
The reset synchronizers use the kit's asynchronous-reset flop. Their outputs gate every VALID and
READY output directly, so these fall when the reset asserts.

Units and data flow
-------------------

================== ======== ===================================================================
Unit               Clock    Job
================== ======== ===================================================================
rbit_edge          fabric   capture and retiming flops, inversion, pin muxes
rbit_fabric_ports  fabric   lane packing, credit READY, tile-to-fabric pops, status lane
rbit_ahb_regs      fabric   AHB-Lite slave, pin map, inversion, interrupt enables, status
rbit_async_fifo    both     dual-clock FIFO on one to three register files, Gray pointers
rbit_read_path     bus      read splitter, tags and IDs, request table, reorder buffer
rbit_write_path    bus      write splitter, AW and W issue, B collection, in-order responses
rbit_stream_tx/rx  bus      AXI4-Stream port logic and its reset rules
rbit_irq           both     interrupt enables, synchronization, interrupt outputs
================== ======== ===================================================================

Fabric requests enter on `fabric_in`, cross in the request FIFOs, and are split by the engines into
AXI4 bursts of at most 16 beats that never cross a 4 KB boundary. Read data returns through the
reorder buffer in request order. Write responses return in request order from a 64-entry
completion record.

Read tags and IDs. A burst is issued when a request-table tag is free, an ID has fewer than four
bursts outstanding, and the reorder buffer has free slots for all its beats. The slots are a run
of the circular buffer in issue order. The ID is the one with the fewest bursts outstanding, so 64
bursts can be outstanding over the 16 IDs. Each ID keeps a four-deep queue in flops. Because 16
IDs of four entries give exactly the 64 tags, the tag is {ID, queue entry}, and an entry holds only
its burst's base slot: RLAST marks the end of the burst, so the length need not be stored. The
request table holds the rest of the burst (the request-last flag, the burst address and the
fabric request number) and is read at RLAST; the request-last flag goes into the reorder buffer's
sideband, and the other fields are kept for the late change to the response path.

Response loop. Cycle 0 is the cycle in which a beat sits in the R port register.

===== =====================================================================================
Cycle Step
===== =====================================================================================
0     R port register holds RID, RDATA, RRESP and RLAST
1     slot = base + count of the head entry of queue[RID]; count updated; popped on RLAST
2     beat written into the reorder buffer at the slot; RRESP and request-last into flops
3     head slot valid and a read-data FIFO credit: the reorder buffer is read at the head
4     register-file data (218 ps typical) captured in the output register
5     beat written into the read-data FIFO
6     write pointer published in Gray code to the fabric side
===== =====================================================================================

A beat that completes the head reaches the fabric-bound FIFO five cycles after the port
register, inside the seven that the credit loop allows. Credits are taken in cycle 3, so beats in
cycles 3 to 5 are counted against the FIFO's free entries.

Late change: worst response of a split read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change specified in the interface note (*Worst response of a split read*) is brought into the
routed database as an ECO. The RTL of the frozen design stays as it is. The change is a set of
patches in `eco/rtl`, which `make eco-rtl` applies to a copy in `build/eco/rtl`, and
`design_eco.json` lists that copy.

The requirements place a two-bit accumulator in each request-table entry. A table entry is a
burst's tag, though, and the tag is freed at the burst's RLAST. The bursts of one read return out
of order across IDs, so the tag of a read's last burst can already hold a new burst when the
beats of an earlier burst arrive. No table entry lives from the first beat of a read to its last.
The beats of a read meet in request order only at the reorder-buffer head, so we form the worst
response there. The table supplies whether the read was split, and the per-entry storage becomes
one flag per reorder-buffer slot.

- At issue, `request_open_q` says that the last burst issued did not end its request. It goes
  into a spare bit of the table entry, so the request-last burst of a split read carries a 1.
  A flush and a bus reset clear it, or the first read after a fabric-side reset would be
  taken as split and pick up an error from its own earlier beats.
- At RLAST the table read gives this bit in cycle 2 together with the request-last flag. The slot
  of a split read's last beat gets its `slot_split_q` flag, written beside `slot_last_q`.
- At the head, `worst_q` keeps the worst RRESP drained since the last request ended. A beat with
  the split flag leaves with the larger of `worst_q` and its own RRESP. `worst_q` returns to OKAY
  after every request's last beat, on a flush and on a bus reset.
- When such a beat with a response other than OKAY enters the read-data FIFO, the bus side
  raises a notice to the AHB-Lite slave, held until its echo returns (two `rbit_sync`, one each
  way). Errors that come during an open handshake raise one more notice after it.
- The notice and its echo are two more crossings, each one level held until acknowledged. The
  change's sign-off configuration names both groups beside those of *Clock crossings*.
- The new flops become scan flops in the change stage, each stitched into the nearest chain of
  its own clock, and the synchronizer stages stay out of scan as in the frozen design.

============================================================ ===== ============
Registers added                                              Flops Clock
============================================================ ===== ============
`request_open_q` and table write data bit 37                 2     `bus_clk`
`slot_split_q`, one per reorder-buffer slot                  128   `bus_clk`
`read_side_q[3]`, `worst_q`, `out_split_error_q`             4     `bus_clk`
`notice_q`, `notice_pending_q`, echo synchronizer            4     `bus_clk`
notice synchronizer, `split_notice_q`, `rd_split_err_q`      4     `fabric_clk`
total                                                        142
============================================================ ===== ============

Sizes. A generic Yosys synthesis of the whole tile (`synth -flatten`, macros as black boxes)
gives 39,754 cells for the patched RTL against 39,191 for the frozen one: 142 flops and 421
gates more. A quick mapping of both to the kit's LVT cells with ABC, outside the flow and before
scan replacement, gives 797 cells and 91.6 um2 more (31,123 cells and 5,059.6 um2 against 30,326
and 4,967.9). These are estimates. Most of the area is the 128 slot flags, their write enables
and the 128-to-1 read mux.

Placement. The room kept in the request-table channel is 4.5 x 28.0 um (126 um2), from x = 93.1
to 97.6 um and y = 21.6 to 49.6 um, and holds only fill in route-6. The table's read data leaves
on its west edge into this channel, and route-6 placed the reorder buffer's `slot_last_q` and
`slot_resp_q` flops between x = 89 and 134 um, around the table and the first reorder-buffer
macro. The slot flags, their mux and `worst_q` therefore go into the room, which they fill to
about three quarters before scan replacement. The fabric-side flops go beside the STATUS flops,
which route-6 placed north of the reorder buffer (RD_ERR at x = 132.6 um, y = 58.0 um) and not in
the AHB-Lite column.

The ECO stage (`make eco-stage`, `eco/stage.mk`) brings the change into the frozen design's
final database in these steps:

- It synthesizes the patched RTL with the frozen flow's settings and writes both netlists and
  the start database as tables of connections.
- `eco/flow/cone_diff.py` simulates every net of both netlists on 8,192 random patterns, with
  registers, ports, macro pins and clock gates as the leaves. An endpoint (a register, clock
  gate or macro input, or an output port) whose value differs between the netlists is changed,
  and its new cone is copied into the database gate by gate down to registers, ports and macro
  pins.
- Where a net of the new cone has the same values as a frozen net that the database still holds,
  that net is only a candidate. z3 is given both cones and must prove them equal (unsat)
  before the frozen net is reused; a pair that is sat, unknown or out of time is copied instead.
  Random values alone are not enough: a decoder term or a wide OR is 0 or 1 on nearly every
  pattern, and eco-2 reused such a net of the wrong function, which joined a `bus_clk` register
  into the STATUS read path. `make eco-cone-bad` shows the proof refusing a 20-input AND that
  matches on every pattern and reusing an equal net written in another form.
- The changed endpoints themselves are still found by the random values, as are the two
  registers that synthesis renamed. A change seen only on rare inputs would go unpatched. The
  sign-off command's equivalence check of the ECO's final netlist against the new synthesis
  would then fail, so such a miss cannot pass sign-off; the stage does not prove it by itself.
- Gates left without loads are swept. New cells go into the room when their connections lie
  within 30 um of it, and otherwise beside their connections; fill is taken out where they go.
- New flops are swapped for scan flops, stitched into a chain of their own clock (below), and
  clocked from the nearest leaf net of their clock's tree.
- Repair runs on the whole design. The nets whose pins the patch changed, new ones and frozen
  ones with new loads, are estimated from placement; every other net keeps the start
  database's extracted parasitics, read from a copy of its SPEF without the changed nets.
  Reading the whole SPEF gave a reused decode net only its old wire in eco-3, and a 71 um branch
  on it went unbuffered.
- No start cell moves. A start cell that repair makes wider than the free room beside it (fill
  aside) gets its old size back and is kept from repair, and repair runs again.
- Only the nets whose pins changed are routed again, first globally and then in detail.
- A second round extracts the routed change and repairs it on those parasitics with 60 ps of
  setup margin, and routes again only the nets whose pins it changed. The margin is the frozen
  flow's global-route margin, for the same AHB-Lite read paths: the nets that a round routes
  lose 40 to 70 ps against their estimates (eco-5: +15.3 ps at the second round's global route
  with 15 ps of margin, -54.3 ps once routed).
- A third round runs the second round's scripts once more on the second round's routed
  database. Each round's repair is timed before its new buffers are legalized into the nearest
  run of fill, so part of what it mends comes back once they move: eco-6's second round read
  +60.5 ps at its global route and -13.5 ps (5 endpoints) once routed.
- A fourth round runs them once more on the third round's routed database.
- Last, after the slew rounds below, the logic cells of every setup path within 25 ps at SS are
  swapped for their SLVT flavour, which shares footprint and pins, so nothing is routed again.
  The margin is the frozen design's sign-off setup slack (+18.5 ps) with 6.5 ps for the
  difference between the stage's timing and sign-off's, so that the change gives none of the
  frozen margin away. (eco-7, at a 5 ps margin: twelve cells on the new STATUS bit 8 path, from
  -1.4 ps to +22.0 ps. eco-11, at 5 ps, read its worst path at +5.6 ps, swapped nothing and
  signed off at +4.7 ps, because the repair rounds had put two LVT buffers on the AHB-Lite
  address decode, which the change loads. eco-12, at 25 ps on eco-11's routed database: eight
  cells, and the flow's fabric_clk setup went from +5.6 to +37.2 ps; see `runs/eco-12.rst`.)
- In each later pass of a round's repair, repair_design runs again with the start cells that got
  their old size back kept from repair, so that it buffers their nets instead. (Written after
  eco-8, where an INVx1 with six new loads kept 386 ps of slew. In eco-9 that net still read up to
  358.7 ps at SS at sign-off. Run again on the fourth round's input, repair made the inverter
  stronger, the stage gave it its old size back, and repair's buffers on its net brought its
  estimated slew to 210.6 ps; routed, it read 358.7 ps. Repair's buffers are timed on placement
  estimates, and the last round is not repaired again: the slew rounds below mend that.)
- After the fourth round, two slew rounds run on the routed change. Each extracts it, and its
  own extraction equals sign-off's (eco-9's final database read 392.6 ps at the worst
  scan-enable pin in both). A slew round lists every pin above 304 ps (95% of the Liberty limit
  of 320 ps) at SS, TT or FF, since TT read above SS at that pin, and runs repair_design there.
  The nets that it makes are estimated with the signal wire's resistance at 2.5 times and its
  capacitance at 1.75 times the platform's figures. eco-9's two failing nets read far better on
  placement estimates than routed: a repair buffer's scan-enable net with 77 loads over 30 um
  read 168 ps against 393 ps with the same wire capacitance (15.0 and 16.3 fF), so its resistance
  was under-read; a frozen INVx1 whose net the change took 30 um south read 211 ps against 359 ps,
  with 13.9 fF of wire estimated and 24.3 fF routed, since the route detours. With both factors,
  eco-9's final database estimates the first net at 421.7 ps (routed 392.6 ps) and the second at
  347.3 ps (routed 358.7 ps, 3% above), which the 304 ps target and repair's 10% slew margin
  cover. Of eco-9's nets with five pins or more, the
  2,617 that read over 100 ps routed read at most 2.8 times (median 1.1) their estimate at the
  platform's figures. New cells go into fill as in the change rounds, their nets are estimated again where they now stand, and repair
  runs again while a pin is over, up to three passes; hold repair follows each pass. Only the
  changed nets are routed again. A slew round that finds no pin over passes the routed database
  on unchanged. On eco-9's fourth-round database, the first slew round found 42 pins over 304 ps,
  inserted 6 buffers (a start cell that repair made stronger got its old size back), and the
  second found none after routing (run eco-10, `runs/eco-10.rst`).
- New flops are stitched into the nearest chain of their clock among the chains that are still
  below the mean length with the new flops counted in, so the chains stay balanced. (Written
  after eco-8, whose bus_clk chains ran from 617 to 722 flops. In eco-9 the chains came out at
  631 to 635 flops on bus_clk and 446 to 447 on fabric_clk, and the chain check passed.)
- After the second and third rounds' repair, every clock pin above 57 ps of slew at TT has its driver made
  one size stronger while it fits where it stands. The frozen design's worst clock pin read
  58.8 ps against the 60 ps limit, and the change's new wires beside its leaf net took it to
  60.6 ps in eco-5 without touching the net.
- From the second round on, ahead of repair, every register or macro clock pin above 347 ps at
  SS has the clock-tree buffers on its clock path (up to six stages above it, through clock
  gates) tried at each stronger size, one trial at a time; the trial that takes the latest such
  pin down most stays, where the cell fits where it stands and no register of any clock falls
  below a floor (the mean of the clock's registers less 26 ps, or the earliest register at the
  start where that is lower), until no pin is above 347 ps. New wires beside a frozen clock net
  load it through their coupling without touching it: in eco-8 a new net added 3.6 fF to the
  28.3 fF of an AHB-Lite gated branch's net, whose registers read 356.7 ps against the 350 ps
  insertion limit (348.0 ps at the start). Repair runs after the guard, so it mends what the
  earlier clock does to hold. In eco-9, without the floor, the guard made the fabric_clk leaf
  buffer above that branch's clock gate stronger (BUFx8 to BUFx12f): the insertion limit was
  met (346.5 ps), but the registers under that leaf fell to 295.8 ps, and the fabric_clk port
  registers spread 31.6 ps about their mean against 29 ps. With the floor, the guard instead
  makes the branch's last buffer stronger (BUFx12 to BUFx12f on eco-8's database: 346.1 ps). In
  eco-11, the whole stage with the floor, it made the same choice (351.9 to 341.7 ps at the
  latest pin), the insertion came out at 345.7 ps and the fabric_clk port registers spread
  18.8 ps.
- The frozen flow's finishing stage puts fill back and writes the GDS.
- The stage writes the instance report: each added, removed and resized instance with its cell
  and location, and the sums that `runs/` records.

Timing in the response loop:

- Cycle 1, the one-cycle slot, does not change. The table is read at the same address and enable,
  and nothing new is computed from the registered RID.
- In cycle 2 the new table bit comes from the same macro read as the request-last flag and is
  written to the same slot.
- In cycle 3 a third 128-to-1 mux runs beside those of RRESP and the request-last flag.
- In cycle 4 a two-bit compare and mux sits between flops (`read_side_q`, `worst_q`) and the
  output register.
- A beat still reaches the read-data FIFO five cycles after the R port register, within the
  seven of the credit loop. The notice starts at the FIFO push and never feeds back into the
  credits.

Throughput
~~~~~~~~~~

One beat per 2 ns fabric cycle is 0.588 beats per bus cycle. For reads the binding resource is
the tag, held from issue to RLAST:

- With single-beat reads, 64 tags cover 64 / 0.588 = 108 bus cycles from AR issue to RLAST.
  The tile's own part is the AR register and the R port register, so the NoC may take 96 cycles.
- The reorder-buffer slot is held from issue to drain, about 6 cycles more than the tag. With the
  latency at 96 cycles, 0.588 x 102 = 60 slots of 128 are used, and 16-beat bursts need 8 bursts
  in flight for the same latency, so the slots are never the limit within 96 cycles.
- Writes hold an ID slot from the AW handshake to B. Single-beat writes at 96 cycles of B latency
  hold about 59 of the 64.

The interface note states the 96-cycle range in which one beat per fabric cycle holds in each
direction. The bench's workload runs inside it with responses out of order across IDs.

Fabric edge
-----------

The edge carries 448 inbound and 328 outbound signals, 56 and 41 lanes of 8 bits. Channels are
packed into lanes across channel boundaries, and the field widths are chosen so that every pin is
read or driven (the interface note's lane table). The lane order follows the floorplan columns
from west to east.

Credit depth R. The tile decides READY in cycle c; it is on the pins in cycle c+2. The fabric
answers after D cycles (at most 4), and the beat reaches the FIFO write port 2 cycles after the
pins. A READY given in cycle c can therefore bring a beat that is written up to 8 cycles later.
When the tile decides in cycle c, the grants of cycles c-8 to c-1 may still be in flight, plus
the one being decided, 9 beats in all. The FIFO's free count can lag the write pointer by up to
3 cycles in the implementation, so R = 9 + 3 = 12.

Tile to fabric, the tile pops a FIFO in the cycle in which it sees READY, which left the pins 2
cycles earlier, and the beat is on the pins 2 cycles later. A beat on `fabric_out` in cycle t
thus always had READY on `fabric_in` in cycle t-4.

READY after a reset. Outside the reset READY is `free >= 12`, and the write half of each FIFO from
the fabric holds its free count at 0 until its echo of the reset has fallen. Take the edge at which
`fside_rst` falls as fabric edge 0, which is also where the status lane returns after an edge
reset. A two-flop synchronizer passes a level by the third edge of its destination clock.

- The bus side sees the fall by its third `bus_clk` edge, 3 x 1.176 = 3.5 ns later (3.0 ns in the
  1 GHz grade). That is before fabric edge 2 at any fabric clock up to 500 MHz.
- The echo comes back by the third fabric edge after that, edge 4 at the latest.
- The free count is loaded at the next edge, and READY is 1 in `lout` from edge 5.

READY therefore rises at most 5 fabric cycles after the fabric side leaves reset. With a fabric
period above 3.5 ns the bus side has seen the fall before edge 1, and the bound is 4. In
simulation READY came 3 to 5 cycles after the status lane's return.

Pin muxes. Each lane can be placed at one of P adjacent slots of its direction, so no mux input
travels more than P lane widths. P is the sizing parameter, planned at 8 and allowed from 4 to 12.
It is fixed from the cell count of the first synthesis (see Sizes).

Memories
--------

=================== =================== ===== ============== ============================
Memory              Macro               Count Write / read   Bits used
=================== =================== ===== ============== ============================
Read-request FIFO   fakeregfile_32x46   1     fabric / bus   42: address, length, PROT
Write-request FIFO  fakeregfile_32x46   1     fabric / bus   42
Write-data FIFO     fakeregfile_64x64   3     fabric / bus   144: data and strobes
Read-data FIFO      fakeregfile_64x64   2     bus / fabric   128; RRESP and last in flops
Stream FIFOs        fakeregfile_64x64   4 x 2 per direction  89: data, keep, last, user
Request table       fakeregfile_64x64   1     bus / bus      one entry per read burst
Reorder buffer      fakeregfile_128x64  2     bus / bus      128; RRESP and last in flops
=================== =================== ===== ============== ============================

The macros' area is 2 x 102.1 + 14 x 234.1 + 2 x 280.9 = 4,043 um2. The logic never lets a
read and a write of one address in one cycle depend on the macro.

Floorplan
---------

The die is a 4:1 rectangle with the fabric edge as its long north side, at 53% starting
utilization (synthesized and scan-replaced cells, taps and macros over the core).

The RTL is frozen at commit d29cb52, the last change to `rtl/`. On that netlist 53% starting
utilization gives a die of 286.20 x 71.55 um (20,477.6 um2, 4:1) around a core of 284.04 x
69.39 um, and that outline is now fixed: the flow sets the die height to 71.55 um instead of
sizing it from the netlist. An RTL change after the freeze needs a reason from a report, a
review or a failing test, written in its commit.

- North band, along the whole edge: capture flops, inversion, pin muxes and retiming flops, in
  lane order.
- Middle band: the 18 macros in one row, in columns that follow the data flow. West to east:
  AHB-Lite registers and interrupts (no macro), write path (two request FIFOs, write data), read
  path (request table, reorder buffer, read data), then the four stream FIFOs. The macros span
  146 um. Pins are on each macro's west edge, so each pair faces its pins into a shared channel
  (west macro MY, east macro R0).
- South band: port registers, engines and the response loop, each channel's pins under its
  column.
- Macros keep a halo for the hold buffers that their 50 ps hold needs, and free area is kept
  beside the request table and the AHB-Lite status register for the late change.

The frozen netlist sized the die as follows (run place-2, the same RTL).

=================================== =========================================
Figure                              Value
=================================== =========================================
standard cells after scan swap      6,313 um2
macros                              4,043 um2
taps                                about 100 um2
core at 53% starting utilization    284.04 x 69.39 um (19,710 um2)
die                                 286.20 x 71.55 um (4:1)
macro row                           bottoms at y = 21.6 um, tops at 49.6 to 55.2 um
south band                          21.6 um deep
north band                          16.4 um deep over the tallest macro
channel between a macro pair        12.0 um (request table and write data: 18.0 um)
AHB-Lite and interrupt column       24.0 um at the west end, no macro
pins                                778 north, 772 south on M5, 121 west on M4
=================================== =========================================

The columns run west to east as AHB-Lite (0 to 25 um), write path (25 to 95 um), read path (95
to 170 um) and streams (170 to 286 um). The last macro stands flush with the east core edge.

Spare cells
~~~~~~~~~~~

From release 2.0 the frozen and changed designs carry spare cells, so that a small function can
later be changed in metal and via layers alone. The 1 GHz grade has no spare cells.

A cluster holds 15 LVT cells:

=================== ===== ===========================
Cell                Count Width (um)
=================== ===== ===========================
INVx2               2     0.216
NAND2xp5            2     0.216
NOR2xp33            2     0.216
AO21x1              1     0.324
OA21x2              1     0.378
AOI22xp5            1     0.324
XOR2xp5             1     0.486
BUFx4f              1     0.432
SDFHx1              2     1.350
TIELOx1, TIEHIx1    1, 1  0.162 each
=================== ===== ===========================

That is 11 logic cells, 2 flops and 2 ties in 6.264 um of row (116 sites), 1.69 um2. Every input,
the flops' D, SI, SE and CLK included, is tied to the cluster's TIELO, and the outputs stay
open. A tied clock pin makes a spare flop a sink of neither tree until an ECO connects it. Every
spare is named `spare_<cluster>_<cell>` (clusters `n00` to `n15`, `s00` to `s15`, `a0`, `a1` and
`c0` to `c8`).

The clusters are placed by `flow/spares.tcl` at the end of the frozen design's global placement
stage, before the placement stage's detailed placement. The grid follows from the floorplan
figures above:

- North and south bands: 16 clusters each, 18 um apart, the first 9 um from the west core edge,
  so that 16 pitches span the 284 um core. The north clusters stand on the row nearest the
  middle of the north band above the common macro top (y = 59.94 um), the south clusters on the
  row nearest the middle of the south band (y = 11.07 um). Where a tap stands at the nominal
  place, the cluster moves along its row to the nearest free run of 116 sites.
- AHB-Lite column: two clusters on the column's centre line, a quarter of the macro height
  above the row bottom and below the common top (y = 28.35 and 42.39 um), clear of the late
  change's 4 x 4 um room at y = 36.4 to 40.4 um.
- Channels between a macro pair: the 12.0 um channel loses 2 um of row halo and a 1.5 um hold
  strip on each side, which leaves 5.0 um of row, less than a cluster. A channel cluster is
  therefore two rows of 58 sites (3.132 um each), halfway up the lower macro of the pair. In the
  request table channel the late change's 4.5 um room takes the middle, and the cluster stands
  in the 3.26 um east of it.

That gives 43 clusters, 645 cells and 72.7 um2, 1.1% of the 6,440 um2 of standard cells after
placement. Clusters keep clear of the macros' halos and hold strips and of the late change's
room.

The distance that a metal-only change can bridge sets the pitch. Between two band clusters the
gap is 11.7 um, so a cell in a band lies at most 5.9 um along the band and 10.4 um across it
from a cluster's box. A channel cell lies at most 2.4 um across and 14 um along the channel from
its cluster. The floorplan check measures the largest distance from a logic cell's centre to the
nearest cluster's box (Manhattan) and holds it to 20 um.

The spares are protected through every later stage:

- Every spare is FIRM, so no legalization moves it, and the gates and ties are dont_touch. The
  flops are not, because a dont_touch flop stops the clock tree builder (ODB-0370). They have no
  timing path (clock tied, output open), so no repair selects them.
- Scan stitching, chain reordering and the scan check skip the `spare_` flops, and the scan check
  reports their count (86).
- The late change's ECO stage uses no spare, and its dead-gate sweep skips `spare_` cells. Its
  instance report gives the spares used and changed.
- The floorplan check (`make check-floorplan-final`, `eco-check-floorplan`) counts the clusters,
  checks each cluster's masters, ties, packing, status and dont_touch, compares every spare's
  place and master with the placed database (frozen design) or the frozen final database
  (changed design), and measures the largest distance. `make check-floorplan-spares-bad` shows
  it fail on a copy with one spare removed and one moved.

Clocking
--------

Both trees start at the centre pins and run along the long axis as a trunk with short branches
north and south. The limits are 350 ps of insertion delay and 80 ps of skew on both clocks at
every corner, with register-file clock pins balanced with the flops.

The NoC endpoint and the fabric edge are balanced to 350 ps. A port path of the tile is timed
against the mean arrival at its port registers, so a tile tree that arrives earlier than 350 ps
takes margin from the neighbour's paths: at a mean of 250 ps, an input launched at 350 ps with
470 ps of budget is captured 100 ps early and the READY inputs lose 100 of their 671 ps. We
therefore build each tree so that the port registers' mean arrival is as close to 350 ps as the
cap allows, at least 300 ps at SS, and keep the port registers within 29 ps of their mean at every
corner and mode. The project's clock script measures insertion, skew, the port-register mean and
spread, and re-times the port paths of the fabric edge and the NoC endpoint (the AXI4 manager
and the four streams) against an external clock of 350 ps latency at SS. The
neighbours are balanced to that figure at SS and are built from the same cells, so at TT and FF
the script scales their latency by the ratio of the tile's own mean flop latency at that corner to
the one at SS.

The trees are balanced on global routes at SS. Route-6 showed how far the routed trees stray
from that estimate: sinks came out 35 ps below to 6 ps above it, 23 ps below on average on the
bus tree and 9 ps below on the fabric tree. Its latest sink, a register-file clock pin of the
stream transmit FIFOs, was balanced to 346.7 ps and routed to 351.3 ps. The register-file pins
are the late sinks because each one hangs on a BUFx12 of its own, fed from the input net of the
nearest leaf buffer, so it sees a leaf buffer's delay plus the wire to a 25 fF pin, and the
balance pads of the second pass had pushed their branches past the target. We therefore set
these targets for the latest sink on global routes:

========== ============= ============== ==================================================
Clock      Target        Cap            Margin under 350 ps
========== ============= ============== ==================================================
bus_clk    340 ps        340 ps         10 ps, against 3 ps seen above the estimate
fabric_clk 335 ps        340 ps         10 ps, against 6 ps seen above the estimate
========== ============= ============== ==================================================

The balance pads raise each branch towards its target, and a trim pass then takes out the pad
nearest each sink above the cap. The port registers' mean then sits about 15 ps below the
target on global routes and lower once routed, still above the 300 ps floor. The change stage
on the routed database keeps a last guard: it takes out the balance pad nearest any register
whose clock arrives after 347 ps at SS on the extracted layout, up to five stages above it and
through clock gates. The change stage runs twice. The second round reads the first round's routed
and extracted result, because the nets that the first round routes again move nearby paths by up
to 10 ps (route-7: one FF hold endpoint went from above 5 ps to -4.9 ps).

Up to release 1.2 each round's repairs timed the layout on wire load models after their first
change. The resizer drops the extracted parasitics once it changes a net (EST-0027), so the
setup and hold repairs saw the AHB-Lite read paths about 40 ps better than the extraction
(spares-1: -25.5 ps read as +17.3 ps). From release 2.0 a round of the frozen design estimates
parasitics from placement and then reads its extraction again, less the nets that took a removed
balance pad's loads, so only the nets that a repair changes are estimated
(`ECO_KEPT_PARASITICS`). The 1 GHz grade keeps release 1.2's rounds.

After the second round the frozen design's layout is extracted once more, and the logic cells on
the worst path of each setup endpoint within 25 ps of its target at SS are made SLVT
(`eco/flow/vt_swap.tcl`, the same stage as the changed design's). A cell and its faster flavour
share footprint and pins, so the stage routes nothing again. Registers and clock cells keep their
flavour, and a path's swaps are taken back if hold falls below 5 ps. The 1 GHz grade leaves the
stage out.

Two clock guards follow on that extraction. The first takes out the balance pad nearest any
clock pin above 347 ps at SS, up to ten stages above it through buffers and clock gates, and
routes its input net again (`flow/late_pads.tcl`). The change rounds reach only five stages, and
in repair-1 the AHB-Lite map registers, below a clock gate six stages under two pads in series,
read 363.3 ps until one pad was taken out (346.5 ps after it). The second times the clock pins at
TT. Sign-off allows 60 ps of clock slew, and a leaf net whose global route runs far round a crowded band can exceed it at
its far pins however strong its driver (repair-1: 95.1 ps on a north-band leaf of 171.5 um of wire
for pins within 52 um, 85.4 ps with a BUFx16f). Every net with a clock pin above 57 ps is routed
again, globally on its own and then in detail among the kept wires (`flow/leaf_route.tcl`). Both
guards run in the frozen design and the grade, and in the changed design after its threshold
swaps, on that database's extraction: the change's new and rerouted wires load the frozen clock
nets through their coupling (repair-2: `clknet_1_0_0_fabric_clk_regs` from 14.9 to 18.3 fF on
the same wire, and the latest fabric register from 346.5 to 358.1 ps after the change's first
round), which the change rounds' stronger buffers do not mend.

The grade's tree builder balances its clock gates against the deeper register tree with delay
buffers of its own, on its estimate of each gated branch, and in repair-1 twenty gated AHB-Lite
branches came out between 350 and 382.7 ps at SS on the final extraction, with no balance pad
above them. A third guard, the grade's alone (`LATE_GATES`, `flow/late_gates.tcl`), runs between
the two: it hangs the clock pin of each gate whose registers read above 345 ps on the output of
another buffer of the same clock's ungated tree within 25 um (70 um in a last pass), chosen so that
the branch's latest register comes nearest 332 ps, on a buffer whose own registers read at most
335 ps (345 ps in the last pass). A branch that finds no such buffer has its gate or the buffers below
it made stronger, one trial at a time on the timer, down to 335 ps. The moved branches' nets are
routed again as in the other two guards.

`scan_en` and `test_mode` are held by case analysis in both modes, since the tester keeps
`scan_en` at 1 through a whole shift and changes it only with the clocks stopped, so neither
tree is timed as data. Their trees are built for slew instead: a buffer at each port, then
repair to a fifth under the slew limit and a tenth under the capacitance limit on placement and
again on global routes, because routed wires on the `scan_en` tree read up to 12% above their
estimate on route-6. The global-route report gives the worst slew on each tree.

Clock crossings
~~~~~~~~~~~~~~~

Data crosses between the clocks only as FIFO words, read at addresses that the synchronized
write pointer has passed. Every other crossing is a group of levels through `rbit_sync`, two flops
with nothing between them and left out of scan. The sign-off configuration names each group below
by its source registers, so a signal that is not in the table fails the crossing check.

================================= ======= ========== ==========================================
Source                            Bits    Into       Why the far side sees no torn value
================================= ======= ========== ==========================================
FIFO write pointer                7, 6, 5 read side  Gray count, cleared only while that side
                                                     is flushed
FIFO read pointer                 7, 6, 5 write side Gray count, cleared only while that side
                                                     is flushed
masked interrupts                 32      bus_clk    independent levels, one event per line
RD_BUSY, WR_BUSY, two drain flags 4       fabric_clk independent levels, read only as STATUS
                                                     bits
`fside_rst`                       1       bus_clk    one level, at least 16 fabric cycles long
bus reset after its synchronizer  1       fabric_clk one level, becomes BUS_LIVE
`fabric_down`                     1       fabric_clk one level, echo of a fabric-side reset
BUS_LIVE                          1       bus_clk    one level, echo of a bus reset
================================= ======= ========== ==========================================

The pointers are 7 bits wide on the 64-entry FIFOs, 6 on the request FIFOs and 5 on the write
response FIFO.

- A pointer jumps to zero when its FIFO is cleared. The reset handshake clears it only while the
  far side is flushed, and the minimum reset length lets the zero settle before that side leaves
  its flush (see *Resets*). The RTL checks on each side that its own pointer is zero when its
  flush ends.
- Each interrupt line and each live status bit is synchronized on its own, so two that change in
  one cycle can reach the other clock a cycle apart. No logic of the tile decodes two of them
  together, except DRAIN, which is the OR of the two drain flags.
- The nine FIFOs' echo synchronizers sample the same level on each clock, and synthesis merges
  them into one per clock. Every FIFO therefore sees an echo in the same cycle.
- `bus_rst_n` and `fabric_rst_n` enter through `rbit_reset_sync`. The read-data FIFO (RRESP and
  last) and the write-response FIFO are the only ones with words in flops. Words in the register
  files cross inside the macros, which the crossing check does not see.

Sign-off checks only the structure of each crossing. Gray coding follows from the RTL, in which a
pointer moves by at most one step per cycle outside a clear. The settling of a cleared pointer
is timed on each final layout by the project's pointer check (`make pointer-settle` and
`make eco-pointer-settle`, steps of `make signoff`). With resets at their minimum length, the
zero has 22,000 ps from its launch to the far synchronizer's first flop for a fabric pointer
into bus_clk, and 29,296 ps for a bus pointer into fabric_clk; the derivation stands in the
script. Every pointer bit arrives within 500 ps at SS. `make pointer-settle-bad` gives both
resets 2 cycles and fails on the nine fabric pointers.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps (M5 crosses the macros' M4 pins), and an M8 and
M9 mesh that forms the block's power pins. M7 carries signals, and signals route on M2 to M7.
Static IR drop stays within 3% per rail at the workload's power plus 2 mW per macro (36 mW for
the 18, an estimate from the requirements).

Test
----

Full scan: every flop except the synchronizer and reset-synchronizer stages is a scan flop, in 16
chains, 8 per clock. Each clock's flops are cut into 8 slices along the long axis, one chain a
slice, and stitched by location after global placement. Once the trees are built, each chain keeps
its flops and is reordered so that the flops of one leaf clock net follow each other. A link
between two leaf nets sees their skew in shift mode and mostly needs a hold cell, while a link
within one leaf net almost never does (route-3: 3,962 of the 4,000 links with hold cells joined
two leaf nets). The reorder cuts the links between leaf nets from about 5,000 to about 1,150. No chain mixes clocks or ends on a synchronizer's first
stage. `test_mode` routes the reset ports straight to the logic. Clock gates are ICG cells behind
`rbit_clock_gate`, with their test enable on `scan_en`. Cells are at most 35% SLVT and the rest
LVT, with flops and clock buffers LVT.

Sizes
-----

The requirements plan about 48,000 placed cells, and P moves the count most. The first full
synthesis at P = 8 (ORFS, LVT and SLVT at SS, flat) gave these figures:

======================================= ===============
Figure                                  P = 8
======================================= ===============
synthesized cells, macros included      42,453
flops                                   8,827
clock gates                             76
standard-cell area after scan swap      6,313 um2
placed cells (after repair)             42,905
======================================= ===============

The clock trees, hold repair and timing repair then add cells. After the trees and global
routing of route-1 the design held 52,454 standard cells without taps, 9% over the planned
48,000, and 7,245 of them were hold delay cells. Traced to their loads (route-3), 4,049 served a
scan flop's SI pin, almost all on links between two leaf clock nets, and 599 the register files'
data inputs. With each chain reordered by leaf net after the tree (see *Test*), the same
placement ended global routing with 50,441 cells (route-4), and route-5 with 50,245, 5% over
the requirements' estimate.
The rest of the growth is the trees (2,515 clock cells, 557 of them delay buffers for balance)
and the register files' 50 ps of input hold.

P = 4 would remove roughly 2,500 cells. A unit synthesis of the edge and the registers alone
gave 1,635 um2 at P = 4, 1,714 at P = 6, 1,858 at P = 8 and 2,256 at P = 12, so P = 12 would add
about 400 um2 and P = 4 would save about 220 um2. We keep P = 8, which the requirements name as
the plan, and correct the planned size of this specification to about 50,000 placed cells, taps
left out. Throughput does not depend on P.

The specification's `cells` figure of 96,000 is the ceiling that the size check holds the
synthesized netlist to, not the planned size. It is twice the planned size because synthesis
settings alone move the count by half. The planned size stays here, measured by the flow's
own reports. The synthesized count of 42,453 is well within the ceiling.

Verification
------------

The interface note is the specification that the bench is written from. The bench is
self-checking at the top level, with a transaction-level reference model that predicts every
output, a NoC model that reorders responses and accesses across IDs, and protocol checkers on
every port. Its workload run prints the throughput figures (read and write beats per fabric cycle
in percent, and the most read bursts outstanding), and gives the activity for power.

The read ordering rules are model-checked in Murphi (*Read path models*). Each counterexample
the models found is a test in the bench's `fabric_reset` run.

Known gaps of the bench:

- Two mutants survive, and we hold both to be equivalent at the ports. The `fabric_reset` and
  `slow` runs drive read and write requests into the first cycles of each kind of fabric
  side reset (5 rounds of 3 causes, request delays D = 0 to 4), which reaches both mutated
  terms, and every output was equal to the unmodified RTL's in every cycle, also at fabric
  clocks of 2 to 10 ns and bus clocks of 1.176 to 6 ns.

  - Mutant 0 lets the read-request FIFO take a beat in the first fabric cycle of an edge reset.
    For `fabric_rst_n` and `ahb_hresetn` the edge that makes the push also sets the fabric
    side's reset flag, so the new write pointer and the flag cross to the bus side through
    synchronizers of equal depth and arrive in the same bus cycle. The read-side flush blocks
    the read, both pointers are cleared by the flush handshake before either side leaves its
    flush, and the free count is forced to 0 meanwhile, so no output differs. Only a push into a
    full FIFO could, and the credit rule keeps at most 29 of its 32 entries in use. After an
    EDGE_EN clear the flag is already set in that cycle, and the FIFO's own flush refuses the
    beat.
  - Mutant 90 removes the echo term from the write-request FIFO's read-side clear. The echo is
    1 while `fabric_down` is still 0 only in the bus cycles of the first fabric cycle of a bus
    side reset, and there the read-side flush is already 1 through the same echo and the bus
    reset, so nothing is read. The mutant only clears the read pointer about one fabric cycle
    later, while the write side is still held flushed.

  Neither argument is a proof, so both stay listed as survivors.

- The same requests check where each cause starts the reset: the edge that samples
  `fabric_rst_n` or `ahb_hresetn` low, or the first `fabric_clk` edge after the end of the data
  phase that clears EDGE_EN. A request that the logic sees after that edge is dropped, and the
  check fails if its burst reaches the AXI4 port. One seen up to that edge is issued only if the
  bus side took it from its FIFO before it saw the reset, and is otherwise lost with the FIFO's
  contents, so the check leaves those requests free. Software that clears EDGE_EN while the
  fabric still sends requests can't tell which of the last ones were issued, and the fabric gets
  no response to any of them.
- Whether a second `m_axis` beat was held behind the offered one at a fabric-side reset can't
  be seen at the ports, so dropping it would only be caught indirectly.
- The bench allows old bursts a grace time of 2 fabric and 10 bus cycles around a fabric-side
  reset. That figure is the bench's own estimate of the synchronizer delays.
- The workload reaches 64 reads outstanding while it serves a backlog at the start of its
  window. In steady state at the 96-cycle latency limit about 57 are outstanding, which is what
  one beat per fabric cycle needs.

Speed grade at 1 GHz
--------------------

The SoC's faster grade runs the NoC at 1 GHz while the fabric stays at up to 500 MHz.
`rancagua_bit_1g` is a second implementation of the changed design (the late change included),
built from RTL on the released outline with the released pins, so that the SoC top can place
either grade in the same slot. The released designs keep every input and result.

Budgets
~~~~~~~

Each bus-clock interface keeps its share of the period, since the NoC endpoint and the interrupt
controller close their side of each boundary at the same grade.

============================================ =============== ===============
Item                                         850 MHz grade   1 GHz grade
============================================ =============== ===============
`bus_clk` period, func                       1,176 ps        1,000 ps
AXI4 and stream ports, in and out            470 ps (40%)    400 ps (40%)
interrupts, out                              530 ps (45%)    450 ps (45%)
crossings and reset inputs                   1,176 ps        1,000 ps
READY inputs to the output and skid enables  671 ps          565 ps
============================================ =============== ===============

The READY inputs get the period less their input delay and the setup uncertainty.

The fabric clock, the fabric edge and AHB-Lite budgets, the uncertainties, shift mode and the
clock targets (350 ps insertion, 80 ps skew, port registers within 29 ps of their mean and a mean
of at least 300 ps at SS) are those of the 850 MHz grade. The constraints are the released files
with the period and the bus-side budgets as settings of each grade (`constraints/grades.tcl`).
The grade's own SDC files in `constraints/1g` set the grade and read the shared ones.

Throughput
~~~~~~~~~~

One beat per 2 ns fabric cycle is 0.5 beats per bus cycle, so 64 single-beat reads span 128 bus
cycles from AR issue to RLAST. We keep the 12 bus cycles that the 850 MHz limit leaves to the
tile, so the NoC may take 116 bus cycles, which the interface note states as the grade's NoC
latency limit. Counted in the read engine, a tag is busy for about L + 4 bus cycles at a NoC
latency of L (taken at allocation, ARVALID in the next cycle, the R port register, the retire,
and allocation sees the free tag a cycle later), so the allowance is conservative. The limit
assumes nominal clocks: at 128.0 bus cycles per 64 fabric cycles the floor has no fractional
room at 1 GHz, and a fabric clock 100 ppm fast against a bus clock 100 ppm slow gives 115. At that latency the reorder buffer holds about 0.5 x (116 + 18) = 67 of its
128 slots, and single-beat writes hold about 60 of the 64 write IDs. The response loop's rules
are unchanged: an arriving beat's slot comes from the registered RID in one bus cycle, and a beat
that completes the head reaches the read-data FIFO within 7 bus cycles of the R port register.

The bench's workload draws its NoC latencies up to the grade's limit. At 1.0 ns it passes every
run of the changed design with both rates at 100% and 64 reads outstanding (64 in the first 512
fabric cycles of the window, 59 after them, run `bench-4`).

Power and grid
~~~~~~~~~~~~~~

The workload drew 124.9 mW on the changed design at 850 MHz (release-6): 88.9 mW of cell and
macro power, 70.8 mW of it in the register files, plus the specification's 2 mW for each of the
18 macros. The register files' Liberty gives 1.345 pJ per clock edge on each clock pin, so the 21
clock pins on `bus_clk` (of 36) carry 49.5 mW of the 70.8 mW. At 1 GHz they and the bus side's
flops and tree switch 18% faster:

================================================== ==========
Part                                               Added
================================================== ==========
register files, 49.5 mW on bus_clk x 0.176         8.7 mW
standard cells, 18.1 mW x 59% on bus_clk x 0.176   1.9 mW
================================================== ==========

That is about 135.5 mW on the workload, 10.6 mW more, before the grade's own sizing.

The block's share of the static IR drop is 2.7% per rail in this grade, so that the SoC top
keeps 0.3% at the straps with either grade in the slot. In release-6 the changed design's worst
drop was 2.64% on VDD (2.45% on VSS), at the read-request FIFO's register file, and 2.20% at the
write-request FIFO's. Both are the 6.08 um wide macros, crossed by only two pairs of M5 straps at
the macro grid's 2.7 um pitch. The standard-cell area stayed below 0.8% everywhere, and the cells
beside the read-request macro read 0.43%, so the drop is local to the macro. Sign-off's current
map splits its 18.5 mV: about 8 mV in the six M5-to-M6 vias through which its 8.24 mA leaves,
2.3 mV in the M4-to-M5 vias, 2.4 mV in the M4 rails and 3 mV in the grid around it. The request
FIFOs are read on `bus_clk`, so with the fixed 2 mW their current rises by about 7% and the
released grid would give about 2.83% on VDD and 2.62% on VSS.

The grade therefore halves the macro grid's M5 pitch to 1.35 um (`PDN_MACRO_PITCH`). The narrow
macros then have three (read-request FIFO, whose fourth slot falls on a core strap) or four pairs
instead of two, which raises the read-request macro's M5-to-M6 vias from 6 to 9, and we expect
about 2.1% on VDD at 1 GHz. The wider macros, which peaked at 1.67% (VDD) and 1.87% (VSS), take
the same pitch, so one grid serves the row. On the eight MY macros a strap pair then stands
0.36 um from the pin edge instead of 1.71 um, which detailed routing must show to leave the pins
reachable. If it does not, the fallback is a grid of its own for `fakeregfile_32x46`, with the
wider macros back at 2.7 um. The core grid, the M8
and M9 mesh and the supply pins stay as released, and the project's pin check holds the grade's
pins to the released abstract. Over the macros the straps then take 23% of the M5 tracks instead
of 12%. On global routes (trial-1g-2) that took 2% of the block's M5 resources and left no
overflow. The 2.1% is an estimate from the released current map: a drop analysis of our own on
the placed database did not reproduce sign-off's figure of the released layout (it read 40.8%
where sign-off read 2.64%), so no number from it is used, and the grade's sign-off IR check on
both rails is the measurement.

Utilization
~~~~~~~~~~~

Synthesis at 1,000 ps gave exactly the netlist of the changed design's synthesis at 1,176 ps
(43,012 cells with the macros, 9,691 um2), because ABC's delay script meets its own target at both
periods. The late change alone therefore sets the starting utilization: 6,396 um2 of standard
cells after the scan swap, and 53.5% of the core with taps and macros on the grade's first
floorplan, against 53.1% for the frozen design. The floorplan check holds the grade to 53.5%
plus or minus 1%. The grade needs no room kept for the late change, whose logic it already
holds, so its floorplan has no hard blockages.

Flow
~~~~

The grade runs the released stages with `GRADE=1g` (`flow/grades.mk`) in its own results folder,
`build/rancagua_bit_1g`, on 4 threads, so that it can run beside the released designs at 8.

=============== ======================================= ========================
Stage           Setting                                 1 GHz grade
=============== ======================================= ========================
synthesis       RTL                                     the changed design's
synthesis       ABC period                              1,000 ps
floorplan       outline, pins, macro places             as released
floorplan       planned starting utilization            53.5%
floorplan       room for the late change                none
power grid      macro grid M5 pitch                     1.35 um
tree            registers more than 40 um from their    moved to a nearer leaf
                leaf
tree, routing   hold repair                             first pass with 120 ps
                                                        of setup room
repair          register-file read addresses            a buffer of their own
routed layout   clock branches on extracted parasitics  two rounds
ECO rounds      flops taken to SLVT by the repairs      back to LVT
every stage     SDC                                     `constraints/1g`
every stage     threads                                 4
=============== ======================================= ========================

`make signoff` builds and signs off all three designs: the frozen design and the ECO stage as
before, and the grade from RTL to GDS beside them on its own 4 threads. `make signoff-1g` runs the
grade's flow to GDS, writes its views (`make views GRADE=1g`, in `build/views_1g`, from the
constraints in `constraints/1g`), and then runs these steps on the grade's final database and
views, each with its log and status in `build/signoff_steps_1g`, and fails if any fails:

- the sign-off command on `signoff/rancagua_bit_1g.toml`;
- scan shift through every chain of the final netlist;
- the four-state simulation of the grade's RTL and of its final netlist, at the grade's periods;
- pointer settling after a FIFO clear, at the grade's periods and on its SS parasitics;
- the clock script at SS, TT and FF in both modes;
- the SLVT share;
- the pin check against the released abstract;
- the floorplan check, with 53.5% planned;
- the chain check against the final chain order;
- the Liberty check of the grade's timing models at SS, TT and FF;
- the workload with every NoC latency at the limit, at 1.0 ns (116 bus cycles) and at 1.176 ns
  (96), both rates at 100% and 64 reads outstanding (bench-5).

These are the released designs' steps, pointed at the grade's results. CI runs the grade's lock,
design and bench checks, its flow through global placement, its early checks and the pin check
beside the released design's steps.

Where the margin is
~~~~~~~~~~~~~~~~~~~

At 850 MHz the changed design's worst `bus_clk` path had +82.8 ps at sign-off, from the reorder
buffer's head pointer to its slot valid flags, 992 ps of data path through a hold buffer and the
ECO's wire buffers. In the grade, built from RTL, the same path had +169.8 ps at placement with
ideal clocks and +63.4 ps on global routes with the trees built (838 ps of data path), where it is
the worst `bus_clk` path (trial-1g-1). It lost 106 ps between the two, as much as the frozen
design's worst path lost from placement to sign-off, and it still carries a hold buffer of 92 ps
on the trunk of `head_q[1]`, whose inverter drives both the register files' read address and the
128-to-1 mux. The worst path at placement was another, the write engine's response record at
+121.6 ps. No path is short on global routes, so the grade goes to its timing work without an RTL
change, and these points come first:

- The bus tree's port registers average 315.6 ps on global routes. Routed trees came out about
  23 ps faster than their global-route estimate in route-6, which would leave about 293 ps
  against the 300 ps floor and take output hold at FF against the neighbours' clock from
  +11.7 ps to about -1 ps. The port-register branches are to be built to a mean of at least
  323 ps on global routes.
- The fabric tree (below).
- The reorder-buffer loop. Before hold repair the register files' read-address pins get a buffer
  of their own from `head_q`, so that hold delay lands only on that branch (up to 92 ps). If
  detailed routing still leaves the loop under about +30 ps at SS, the RTL change is a copy of
  `head_q` that drives only the register files' read address, with the same reset and update and
  kept apart in synthesis; no cycle moves. If that is not enough, a lookahead head holds
  `slot_valid_q[head_q]` and `slot_valid_q[head_q + 1]` in two flags, each updated with the
  cycle-2 write when the written slot is the one it covers, and a read starts on the flag. The
  128-to-1 muxes are then indexed by the registered head plus one and two, outside the one-cycle
  recurrence. A beat written in cycle 2 is still read in cycle 3 and pushed in cycle 5 of the 7
  allowed, the slot still comes from the registered RID in cycle 1, and a flush clears both flags
  (about 16 flops and two 7-bit compares). Either change is a patch of its own after the late
  change's, with its path and figures in its record.
- With the planned grid, the AWREADY input to `u_write_path.wr_busy` had +59.9 ps on global
  routes with 161 ps of its 565 ps in two hold buffers at the port, and the read engine's burst
  and skid clock gates had +60.4 and +63.7 ps with their clock 129 ps ahead of the launching
  flops. Hold delay is to go on the branches to the late-clocked loads only, and the two gates'
  clock is to be taken from nearer their launch flops' leaf level.

The fabric tree's outcome is in trial-1g-3, route-1g-1 and route-1g-2. The late sink was a
register hung 65 um from its leaf. Balanced on the tree stage's own global routes, the gated
AHB-Lite branches moved by up to 35 ps in the flow's later global routing, so no tree-stage
balance held the spread on global routes (44.5 to 48.1 ps in three attempts). Balanced on the
extracted routed layout, the port registers came within 26.0 ps of their mean, and one
register-file clock pin stayed at 355.0 ps, after the stage had made its driver stronger
(route-1g-2). The stage's own incremental global route had put the net in front of that driver
on M2 and M3. With its nets routed again on M4 and up, its changes tried on the timer and a late
leaf's own tree-stage pad removed (trial-1g-4 and trial-1g-5), the fabric tree's latest sink
came to 344.6 ps and the port registers within 24.0 ps of their mean at SS in release-7. The
read engine's burst and skid gates are clocked 28 ps later by the same stage, which takes out
the top buffer of each one's branch and puts a pad in front of the gate: their enables have +92.7
and +89.3 ps on the final layout (route-1g-3, and release-8 from nothing), against +64.7 and +62.4 ps in release-7. The
text below is the plan as it stood before those runs.

The fabric clock tree is the open point. In the grade's first tree the latest fabric sink came
out at 395.1 ps on the tree stage's estimate (412.5 ps with the planned grid), and on global
routes the fabric port registers spread 33.4 ps about their mean (29 ps allowed) with a mean of
291.4 ps (300 ps floor), where the frozen design's tree met both. The tree stage's targets and
passes are the released ones. The late sink is to be named and the port-register branches built
to a mean of at least 309 ps on global routes, which covers the 9 ps that the fabric tree lost
when routed in route-6.
