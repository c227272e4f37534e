repair-3: timing models written again, and all three designs signed off on them
==============================================================================

repair-2 (`runs/repair-2.rst`) left one project step failing: the grade's timing-model check
read the SS input hold of 16 fabric ports up to 15.1 ps above flat timing, against its 15 ps.
This run traces the difference to the way the models were written, writes every design's
models again, and signs off the three designs on them. The databases are those of repair-1
(frozen design) and repair-2 (changed design and grade); no flow stage ran again (every stage
read its inputs as unchanged). Same machine and build folder; the frozen and changed designs on
8 threads, the grade on 4.

Cause
-----

Flat timing and the model were compared path by path on the grade's `fabric_in[427]` hold at SS
(flat +96.1 ps, model +111.3 ps) and `ahb_hrdata[0]` setup (scratch sessions, not committed).

- The capture clock. In flat timing the SDC's BUFx2 drives `fabric_clk` with a 117.7 ps edge,
  and the first buffer of the register tree, `clkbuf_regs_1_fabric_clk`, takes 46.0 ps. The
  models were written without the SDC's driving cells, so that the top counts its own driver
  once, and the pin then switched with no slew at all: the same buffer took 29.6 ps. The model
  session had the register's clock 7.8 ps early, and the top's BUFx2 into the model pin's lumped
  17.8 fF takes 49.4 ps where flat timing's driver takes 57.3 ps into the net: together 15.7 ps,
  the hold difference less 0.6 ps of data-side change.
- The outputs' tables. The SDC's output loads (3 fF, 6 fF on AHB-Lite) were read into the nets'
  reduced parasitics when the SPEF was read after the SDC. `write_timing_model` takes each
  output's delay at the net's own load and adds the driver's delay along the table's load axis
  from there, so a load already in the parasitics was counted twice: `ahb_hrdata[0]` read 17 ps
  late at 6 fF. With the ideal clock edge making the same outputs about 15 ps early, the two
  errors had cancelled, which is why only the inputs showed.

A first attempt set each input's slew as flat timing has it at the pin (117.7 ps): inputs then
read 3 to 6 ps pessimistic, and outputs up to 24.4 ps late at SS (both errors above now adding).
The top, though, sees the pin as a lumped capacitance, so the slew that matters is the driver's
into that lumped load (106.9 ps); with it and the loads left out, every group came within 5.4 ps.

Changes
-------

- `flow/views/port_slews.tcl`: one session a corner times the block with the functional SDC's
  drivers and the lumped-capacitance delay calculator and writes each input's slew, rise and fall,
  early and late, as `set_input_transition` commands.
- `flow/views/timing_model.tcl` reads them after `constraints/views.sdc`, which now leaves out
  `set_load` as well as `set_driving_cell`.
- The check's bad input, a rising setup arc of `m_axi_rvalid` made 30 ps longer, then moved that
  port's worst setup slack by only 12.6 ps, since its falling edge bound, and the check passed
  it. `scripts/liberty_check` now reports and compares each port's setup and hold for a rising
  and a falling edge at the port; the altered arc fails by 28.4 ps, and the cut and garbled
  reports fail (`make liberty-check-bad`, frozen design).

Models against flat timing
--------------------------

`make liberty-check`, `eco-liberty-check` and `grade-liberty-check` on the new models, model less
flat slack over every port and both edges:

====== ============= ===================== ===================== ===================== =====================
Corner Design        Input setup           Input hold            Output setup          Output hold
====== ============= ===================== ===================== ===================== =====================
SS     frozen        +0.3 to +2.6 ps       -1.2 to +0.9 ps       -1.3 to +1.2 ps       +0.2 to +2.7 ps
TT     frozen        -0.0 to +2.1 ps       -1.3 to +0.6 ps       -1.3 to +0.9 ps       -0.0 to +2.0 ps
FF     frozen        -0.1 to +2.0 ps       -1.6 to +0.2 ps       -1.6 to +1.2 ps       -0.6 to +2.0 ps
SS     changed       +0.4 to +2.6 ps       -1.3 to +0.8 ps       -1.4 to +1.1 ps       +0.3 to +2.7 ps
TT     changed       +0.0 to +2.2 ps       -1.4 to +0.5 ps       -1.4 to +0.9 ps       +0.0 to +2.1 ps
FF     changed       +0.0 to +2.1 ps       -1.7 to +0.2 ps       -1.6 to +1.2 ps       -0.6 to +2.0 ps
SS     grade         +2.6 to +5.4 ps       -4.3 to -1.5 ps       -4.4 to -1.8 ps       +2.5 to +5.4 ps
TT     grade         +2.2 to +4.8 ps       -4.4 to -1.8 ps       -4.4 to -1.8 ps       +2.2 to +5.2 ps
FF     grade         +2.6 to +5.1 ps       -4.9 to -2.1 ps       -4.8 to -1.8 ps       +2.1 to +5.2 ps
====== ============= ===================== ===================== ===================== =====================

Before, on the same databases, the largest differences were input hold at SS: +14.0 ps (frozen
design), +14.3 ps (changed design) and +15.1 ps (grade). The models' clock-tree arcs moved 10 to 15 ps
later at SS (frozen: `bus_clk` 259.0 to 320.5 ps became 269.4 to 330.1 ps). Only Liberty values
changed; the abstracts are equal.

Sign-off on the new models
--------------------------

`make views-commit`, `eco-views-commit` and `views-commit GRADE=1g` wrote the models into
`views/`, `views/eco` and `views/1g` (commit 6827d59). Then, on that tree, the frozen design and
then the changed design (8 threads each) and the grade beside them (4 threads)::

  make signoff-frozen SIGNOFF_ARGS=--release
  make signoff-eco SIGNOFF_ARGS=--release
  make signoff-1g SIGNOFF_ARGS=--release

Every flow stage and the ECO stage read their inputs as unchanged, and the sign-off command's
`rebuilt` check found the committed views equal to the ones just built (7 of 7 items in each
design)::

  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rancagua_bit-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rancagua_bit_1g: 30 passed; not applicable: frozen, antenna, levels, faults
  make signoff: every step passed in build/signoff_steps
  make signoff: every step passed in build/signoff_steps_eco
  make signoff: every step passed in build/signoff_steps_1g

The sign-off figures equal repair-1's (frozen design: setup +28.6 ps, hold +6.0 ps, 124.53 mW,
7,373.1 um2) and repair-2's (changed design: +56.1 ps, +5.1 ps, 124.89 mW, 7,495 um2; grade:
+28.3 ps, +5.9 ps, 134.87 mW, 7,369.6 um2). Every project step passed in each design: the clock
script, scan shift, the scan check, both four-state simulations, the pointer settling (worst
margins 21,517.7, 21,515.9 and 21,507.4 ps), the threshold share, the floorplan check, the pins,
the timing-model check, the reset sweep, and the power-up run and its broken copy (frozen
design) and the latency limit (grade).

Not run
-------

The metal-only trial was not run again.
