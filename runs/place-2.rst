place-2: placement with the masks on the write enable
=====================================================

Same flow as place-1 on the RTL of 048347f, with the register-file masks driven by the write
enable, the drain of reads and writes joined after a fabric-side reset, and the committed scan
scripts.

::

  synth: 42,453 cells (macros and clock gates included), 9,618.6 um2 with macros
  scan_replace: 8507 flops swapped for scan flops, 320 synchronizer stages kept
  floorplan: die 286.20 x 71.55 um, core 284.04 x 69.39 um, 257 rows
  floorplan: starting utilization 53.1%
  scan_stitch: 16 chains, 617 or 618 flops on bus_clk, 445 or 446 on fabric_clk
  bus_clk      WNS    252.0 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   WNS    113.3 ps  TNS        0.0 ps  failing endpoints 0
  cells 42905, SLVT 5.7%, cell area 6367 um2, taps 101 um2, macros 4043 um2
  utilization 53.3% of a 19710 um2 core

================= ========== ==========
Figure            place-1    place-2
================= ========== ==========
cells             43,854     42,905
WNS bus_clk       +227.9 ps  +252.0 ps
WNS fabric_clk    +159.8 ps  +113.3 ps
SLVT share        6.8%       5.7%
================= ========== ==========

The worst fabric path is now the AHB-Lite address to HRDATA path, which starts at the 900 ps input
budget and ends 113 ps before its required time. The worst bus path runs from the bus reset
synchronizer to `s_axis0_tready`, an output with a 470 ps budget.

Both are within the 5% of each period that the trial netlist needs. The stage times on 8 threads
were 145 s for synthesis, 11 s floorplan, 52 s grid, 195 s global placement and 76 s detailed
placement.

Not run: clock trees, hold, routing, parasitics from extraction.
