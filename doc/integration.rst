Rancagua-BIT integration notes
==============================

`rancagua_bit` is a flat ASAP7 hard block of 286.20 x 71.55 um. It takes the fabric's 776
boundary pins on its north edge, drives the NoC endpoint's AXI4 manager port, four AXI4-Stream
ports and 32 interrupts on its south edge, and has its AHB-Lite configuration port and the test
pins on its west edge. The ports and registers are specified in *Rancagua-BIT interface*, and the
floorplan, clocking and budgets in *Rancagua-BIT plan*.

Every figure below is marked with its run. Most figures are release 1.2's, from route-8 and
signoff-6 for the frozen design, eco-12 for the changed design and release-8 for the grade. All
timing models were written again in repair-3 by the present scripts, each from the same final
database as before. The frozen design's views in `views/` are written from repair-1's final
database, which carries the spare cells and the fabric-side reset repair. There its port registers'
mean clock arrival at SS is 311.7 ps (`bus_clk`) and 326.4 ps (`fabric_clk`), and the ports keep
positive setup and hold against the neighbours' 350 ps, with +6.9 ps of hold at worst on
`m_axi_wdata[89]` at FF. The changed design's views in `views/eco` are written from repair-2's ECO
database on repair-1's frozen final, whose port registers' mean at SS is 313.0 ps (`bus_clk`) and
326.1 ps (`fabric_clk`), with +6.9 ps of hold at worst on `m_axi_wdata[89]` at FF. The grade's
views in `views/1g` are written from repair-2's grade database, whose port registers' mean at SS is
307.8 ps (`bus_clk`) and 323.3 ps (`fabric_clk`), with +6.5 ps of hold at worst on
`m_axi_araddr[12]` at FF.

Clocks
------

=========== ===== ===== =================== ============================================
Port        Edge  Layer Frequency           Use
=========== ===== ===== =================== ============================================
bus_clk     south M5    850 MHz (1,176 ps)  NoC side, AXI4, streams and interrupts
fabric_clk  north M5    up to 500 MHz       fabric edge and AHB-Lite
=========== ===== ===== =================== ============================================

Both clock pins are at x = 143.136 um, the centre of their edge, with the reset of the same side
two tracks to the east.

The clocks are asynchronous to each other, and every transfer between them goes through a
synchronizer or a dual-clock FIFO inside the block. Each clock has one tree, rooted at its pin.
The specification caps the insertion delay at 350 ps with at most 80 ps of skew, and the NoC
endpoint and the fabric edge are balanced to that figure.

The port budgets count from the mean clock arrival at the block's port registers. The neighbours'
registers must therefore be clocked at that mean, which is the figure to balance to. The table
gives it per corner, counted from the clock source through the BUFx2 that the specification puts
in front of each clock pin (20 to 25 ps of it at SS). The last column is the spread over every
register and register-file clock pin that route-8's timing models carried in their clock-tree
arcs, counted from the pin with an ideal edge and without OCV; the present models count from the
driver's slew at the pin (see *Hand-off views*), which puts their trees 10 to 15 ps later at SS
(repair-3).

=========== ====== ============================ ===================== ==========================
Clock       Corner Port registers, mean (ps)    Skew, all sinks (ps)  Model clock tree, rise (ps)
=========== ====== ============================ ===================== ==========================
bus_clk     SS     303.4                        49.5                  242.7 to 301.5
bus_clk     TT     221.9                        39.0                  184.7 to 230.2
bus_clk     FF     175.0                        35.3                  150.9 to 189.0
fabric_clk  SS     324.2                        39.0                  269.7 to 319.3
fabric_clk  TT     238.4                        34.5                  202.2 to 243.2
fabric_clk  FF     188.7                        32.9                  160.9 to 199.1
=========== ====== ============================ ===================== ==========================

The first two figure columns are from the project's clock script on route-8 (signoff-6), the last
from the route-8 timing models. The port registers stay within 24 ps of their mean at every
corner (signoff-6). Every clock pin is within the cap. At SS the insertion is 276.7 to 326.3 ps
on `bus_clk` and 309.0 to 348.0 ps on `fabric_clk`, 2.0 ps under the cap at the latest pin
(signoff-6).

If the neighbours are built to the specification's 350 ps at SS instead, and scale with the
corner as the block's own tree does, the fabric edge and NoC ports still pass. The clock script
re-times them so and finds +5.8 ps of hold at worst, on `m_axis1_tkeep[0]` at FF (signoff-6).

Port timing
-----------

Inputs and outputs are timed against the mean arrival above, with the specification's
budgets. The drivers and loads are those that sign-off assumes, a BUFx2 (BUFx4 on AHB-Lite
inputs) and 3 fF (6 fF on AHB-Lite outputs).

=============================== ============ ========== ==================================
Ports                           Clock        Budget     Reason
=============================== ============ ========== ==================================
fabric_in, fabric_out           fabric_clk   1,000 ps   the fabric's edge flops abut, its
                                                        routing depends on the user design
ahb_*                           fabric_clk   900 ps     AHB-Lite master in the SoC
m_axi_*, m_axis*, s_axis*       bus_clk      470 ps     the NoC endpoint abuts
irq                             bus_clk      530 ps     interrupt controller
=============================== ============ ========== ==================================

The budget is the external delay at both ends, so an input may arrive that long after the
launching edge, and an output must be captured that long before the next edge. Hold is checked
against an external delay of 0. `bus_rst_n` and `fabric_rst_n` have no budget. They are
synchronized inside and only bounded to one bus cycle from the pin.

Flat timing of the route-8 netlist with its extracted parasitics and the functional SDC gives the
worst port slack below (route-8, `make liberty-check`).

================= ============ ============ ============ ============
Group             Setup SS     Hold SS      Setup FF     Hold FF
================= ============ ============ ============ ============
fabric inputs     +577.2 ps    +39.1 ps     +757.7 ps    +11.5 ps
fabric outputs    +353.2 ps    +95.1 ps     +593.4 ps    +43.8 ps
AHB-Lite inputs   +19.0 ps     +25.3 ps     +406.8 ps    +8.7 ps
AHB-Lite outputs  +666.0 ps    +124.4 ps    +827.4 ps    +68.4 ps
AXI4 inputs       +241.4 ps    +37.9 ps     +440.0 ps    +9.2 ps
AXI4 outputs      +308.1 ps    +77.7 ps     +481.3 ps    +34.8 ps
stream inputs     +302.0 ps    +34.2 ps     +467.8 ps    +13.2 ps
stream outputs    +259.1 ps    +74.3 ps     +468.7 ps    +32.0 ps
interrupts        +415.8 ps    +87.1 ps     +512.6 ps    +44.2 ps
================= ============ ============ ============ ============

Hold at every input group is thin at FF (8.7 to 13.2 ps), so the SoC must not clock the
neighbours earlier than the mean above. AHB-Lite input setup at SS has 19.0 ps to spare, so
little of the 900 ps budget is left.

Resets and start-up
-------------------

================ ======================= ===============================================
Reset            Minimum low time        Note
================ ======================= ===============================================
bus_rst_n        8 cycles of both clocks asynchronous, both clocks running
fabric_rst_n     8 cycles of both clocks asynchronous, both clocks running
ahb_hresetn      1 `fabric_clk` cycle     AHB-Lite HRESETn, sampled on `fabric_clk`
================ ======================= ===============================================

A reset shorter than its minimum leaves the FIFOs undefined. After power-up the tile holds its
fabric side in reset until both of these have happened:

1. The first bus reset is acknowledged, by the fabric design raising BRST_ACK (`fabric_in` logical
   bit 32) or by software writing 1 to STATUS.BUS_RESET (address 0x008, bit 0).
2. Software has written the pin map and inversion registers, if the identity map is not wanted,
   and set CTRL.EDGE_EN (address 0x004, bit 0).

The fabric side leaves reset 16 fabric cycles later. After every later bus reset the fabric design
must send its last old beat and then raise BRST_ACK, so that no beat in flight is taken as new
data. The full behaviour of each reset is in *Rancagua-BIT interface*, section *Resets alone*.

The tile reads BRST_ACK in every cycle, also while the fabric side is held, through the pin map
and inversion bits as they stand. The fabric design must therefore hold logical 0 on the pin that
the current map reads as BRST_ACK until it acknowledges. After power-up and after `ahb_hresetn` the
map is the identity, so that pin is `fabric_in[32]`. A MAP_IN or INV_IN write that takes effect
while BUS_RESET and BUS_LIVE are 1 counts as an acknowledge if the pin that it makes the tile read
is at logical 1. Software should therefore write the map before the fabric design leaves its own
reset, or the fabric design must hold that pin at 0 under both the old and the new map.

AXI4 port
---------

The AXI4 signals that the tile never varies are not ports. Tie them at the NoC endpoint to AxSIZE
4, AxBURST INCR, AxLOCK 0, AxCACHE 0, AxQOS 0, AxADDR[3:0] 0 and AxLEN[7:4] 0. RREADY and BREADY
are 1 whenever the bus side is out of reset. Requests that are outstanding together have no order
at the target.

Pins
----

Signal pins are 0.024 x 0.192 um, on every second track of their layer (0.192 um apart), and at
least 2 um from the corners.

====== ===== ===== ===================================================================
Edge   Layer Pins  Contents, in order along the edge
====== ===== ===== ===================================================================
north  M5    778   `fabric_in` and `fabric_out` lanes over the column that uses each lane
                   after reset, `fabric_clk` and `fabric_rst_n` at the centre
south  M5    772   interrupts, AW, W and B, AR and R, then the four streams, west to east,
                   `bus_clk` and `bus_rst_n` at the centre
west   M4    121   AHB-Lite from the north end, then `test_mode`, `scan_en`, `scan_in`,
                   `scan_out`
====== ===== ===== ===================================================================

After reset, logical lane l of each direction is on slot l, pins 8l+7 to 8l, and the pin map can
put each lane on one of eight slots around it (*Rancagua-BIT interface*, *Pin map*). The columns
are AHB-Lite (0 to 25 um), write path (25 to 95 um), read path (95 to 170 um) and streams (170 to
286 um), and each channel's south pins lie under its own column.

Signals route inside the block on M2 to M7, and M8 and M9 carry its power pins. The abstract
obstructs each layer from M1 to M9 where the block has metal, and also the threshold implant
layers, which a top router can ignore.

Power
-----

The block has one supply, VDD, and its ground, VSS. Both pins are the top straps of the block's
own grid, run over the whole core, and the top connects to them on M9.

===== ===== ====== ======= ============== ======================== ======
Net   Layer Width  Pitch   First strap    Extent                   Straps
===== ===== ====== ======= ============== ======================== ======
VSS   M9    1.6 um 10.8 um x = 5.28 um    y = 1.07 to 70.48 um     26
VDD   M9    1.6 um 10.8 um x = 7.88 um    y = 1.07 to 70.48 um     26
VSS   M8    1.6 um 10.8 um y = 3.685 um   x = 1.08 to 285.12 um    7
VDD   M8    1.6 um 10.8 um y = 9.085 um   x = 1.08 to 285.12 um    6
===== ===== ====== ======= ============== ======================== ======

Each VSS and VDD pair on M9 stands 1.0 um apart. Below them, M5 and M6 straps every 5.4 um and the
M1 and M2 rails feed the cells, and M5 straps at 2.7 um cross the register files' M4 rails. The
top must feed every M9 strap, from the pad layer through V9 or by M9 straps of its own that
overlap them. The M8 straps are joined to the M9 ones inside the block and need no connection of
their own.

Static IR drop inside the block is 2.64% on VDD and 2.45% on VSS with every M9 strap held at the
supply, at the workload's power with 2 mW per register file (signoff-6). The
drop of the SoC grid to the straps adds to it, and the specification's 3% applies to the sum, so
the top has about 0.36% left at the block's straps.

The 1 GHz grade, `rancagua_bit_1g`, holds its own drop to 2.7% per rail, so that a top grid that
keeps its own share within 0.3% serves either grade in the slot. Its M8 and M9 straps and pins
are those in the table above, and its macro grid's M5 straps over the register files stand at
1.35 um instead of 2.7 um. Its drop is 2.44% on VDD and 2.30% on VSS at the workload's power of
134.9 mW (release-8, as in release-7 and route-1g-3), so the top keeps its 0.3% with either grade.

Scan
----

Sixteen chains run from `scan_in[i]` to `scan_out[i]`, chains 0 to 7 on `bus_clk` and 8 to 15 on
`fabric_clk`. In shift, `scan_en` and `test_mode` are 1, both resets are held released, and both
clocks run at up to 100 MHz with 2 ns budgets on every port. In functional use `scan_en` and
`test_mode` are tied to 0.

Hand-off views
--------------

We build every view with `make views` into `build/views` from the flow's final database, each in
an openroad session of its own. A view is written again when the database or its script changes.
`make views-commit` copies the abstract and the timing models into `views/`, and sign-off
compares those copies with the ones just built.

=============================== ================================================================
File                            Contents and how it is made
=============================== ================================================================
rancagua_bit.gds                the flow's final GDS, register files as empty cells of the kit
rancagua_bit.lef                `write_abstract_lef`, supply pins on M8 and M9 (committed)
rancagua_bit_SS.lib, _TT, _FF   timing models, latest clock-to-output, for max analysis
                                (committed)
rancagua_bit_SS_early.lib, ...  the same with the earliest clock-to-output, for min analysis
                                (committed)
rancagua_bit.v                  netlist without supply pins, fill, taps and decaps left out
rancagua_bit_pg.v               netlist with VDD and VSS, every cell included, for LVS
rancagua_bit_SS.spef, _TT, _FF  extracted parasitics, one extraction with the kit's only rules
rancagua_bit_func.sdc, _shift   the project's SDC of each mode as `write_sdc` gives it after
                                reading it on the final database
=============================== ================================================================

The timing models come from `write_timing_model`, one session a corner with only that corner's
Liberty loaded. With several corners loaded, the fast model gets the slow clock-to-output. The
SDC for the models (`constraints/views.sdc`) is the functional one without its driving cells and
output loads. `write_timing_model` adds the clock pin's driver into every arc, and the SoC times
its own drivers. It also builds each output's table along the load axis from the output's own
net, so a load that the net's parasitics already hold would be counted twice. Each input instead
switches with the slew that the specification's driver (a BUFx2, a BUFx4 on AHB-Lite inputs)
gives it into the pin's capacitance as a lumped load, which is how the SoC top sees the pin; a
session of its own at each corner finds those slews (`flow/views/port_slews.tcl`). Two changes
are made to what the command writes.

- It sets the derates aside, and no timer derates a setup or hold value, so each input's setup
  and hold values are replaced by the ones that the block's derated slack gives. They include
  the block's 5% OCV.
- It gives each output one clock-to-output arc, from the latest path, which a hold check at the
  top would take too. The early library lowers each arc to the earliest path. Outputs that the
  reset synchronizers also drive differ most, by up to 436 ps at SS (route-8).

The clock-to-output arcs are nominal, so the top derates the models like any cell. In OpenSTA a
corner reads them as follows.

::

  read_liberty -corner ss -max views/rancagua_bit_SS.lib
  read_liberty -corner ss -min views/rancagua_bit_SS_early.lib

`make liberty-check` times each model in a small top with the functional SDC and compares every
port's setup and hold slack, for a rising and a falling edge at the port, with flat timing of the
block's netlist and SPEF at the same corner. The frozen design's models (`views/`) agree within
2.7 ps (repair-3):

====== ======================== ======================== ======================== ========================
Corner Input setup, model-flat  Input hold, model-flat   Output setup, model-flat Output hold, model-flat
====== ======================== ======================== ======================== ========================
SS     +0.3 to +2.6 ps          -1.2 to +0.9 ps          -1.3 to +1.2 ps          +0.2 to +2.7 ps
TT     -0.0 to +2.1 ps          -1.3 to +0.6 ps          -1.3 to +0.9 ps          -0.0 to +2.0 ps
FF     -0.1 to +2.0 ps          -1.6 to +0.2 ps          -1.6 to +1.2 ps          -0.6 to +2.0 ps
====== ======================== ======================== ======================== ========================

The changed design's models agree within 2.7 ps as well, and the grade's within 5.4 ps
(repair-3). What remains comes from the clock pins' nets: the top times its driver into the
pin's lumped capacitance and the model times the net's wire from the pin, where flat timing
takes both in one driver delay. The models' clock trees therefore start slightly late, by up to
about 5 ps in the grade, so inputs read slightly optimistic in setup and pessimistic in hold,
and outputs the reverse. The check's tolerance of 15 ps covers these differences.

The SDC views refer their port delays to a register clock pin inside the block, so they serve
timing of the block alone. The SoC top uses the budgets above.

Late change
-----------

The late change makes the last beat of a read that the tile splits into several bursts carry the
worst RRESP of the read, and sets STATUS.RD_SPLIT_ERR (bit 8 of STATUS), which software clears by
writing 1. It is specified in *Rancagua-BIT interface*, section *Worst response of a split read*.
It is brought into route-8's signed-off database as an ECO (`make eco-stage`): pins, pin order,
outline, power pins and the place of every start cell do not change. The changed block is a
second design in the same checkout, with `signoff/rancagua_bit_eco.toml` and `design_eco.json`.
In the frozen design STATUS bit 8 reads 0.

The changed design passed sign-off in run eco-12 and in its release run, release-5 (see the
README). Its abstract and timing models are committed in `views/eco/`, written from eco-12's
final database by the same scripts as the frozen design's, one corner a session; `make eco-views`
builds them and the other views into `build/views_eco`, and the changed design's sign-off
compares the committed ones with that build. The ECO adds flops but no port, so the pin map,
supply pins and port budgets above hold for both designs. Its clock tree keeps the frozen
design's, with one AHB-Lite branch buffer and one bus_clk leaf buffer made stronger in place, and
its port registers sit slightly later (eco-12, the project's clock script; eco-12 changed no
clock cell of eco-11's layout, so these figures equal eco-11's):

=========== ====== ============================ ============================ ==============
Clock       Corner Frozen, mean (ps, signoff-6) Changed, mean (ps, eco-12)   Spread (eco-12)
=========== ====== ============================ ============================ ==============
bus_clk     SS     303.4                        305.4                        24.0
bus_clk     TT     221.9                        223.3                        14.8
bus_clk     FF     175.0                        175.9                        10.9
fabric_clk  SS     324.2                        326.9                        18.8
fabric_clk  TT     238.4                        240.3                        16.2
fabric_clk  FF     188.7                        190.1                        17.2
=========== ====== ============================ ============================ ==============

A top that takes the changed design balances to the right-hand means. Against the neighbours'
350 ps, its fabric edge and NoC ports keep positive setup and hold at every corner, with +6.9 ps
of hold at worst on `m_axi_wdata[89]` at FF (repair-2; +6.0 ps on `m_axis1_tkeep[0]` in eco-12). STATUS bit 8 is in the AHB-Lite STATUS
register at the address that *Rancagua-BIT interface* gives, and reads 0 in the frozen design.

The 1 GHz grade
---------------

`rancagua_bit_1g` is the changed design built for `bus_clk` at 1,000 ps, with `fabric_clk` up to
500 MHz as before, on the released outline and pins. It is signed off in release 1.2 (`SIGNOFF
PASS` with `--release` in release-8, built from an empty build folder). Its figures are from
release-8, which repeated route-1g-3. The views in `views/1g` are repair-2's, from the grade
rebuilt with the fabric-side reset repair; release 1.2's grade views are those of its commit
(*Rancagua-BIT releases*).

============================================ =============== ===============
Item                                         850 MHz grade   1 GHz grade
============================================ =============== ===============
`bus_clk` period                             1,176 ps        1,000 ps
AXI4 and stream ports, in and out            470 ps          400 ps
interrupts, out                              530 ps          450 ps
READY inputs to the output and skid enables  671 ps          565 ps
limit on the block's drop, per rail          3%              2.7%
measured drop, VDD and VSS                   2.64%, 2.45%    2.44%, 2.30%
power on the workload                        124.9 mW        134.9 mW
macro grid, M5 pitch                         2.7 um          1.35 um
============================================ =============== ===============

The port registers' mean clock arrival, which the top balances to, is 312.6 ps (`bus_clk`) and
327.7 ps (`fabric_clk`) at SS, and 181.9 and 196.1 ps at FF (release-8 and route-1g-3; release-7:
312.7, 328.3, 182.0 and 196.3 ps). Against the neighbours' 350 ps the ports keep positive setup and hold, with
+7.3 ps of hold at worst on `m_axi_wdata[47]` at FF.

`make views GRADE=1g` writes the grade's GDS, LEF, Liberty at SS, TT and FF (late and early),
netlists, SPEF and both modes' SDC to `build/views_1g`, from the constraints in `constraints/1g`
(1,000 ps, 400 and 450 ps budgets). The LEF and Liberty files are kept in `views/1g`, and the
LEF's pins equal the released abstract's.

Metal-only changes
------------------

The frozen and changed designs carry 43 clusters of spare cells, 16 along each macro band's
logic, 2 in the AHB-Lite column and 9 in the channels between register-file pairs. Each holds two
INVx2, two NAND2xp5, two NOR2xp33, an AO21x1, an OA21x2, an AOI22xp5, an XOR2xp5, a BUFx4f and
two SDFHx1, all LVT, with every input tied low and the outputs open (*Rancagua-BIT plan*, section
*Spare cells*). Every logic cell lies within 20 um (Manhattan) of a cluster. The spares are named
`spare_<cluster>_<cell>`, are FIRM and dont_touch, and stand at the same places in both designs.

A change that fits in these gates can be made in metal and via layers alone: the tie is cut, the
spare's pins are joined to nets that the database already holds, and the changed nets are routed
again. Release 2.1's change (RD_ERR and WR_ERR on interrupt 31 and IRQ_ANY) took four spares and
left the changed registers with more than 400 ps of setup slack (metal-trial-1). A spare flop
is on no scan chain and on neither clock tree, so a change that uses one must connect its clock
pin to a leaf net of its clock, and that flop is not scanned.

Some changes need new base layers:

- Any gate on the AHB-Lite paths from the address phase to HRDATA, through the address decode and
  the STATUS read mux. These are the frozen design's worst setup paths (+43.3 ps at SS, spares-1),
  and a spare gate with its detour of wire takes most of that margin.
- A change that needs more flops than a cluster near its logic holds, a new port, a new clock
  gate, or a wider FIFO or register file.
- Any change on a clock tree beyond connecting a spare flop, since the port registers' mean
  arrival is what the top balances to.

Open items
----------

- The register files have a typical view only, so their timing is derated by 10%, and the kit
  gives them no layout. Figures through them are estimates, and the GDS has no cells inside them.
- The SoC's share of the IR drop has about 0.36% left with the released designs (signoff-6), and
  0.3% with the 1 GHz grade (2.44% measured against its 2.7%, release-8).
