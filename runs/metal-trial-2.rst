metal-trial-2: bus errors on interrupt 31, in metal alone on the changed design's database
=========================================================================================

metal-trial-1 (`runs/metal-trial-1.rst`) tried release 2.1's change on a stand-in database, the
first frozen database with spares, and left the trial on the changed design open. This run makes
it on the changed design's final database of repair-2 (`build/rancagua_bit_eco/final.odb`, with
release 2.0's spares and the fabric-side reset repair), the start that the plan's *Release 2.0:
spare cells in the base* names. `make metal-trial` and `make metal-bad`, 4 threads, on the tree
of a8a8a2f with the gate table below; beside the release run release-9 (both at nice 10).

Gate table
----------

Only one name of `eco/metal/gates.tsv` belongs to a database: the OR3 in front of
`u_irq.masked_q[31]` whose C input carries `channel_rst`. On the changed design it is `_70552_`
(`_71215_` on the stand-in). Its C net, `_30207_`, is the NAND2 of `fside_rst_q`'s QN and the
buffered edge-reset term, 23 pins; its A and B inputs are the QN nets of `u_edge.lin[31]` and
`u_ahb_regs.irq_enable[31]`, as the table's other rows expect. The other rows name register pins,
which keep their names.

Result
------

From `build/metal_trial/report.txt`::

  cone_proof: PASS, u_irq.irq_any$_SDFF_PP0_/D, u_irq.masked_q[31]$_SDFF_PP0_/D equal on 72 leaves (38 synthesized and 49 database gates)
  metal-check: PASS, all 276147 instances keep their master, place, orientation and status
  eco_route: detailed route passed in attempt 1, 0 untouched nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  gds_compare: PASS, only metal and via layers differ: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The Yosys comparison of every endpoint found the same two changed registers as on the stand-in
(21,481 endpoints compared); the random patterns of the change stage again found only one of
them. The proof passed on the start database and again on the routed result.

=========== ===================== ======== ================ =============== ==============
Gate        Spare                 Master   Place (um)       Summed (um)     Farthest (um)
=========== ===================== ======== ================ =============== ==============
bus_error   spare_n04_nand2_1     NAND2xp5 (84.40, 59.94)   120.01          50.34
line_enable spare_n02_nor2_1      NOR2xp33 (48.82, 59.94)   22.41           14.85
line_31     spare_n02_ao21_0      AO21x1   (45.58, 59.94)   129.90          45.70
irq_any     spare_n03_ao21_0      AO21x1   (63.61, 59.94)   41.30           20.74
=========== ===================== ======== ================ =============== ==============

Thirteen nets changed pins: the QN nets of `rd_err_q`, `wr_err_q` and `irq_enable[31]`, the reset
net `_30207_` (23 to 24 pins), the two old D nets, the tie nets of clusters n02, n03 and n04 and
the four new nets `metal_*`.

Timing, the project's extraction and the func SDC at SS and FF (before, after):

============================================ ====== ========== ==========
Path                                         Check  Before     After
============================================ ====== ========== ==========
to `masked_q[31]` D, from `ahb_hresetn`      setup  +272.0 ps  +157.3 ps
to `masked_q[31]` D                          hold FF +28.3 ps  +74.6 ps
to `irq_any` D, from `ahb_hresetn`           setup  +402.6 ps  +185.5 ps
to `irq_any` D                               hold FF +40.7 ps  +53.9 ps
through `spare_n04_nand2_1` (bus errors)     setup             +1,524.2 ps
bus_clk, worst                               setup  +64.8 ps   +65.0 ps
fabric_clk, worst                            setup  +54.7 ps   +54.8 ps
bus_clk, worst                               hold FF +5.6 ps   +5.6 ps
fabric_clk, worst                            hold FF +5.1 ps   +5.9 ps
============================================ ====== ========== ==========

The worst new-output slews are 217.2 ps (NAND2xp5) and 205.8 ps (NOR2xp33) against 320 ps; no pin
is over its slew limit before or after. The changed registers keep over 150 ps of setup; the
worst is the reset through the NOR2xp33 and the AO21 that takes line 31, which stands 45.7 um from
its farthest connection.

`make metal-bad` failed as it must on each bad input: a copy with `spare_n00_inv_0` moved by one
site failed both the instance check and the layer comparison, and a gate table with
`line_enable` taking `lin[31]` in place of the reset failed the proof with a counterexample.

Times: synthesis 85.2 s, endpoint comparison 152.9 s, connection 13.2 s, detailed route 936.4 s
(one attempt), extraction 32.3 and 26.0 s, timing 97.0 and 85.4 s, layer comparison 212.6 s.

Not done or unchecked
---------------------

- Timing is the project's extraction at SS and FF in the func mode, not the sign-off command's,
  and neither sign-off nor the scan shift ran on the result.
- The bench was not run on the patched RTL, and the bench patch for the change is not written.
- 27 endpoints that read a register named in one netlist only were compared on random patterns
  only.
