repair-2: the changed design on repair-1's frozen final, and the grade's clock gates
=====================================================================================

repair-1 (`runs/repair-1.rst`) signed off the frozen design with the fabric-side reset repair
and left the changed design unrun and the grade's clock tree open. This run builds the changed
design on repair-1's frozen final database, which it does not change (every frozen stage read
its inputs as unchanged), and closes the grade's tree on repair-1's grade database from its
late-pad stage on. Same machine and build folder as repair-1; the changed design on 8 threads,
the grade on 4.

Changed design
--------------

The first ECO stage on the frozen final crashed in its second round::

  clock_latency: 316 pins still above 347 ps (latest 358.1 ps), and no stronger buffer on their paths helps, fits and keeps the floor
  [ERROR EST-0104] inconsistent parasitics state

The late-clock guard tries each stronger size of a buffer and swaps the old one back; a swap
after the SPEF was read leaves the parasitics in a state that repair refuses, and the stage set
them up again only when the guard kept a change. It now sets them up again whenever the guard has
run (`eco/flow/change.tcl`).

The 316 late pins are the change's doing. On the frozen final the latest fabric register read
346.5 ps at SS; after the change's first round it read 358.1 ps, and 282 fabric registers were
above 347 ps, below 28 balance pads. The clock nets keep their wires
(`clknet_1_0_0_fabric_clk_regs`: 87.5 um before and after), but their capacitance grows with the
change's new and rerouted wires beside them (14.9 to 18.3 fF on that net), so every stage below
slows. The guard's stronger buffers took the latest pin to 350.1 ps in the third round and 349.4
ps in the fourth. The guard judges a trial by the latest of all late pins, so where several
branches are late no single buffer improves it, and it stops.

The frozen flow's two last clock guards now also run at the end of the changed design's stage,
on its database after the threshold swaps and that database's extraction
(`eco/stage.mk`: `5_5_eco.spef`, `5_5_pads.odb`, `5_5_leaf.odb`). In the first complete stage
the pad guard took out six pads (four above bus_clk leaves, `clkpad_7567` and `clkpad_7630` on
fabric_clk) and left 2 pins above 347 ps on its own timer; the leaf guard found no clock pin
above 57 ps at TT. The project's clock script passed on that database (fabric_clk 347.6 ps,
bus_clk 347.5 ps at SS; port registers 24.6 and 21.3 ps about their means), as did every other
project step, but the sign-off command failed on two checks::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_haddr[6]
  fail clock_tree: 14 changes: clkbuf_2_1_0_fabric_clk_regs (was BUFx12_ASAP7_75t_L ..., is BUFx12f_ASAP7_75t_L ...), clkbuf_3_7_0_u_rdata_fifo.slot1_clk (was ... on clkpad_7630.Y ..., is ... on clkbuf_0_u_rdata_fifo.slot1_clk.Y ...) and 12 more
  fail placement: 53 changes: _54572_ (removed), ...

- The change's plan names the synthesized netlist's nets, in which a port drives logic
  directly. It connected the new gate `eco_cell_22` to `ahb_haddr[6]` itself, beside the hold
  buffer that the frozen flow has at that port. The patch now gives each new load of an input
  port a buffer of its own (`eco_port_buffer_0`, `eco/flow/patch.tcl`).
- The except list of the changed design's configuration is generated from the ECO's instance
  report, and still named eco-12's removed cells. `eco/flow/frozen_except.py` now also names the
  loads of each removed balance pad, which hang on the pad's input net, and reads the start
  database's connection table for them; the list is written again from this run's report.

With both mended, the stage ran again from its first round (`make eco-stage`, 8 threads). The
patch put `eco_port_buffer_0` at `ahb_haddr[6]`. The late-clock guard of the second to fourth
rounds made a few buffers stronger and left pins above 347 ps on each round's timer; at the end
the pad guard took out six pads (`clkpad_7136`, `clkpad_7137`, `clkpad_7138`, `clkpad_7419`,
`clkpad_7441` above bus_clk leaves, `clkpad_7567` on fabric_clk; 20 pins above 347 ps before, 0
after on its timer), and the leaf guard found no clock pin above 57 ps at TT. The instance
report: 898 cells added, 54 removed, 77 resized, 0 moved, 1,405 nets routed again; 645 spares
kept in place and master, none used. The except list was written again from it
(`python3 eco/flow/frozen_except.py build/rancagua_bit_eco/eco_instances.tsv
signoff/rancagua_bit_eco.toml build/rancagua_bit_eco/tables/start.tsv`: 64 names).

Final changed database, 51,508 cells and 7,495 um2; flow's report: setup +64.8 / +54.7 ps (bus
/ fabric) at SS, hold +5.6 / +5.1 ps at FF. The project's clock script::

  clock_check: SS func bus_clk insertion 289.7 to 348.8 ps, skew 59.2 ps, 5266 flops (mean 317.7 ps), 21 macro pins (301.0 to 342.2 ps)
  clock_check: SS func bus_clk port registers 786, mean 313.0 ps, spread 22.5 ps, 27.1 ps at most from the mean of all flops
  clock_check: SS func fabric_clk insertion 302.9 to 346.3 ps, skew 43.3 ps, 3711 flops (mean 325.5 ps), 15 macro pins (314.1 to 342.7 ps)
  clock_check: SS func fabric_clk port registers 2951, mean 326.1 ps, spread 22.9 ps, 22.3 ps at most from the mean of all flops
  CLOCK CHECK PASS

The ports keep positive setup and hold against the neighbours' 350 ps, with +6.9 ps of hold at
worst on `m_axi_wdata[89]` at FF. `make eco-views-commit` wrote `views/eco` from this database,
and `make signoff-eco SIGNOFF_ARGS=--release` gave::

  SIGNOFF PASS rancagua_bit-eco: 31 passed; not applicable: antenna, levels, faults
  figures: ... cell_area_um2=7495 wire_length_um=4.312e+05 power_mw=124.89 period_ns=1.176 setup_slack_ns=0.056148 hold_slack_ns=0.005133

IR drop 2.64% (18.5 mV), coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20.
Every project step passed: the clock script, scan shift, the scan check (8,653 flops in 16
chains, 86 spare flops on none), both four-state simulations, the pointer settling, the
threshold share (5.7% SLVT, every flop LVT), the floorplan check with the spares (worst distance
18.68 um), the pins against the released abstract, the timing models within 15 ps and the reset
sweep.

1 GHz grade
-----------

repair-1's grade database read fabric_clk at 382.7 ps at SS, with 571 fabric registers above
350 ps in twenty gated AHB-Lite branches (the map and inversion registers). The tree builder had
put its own delay buffers in front of their gates (`delaybuf_2_fabric_clk`, 45 ps, above
`u_ahb_regs.g_inv_out[3]`), and the gate with the two buffer levels below it takes 80 to 115 ps,
so the branches came out late against the deeper register tree. No balance pad stands above
them, which is why the pad guard found none.

A new grade stage, `flow/late_gates.tcl` (`LATE_GATES`), hangs the clock pin of each late gate on
an earlier buffer of the same clock within reach. Its trials, each from repair-1's late-pad
database with the same inputs otherwise:

============ ================================================ ==========================================
Trial        Change                                           Result
============ ================================================ ==========================================
gates-1g-1   buffers that already drive gates, 25 um,         timer 3 to 9 ps later than estimated; 8
             0.2 ps/um, one pass                              gates found no buffer; the stage failed
                                                              after routing (its script was edited
                                                              while it ran)
gates-1g-2   every ungated buffer, 0.4 ps/um, two passes      56 registers above 345 ps on the timer,
                                                              latest 374.6 ps; stopped in routing
gates-1g-3   a third pass of 50 um, then stronger cells       routed: moved branches 318.6 to 340.4 ps
             for a branch that found no buffer                (-15.7 to +6.7 ps from estimates);
                                                              clkbuf_3_7_0_fabric_clk_regs took a gate
                                                              and 80 registers below it came to 350.2
                                                              ps; g_map_in[4] at 359.8 ps (timer 341.5)
gates-1g-4,  a buffer takes a gate only while its registers   g_inv_in[8] found none and stayed at
gates-1g-5   read at most 335 ps (340 ps in the third pass)   353.3 ps on the timer; stopped in routing
gates-1g-6   345 ps in the third pass                         clock script: 352.6 ps at g_map_in[4]
                                                              (timer 336.4 ps with its gate and two
                                                              leaves stronger); every other branch at
                                                              most 345.4 ps
gates-1g-7   70 um in the third pass                          clock script PASS: fabric_clk 346.8 ps,
                                                              port registers 26.6 ps about their mean;
                                                              hold at FF -3.6 ps on one scan hop
============ ================================================ ==========================================

Two more runs have no name in the stage's comments: one with the third pass of 50 um and no
stronger cells (24 registers above 345 ps on its timer, latest 357.1 ps at g_map_in[4]) failed
after routing, its script again edited while it ran; one with stronger cells stopped on a Tcl
error before routing, since the tree builder's dummy-load buffers drive no net.

The stronger-cell trials read on the extraction of the old cells' wires and overstate the gain:
g_map_in[4] came 8.6 and 15.8 ps earlier once routed where the timer had 15.6 and 20.7 ps. In
gates-1g-7 g_map_in[4] hangs on `delaybuf_4_fabric_clk`, 61.1 um from its gate (322.0 ps on the
timer), and no cell is resized.

The gates clocked up to 58 ps earlier launch earlier too. In gates-1g-7 one scan hop,
`u_ahb_regs.g_inv_out[3].bits_q[11]` to `g_inv_out[4].bits_q[6]/SI`, read -3.6 ps of hold at FF
(launch 173.6 ps, capture 206.0 ps). A last repair round, the change rounds' `flow/eco.tcl` on
the guard's routed database (`5_5_hold.odb`), follows the guard in the grade: it found one hold
endpoint at SS and one at FF within its margin and added one cell, and 78 nets were routed again.

Final grade database (`5_5_hold`, then the leaf guard, which routed nothing again, and
finishing), 50,393 cells and 7,370 um2; flow's report: setup +62.7 / +28.5 ps (bus / fabric) at
SS, hold +6.7 / +5.9 ps at FF. The project's clock script::

  clock_check: SS func bus_clk insertion 299.9 to 343.9 ps, skew 44.0 ps, 5266 flops (mean 312.1 ps), 21 macro pins (303.9 to 343.9 ps)
  clock_check: SS func fabric_clk insertion 296.7 to 346.8 ps, skew 50.0 ps, 3711 flops (mean 323.4 ps), 15 macro pins (317.7 to 346.8 ps)
  clock_check: SS func fabric_clk port registers 2951, mean 323.3 ps, spread 26.6 ps, 26.7 ps at most from the mean of all flops
  CLOCK CHECK PASS

============================================ ================== ==================
Figure                                       repair-1           repair-2
============================================ ================== ==================
fabric_clk insertion, latest, SS             382.7 ps           346.8 ps
fabric_clk skew, SS                          85.8 ps            50.0 ps
fabric_clk port registers' spread, SS        54.0 ps            26.6 ps
bus_clk insertion, latest, SS                344.0 ps           343.9 ps
setup, sign-off                              +19.9 ps           +28.3 ps
hold at FF, sign-off                         +6.35 ps           +5.9 ps
worst port hold against the neighbours, FF                      +6.5 ps, `m_axi_araddr[12]`
============================================ ================== ==================

The sign-off command's record held release 1.2's setup figure (+69.0 ps, from that release's
layout). It was renewed from this database in a run of its own
(`signoff run signoff/rancagua_bit_1g.toml --only slack --record`: setup +28.3 ps, hold +5.9 ps),
and then the whole command with `--release`::

  SIGNOFF PASS rancagua_bit_1g: 30 passed; not applicable: frozen, antenna, levels, faults
  figures: ... cell_area_um2=7369.6 wire_length_um=4.0392e+05 power_mw=134.87 period_ns=1 setup_slack_ns=0.028297 hold_slack_ns=0.005937

IR drop 2.44% (17.1 mV) on VDD and 2.30% on VSS against the grade's 2.7%; coverage 100% of
lines and branches; mutants 29 of 30 and 19 of 20. `views/1g` is written from this database.

Every project step of `make signoff-1g` passed on it but one: the clock script, scan shift, the
scan check (8,653 flops in 16 chains), both four-state simulations, the pointer settling, the
threshold share (5.9% SLVT, every flop and clock cell LVT), the floorplan check, the pins against
the released abstract (1,736 shapes), the latency limit and the reset sweep passed. The
timing-model check failed at SS::

  liberty_check: FAIL SS fabric_inputs hold fabric_in[427] flat +96.1 ps, model +111.3 ps
  liberty_check: FAIL SS fabric_inputs hold 11 more ports beyond 15 ps
  liberty_check: SS fabric_inputs    448 ports, setup flat +643.9 model +633.6 (difference -11.2 to -7.8), hold flat +46.2 model +60.2 (difference +8.9 to +15.1)

repair-1's grade database gave the same range (+8.9 to +15.1 ps) before the last guard, so the
moved gates do not cause it; its cause is not traced, and it stays a listed miss. (The
`make signoff-1g` run that gave these steps ran the sign-off command with `--release --record`
together, which the command refuses; its own run followed, as above.)

Not run
-------

The metal-only trial was not run again. No release run from a fresh clone was made.
