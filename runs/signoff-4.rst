signoff-4: make signoff on route-6
==================================

`make signoff BUILD=... ECO_REPAIR=0 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record` on the build of
route-6: the flow's stages were kept by their content stamps, the change stage passed the routed
database on unchanged, and finishing ran. The sign-off command (every check, modes func and
shift, SS, TT and FF) and the project's scripts then ran side by side, 23 minutes in all.

::

  SIGNOFF FAIL rancagua_bit (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail slew/func/SS: 13 pins over; worst place6009/A 0.3566 ns (at most 0.32), place6008/A 0.3541 ns (at most 0.32)
  fail slew/func/FF: 1 pins over; worst u_ahb_regs.g_inv_in[8].u_gate.u_icg/SE 0.3339 ns (at most 0.32)
  figures: ... power_mw=124.66 period_ns=1.176 setup_slack_ns=0.001772 hold_slack_ns=0.001103 ...
  clock_check: FAIL SS func fabric_clk insertion 351.3 ps, above 350.0 ps
  scan_shift: final PASS in 269 s
  make signoff: FAIL in signoff-command clock-check check-floorplan-final

============================ =========================================================== ========
Check                        Figure                                                      Result
============================ =========================================================== ========
slack                        setup +1.8 ps, hold +1.1 ps, worst over modes and corners   pass
ir                           2.64% (VDD), 2.45% (VSS), 26 M9 pin shapes each             pass
drc, lvs, routing            47 of 232 windows, no marker in the judged rules            pass
gatesim, equiv, rtl          24 of 24 runs; equal with scan_en = 0, scan_out left out    pass
bench, coverage, mutants     16 of 16 items, 100% lines and branches, 29 of 30, 19 of 20 pass
power                        124.66 mW on the workload                                   pass
electrical                   13 slew pins at SS (worst 357 ps), 1 at TT and FF           fail
record                       18 figures written to runs/signoff.csv                      n/a
clock script                 fabric_clk 351.3 ps at SS on a register-file read clock     fail
scan shift, four-state       16 chains, 0 unknown control outputs (RTL and final)         pass
SLVT share                   5.4%                                                        pass
chains                       8,507 flops in 16 chains, order as written                  pass
floorplan (final layout)     stopped on the keep-outs of a filled layout                 fail
============================ =========================================================== ========

The floorplan check judged keep-outs that the finishing stage removes for fill, and then stopped
on a wire method that a routed database has not. It was fixed after this run (07910cc) and passes
on the same database, run alone. DRC left out 18,758 markers in the 15 rules that stock blocks
also break, and the register files are black boxes there and in LVS. The slew pins and the late clock pin are what the change stage
mends, and it can't finish on this database (`eco_route` in the pending list).
