trial-1g-1: the 1 GHz grade synthesized and placed on the released floorplan
============================================================================

`make global-route GRADE=1g` at commit 15352d7 (4 threads) on the changed RTL, from synthesis to
global routing with the released grid. The stages through placement were run first on the
working tree of that commit, and run again on the commit itself, where the power grid stage gave
a byte-identical database and every later stage was kept by its content stamp.

Released settings
-----------------

The constraints and flow settings became settings of each grade in the same commit. The frozen
design's synthesized netlist, built again with the released settings, is byte-identical to
release-6's (sha256 8be143a7...). Both modes' SDC, read by OpenSTA on release-6's frozen final
database and written back with `write_sdc -no_timestamp`, are byte-identical to those of
66669aa (func 511,447 bytes, shift 510,902 bytes). The grade's func SDC differs from them in 774
lines: the bus period, 374 AXI4 and 364 stream port delays (maximum input and output delays),
32 interrupt delays, the reset inputs' bound and the two crossing bounds. Its shift SDC differs
in the two crossing bounds only.

Synthesis and floorplan
-----------------------

ABC ran with `-D 1000` and gave exactly the netlist of the changed design's synthesis at 1,176 ps
(release-6's `rancagua_bit_eco/synth.v`, equal apart from the source paths in attributes)::

  43012 9.69E+03 cells
  floorplan: standard cells 6396 um2, macros 4043 um2, taps about 100 um2
  floorplan: die 286.20 x 71.55 um, core 284.04 x 69.39 um, 257 rows
  pdn: 3450 taps, utilization with taps 53.5%

The macro report equals release-6's line for line, and the pin check passed on the placed
database::

  check_pins: PASS 1736 pin shapes of 1673 ports equal views/rancagua_bit.lef, die 286.200 x 71.550 um

It rejected the moved-pin copy (`make grade-check-pins-bad`)::

  check_pins: FAIL released shape missing here: m_axi_arvalid M5 112.416 0.000 112.440 0.192
  check_pins: FAIL shape not in the released abstract: m_axi_arvalid M5 112.608 0.000 112.632 0.192

The floorplan check passed every item with the grade's 53.5% planned (`make grade-check-floorplan`).

Placement
---------

Placed timing at SS with ideal clocks, 5% OCV and the locked uncertainties, scan flops and
clock gates in::

  bus_clk      WNS    121.6 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   WNS    149.7 ps  TNS        0.0 ps  failing endpoints 0
  cells 43467, SLVT 5.5%, cell area 6453 um2, taps 101 um2, macros 4043 um2
  utilization 53.8% of a 19710 um2 core

repair_timing found no setup violation, so no lever was used: synthesis at the new period
changed nothing, and sizing, threshold swaps and placement settings were not needed for the aim
of -50 ps. The worst 20 `bus_clk` endpoints (`make paths GRADE=1g`):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ps)
     - Startpoint
     - Endpoints in `u_record`
     - What limits them
   * - 1-5
     - +121.6 to +139.4
     - `response_id_q[0]`
     - `done_q` 54, 62, 55, 37, 45
     - 13 cells, 657 to 676 ps of cells, 33 to 34 ps of wire; fanout 33 and a NAND3 at fanout 12 in the BID decode
   * - 6
     - +139.4
     - `u_record.head_q[0]`
     - `wresp_word[1]`
     - 13 cells, 668 ps of cells, 15 ps of wire
   * - 7-10
     - +140.6 to +144.8
     - `response_id_q[0]`
     - `done_q` 13, 29, 21, 5
     - as 1 to 5
   * - 11
     - +146.1
     - `u_record.head_q[0]`
     - `wresp_word[0]`
     - as 6
   * - 12-20
     - +148.5 to +151.7
     - `response_id_q[0]`
     - `done_q` 63, 7, 46, 6, 23, `code_q` 37, 45
     - 12 or 13 cells, as 1 to 5

The startpoint `response_id_q` is in `u_write_path`, and `u_record` is the write engine's
response record. All 20 lie in that record, where a B response's ID is decoded to one of
64 records. The paths are logic depth, not wire: 640 to 676 ps in cells against 14 to 34 ps in
wires. The worst of other groups at placement:

=================================== ======== ============================================================
Group                               slack    path
=================================== ======== ============================================================
reorder buffer endpoints            +169.8   `u_rob.head_q[1]` to `u_rob.slot_valid_q[74]`
read engine endpoints               +162.4   `occupancy_q[0][7]` to `queue_base_q[1][217]`
AXI4 READY inputs (565 ps)          +264.3   `m_axi_awready` to `u_write_path.outstanding_q[6]`
AXI4 outputs                        +174.2   bus reset synchronizer to `m_axi_arvalid`
stream inputs                       +389.4   `m_axis0_tready` to `u_tx0.open_q`
stream outputs                      +230.6   bus reset synchronizer to `s_axis1_tready`
interrupt outputs                   +354.6   `u_irq.irq[4]` to `irq[4]`
register-file outputs               +384.4   request table to `u_rob.slot_last_q[18]`
bus to fabric crossings (1,000 ps)  +496.0   bus reset synchronizer to `u_bus_live_sync`
fabric to bus crossings (1,000 ps)  +786.6   `fside_rst_q` to `u_fabric_down_sync`
AHB-Lite inputs (fabric_clk)        +149.7   `ahb_haddr[11]` to `ahb_hrdata[24]`
=================================== ======== ============================================================

The layout picture (`trial-1g-1.png`) shows the released macro row and an even spread with no
empty channel. The early checks passed on the placed database (`signoff run
signoff/rancagua_bit_1g.toml --early`): lock, placement (taps), constrained (19 of 19), exceptions
and sdc (23 of 23), with 41,482 timed endpoints and a longest set_max_delay of 1 ns.

Trees and global routing
------------------------

To see what the trees and routes take from that margin, the released tree and route stages ran
on the grade as well::

  bus_clk      SS insertion 301.5 to 346.8 ps, skew 45.3 ps, mean 328.0 ps over 5287 pins
  fabric_clk   SS insertion 303.7 to 395.1 ps, skew 91.4 ps, mean 340.3 ps over 3718 pins
  bus_clk      SS setup WNS     63.4 ps  TNS        0.0 ps  failing endpoints 0     (global routes)
  fabric_clk   SS setup WNS     46.3 ps  TNS        0.0 ps  failing endpoints 0
  bus_clk      FF hold  WNS     14.6 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS     14.6 ps  TNS        0.0 ps  failing endpoints 0

Global routing ended with no overflow on any layer (M2 45.2%, M3 39.2%, M4 33.3%, M5 10.8%,
M6 23.2%, M7 1.2% of the resources used). On global routes, 19 of the worst 20 `bus_clk`
endpoints are reached from `u_rob.head_q[1]` to `u_rob.slot_valid_q`, +63.4 to +71.8 ps, 13 or
14 cells, 700 ps of cells and 62 to 68 ps of wire, some through a hold buffer (HB4xp67, 92 ps).
This is the path family that bound the changed design at sign-off (+82.8 ps at 1,176 ps, 992 ps of
data path there). The 20th is `response_id_q[1]` to `done_q[54]` at +68.6 ps.

The project's clock script on the global routes, with the grade's SDC::

  clock_check: SS func bus_clk insertion 273.8 to 338.3 ps, skew 64.5 ps, 5266 flops (mean 312.0 ps), 21 macro pins (294.2 to 330.0 ps)
  clock_check: SS func fabric_clk insertion 258.6 to 324.8 ps, skew 66.2 ps, 3703 flops (mean 294.1 ps), 15 macro pins (287.9 to 324.8 ps)
  clock_check: FAIL SS func fabric_clk port registers spread 33.4 ps about their mean, above 29.0 ps
  clock_check: FAIL SS func fabric_clk port registers' mean 291.4 ps, below 300.0 ps
  clock_check: SS func bus_clk input setup slack against the outside clock +110.1 ps (u_write_path.wr_busy$_SDFF_PN0_/D)

=============================== ================== ==================== =====================
Figure                          frozen, 1,176 ps   grade, 1,000 ps      grade, 1,000 ps
                                (release-6)        released grid        (trial-1g-1)
=============================== ================== ==================== =====================
placed setup bus / fabric       +252.0 / +113.3    +121.6 / +149.7
after the trees                 +166.5 / +20.3     +38.4 / +51.6
global routes                   +111.2 / +74.9     +63.4 / +46.3
latest fabric sink, tree stage  339.9 ps           395.1 ps
cells after global routing      50,022             50,721
=============================== ================== ==================== =====================

What it decided
---------------

- The grade needs no RTL change to reach its period. The margin at placement is +121.6 ps on
  `bus_clk`, far inside the aim of -50 ps, and +63.4 ps remain on global routes.
- The fabric clock tree is the first open point of the grade's timing work. The tree stage's
  report put the latest fabric sink at 395.1 ps after its first pass, against the released
  318.8 ps, and the balance passes did not bring it down. On global routes the clock script reads
  324.8 ps at most, and the fabric port registers miss its spread (33.4 ps) and mean (291.4 ps).
  The late sink of the tree stage's report was not traced.
- Not run: detailed routing, extraction, the sign-off command beyond `--early`, hold and slew at
  sign-off, IR drop.
