route-2: detailed routing, fill, GDS and extraction of route-1
==============================================================

The globally routed database of route-1 went on through detailed routing, fill, streaming and
extraction (`flow/route.tcl` with the router's layers from set_routing_layers, `flow/finish.tcl`),
on 8 threads. Its trees were balanced on estimated wires (M5 resistance for the clock), with
delay chains of BUFx2 bringing every branch to 325 ps at SS.

::

  cts: 553 delay buffers after pass 2
  [INFO RSZ-0038] Inserted 140 buffers in 1 nets.
  [INFO RSZ-0032] Inserted 6782 hold buffers.
  Total          2571713        655027           25.47%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  clock_check: SS func fabric_clk insertion 294.9 to 354.2 ps, skew 59.3 ps
  clock_check: FAIL SS func fabric_clk insertion 354.2 ps, above 350.0 ps

Global routing had no overflow, and detailed routing ended clean after eight iterations (19,273
markers after the first). Extracted, the design missed by a few picoseconds:

============================ ============== ============== ============== ==============
Extracted, 5% OCV            bus_clk setup  fabric setup   bus_clk hold   fabric hold
============================ ============== ============== ============== ==============
SS                           +135.3 ps      -10.5 ps (1)   +20.9 ps       +1.6 ps
FF                           +436.5 ps      +404.4 ps      -2.8 ps (3)    -8.2 ps (1)
============================ ============== ============== ============== ==============

We found three causes.

- The trees routed worse than estimated. Skew at SS went from 30 ps on estimated wires to 42 ps
  (bus) and 59 ps (fabric) after extraction. Against the extracted latency of each register,
  the estimate on placement was off by 6.5 and 10.5 ps (standard deviation), the estimate on
  global routes by 4.0 and 5.1 ps, with a mean offset of 26 and 12 ps.
- The hookup of the register files searched leaf buffers through clock gates, so the read clock
  of one tx1 register file hung on the reorder buffer's gated output clock. That is a functional
  fault, found in the FF hold path to `raddr_in` (clock 50 ps late there).
- `buffer_ports` skips inputs under case analysis. scan_en drove 8,583 scan flops straight from
  its pin, and a net that test_mode holds constant drove 338 loads from one AND2 (4.4 ns slew in
  the sign-off timing run). The first was buffered in this run, the second was not.

The fixes go into route-3: the balance runs on global routes with a target per clock, the hookup
stops at clock gates and takes the buffer to the leaf buffer's side, test_mode is freed for
repair_design, and the routing stage repairs setup with a 40 ps margin.

==================== ========== ========== ========== ==========
Stage                Time       Memory     Cells      Result
==================== ========== ========== ========== ==========
cts                  375 s      1.3 GB     52,340     hold met at FF on estimated wires
global_route         807 s      2.1 GB     52,454     no overflow
route                2,648 s    9.3 GB     52,454     0 violations
finish               187 s      2.6 GB     52,454     fill, GDS, extraction
==================== ========== ========== ========== ==========

Not met: insertion (354 ps), setup and hold above, and the test_mode net's slew. The sign-off
command was run for timing only.
