reset-sweep-1: the bench model's DRAIN history fixed, and the reset sweep of all three benches
==============================================================================================

The bench model kept STATUS.DRAIN at 1 after an AHB-Lite reset whose last old response arrived in
the fabric cycle before the reset's edge (traced in route-1g-1). The model dates an AHB-Lite reset
at the next `fabric_clk` edge, and its epoch switch records DRAIN 1 from that later time. The busy
update for the last old B then asked for DRAIN 0 at the B's own time, where the history still read
0, so `set_status` recorded nothing and the switch's 1 stood. The RTL shows DRAIN 0, as the
interface note's section *Fabric side reset with the bus side live* requires, since no burst
issued before the reset is open. The fault failed the grade's coverage check and is also present
in the released designs' bench (plain seed 12 of `reset_sweep` at 1.176 ns).

Fix
---

Every DRAIN update is now dated no earlier than the latest epoch switch already recorded. Windows,
allowances, observations, runs, seeds and plusargs are unchanged. The diff of `tb/rbit_model.sv`
(commit 23906d6)::

  +  real drain_switch_ns = -1.0;
  ...
  +  function automatic void set_drain(bit value, real early, real when);
  +    if (when < drain_switch_ns)
  +      when = drain_switch_ns;
  +    set_status(STATUS_DRAIN, value, early, bus_late(), when);
  +  endfunction
  ...
  -    set_status(STATUS_DRAIN, bus_live && old_open() > 0, 2.0 * bus_ns, bus_late(), when);
  +    set_drain(bus_live && old_open() > 0, 2.0 * bus_ns, when);
  ...
  -    set_status(STATUS_DRAIN, 1, 0.0, bus_late(), when);
  +    if (when > drain_switch_ns)
  +      drain_switch_ns = when;
  +    set_drain(1, 0.0, when);
       busy_update(when);
  ...
  -    set_status(STATUS_DRAIN, 0, 0.0, bus_late(), when);
  +    set_drain(0, 0.0, when);
       busy_update();

The reason for each changed line:

- `drain_switch_ns` holds the time of the latest epoch switch, which can lie up to one fabric
  cycle ahead of the simulation time.
- `set_drain` moves a DRAIN update that would fall before that switch onto it. The update then
  compares with the switch's 1 and records the 0 behind it. It passes the same early and late
  allowances as before, and `bus_late()` is the one that every bus-side live bit has.
- The busy update (`busy_update`) is the change that the fault needs: the last old B's DRAIN 0.
- The epoch switch (`switch_epoch`) records its time before its own DRAIN 1. When nothing is open,
  its busy update still writes 0 at the same time, so the model's DRAIN is 1 only while a burst
  issued before the reset is open, and the RTL's one-cycle write drain pulse stays within
  `bus_late()`.
- A bus reset (`bus_reset_start`) inside the same fabric cycle would leave the switch's 1 standing
  in the same way, so its DRAIN 0 goes through `set_drain` too.

The changed design's bench takes the same lines. `eco/tb/rbit_model.patch` was written again as
the diff between the fixed frozen model and the fixed changed model (the old patch applied to the
old model, with the fix merged in); the patch differs from the old one only in these lines, one
context line and its hunk offsets.

Sweep
-----

`make reset-sweep`, `make eco-reset-sweep` and `make grade-reset-sweep` (`scripts/reset_sweep/`)
build each design's bench twice with Verilator, plain and with line coverage, with sign-off's
bench options, and run `reset_sweep` seeds 1 to 30 in both at the design's `bus_clk` period. Each
is a step of `make signoff`. Runs at commit 23906d6's content, in the working checkout:

============ ========= ========== ========== ===================================== ======
Design       bus_clk   Plain      Coverage   Failing with the model before the fix Time
============ ========= ========== ========== ===================================== ======
frozen       1.176 ns  30 of 30   30 of 30   plain 12, coverage 20                 138 s
changed      1.176 ns  30 of 30   30 of 30   plain 12, coverage 20                 217 s
1 GHz grade  1.0 ns    30 of 30   30 of 30   plain 17, coverage 9 and 30           218 s
============ ========= ========== ========== ===================================== ======

All 180 runs passed. The builds reproduce sign-off's stimuli: the runs that route-1g-1 named fail
with the model as it was at 3967c23, with the same message (coverage seed 9 at 1.0 ns, for
example, at the same time as in sign-off's coverage build)::

  old_model: coverage seed  9 FAIL  ERROR at 2588.542 ns: STATUS bit 6 is 0 on the status lane at 2572.442 ns, the model has 1
  old_model: plain    seed 12 FAIL  ERROR at 10920.996 ns: STATUS bit 6 is 0 on the status lane at 10904.896 ns, the model has 1

Broken inputs
-------------

Each design's step then runs its named runs twice more, and each run must fail on STATUS bit 6:

- On an RTL copy in the build folder whose DRAIN sticks at 1 after a fabric-side reset that finds
  no issued burst outstanding (`tests/cases/drain_stuck_idle_reset.sed`, a status-only fault; the
  read and write holds keep the true drain flags). 7 of 7 named runs failed, for example
  ``drain_stuck: coverage seed 9 FAIL ERROR at 2588.542 ns: STATUS bit 6 is 1 on the status lane
  at 2572.442 ns, the model has 0``. This is the fault that the fix now allows for in time, and
  the bench still catches it.
- On the model before the fix (`tests/cases/model_drain_3967c23.patch` and
  `tests/cases/eco_model_drain_3967c23.patch`, written by `make reset-sweep-patches` from commit
  3967c23). 7 of 7 named runs failed, as above.

Bench, coverage and mutants with the fixed bench
------------------------------------------------

`signoff run ... --only lock,design,bench,coverage,mutants` on each configuration, with the
working tree at 23906d6's bench:

============ ======== ============== =============== =================== =====================
Design       Bench    Line coverage  Branch coverage Mutants killed      Control mutants killed
============ ======== ============== =============== =================== =====================
frozen       16 of 16 100%           100%            29 of 30 (26 req.)  19 of 20 (14 req.)
changed      16 of 16 100%           100%            29 of 30            19 of 20
1 GHz grade  16 of 16 100%           100%            29 of 30            19 of 20
============ ======== ============== =============== =================== =====================

The survivors are mutants 0 and 90, as before. The changed design's 29 include one mutant that
hung the bench. The grade's coverage check failed in that run only on the pending row that it
had closed ("nothing fails under the pending row rancagua_bit_1g:coverage: remove the row"); the
row was removed, and `--only lock,coverage` was run again.

Review
------

A review by someone who had no part in the change read the diff against the interface note's
reset sections and the RTL's drain logic, and tried directed cases in a copy of the bench
(design review G16). It found no defect. Its findings:

- The fix also corrects a bus reset that falls between an AHB-Lite reset and its dated edge.
  The old model failed that case (``STATUS bit 6 is 0 on the AHB-Lite port ..., the model has
  1``), the fixed one passes.
- When an earlier reset's drain ends inside that fabric cycle, DRAIN 1 is now accepted until the
  switch plus `bus_late()`, less than 1.9 ns longer than before. In the case tried the RTL's fall
  reached the fabric domain after the switch anyway.
- The same hazard stays in `set_status` for the other bits. A bus reset 0.05 to 3.95 ns after
  BRST_ACK, whose BUS_RESET clear the model dates 4 ns later, records nothing, and the model then
  reads BUS_RESET 0 where the RTL shows 1 (``STATUS bit 0 is 1 on the status lane ..., the model
  has 0``, before and after the fix). The locked stimuli never make that case, and the fix was
  kept to what the DRAIN fault needs, so it is listed in the README's open items.
- None of the 1,920 bus resets in the 180 sweep runs fell inside an AHB-Lite reset's dated
  cycle, so only the directed case covers it. The bench's tests are locked, so no run was added.

Also open: every agent of the bench draws from one random stream, so one seed runs other stimuli
in the coverage build. The agents that would change are locked.
