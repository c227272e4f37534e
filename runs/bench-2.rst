bench-2: bench, coverage and mutants pass
=========================================

`signoff run signoff/rancagua_bit.toml --only lock,design,bench,coverage,mutants` on 5ca11e9.

::

  PASS  bench        16 of 16 items passed, 52 s
  PASS  coverage     3 of 3 items passed, 56 s
  PASS  mutants      2 of 2 items passed, 412 s
    note: survivor 0 (all): rtl/rbit_fabric_ports.sv:69: u_fabric_ports.fside_rst stuck at 0
          in '!fside_rst', in the logic of u_fabric_ports.rreq_push
    note: survivor 90 (control): rtl/rbit_async_fifo.sv:117: u_wreq_fifo.rd_echo stuck at 0
          in 'rd_peer_rst | rd_echo', in the logic of u_wreq_fifo.rd_clear
  figures: bench_read_rate_pct=100 bench_write_rate_pct=100 bench_reads_outstanding_max=64

Between bench-1 and this run the bench model was brought to the corrected interface note (the
16-cycle release of the fabric side, the second-edge pin forcing, offered bursts in the drain),
and the Murphi counterexamples and three tests for surviving mutants were added. No RTL fault was
found on the way.

================================ ========== ==========
Figure                           bench-1    bench-2
================================ ========== ==========
bench items passed               9 of 16    16 of 16
lines / branches covered         not run    100% / 100%
mutants caught, all / control    not run    29 of 30 / 19 of 20
================================ ========== ==========

A first mutant run left six survivors. Three were caught by new tests (a map sweep over every
lane position, a CTRL write followed at once by a MAP write, and bursts queued behind a stalled
AR or AW across a reset on each ID). A fourth, BREADY rising one cycle early after a bus reset,
was caught once the interface note gave the exact edge and the bench checked it. The two left are
described in the plan's verification section.

Not run: gate-level simulation, which needs the final netlist.
