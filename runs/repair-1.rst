repair-1: the fabric-side reset repair, built from an empty build folder
=======================================================================

The repair of the fabric-side reset (commit c2f8538) changes the RTL of every design, so the
frozen design and the 1 GHz grade were built again from synthesis, in an empty build folder on a
new machine, the frozen design on 8 threads and the grade beside it on 4. The frozen design's
spares went in as in spares-1. The flow of the first database is that of commit c2f8538; the two
stages added at its end came with commits da848fe and 17a7e02, and only those stages and
finishing ran again.

The repair
----------

- BRST_ACK was 0 whenever `edge_rst` held the fabric side, since `rbit_edge` gave every inbound
  pin flop its inversion bit and cleared every lane select in that reset. It now has its own eight
  pin flops and select, never cleared, read through MAP_IN and INV_IN as they stand, with the
  latency of `lin`.
- An EDGE_EN clear is committed at the edge at which its reset starts, so `edge_rst` rose after
  that edge and `fside_rst_q` one cycle later. Where another cause's stretch ended on that edge,
  the FIFO halves and `fabric_down` saw the side out for one cycle and `s_axis` took beats that
  were then flushed. `fside_rst_q` now takes the committed value (`edge_en_next`).

The bench's fabric agent drove random payload on the pin that the tile's identity map reads as
BRST_ACK before the bench's own map was written, which the repaired tile took as an acknowledge
(six named runs failed at 146 to 158 ns, "beat taken while the fabric side is in reset"). The agent
now drives that pin with its acknowledge in every cycle, following the map writes that the bench
makes. The new tests fail on the RTL before the repair with, among others::

  STATUS 00000081 6 fabric cycles after BRST_ACK rose while fabric_rst_n held the fabric side: BUS_RESET must be 0
  s_axis: TREADY 1 at ... ns, with fabric_rst_n and then an EDGE_EN clear 0 cycles from the end of its stretch holding the fabric side
  the fabric side did not leave reset after EDGE_EN was set with BUS_RESET cleared by BRST_ACK

On the repaired RTL the frozen bench passes 16 of 16 items, with 100% of lines and branches and
29 of 30 and 19 of 20 mutants; the changed design's and the grade's benches pass 16 of 16.

Frozen design
-------------

============================= ============================ ============================
Figure (flow's reports)       spares-1                     repair-1
============================= ============================ ============================
global route setup bus / fab. +103.5 / +64.7 ps            +147.2 / +41.7 ps
global route overflow         0                            0
final setup bus / fabric, SS  +119.1 / +42.8 ps            +154.0 / +27.4 ps
final hold bus / fabric, FF   +5.1 / +6.4 ps               +8.9 / +6.0 ps
cells                         51,421                       50,664
cell area                     7,436 um2                    7,373 um2
============================= ============================ ============================

The first final database passed the sign-off command's timing (setup +27.9 ps, hold +6.0 ps) but
failed its clock slew at TT::

  fail slew/func/TT: 95.12 ps (at most 60), u_edge.lout_q[15]$_DFF_P_/CLK; 6 of 8835 pins over

`clknet_leaf_80_fabric_clk_regs` has its pins within 52 x 2 um on the north band, but its guides
ran down to y = 12 um and it had 171.5 um of wire. A stronger driver does not mend it (BUFx12f
87.7 ps, BUFx16f 85.4 ps at the far pins), and the incremental global router keeps a net whose
pins have not moved. The new last stage, `flow/leaf_route.tcl`, routes every net with a clock pin
over 57 ps at TT globally on its own and then in detail among the kept wires: 171.5 to 55.4 um,
and `clknet_leaf_137_bus_clk_regs` (73.8 ps) 126.4 to 103.4 um, 0 violations.

The project's clock script then failed at SS::

  clock_check: FAIL SS func fabric_clk insertion 363.3 ps, above 350.0 ps
  clock_check: FAIL SS func fabric_clk port registers spread 36.7 ps about their mean, above 29.0 ps

The tree stage had the fabric tree's latest sink at 341.9 ps on global routes. The late pins are
the AHB-Lite map registers, below a clock gate whose branch runs through two balance pads in
series (`clkpad_7621`, `clkpad_7320`) six stages above them. The change rounds take out the pad
nearest a late pin only up to five stages above it, and left 75 pins above 347 ps. The stage
`flow/late_pads.tcl`, ahead of the leaf routes, looks ten stages up. It took `clkpad_7320` out
(56 pins above 347 ps before, 5 after, on its own timer) and routed its input net again.

==================================== ================== ==================
Clock script, SS func                first database     after both stages
==================================== ================== ==================
fabric_clk insertion, latest         363.3 ps           346.5 ps
fabric_clk port registers' spread    36.7 ps            24.1 ps
bus_clk insertion, latest            340.0 ps           340.0 ps
bus_clk port registers' spread       22.4 ps            22.4 ps
==================================== ================== ==================

Sign-off of the final database, `make signoff-frozen SIGNOFF_ARGS=--release`::

  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults
  figures: ... power_mw=124.53 ... setup_slack_ns=0.028579 hold_slack_ns=0.005956

IR drop 2.64% (18.5 mV), coverage 100% of lines and branches, mutants 96.7% and 95.0% (control).
The frozen views in `views/` are written from this database.

Every project step passed on it (`make signoff-frozen SIGNOFF_ARGS=--release`): the clock script,
scan shift (8,515 flops in 16 chains), the scan check, both four-state simulations, the pointer
settling (118 of 118 bits), the threshold share (5.6% SLVT), the floorplan check with the spares
(worst distance 18.68 um), the pins against the released abstract (1,736 shapes), the timing
models within 15 ps at SS, TT and FF, the reset sweep, and `power-up` with its failing copy.

1 GHz grade
-----------

The grade was built from the repaired RTL with its own flow (clock stages, two rounds kept on
wire load models, no spares): 50,397 cells and 7,371 um2, setup +62.7 / +20.9 ps (bus / fabric)
at SS and hold +6.7 / +6.4 ps at FF on the flow's report. Its clock tree misses the targets on
the extraction::

  clock_check: FAIL SS func fabric_clk insertion 382.7 ps, above 350.0 ps
  clock_check: FAIL SS func fabric_clk skew 85.8 ps, above 80.0 ps
  clock_check: FAIL SS func fabric_clk port registers spread 54.0 ps about their mean, above 29.0 ps

The late-pad guard found 624 clock pins above 347 ps and no balance pad within ten stages of any,
so the lateness is in the tree's structure rather than in pads, and needs the grade's tree and
clock stages to be worked again. The timing-model check also failed, on the input hold of the
fabric pins at SS, where the model reads up to 15.1 ps more than flat timing against a
tolerance of 15 ps (`fabric_in[427]`: flat +98.1 ps, model +113.2 ps), which follows the tree's
spread at the port registers.

The sign-off command with `--release` on the grade's final database passed every check but the
record::

  fail setup_slack_ns: 0.019893, recorded as 0.068965 (within 0.02)
  SIGNOFF FAIL rancagua_bit_1g (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Its hold is +6.35 ps and its power 134.89 mW. The record was not renewed, since the grade misses
the clock script's targets. `views/1g` is written from this database.

Not run
-------

The changed design's ECO stage ran on the first frozen database and was stopped when that
database changed; it has not run on the final one, so the changed design has no figures here.
The metal-only trial was not run again.
