eco-10: the slew rounds on eco-9's fourth round
================================================

In the development clone that made eco-9: the two new slew rounds (commit ea9e374) on eco-9's
fourth-round routed database, then the SLVT swaps, finishing and the instance report, with
`make -o build/rancagua_bit_eco/round4/5_3_eco.odb ECO_THREADS=6 eco-stage`. The first to fourth
rounds are eco-9's (late-clock guard without its floor), so the clock figures are eco-9's
kind. Then the [frozen] except list written again from this run's instance report and
`make signoff-eco SIGNOFF_THREADS=6 FLOW_THREADS=6` at ea9e374. A trial of the slew rounds,
run beside eco-11, before the whole stage reached them; not signed off.

Slew rounds (`make eco-stage` log)::

  slew_round: new nets estimated at 0.0808 resistance and 0.3033 capacitance a micron
  slew_round: pins over 304.0 ps on the routed parasitics at SS, TT or FF: 42 pins,
              worst u_read_path.u_rob.slot_split_q[122]$_DFFE_PP_/SE 392.6 ps
  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
  slew_round: pass 1, repair 1, 1 start cells given their old size back
  slew_round: pass 1, 6 new cells legalized, 6 in all, 65 fill cells taken out in all
  slew_round: pass 1, pins over 304.0 ps after legalization: none
  [INFO RSZ-0033] No hold violations found.
  slew_round: 12 nets routed again
  eco_slew1: 544.31 s
  eco_route_slew1: 2190.13 s          (6 threads, beside eco-11 at 8)
  slew_round: pins over 304.0 ps on the routed parasitics at SS, TT or FF: none
  slew_round: nothing to repair, the routed database stands
  eco_slew2: 239.82 s
  vt_swap: 5 cells made SLVT, 0 setup endpoints left within 5.0 ps, hold 5.7 ps
  bus_clk      SS setup WNS     83.0 ps      fabric_clk   SS setup WNS     19.3 ps
  bus_clk      FF hold  WNS      5.7 ps      fabric_clk   FF hold  WNS      6.4 ps
  cells 50978, SLVT 5.5%, cell area 7421 um2
  # cells_added 977, cells_removed 49, cells_resized 60, cells_moved 0, nets_rerouted 1490

The nets routed again in the first slew round are the scan-enable net and its four new
branches (net12056 to net12063), the INVx1 net `_26292_`, and six more.

Sign-off command (`signoff run signoff/rancagua_bit_eco.toml`, 6 cores)::

  N/A   lock         (nothing to compare: the clone stood outside the project's folder)
  N/A   rebuilt      no [[rebuilt]] view is listed
  FAIL  electrical   13 of 14 items passed
        slew/func/SS pass: 0 pins over; worst _56777_/A1 0.2727 ns (at most 0.32)
        slew/func/TT pass: 0 pins over; worst ...slot_split_q[75]$_DFFE_PP_/SE 0.2625 ns
        slew/func/FF pass: 0 pins over; worst ...slot_split_q[75]$_DFFE_PP_/SE 0.2704 ns
        (the same in shift mode; capacitance passes, worst 17.63 fF against 23.04 fF)
        pending/* fail: nothing fails under the pending row rancagua_bit-eco:electrical:
        remove the row
  PASS  every other check (28 passed): frozen, slack, equiv, gatesim, bench, coverage, mutants,
        crossings, routing, drc, lvs, ir, power and the rest
  figures: setup_slack_ns=0.01858 hold_slack_ns=0.005659 power_mw=124.89 cell_area_um2=7421.4
  SIGNOFF FAIL rancagua_bit-eco (not signed off): 28 passed; failed: electrical

The electrical check fails only because its pending row now covers nothing: every slew item
passes, with the worst pin at 272.7 ps against 320 ps. The row is removed after this run.

Project scripts on the same database: scan shift, SLVT share (5.5%), floorplan check, chain
check (8,645 scan flops in 16 chains) and the Liberty check pass. The clock script fails on the
fabric_clk port-register spread only, 30.6 ps against 29 ps (insertion 346.6 ps at most, skew
50.8 ps), which is eco-9's guard without its floor; eco-11 runs the guard with its floor.
