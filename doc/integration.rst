Integration notes
=================

These notes are for the SoC top that instantiates `rancagua_bit`. The ports and registers are
specified in *Rancagua-BIT interface*; the floorplan and budgets are in *Rancagua-BIT plan*.

Clocks and resets
-----------------

- `bus_clk` (850 MHz) enters at the centre of the south edge and `fabric_clk` (up to 500 MHz) at
  the centre of the north edge. They are asynchronous to each other.
- The NoC endpoint and the fabric edge are balanced to 350 ps of clock insertion delay. The tile's
  port registers are clocked as close to that as its 350 ps cap allows. The port budgets in the
  timing model count from the mean arrival at those registers.
- `bus_rst_n` and `fabric_rst_n` are asynchronous and must be low for at least 8 cycles of both
  clocks, with both clocks running. `ahb_hresetn` is the AHB-Lite HRESETn, released
  synchronously to `fabric_clk`.

Start-up
--------

After power-up the tile holds its fabric side in reset until two things are done:

1. The first bus reset is acknowledged, either by the fabric design raising BRST_ACK (`fabric_in`
   logical bit 32) or by software writing 1 to STATUS.BUS_RESET (address 0x008, bit 0).
2. Software writes the pin map and inversion registers if the identity map is not wanted, then
   sets CTRL.EDGE_EN (address 0x004, bit 0).

The fabric side leaves reset 16 fabric cycles later. After every later bus reset the fabric design
must send its last old beat and then raise BRST_ACK.

AXI4 port
---------

The AXI4 signals that the tile never varies are not ports. Tie them at the NoC endpoint as
follows: AxSIZE 4, AxBURST INCR, AxLOCK 0, AxCACHE 0, AxQOS 0, AxADDR[3:0] 0 and AxLEN[7:4] 0.
RREADY and BREADY are always 1 out of reset. Requests that are outstanding together have no
order at the target.

Scan
----

Sixteen chains, 8 on each clock, run from `scan_in[i]` to `scan_out[i]`: chains 0 to 7 on
`bus_clk` and 8 to 15 on `fabric_clk`. In shift, `scan_en` and `test_mode` are 1 and both clocks
run at up to 100 MHz. In functional use both are 0.

Pins and layers
---------------

Fabric pins are on the north edge in slot order from west to east. AXI4, AXI4-Stream and
interrupt pins are on the south edge, grouped under the columns that use them, and AHB-Lite and
test pins are on the west edge. Signal pins are on M4 and M5, signals route on M2 to M7, and the
supply pins VDD and VSS are on M8 and M9.

Hand-off views
--------------

GDS, LEF, Liberty timing models at SS, TT and FF, the netlist, SPEF and the SDC are built by the
Makefile from the signed-off database. They are not built yet.
