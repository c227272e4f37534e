bench-1: first bench run under the sign-off command
===================================================

`signoff run signoff/rancagua_bit.toml --only lock,design,bench` on 8df9af8.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  FAIL  bench        9 of 16 items passed, 45 s
    fail run/test=workload: ERROR at 108.880 ns: irq is 00000000, expected 0000000f
    fail run/test=ahb,seed=4: ERROR at 416.186 ns: fabric_out: pins 7 11 12 13 326 327
         are not at logical 0 with the fabric side in reset

The workload run printed read and write rates of 100% and 64 reads outstanding before it failed
on the interrupt check.

Diagnosis. Two causes showed in seven runs:

- The tile holds the fabric side in reset for 16 fabric cycles after the last cause ends. The
  interface note only said that each reset lasts at least 16 cycles, so the bench expected
  interrupts and READY as soon as EDGE_EN was set. The note now states the release time.
- For the synchronous causes (EDGE_EN, `ahb_hresetn`) the pins reach logical 0 one edge later
  than the note said. The note now gives the second edge after the cause.

An earlier bench build had also shown a new AR issued while old write bursts were outstanding
after a fabric reset. The read and write paths drained separately; they now hold for each other
(d29cb52).

Follow-up: the bench model is brought to the corrected note, and the Murphi counterexamples are
added as tests.
