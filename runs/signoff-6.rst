signoff-6: make signoff on route-8
==================================

The sign-off command (every check, modes func and shift, SS, TT and FF, `--record`) and the
project's scripts on route-8's final database. `make signoff` took 5,155 s in all, from the
change stage's first round on.

::

  SIGNOFF PASS rancagua_bit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=124.49 period_ns=1.176 setup_slack_ns=0.018521 hold_slack_ns=0.00521 ...
  CLOCK CHECK PASS
  scan_shift: final PASS in 305 s
  check_scan: PASS, 8507 scan flops in 16 chains
  make signoff: every step passed

============================ =========================================================== ========
Check                        Figure                                                      Result
============================ =========================================================== ========
slack                        setup +18.5 ps (func SS); hold +5.2 ps (FF), +14.7 ps (TT)  pass
electrical                   no pin over a slew or capacitance limit                     pass
clocks                       latency 323.5 ps, skew 49.5 ps, port skew 24.4 ps, slew     pass
                             58.8 ps
ir                           2.64% (VDD), 2.45% (VSS), over 26 M9 pin shapes each        pass
power                        124.49 mW on the workload, 106.8 mW of it the register      pass
                             files' stated figure
drc, lvs, routing            47 of 232 windows, no marker in the judged rules            pass
gatesim, equiv, rtl          24 of 24 runs; equal with scan_en = 0                       pass
bench, coverage, mutants     16 of 16, 100% and 100%, 29 of 30 and 19 of 20              pass
crossings                    386 crossings, each under its own named group               pass
clock script                 insertion at most 326.3 ps (bus) and 348.0 ps (fabric) at   pass
                             SS; port hold against the outside clock +5.8 ps at FF
scan shift, four-state       16 chains; 0 unknown control outputs (RTL and final)        pass
SLVT share                   5.5% of cells, flops all LVT                                pass
chains, floorplan            8,507 flops in 16 chains; every floorplan item              pass
============================ =========================================================== ========

What was not judged or was left out:

- The run was made in a clone outside the project's folder, so the lock check had no source to
  compare (N/A). CI compares it on every landing.
- No view was listed for the rebuilt check in this run. The views were built from this database
  afterwards, committed, and the rebuilt check alone then passed 7 of 7 on them. `make
  liberty-check` was run then too, and passed at every corner within 15 ps.
- DRC ran on 47 of the 232 windows and left out 18,940 markers in the 15 rules that stock blocks
  also break. The register files are black boxes in DRC and LVS, and the power and IR figures
  rest on their stated power.
- The two mutant survivors are those listed in the plan.
- Hold is thin: +5.2 ps at FF in sign-off, and +5.8 ps at the stream outputs against the
  neighbours' clock at FF in the clock script.
