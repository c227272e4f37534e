Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show. A second reading
of the plan against the requirements added R10 to R14, and the bench found R15 in the RTL. Each row gives the failing case,
what the plan now does, and the bench run or script that shows the fix. Bench runs are named by
their `+test=` argument.

The late change to the read response (*Late change: worst response of a split read* in the plan)
got the same review from the requirements, the plan and the change itself, and added R16 to R19.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With READY of AR, AW, W or `m_axis` taken into a port register, a beat transferred at the
       end of cycle k is seen as taken only in cycle k+1, so it is sent twice or lost. Dropping
       VALID instead breaks AXI4 and halves the rate.
     - serious
     - READY drives the load enables of the output register and a one-entry skid register
       directly, within 671 ps.
     - `random` runs with random READY stalls and a checker of lost, doubled or withdrawn beats
   * - R2
     - With registered address-phase inputs, a read of STATUS completes with data chosen before
       its address was seen, or every IDLE gets a wait state, which AHB-Lite forbids.
     - serious
     - HSEL, HTRANS, HWRITE, HSIZE, HADDR and HREADY feed HREADYOUT and HRDATA directly, within
       1,040 ps.
     - `ahb`: back-to-back transfers, IDLE between, zero-wait OKAY on IDLE
   * - R3
     - `fabric_rst_n` falls just before a `bus_clk` edge. An asynchronous partner reset gives the
       write-data FIFO's read side a mix of old and reset values, and a stale word leaves with
       its old strobes.
     - serious
     - A reset enters the other domain through two flops, on assertion too. Both pointers are
       held at zero until both sides are out of reset, and the resets are long enough for the
       flush to cross both ways.
     - `reset_sweep`: each reset at every cycle offset of a transfer between the clocks
   * - R4
     - A configuration reset during traffic returns the map and inversion to reset values. The
       edge reads neighbouring pins and the engines issue writes with live strobes.
     - serious
     - The fabric side stays in reset while `ahb_hresetn` is low and until software sets
       EDGE_EN again.
     - `fabric_reset`: configuration reset and EDGE_EN clear in mid-traffic, no AXI4 transaction
       until the edge is enabled
   * - R5
     - An AHB-Lite transfer in the first cycle after HRESETn rises is missed by a slave behind a
       two-flop reset synchronizer, and a dropped write is answered OKAY.
     - serious
     - `ahb_hresetn` is released synchronously, timed as an AHB-Lite input and used directly.
     - `ahb`: write and read-back in the first cycle after the reset
   * - R6
     - A fabric reset during an `m_axis0` packet with TREADY low withdraws TVALID, or leaves the
       packet open so that the next one is appended. Toward the fabric a packet tail arrives
       without its head.
     - serious
     - `m_axis` holds TVALID to its handshake and closes an open packet with a null beat.
       Toward the fabric the rest of an open packet is dropped up to its TLAST.
     - `fabric_reset` and `streams` with stream checkers on both sides
   * - R7
     - `bus_rst_n` falls while AWVALID is high. With synchronous resets AWVALID stays high until
       the next edge, or for good with the clock stopped.
     - moderate
     - VALID and READY outputs are gated by the reset synchronizer output, whose assertion is
       asynchronous.
     - `bus_reset`, and the four-state simulation of control outputs after reset
   * - R8
     - Port registers were budgeted only within the 80 ps skew, but sign-off holds them to 30 ps
       about their mean. Interrupt registers 75 ps late meet 80 ps and miss the port check.
     - moderate
     - Each clock's port registers stay within 29 ps of their mean at every corner and mode.
     - the project's clock script and the sign-off clocks check
   * - R9
     - The planned 770 fabric signals were too few for the channels, and channel-aligned lanes
       would need 832.
     - moderate
     - Channels are packed across lane boundaries into 448 inbound and 328 outbound signals.
     - the interface note's lane table, and `random` with every pin exercised through a
       non-identity map
   * - R10
     - The neighbours are balanced to 350 ps of insertion, but the tile times its ports from its
       own mean arrival. At a mean of 250 ps the READY inputs lose 100 of their 671 ps and
       short output paths fail hold in the neighbour, with sign-off clean.
     - serious
     - The trees are built for a port-register mean of at least 300 ps at SS, as near 350 ps as
       the cap allows, and the port paths are re-timed against an external clock of 350 ps.
     - the project's clock script (after the clock tree)
   * - R11
     - After a bus reset of minimum length the FIFOs reopen while old write beats are still
       crossing the edge. They are stored and taken as the first data of the next write, so
       every later write is shifted.
     - serious
     - BUS_RESET holds the fabric side in reset until the fabric acknowledges it with BRST_ACK,
       sent after its last old beat.
     - `bus_reset`: beats in flight before BRST_ACK are never taken
   * - R12
     - Two writes to one address leave on different IDs, and the NoC may perform them in either
       order. The fabric port has no ID, so its user expects request order.
     - moderate
     - The interface note states that outstanding requests have no order at the target, even
       on one address, and that the fabric waits for a response where order matters. The NoC
       model reorders the accesses.
     - `workload` and `random`, whose NoC model performs accesses out of order across IDs
   * - R13
     - An inverted VALID bit reads as 1 after an edge reset, because the capture flop is cleared
       to 0 and the XOR behind it gives 1, so a false request follows. An outbound pin flop
       cleared to 0 shows an inverted VALID as active.
     - serious
     - During an edge reset each capture flop loads its own inversion bit. Outbound pins show
       their inversion bit, forced asynchronously on `fabric_rst_n`.
     - `edge_invert`
   * - R14
     - A read in the data phase of a write to the same register returns the old value, because
       HWDATA is captured at its pin and the register changes a cycle later.
     - serious
     - Such a read takes exactly one wait state and returns the forwarded HWDATA.
     - `ahb`: write then read of every writable register back to back, CTRL only with EDGE_EN
       unchanged; `make ahb-ctrl`: CTRL read back to back, one idle cycle and two after writes
       that change EDGE_EN (`make ahb-ctrl-bad` sees it fail when the CTRL write is not forwarded)
   * - R15
     - After a fabric-side reset the read and write paths drained on their own, so a new AR left
       while old write bursts were still outstanding. The fabric can no longer order a new read
       after an old write, since that write's response is dropped.
     - moderate
     - Each path holds while the other drains; the interface note says that reads and writes
       drain together.
     - `reset_sweep` and `fabric_reset`
   * - R16
     - The requirements' accumulator per request-table entry. A 12-beat read at RREQ_ADDR 0x0F8
       leaves as 8 beats on ID 0 (tag {0,0}) and 4 beats on ID 1 (tag {1,0}). The NoC returns
       the beats of ID 1 first, all OKAY, then SLVERR on the first beat of ID 0. Entry {1,0} is
       read and its tag freed at the RLAST of ID 1, before the SLVERR arrives, so the read's last
       beat leaves with OKAY. Kept longer, the entry goes to the fourth next burst on ID 1.
     - serious
     - The worst response is formed at the reorder-buffer head, where the beats of a read meet in
       request order. The table carries only a split flag for the request-last burst, kept as one
       flag per reorder-buffer slot. The plan gives this reason for leaving the requirements'
       wording.
     - the changed design's bench, run `split_errors` (seed 12), first case: a 12-beat read at
       0x0F8 returned second burst first, all OKAY, then SLVERR on the first beat only; the model
       expects SLVERR as the last beat's RD_RESP and RD_SPLIT_ERR set. `make eco-review-bad`
       shows the run failing on a copy whose last beat leaves with its own RRESP
   * - R17
     - The same read returns ID 0 first, with SLVERR on its first beat, and software clears
       RD_ERR before the beats of ID 1 arrive. The last beat's own RRESP is OKAY but its RD_RESP
       is SLVERR, and the RTL sets RD_ERR again from RD_RESP. The interface note defines RD_ERR
       by the beat's RRESP, so a bench written from it expects RD_ERR to stay clear.
     - minor
     - The interface note defines RD_ERR by RD_RESP and states that the last beat
       of such a read sets it again. The RTL stays as it is.
     - the changed design's bench, run `split_status` (seed 13): RD_ERR is cleared after the
       SLVERR on the first beat of that read and before its second burst returns, and RD_ERR and
       RD_SPLIT_ERR must read 1 after the last beat. `make eco-review-bad` shows the run failing
       on a copy that sets RD_ERR from each beat's own RRESP
   * - R18
     - The change adds two crossings, `notice_q` into `u_split_notice_sync` on `fabric_clk` and
       that synchronizer's output into `u_split_echo_sync` on `bus_clk`. The plan's crossing
       table has neither, and the sign-off configuration names only the groups in that table, so
       the change's crossing check fails on both.
     - moderate
     - The plan's subsection on the late change names the notice (1 bit into `fabric_clk`, a
       level held until its echo returns) and its echo (1 bit into `bus_clk`, a level that
       follows the synchronized notice). Both groups are named in the change's sign-off
       configuration.
     - the crossing check of the change's sign-off
   * - R19
     - At power-up `bus_rst_n` is low and `ahb_hresetn` is low at the first `fabric_clk` edge
       only, its specified minimum. The notice synchronizer and `split_notice_q` have no reset.
       If they power up at 1, 0 and 0, the second edge sees a rising notice after the AHB-Lite
       reset has ended, and STATUS.RD_SPLIT_ERR reads 1 before any read. A four-state simulation
       of this sequence gives X in STATUS bit 8.
     - minor
     - `split_notice_q` is loaded with 1 while `ahb_hresetn` is low, and a
       rising notice sets the bit only while BUS_LIVE is 1. The AHB-Lite reset then masks the
       first edge and the bus reset the later ones, until the synchronizer holds a known value.
     - the changed design's four-state steps of `make signoff` (`eco-xcheck` on the patched RTL,
       `eco-xcheck-netlist` on the ECO's final netlist): power-up with a one-cycle AHB-Lite reset
       and bus_clk starting 4 ns late, STATUS read in every cycle after it. Without the fix
       (either mask taken out, or both), `make eco-xcheck-bad` reads STATUS[8] unknown

These cases were also worked through the late change and showed no fault:

- The response loop. Cycle 1 is unchanged, the split flag comes from the same table read in
  cycle 2, and a beat still reaches the read-data FIFO in cycle 5 of the seven. `worst_q` is a
  one-cycle loop in cycle 4, so reads that drain in consecutive cycles each start from OKAY.
- A later piece returning first with an error in the first piece only, and two split reads
  interleaved over four IDs with errors in each. Every last beat carried the worst response of
  its own read, and unsplit reads kept their own.
- `bus_rst_n`, `fabric_rst_n`, an EDGE_EN clear and `ahb_hresetn` in the middle of a split read.
  The bus reset or the read path's flush clears `worst_q` and `request_open_q`, and the next
  read starts from OKAY.
- Errors arriving faster than the notice handshake. An error held during an open handshake
  raises one more notice after it, and no error was lost outside the resets that the interface
  note names.

Speed grade at 1 GHz
--------------------

The plan's section on the 1 GHz grade was reviewed in two steps. G1 to G4 came from the review of
the grade's plan before any work on it. G5 to G15 came from an independent review of the written
section, kept apart from its writing, which had the requirements, the plan, the interface note,
the grade's limits, the released sign-off reports and the grade's trial runs, and recomputed the
budgets, throughput, power, drop and margins. G16 came from the grade's coverage failure and a
review of its fix by someone who had no part in it. Rows marked open are the grade's timing work.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The workload drew NoC latencies of 72 to 96 bus cycles at any bus clock. On the changed RTL
       at 1.0 ns it reached 56 reads outstanding against the goal of 64, with both rates at 100%.
     - serious
     - The latency limit follows the two periods (floor(128 ns / T) - 12: 96 and 116 bus cycles),
       stated in the interface note's *Throughput*; the figures at 1.176 ns stay as released.
     - bench-4: the grade's workload at 1.0 ns with 64 reads outstanding and both rates at 100%;
       both released designs' bench, coverage and mutants figures unchanged
   * - G2
     - The register files' bus clock pins and the bus tree add about 10 mW at 1 GHz, and the
       released grid's drop rises above 2.8%. A top grid closed against the released block's
       0.36% would fail with the grade.
     - serious
     - The grade's share is 2.7% per rail in its locked limits, so the top keeps 0.3% with either
       grade. The macro grid's M5 straps go to 1.35 um (see G9). The integration notes state each
       grade's share.
     - the plan's power estimate; the grade's sign-off IR check on both rails, 2.44% (VDD) and
       2.30% (VSS) on route-1g-1
   * - G3
     - The outline is fixed and the floorplan check allowed 53% plus or minus 1%. A synthesis at
       1,000 ps that grew the netlist would fail the check before placement.
     - moderate
     - The check takes each grade's planned utilization as a setting. The grade's first synthesis
       gave 53.5%, the changed netlist unchanged at the new period.
     - the floorplan check on trial-1g-1's placement, 53.5% planned, every item passed
   * - G4
     - With the grade in a target of its own, a release run could pass while the grade never ran,
       and CI would not see a grade constraint that matches nothing.
     - moderate
     - `make signoff` runs the grade beside the released designs on 4 threads of its own, and CI
       runs its lock, design, bench, flow through global placement, early checks and pin check.
     - CI (done); the release run of `make signoff`, release-7: all three designs built and
       judged, the grade's steps among them
   * - G5
     - The bus tree's port registers averaged 315.6 ps on trial-1g-1's global routes. The routed
       trees of route-6 came out about 23 ps faster than that estimate, which would put the mean
       near 293 ps against the 300 ps floor, and output hold at FF against the neighbours' clock
       from +11.7 ps to about -1 ps.
     - serious
     - Build the bus port-register branches to a mean of at least 323 ps on global routes, by
       raising the south band's branches rather than the whole tree, whose latest sink is within
       2 ps of the cap.
     - 329.6 ps on global routes (trial-1g-3) and 312.7 ps once routed, output hold at FF
       against the neighbours' clock +7.7 ps (route-1g-1); the final figures in the README
   * - G6
     - The plan read the margin as 58 ps lost from placement to global routes, comparing the worst
       path of one stage with another's. The reorder-buffer loop alone lost 106 ps (+169.8 to
       +63.4 ps) and carries a 92 ps hold buffer on the trunk of `head_q[1]`, placed for the
       register files' read-address hold.
     - serious
     - The plan now gives each path's own loss. The timing work puts the read-address pins on a
       buffer of their own before hold repair. The RTL fallback (a copy of `head_q` for the read
       address, or a lookahead head of two flags) is written in the plan with the response loop's
       cycle rules, to be made only if the loop stays under about +30 ps after detailed routing.
     - the loop as a group of its own at every stage (trial-1g-3, route-1g-1): no hold cell on
       the `head_q` trunks, +169.8 ps placed, +101.1 ps on global routes, +96.6 ps routed, so the
       RTL fallback is not made
   * - G7
     - The fabric tree's latest sink was 395.1 ps on the tree stage's estimate (412.5 ps with the
       planned grid), and on global routes the fabric port registers spread 33.4 ps about a mean
       of 291.4 ps. The section gave no cause or plan.
     - moderate
     - Name the late sink and its clock path, and build the fabric port-register branches to a
       mean of at least 309 ps with a spread within 29 ps on global routes.
     - open on global routes: the late sink was a register hung 65 um from its leaf (fixed), and
       three tree-stage attempts left the fabric port registers 44.5 to 48.1 ps about their mean
       (trial-1g-3 and its variants). The branches are balanced on the extracted layout instead
       (route-1g-2, trial-1g-5): in release-7 the clock script passed, fabric insertion at most
       344.6 ps and port registers within 24.0 ps of their mean at SS
   * - G8
     - With the planned grid, the AWREADY input reached `u_write_path.wr_busy` at +59.9 ps on
       global routes with 161 ps of its 565 ps in two hold buffers at the port, and the read
       engine's burst and skid clock gates had +60.4 and +63.7 ps, their clock 129 ps ahead of the
       launching flops. At 850 MHz a clock-gate enable was the second-worst bus path of both
       released designs.
     - moderate
     - Hold delay only on the branches to the late-clocked loads of each READY net, and the two
       gates clocked from nearer their launch flops' leaf level.
     - READY inputs and clock-gating checks as groups at every stage (trial-1g-3, route-1g-1):
       AWREADY +139.9 ps on global routes. The burst and skid gates are clocked 28 ps later by the
       clock stage on the routed layout, each losing its branch's top buffer and taking a pad in
       front (route-1g-3): their enables went from +64.7 and +62.4 ps (release-7) to +92.7 and
       +89.3 ps on the final database, beside the response record's +90.1 ps. Their registers came
       11 to 13 ps later than the stage's timer had them (bus clock's latest sink 335.8 ps)
   * - G9
     - The plan put the read-request macro's drop in its M4 rails. Sign-off's current map puts
       about 8 of its 18.5 mV in the six M5-to-M6 vias that carry its 8.24 mA, and only about
       2.4 mV in the rails. At 1.35 um that macro gets three M5 pairs, not four. VSS (2.45%, about
       2.62% at 1 GHz) was not discussed.
     - moderate
     - The plan states the split, the nine M5-to-M6 vias that the finer pitch gives and an
       estimate of about 2.1%, covers VSS, and names the pin-access risk on the MY macros and
       the fallback of a grid of its own for `fakeregfile_32x46`.
     - detailed routing with no violation and no pin without access on the MY macros, and the
       sign-off IR check at 2.44% and 2.30% (route-1g-1), so the fallback grid is not built
   * - G10
     - The grade's settings at 15352d7 built the released 2.7 um macro grid, while the plan named
       1.35 um; trial-1g-2 took its pitch from the command line.
     - moderate
     - `flow/grades.mk` sets 1.35 um for the grade (c7856db), and the power grid stage carries the
       pitch in its content stamp.
     - the grade's power grid stage after c7856db
   * - G11
     - The grade's steps in `make signoff` are the sign-off command, the clock script, the pin
       check and the floorplan check. Scan shift, the four-state simulations, pointer settling,
       the SLVT share, the chain and Liberty checks and the views are missing, and a closed grade
       would print that every step passed.
     - moderate
     - The plan and the README list the missing steps, and they join with the grade's timing
       work. The pointer script needs only the grade's database and parasitics, since it reads
       both periods from the SDC.
     - `make signoff-1g` runs the released designs' steps on the grade's results, each with its
       log and status (the plan's *Speed grade at 1 GHz*, Flow)
   * - G12
     - `constraints/views.sdc` reads the released grade, so the grade's timing models and SDC would
       carry 1,176 ps and the 470 and 530 ps budgets, and `make views GRADE=1g` would write over the
       frozen design's views.
     - moderate
     - The grade's views go to a folder of their own, from constraints that set the grade, and the
       integration notes name them.
     - `make views GRADE=1g` from `constraints/1g` into `build/views_1g`, with the released views
       rebuilt byte for byte; the Liberty check at SS, TT and FF (README)
   * - G13
     - The power estimate counted the register files' bus share as 21 of 36 clock pins. By the
       macros' Liberty (1.345 pJ a clock edge) the 21 bus pins carry 49.5 of the 70.8 mW, so the
       rise is 8.7 mW, not 7.3 mW.
     - minor
     - Corrected in the plan: about 135.5 mW on the workload.
     - the grade's sign-off power, 134.86 mW on the workload (release-7)
   * - G14
     - The 12 bus cycles left to the tile were taken from the 850 MHz figures. Counted in the read
       engine a tag is busy for about L + 4 cycles, and the limit has no fractional room at
       1 GHz, so 100 ppm of clock offset gives 115. No workload run holds the latency at the limit.
     - minor
     - The plan states the count from the RTL and that the limit assumes nominal clocks. A
       workload with the latency fixed at the limit is listed in the README's open items; the
       bench is locked for the grade's timing work.
     - bench-5: every latency at 116 cycles (1.0 ns) and 96 (1.176 ns), both rates at 100% and
       64 reads outstanding; 12 cycles past the limit the read rate falls to 99%
   * - G15
     - Of the worst 20 paths on global routes, one was not from the reorder buffer, the trial
       runs had no records, and the integration notes gave only the released 0.36% share and
       2.7 um straps.
     - minor
     - The plan's wording is corrected, trial-1g-1 and trial-1g-2 are recorded, and the
       integration notes give each grade's share and grid.
     - `runs/trial-1g-1.rst`, `runs/trial-1g-2.rst`
   * - G16
     - The bench model kept STATUS.DRAIN at 1 after an AHB-Lite reset whose last old B arrived in
       the fabric cycle before the reset's dated edge, since its busy update was dated before the
       epoch switch and recorded nothing. The RTL shows 0, as the interface note's section on a
       fabric-side reset with the bus side live requires. A review of the fix against the reset
       sections found no defect and one older case of the same kind on BUS_RESET, which the
       locked stimuli never make.
     - major
     - Every DRAIN update is dated no earlier than the latest recorded switch, in both benches.
       The BUS_RESET case is listed in the README's open items.
     - the reset sweep (`make reset-sweep`, `eco-reset-sweep`, `grade-reset-sweep`): 180 of 180
       runs pass, and the named runs fail on a sticking DRAIN and on the old model
       (`runs/reset-sweep-1.rst`)

The review also recomputed and found sound: the port budgets (400 and 450 ps) and the READY
inputs' 565 ps; the SDC as OpenSTA writes it back, which differs from the released one only in
the period, the bus-side port delays, the interrupt delays and three bounds of 1,000 ps; the NoC
latency limits of 116 and 96 cycles; 67 of 128 reorder-buffer slots and 60 of 64 write IDs at
116 cycles; the response loop's cycle counts; the pointer settling bounds of 22,000 and 30,000 ps
at 1 GHz; the synthesized netlist equal to the changed design's at 1,176 ps; 53.5% starting
utilization; the SLVT share; and no overflow with the finer grid.

Spare cells and the metal-only change
-------------------------------------

The plan's section on spare cells and the metal-only change was reviewed before the work by a
reviewer who had no part in it, with the requirements, the plan, the specification, the AHB-Lite
slave's RTL, the flow and ECO scripts and release-8's figures. The cases were worked by hand from
the kit's SS Liberty and the earlier run records, and no flow was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first planned change made writes to ID and IRQ_RAW answer ERROR and set a sticky STATUS
       bit 9. A STATUS write that clears bit 9, followed at once by a write to ID, takes the set at
       the edge that ends the ID write's address phase, while the other sticky bits clear at the
       commit stage one edge later. The earlier clear then wipes the later set, and a STATUS read
       in the second ERROR cycle returns 0.
     - serious
     - That change was dropped (S2). Its replacement has its ordering cases written in the
       specification: a clear of the last error bit and a new error in the same cycle,
       IRQ_ENABLE[31] written while an error bit is set, and each reset.
     - open until release 2.1, whose bench patch runs each case on the metal-only design's RTL
       and final netlist
   * - S2
     - Bit 9's read term and the new address decode load the `ahb_haddr` paths, the worst
       `fabric_clk` paths (+18.5 ps frozen, +36.3 ps changed). The late change's bit 8 cost
       57.5 ps there (eco-11), read -116.7 ps once routed (eco-5), and closed only with repair
       buffers, resized cells and SLVT swaps, all base-layer changes. One spare NAND2xp5 stage
       with 20 um of route costs about 52 ps at SS.
     - serious
     - The change moves off the address-phase paths: bus errors join interrupt 31 through the
       fabric-domain mask register, a register-to-register path with about 1.9 ns. The
       integration notes state that a change to the STATUS read mux or the address decode needs
       new base layers. Release 2.0 is not cut before the change has been tried on a routed
       database of release 2.0 under the metal-only rules.
     - the trial before release 2.0 (`runs/metal-trial-1.rst`); the metal-only design's sign-off
       in release 2.1
   * - S3
     - Spare SDFHx1 flops with CLK tied: the scan stitch script takes every SDF* cell and stops on
       a flop clocked from neither clock. Inserted after stitching, the chain reorder stops the
       tree stage on a flop whose SI comes from no flop or port. A dont_touch spare flop stops
       the clock tree builder (ODB-0370).
     - moderate
     - Every spare is named `spare_*`. Stitching, reordering and the scan check skip those names,
       and dont_touch goes on the spare gates and ties only.
     - the frozen and changed designs built with spares (`runs/spares-1.rst`); the scan check
       reports 86 spare flops on no chain; release 2.0 from an empty build folder
   * - S4
     - A channel between a macro pair is 12.0 um, and after the 2 um row cut and 1.5 um hold strip
       on each side about 5 um of row remains, less than a 5.9 um cluster. The request table
       channel leaves 3.3 um beside the late change's room. The counts were also off: 10 logic
       cells per cluster, not 11, and 43 clusters, not about 40.
     - moderate
     - A channel cluster is built as two rows of about 3.1 um. The mix adds AO21x1 and OA21x2, so
       a cluster holds 11 logic cells, 2 flops and 2 ties (6.26 um of row), and the design 43
       clusters, 645 cells and about 73 um2.
     - the floorplan check on both final layouts (`make check-floorplan-final`,
       `eco-check-floorplan`), which counts clusters and cells and measures the largest
       cell-to-cluster distance against 20 um, and fails on a copy with one spare removed and
       one moved (`make check-floorplan-spares-bad`)
   * - S5
     - The LEF abstract carries the layout's obstructions (25,086 OBS lines), and the frozen and
       changed LEFs already differ in 11,473 of them, so 645 new cells change the abstract and a
       byte comparison with release 1.2 fails.
     - moderate
     - Release 2.0 keeps release 1.2's pins and die, checked by `check_pins`, and issues new views
       with their checksums.
     - `check_pins` of both designs' final databases against release 1.2's abstract; release
       2.0's table in the release notes

The review also checked and found sound: the cluster length and area; 16 clusters per band at an
18 um pitch; the spare share of about 1% of the cell area; the late change's dead-gate sweep,
which starts only from nets that lost a load; the late change's stitching and threshold swaps
with spares present; chain balance with one more fabric flop; an ERROR after a read wait state;
and `ahb_hresetn` on a new flop.
