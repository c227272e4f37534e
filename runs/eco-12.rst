eco-12: the changed design's setup margin, traced and restored by threshold swaps
================================================================================

eco-11 signed off at +4.7 ps of setup (`ahb_haddr[8]` to `u_ahb_regs.ahb_hrdata[12]`, func SS),
against +18.5 ps in the frozen design and +21.5 ps in eco-9. We read the path in the sign-off's
own databases and SS parasitics (frozen design and eco-11 from release-3's sign-off folders,
eco-9's database after eco-10's slew rounds from eco-10's), with OpenSTA, the func SDC and the
sign-off's SS libraries. The reading reproduced the sign-off's worst slacks exactly: +18.52 ps
(frozen), +4.70 ps (eco-11) and +18.58 ps (eco-10).

Cause
-----

The input delay of `ahb_haddr` is taken from the register whose clock arrival lies nearest the
mean of the fabric_clk registers, so launch follows that mean and capture follows the
`ahb_hrdata` register's own clock. Same path, same edges (rising at D), frozen design against
eco-11:

======================================================= ========= ========= =======
Part of the path (ps)                                   frozen    eco-11    change
======================================================= ========= ========= =======
launch: mean-arrival register's clock (late)             345.9     350.1    +4.2
data path from the port to D                             917.2     974.7   +57.5
capture: `ahb_hrdata[12]` clock (early)                  310.3     312.0    +1.8
slack                                                    +64.6      +4.7   -59.9
======================================================= ========= ========= =======

The data path moved. The change reads the new STATUS bit through the AHB-Lite read mux, so it
loads the address decode, and the ECO's repair rounds buffered it:

========================== ============================ ============================ =======
Stage (cell and wire, ps)  frozen                       eco-11                       change
========================== ============================ ============================ =======
input271                   BUFx2 LVT, 64.0              BUFx3 SLVT, 30.3             -33.7
_55677_                    INVx1 LVT, 52.9              INVx1 LVT, 75.1              +22.2
_55678_                    OR4x1 SLVT, 57.3             OR4x1 SLVT, 52.2              -5.1
rebuffer12049              none                         BUFx2 LVT, 39.6              +39.6
_55679_                    AOI22x1 LVT, 55.2            AOI22x1 LVT, 49.8             -5.4
_55968_                    AND3x1 SLVT, 70.6            AND3x2 LVT, 69.3              -1.3
wire12009                  none                         BUFx12 LVT, 52.0             +52.0
place4961 and 9 more to D  ten stages, 615.9            ten stages, 605.1            -10.8
========================== ============================ ============================ =======

The two buffers that the repair rounds added cost 91.6 ps in LVT, and the resizing around them
won back 34.1 ps. In eco-9 the threshold swap stage had read three endpoints within its 5 ps
margin and made five of these cells SLVT (`_55677_`, `rebuffer12049`, `_55679_`, `_55968_`,
`wire12009`); in eco-11 its own timing read +5.6 ps, just outside the margin, and it swapped
nothing::

  eco-10  vt_swap: 3 setup endpoints within 5.0 ps at SS, hold 5.7 ps before
  eco-10  vt_swap: 5 cells made SLVT, 0 setup endpoints left within 5.0 ps, hold 5.7 ps
  eco-11  vt_swap: 0 setup endpoints within 5.0 ps at SS, hold 5.3 ps before

The late-clock guard is not the cause. In eco-11 it made the last buffer of the AHB-Lite gated
branch `g_map_in[4]` stronger, and that branch is on neither clock path of this path (the
capture clock comes down the `fabric_clk_regs` tree, and launch from `u_rdata_fifo.slot1_q[115]`
on the FIFO's gated branch). It reaches the path only through the mean arrival: the
mean-arrival register read 349.0 ps in eco-10, where the guard had sped up a whole fabric_clk
leaf, and 350.1 ps in eco-11. That 1.1 ps helped to put the stage's reading on the wrong side of
the 5 ps margin, but the margin itself let the change give away 14 ps of the frozen design's
setup slack.

Fix
---

`eco/flow/vt_swap.tcl` now swaps on every endpoint within 25 ps at SS: the frozen design's
sign-off margin of +18.5 ps, with 6.5 ps for the difference between the stage's timing and the
sign-off's (0.9 ps on eco-11's worst path). The guard stays as it is.

Trial
-----

eco-12 is eco-11's routed database (release-3's build folder, copied) with the new swap stage,
finishing and instance report run again (`make` on `eco_instances.tsv`, with the stages up to
the slew rounds kept), at commit 4b88257, 8 threads::

  vt_swap: 2 setup endpoints within 25.0 ps at SS, hold 5.3 ps before
  vt_swap: 8 cells made SLVT, 0 setup endpoints left within 25.0 ps, hold 5.3 ps
  vt_swap: _55677_ rebuffer12049 _55679_ _55968_ wire12009 place4866 _56749_ _56751_
  bus_clk      SS setup WNS     82.8 ps      fabric_clk   SS setup WNS     37.2 ps
  bus_clk      FF hold  WNS      5.3 ps      fabric_clk   FF hold  WNS      5.8 ps
  cells 50976, SLVT 5.5%, cell area 7421 um2

The swaps change no route, so eco-11's instance report stands except for the resized cells:
975 added, 49 removed, 64 resized (59 in eco-11; three of the eight swapped cells had been
resized already), 0 moved, 1,492 nets routed again.

`make eco-views-commit ECO_VIEWS_RUN=eco-12` wrote the views again and copied the abstract and
timing models into `views/eco`, and the sign-off command recorded the figures in a run of its
own (`make eco-signoff-command SIGNOFF_ARGS=--record` at commit 4b88257, in a clone of it beside
the working checkout, on the copied build folder)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 7 s
  PASS  frozen       7 of 7 items passed, 399 s
  PASS  electrical   13 of 13 items passed, 436 s
  PASS  slack        39 of 39 items passed, 439 s
  PASS  gatesim      24 of 24 items passed, 1433 s
  PASS  drc          3 of 3 items passed, 1592 s
  PASS  equiv        6 of 6 items passed, 1789 s
  PASS  mutants      2 of 2 items passed, 2052 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rancagua_bit-eco: 30 passed; not applicable: antenna, levels, faults, record

The other 21 checks passed as well. The project's scripts of `make signoff-eco` passed on the
same database in the run before it (scan shift, clock script, SLVT share, floorplan and chain
checks, timing-model check); its sign-off command had not started, because the machine's
Python interpreter for the sign-off command was missing at the time.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco-11
     - eco-12
   * - setup, worst over modes and corners
     - +4.7 ps, `ahb_haddr[8]` to `u_ahb_regs.ahb_hrdata[12]$_DFF_P_/D` (func SS)
     - +36.3 ps, `ahb_haddr[4]` to `u_ahb_regs.ahb_hrdata[29]$_DFF_P_/D` (func SS)
   * - hold, worst over modes and corners
     - +5.3 ps (FF)
     - +5.3 ps, `u_read_path.u_read_engine.queue_base_q[1][173]$_DFFE_PP_/QN` to
       `u_read_path.u_rob.rdata_word[114]$_DFF_P_/SI` (func FF)
   * - power
     - 124.89 mW
     - 124.89 mW
   * - SLVT share
     - 5.5%
     - 5.5%

The changed design's worst setup is now above the frozen design's +18.5 ps. The clock script's
figures are eco-11's, since no clock cell changed (fabric_clk port registers spread 18.8 ps,
insertion at most 345.7 ps at SS).
