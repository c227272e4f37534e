route-3: trees balanced on global routes, stopped in detailed routing
=====================================================================

The placed design of place-2 went through the tree and global-route stages of 3cf49c8, with the
fixes that route-2 called for: balance on global routes with a target per clock, register-file
clock pins hung on leaf buffers that no clock gate stands before, and test_mode set free for
repair_design. Detailed routing was stopped at its first iteration, once the hold cells had been
traced, and the run was replaced by route-4 on the same placement.

::

  cts: 584 delay buffers after pass 2
  bus_clk      SS insertion 326.7 to 353.5 ps, skew 26.8 ps, mean 341.3 ps over 5149 pins
  fabric_clk   SS insertion 306.5 to 348.6 ps, skew 42.1 ps, mean 332.5 ps over 3714 pins
  [INFO RSZ-0046] Found 6483 endpoints with hold violations.
  cells 52690, SLVT 5.1%, clock cells 2524, of them 566 delay buffers for balance
  bus_clk      SS setup WNS     98.8 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS     42.3 ps  TNS        0.0 ps  failing endpoints 0
  bus_clk      FF hold  WNS     15.0 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS     13.9 ps  TNS        0.0 ps  failing endpoints 0
  cells 52846, SLVT 5.1%

The globally routed database held 7,245 hold cells (7,141 single cells and 52 pairs). Traced to
their loads, 4,049 drive a scan flop's SI pin, 1,532 an inverter, 893 a buffer, 526 a flop's D
pin and 599 a register-file data input. Of the 4,000 scan links with a hold cell, 3,962 join two
flops on different leaf clock nets. Of the links within one leaf net, 38 of 3,417 needed one. The
chains were stitched by location before the tree existed, so about 5,000 of their 8,491 links
crossed between leaf nets, and in shift mode each such link sees the skew of the two leaves.

The fix is a reorder after the tree (`flow/scan_reorder.tcl`): each chain keeps its flops, and
the flops of one leaf net follow each other. That leaves 1,152 links between leaf nets.

The sign-off command, run on route-2's database in the meantime, failed the final netlist's
gate-level simulation, equivalence and the RTL comparison on eight register-file clock pins that
route-2 had hung on gated clocks; route-3's tree stage connects all 36 pins to the same gate or
port as before the tree (compared by a trace on both databases).

Not run: detailed routing, extraction and sign-off on this run's database.
