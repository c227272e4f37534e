bench-4: the workload's NoC latency follows the bus period
==========================================================

The workload drew read latencies of 72 to 96 bus cycles and write latencies of 40 to 96,
whatever the bus clock. A run of the released bench on the changed RTL with `bus_clk` at 1.0 ns
passed every item with both rates at 100%, but reached only 56 reads outstanding against the
goal of 64: at a fixed count of bus cycles a faster bus clock holds fewer reads in flight.

The bench now takes the limit from the two clock periods, floor(64 x 2.0 ns / T) - 12 bus
cycles (96 at 1.176 ns, 116 at 1.0 ns), and draws reads from the 24 cycles below it and writes
from the 56 cycles below it, as before at 850 MHz. The range check names the limit. The
interface note's *Throughput* states the limit of each grade and its derivation. `tb/rbit_tb.sv`
keeps its line count, so the late change's bench patches still apply exactly.

Runs on the bench of commit 6bfb087, the grade with the configuration of the commit after it
(`signoff run ... --only design,bench,coverage,mutants -j 6` for the
released designs, `--only lock,design,bench -j 3` for the grade, each with its own --out):

====================================== =================== =================== ===================
Figure                                 frozen, 1.176 ns    changed, 1.176 ns   grade, 1.0 ns
====================================== =================== =================== ===================
bench items                            16 of 16            16 of 16            16 of 16
read and write rate                    100%, 100%          100%, 100%          100%, 100%
reads outstanding                      64                  64                  64
  in the first 512 cycles, after them  64, 57              64, 57              64, 59
NoC latency seen in the window         96 and 96           96 and 96           116 and 116
window                                 1,411.7 to          1,411.7 to          1,393.7 to
                                       9,603.7 ns          9,603.7 ns          9,585.7 ns
lines, branches                        100%, 100%          100%, 100%          not run
mutants (all, control)                 29 of 30, 19 of 20  29 of 30, 19 of 20  not run
====================================== =================== =================== ===================

For both released designs every figure of the report equals release-6's except the simulator's
wall time, and the survivors are mutants 0 and 90 as before. The 12 bench logs of each released
design were compared with release-6's line by line: all 24 are equal apart from Verilator's own
lines (the source path of `$finish`, wall time and CPU time).

The grade's workload prints::

  test workload, seed 1, bus_clk 1.000 ns, fabric_clk 2.000 ns
  9585.734 ns: window of 4096 fabric cycles: 4096 read beats, 4096 write beats
  9585.734 ns: reads outstanding at most: 64 in the first 512 cycles, 59 after them
  9585.734 ns: NoC latency in the window: read 116 and write 116 bus cycles at most

The range check was seen to fail once on a bad input: a copy of the NoC model that returns every
read 8 cycles after its drawn latency, run at 1.176 ns::

  9603.734 ns: NoC latency in the window: read 104 and write 96 bus cycles at most
  ERROR at 9603.734 ns: the NoC latency left the stated range of 96 bus cycles
  BENCH FAIL: 1 errors

After the grade's review, the comment above the limit and the interface note's wording were
corrected (the tile needs about 4 of the 12 bus cycles left to it). The bench runs of all three
designs gave the same figures on that commit (`--only design,bench`, and lock for the grade).

The grade's coverage and mutants were not run. The bench is locked for the grade's timing work.
