place-1: first placement of the full netlist
============================================

The first full RTL went through ORFS synthesis and the project's stages to detailed placement,
with ideal clocks and estimated parasitics at SS.

::

  synth: 42,260 cells, 8,827 flops, 76 ICGs
  scan_replace: 8507 flops swapped for scan flops, 320 synchronizer stages kept
  floorplan: die 286.20 x 71.55 um, core 284.04 x 69.39 um, starting utilization 52.9%
  bus_clk      WNS    227.9 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   WNS    159.8 ps  TNS        0.0 ps  failing endpoints 0
  cells 43854, SLVT 6.8%, cell area 6382 um2, taps 101 um2, macros 4043 um2

Both clocks met timing with margin, so no RTL path needed re-pipelining at this stage. The worst
bus path ran from the fabric-down synchronizer through the read splitter's flush logic.

The cell list held 1,122 TIEHI cells, one for each write-mask pin of the register files, which
were tied to all ones. A mask that follows the write enable does the same job without them (run
place-2).

Not run: clock trees, hold, routing, parasitics from extraction.
