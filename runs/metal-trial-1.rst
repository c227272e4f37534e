metal-trial-1: bus errors on interrupt 31, tried on release 2.0's spares in metal alone
=======================================================================================

This is the trial that the plan's *Release 2.0: spare cells in the base* asks for before release
2.0 is cut: release 2.1's change (RD_ERR and WR_ERR join interrupt 31 and IRQ_ANY) made on a
routed database with spares, under the metal-only rules. It ran with `make metal-trial` and
`make metal-bad` (`eco/metal/metal.mk`, then given on the command line beside the Makefile and now included by it) on
the working tree of commit 94610be with release 2.0's spare changes, on 4 threads.

The changed design's final database with spares was not ready in time (at 23:27 UTC its release
2.0 flow had finished the second change round, `5_3_eco.odb`), so the trial ran on the
**frozen design's** final database with spares (`build/rancagua_bit/final.odb`, written at
20:40 UTC by the release 2.0 flow, 645 `spare_` cells) as a stand-in. The late change does not
touch `rbit_irq`, the STATUS flops or the interrupt enable, and the proof below passed on the
changed design's database of release 1.2 (no spares) as well, so the mapping carries over. The
trial still has to run on `build/rancagua_bit_eco/final.odb` of release 2.0 before the release is
cut. Every figure below is from the stand-in unless it says otherwise.

Change and cones
----------------

The RTL patch gives `rbit_irq` a `bus_error` input, ORed into line 31 ahead of the mask, and the
top drives it with `status[1] | status[2]` (`eco/metal/rtl`, applied after `eco/rtl` with the
rules of `eco-rtl`). The patched copy passes the Verilator lint and was synthesized with the
frozen settings (84.6 s).

Yosys compared every endpoint of the changed design's synthesis with the new one, registers
paired by name. Two differ::

  cone_proof: 21454 endpoints compared (33129 and 33135 gates), 2 differ: u_irq.irq_any$_SDFF_PP0_/D, u_irq.masked_q[31]$_SDFF_PP0_/D
  cone_proof: 40 endpoints read a register named in one netlist only, 40 endpoints are in one netlist only
  cone_diff: 0 registers added, 0 removed, 1 endpoints changed, 3 cells copied, 1 frozen nets reused, 39 of 39 candidate pairs proved equal

The late change's random patterns (`eco/flow/cone_diff.py`) find only `masked_q[31]`. The new
term reaches `irq_any` only when all 32 terms `lin[i] & irq_enable[i]` are 0, which is
(3/4)^32, about 1e-4, of the patterns, so 8,192 patterns are expected to hit it less than once.
The late change's stage has the same blind spot for any change behind a wide OR. Here the Yosys
comparison decides, and the stage fails if the patterns find an endpoint that the proof does
not. The 40 endpoints that read a renumbered anonymous flop were compared on the patterns only.

The new D functions were written on nets that the database already holds (`eco/metal/gates.tsv`):

============ ======== ========================================================================
Gate         Master   Function
============ ======== ========================================================================
bus_error    NAND2xp5 NAND of the QN nets of `rd_err_q` and `wr_err_q` (RD_ERR or WR_ERR)
line_enable  NOR2xp33 NOR of `channel_rst` (pin C of `_71215_`) and QN of `irq_enable[31]`
line_31      AO21x1   `line_enable & bus_error | old D`, to `masked_q[31]` D
irq_any      AO21x1   `line_enable & bus_error | old D`, to `irq_any` D
============ ======== ========================================================================

The reset term is needed, because both registers clear on `channel_rst` and an enabled error
would otherwise set line 31 during a fabric-side reset. The proof of these cones against the new
synthesis passed on the start database and again on the routed result (72 leaves, 37
synthesized and 69 database gates). With `line_enable` taking `lin[31]` in place of the reset,
it failed with a counterexample, as it should (`make metal-bad`).

Spares and routing
------------------

Each gate took the nearest free spare of its master, by the summed distance from the spare to
the nearest pin of each net it connects (the farthest connection breaks ties). Every cluster
had each master, and nothing was lacking.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Master
     - Place (um)
     - Summed distance (um)
     - Farthest (um)
   * - bus_error
     - spare_n04_nand2_1
     - NAND2xp5_ASAP7_75t_L
     - (84.40, 59.94)
     - 119.62
     - 49.27
   * - line_enable
     - spare_n02_nor2_0
     - NOR2xp33_ASAP7_75t_L
     - (48.60, 59.94)
     - 25.86
     - 15.07
   * - line_31
     - spare_n02_ao21_0
     - AO21x1_ASAP7_75t_L
     - (45.58, 59.94)
     - 72.64
     - 38.77
   * - irq_any
     - spare_n03_ao21_0
     - AO21x1_ASAP7_75t_L
     - (63.61, 59.94)
     - 62.81
     - 20.74

All four are R0 and FIRM, and stay so. `rd_err_q` sits at x = 132.6 um and `wr_err_q` at
96.4 um, so the NAND2 lies between them and the cone, and the farthest wire (49 um) is the
`rd_err_q` QN net to it.

Thirteen nets changed pins: the QN nets of `rd_err_q`, `wr_err_q` and `irq_enable[31]`, the
reset net `net5058` (23 to 24 pins), the two old D nets (`_11523_`, `_11522_`), the tie nets of
clusters n02, n03 and n04, and the four new nets `metal_*`. Their wires were destroyed between
`global_route -start_incremental` and `-end_incremental`, and the change stage's detailed route
ran on the result. Its first attempt stopped on a net that the change does not touch, and the
second routed clean::

  [ERROR DRT-1231] Pin u_edge.lin\[108\]$_DFF_P_/SI does not have access point
  eco_route: attempt 1 stopped on u_edge.lin\[108\]$_DFF_P_/SI, net _04376_ is routed again
  [INFO DRT-0199]   Number of violations = 0.
  eco_route: detailed route passed in attempt 2, 1 untouched nets routed again

Base layers
-----------

Every instance of the result (278,068, fill included) has the start's master, place,
orientation and placement status. The GDS, streamed from the routed DEF with `flow/gds.py`,
differs from the start's `final.gds` only in metal and via layers, by a flat XOR per layer and
datatype:

===== ==== ============= ====== ===== ==== ============= ======
Layer GDS  XOR polygons  um2    Layer GDS  XOR polygons  um2
===== ==== ============= ====== ===== ==== ============= ======
M1    19/0 20            0.0035 V1    21/0 80            0.0259
M2    20/0 98            0.5793 V2    25/0 154           0.0499
M3    30/0 110           0.8803 V3    35/0 82            0.0354
M4    40/0 54            2.3198 V4    45/0 31            0.0179
M5    50/0 38            0.5701 V5    55/0 45            0.0346
M6    60/0 23            4.8083 V6    65/0 4             0.0041
M7    70/0 2             0.0280
===== ==== ============= ====== ===== ==== ============= ======

The other 31 layers (V0, M8, M9 and every base layer) are equal, and no text changed. Both
checks failed on a copy of the result with `spare_n00_inv_0` moved by one site (0.054 um)::

  metal-check: FAIL, 1 instances of the start differ in the result:
  gds_compare: FAIL, base layers differ: well (1/0), well (1/251), fin (2/0), P_SUB (3/251), Gate (7/0), GCut (10/0), Active (11/0), ...

Timing
------

Both databases were extracted as the change stage extracts (`eco/flow/extract.tcl`) and timed
with the func SDC, SS and FF loaded and each SPEF read per corner, as in the finish stage.

.. list-table::
   :header-rows: 1

   * - Path (stand-in database)
     - Check
     - Before (ps)
     - After (ps)
   * - to `masked_q[31]` D, from `ahb_hresetn`
     - setup SS
     - +527.6
     - +426.3
   * - to `masked_q[31]` D, from `lin[31]`
     - hold SS
     - +84.2
     - +128.3
   * - to `masked_q[31]` D, from `lin[31]`
     - hold FF
     - +38.0
     - +61.6
   * - to `irq_any` D, from `ahb_hresetn`
     - setup SS
     - +528.9
     - +423.2
   * - to `irq_any` D
     - hold SS
     - +89.9
     - +139.2
   * - to `irq_any` D
     - hold FF
     - +44.1
     - +72.0
   * - through `spare_n04_nand2_1` (bus errors)
     - setup SS
     - none
     - +1,567.0
   * - through `spare_n04_nand2_1`
     - hold SS
     - none
     - +198.6
   * - through `spare_n04_nand2_1`
     - hold FF
     - none
     - +93.4
   * - through the `rd_err_q` QN net
     - setup SS
     - +1,376.5
     - +1,300.8
   * - through the reset net `net5058`
     - setup SS
     - +475.7
     - +423.2
   * - bus_clk, worst
     - setup SS
     - +119.1
     - +119.1
   * - fabric_clk, worst
     - setup SS
     - -7.6
     - -4.9
   * - bus_clk, worst
     - hold FF
     - +5.1
     - +5.1
   * - fabric_clk, worst
     - hold FF
     - -4.8
     - -4.8

The new paths close with over 420 ps to spare. The worst of them is the reset through the
NOR2xp33, whose stage reads 138 ps on 5.0 fF at SS. The new outputs' worst slews are 218.0 ps
(NAND2xp5), 192.6 ps (NOR2xp33), 44.9 and 55.1 ps (AO21x1), under the 320 ps limit, and no pin
is over its slew limit before or after. The `rd_err_q` load costs its STATUS read path 75.7 ps
of a 1.4 ns margin, and no changed net lies on the AHB-Lite address paths.

The stand-in's own worst fabric_clk setup (-7.6 ps, `ahb_haddr[11]` to `ahb_hrdata[29]`) and FF
hold (-4.8 ps, a scan link into `u_edge.in_pin_q[306]`) miss before the change, so that database
is not yet closed. The change takes no margin from either. The setup path does not pass through
a changed net, and its 2.7 ps gain comes from wires that the detailed route moved around the new
routes, which we did not trace.

Times
-----

======================================= ========
Step                                    Time (s)
======================================= ========
synthesis of the patched RTL            84.6
Yosys comparison of all endpoints       198.0
spare choice, connection, global route  13.8
detailed route, two attempts            1,858.9
extraction, before and after            31.4, 34.8
timing, before and after                104.2, 91.2
GDS stream and comparison               9.1, 277.1
whole trial                             2,760.5
======================================= ========

Not done or unchecked
---------------------

- The trial has not run on the changed design's release 2.0 database. `make metal-trial` takes
  it by default once it exists.
- Timing covers the func mode at SS and FF on the project's extraction, not the sign-off
  command's, and neither sign-off nor the scan shift ran on the result.
- The bench was not run on the patched RTL, and the bench patch for the change is not written.
- The 40 endpoints that read a renumbered anonymous flop were compared on random patterns only.
- The stand-in was the first frozen database of spares-1, whose spare gates had their supply
  pins open (`runs/spares-1.rst`). Supply pins take no signal route, so the spares' choice and
  the routing are not affected, but the database is not the one that release 2.0 keeps.
- The gate table names instances of the stand-in (`_71215_` and the register pins). On the
  changed design's database the reset pin must be found again before the run.
