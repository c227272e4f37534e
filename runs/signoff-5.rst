signoff-5: make signoff on route-7
==================================

The sign-off command (every check, modes func and shift, SS, TT and FF, `--record`) and the
project's scripts on route-7's final database, at 09f1450. The whole `make signoff`, from the
change stage on, took 3,650 s.

::

  FAIL  electrical   13 of 14 items passed, 475 s
          fail pending/slew/*: nothing fails under the pending row rancagua_bit:electrical:slew/*: remove the row
  FAIL  slack        37 of 39 items passed, 480 s
          fail hold/func/FF: -0.004937 ns (at least 0), u_ahb_regs.g_inv_in[10].bits_q[15]$_DFF_P_/QN to u_edge.in_pin_q[335]$_DFF_P_/D; 1 of 19495 endpoints miss, by 0.004937 ns in all
  SIGNOFF FAIL rancagua_bit (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made in a clone outside the project's folder, where the lock's source is absent, so
the lock check had nothing to compare (N/A). CI compares it.

============================ =========================================================== ========
Check                        Figure                                                      Result
============================ =========================================================== ========
slack                        setup +19.0 ps (func SS); hold -4.9 ps (FF), +2.5 ps (TT)   fail
electrical                   no pin over a limit; the pending slew row had nothing left  fail
ir                           2.64%                                                       pass
power                        124.49 mW on the workload                                   pass
clocks                       latency 323.5 ps, skew 49.5 ps, port skew 24.3 ps           pass
drc, lvs, routing            47 of 232 windows, no marker in the judged rules            pass
gatesim, equiv, rtl          24 of 24 runs; equal with scan_en = 0                       pass
bench, coverage, mutants     16 of 16, 100% and 100%, 29 of 30 and 19 of 20              pass
clock script                 bus 276.7 to 326.3 ps, fabric 309.0 to 347.8 ps at SS      pass
scan shift, four-state       16 chains; 0 unknown control outputs (RTL and final)        pass
SLVT share, chains, floorplan pass on the final database                                 pass
============================ =========================================================== ========

The hold miss is a path from an AHB-Lite inversion register to an edge register through two
gates. The change stage had seen it within its 5 ps margin before its change and repaired it,
and no endpoint was left below the margin on the parasitics that it read. The routes of the
1,254 nets that it then routed again moved this path by about 10 ps. The fix is a second round
of the change stage on the first round's routed and extracted result (19212a5), run as route-8.

DRC left out 18,794 markers in the 15 rules that stock blocks also break, and the register files
are black boxes there and in LVS.
