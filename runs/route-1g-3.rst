route-1g-3: the read engine's burst and skid gates clocked later on the routed layout
=====================================================================================

Flow of commit 2f6e628, from release-7's routed grade database: release-7's build folder was
copied, and the stages up to detailed routing were kept by their content stamps (synthesis to
`5_route.odb` as release-7 built them at a36fa8a). The clock stage, the ECO rounds, finishing and
the views ran again on 4 threads. In release-7 the bus clock's worst paths were the enables of
the read engine's burst and skid clock gates (+62.4 and +64.7 ps at SS, G8), whose gates the tree
stage clocks at 238.2 and 239.2 ps, 97.3 and 100.6 ps ahead of their launching flops.

What changed: the clock stage (`flow/clock_eco.tcl`, run twice) now takes each clock gate whose
enable has less than 100 ps at SS and whose gated net drives one buffer that drives only
buffers. That top buffer goes, so the gate drives the buffers below it; BUFx2 pads then go in
front of the gate, one at a time, each with the gate's size (x1 to x3) that brings its latest
register earliest on the timer, while that register stays within 2 ps of its latest before the
step. A gate that takes no pad gets its buffer and size back (tried on a copy of the stage's
input with the limit set 30 ps low: both gates got their buffers back).

Rounds
~~~~~~

On 4 threads: the first round 1,373 s (13 cells added, moved or resized, 642 nets routed
again; release-7's first round: 9 cells, 458 nets, 1,967 s), the second 1,454 s, the ECO rounds
2,921 s (one DRT-1231 stop on a scan link, cleared in the second attempt, as in release-7) and
1,439 s, finishing 181 s. The first round did what release-7's did (31 registers moved, three
gates padded, a late leaf's pad removed, one leaf and five register-file drivers stronger) and
then::

  clock_eco: u_read_path.u_read_engine.u_burst_gate.u_icg loses its branch's top buffer clkbuf_0_u_read_path.u_read_engine.burst_clock, 1 pads, ICGx2_ASAP7_75t_L: enable 74.3 to 97.7 ps, clock pin 224.4 to 248.0 ps, latest register 325.4 to 319.6 ps on the timer
  clock_eco: u_read_path.u_read_engine.u_burst_skid_gate.u_icg loses its branch's top buffer clkbuf_0_u_read_path.u_read_engine.burst_skid_clock, 1 pads, ICGx3_ASAP7_75t_L: enable 71.7 to 97.1 ps, clock pin 222.2 to 246.2 ps, latest register 305.1 to 304.3 ps on the timer

On the extraction after that round's routing the gates stood at 266.5 and 267.7 ps, 28 ps later
than before, with their enables at +99.9 and +101.6 ps; but their registers came out 11 to 13 ps
later than the timer had them (the skid gate's latest at 318.3 ps, the burst gate's at 336.0 ps,
now the bus clock's latest sink). The timer does not read the nets that the step changes as they
are routed. The second round found the skid gate's enable at 99.9 ps, under the 100 ps bar, with
no top buffer left, and put no pad in: its log line reads "334.8 ps without its top buffer",
where no buffer had been taken out and 334.8 ps was the timer's reading of the gate at its best
size after a swap, 16.5 ps later than the same gate before it. The message now says which case it
is (a later commit; the stage's cells and nets are as in this run).

The first ECO round put back to LVT the seven launch flops of the read engine's enables that the
tree-stage and global-route repairs had taken to SLVT, as in release-7, which cost the two enables
9 and 11 ps (+89.3 and +92.7 ps on the final database).

Figures
~~~~~~~

================================== ========================== ==========================
Figure                             release-7                  route-1g-3
================================== ========================== ==========================
setup, SS (sign-off)               +62.4 ps, skid gate enable +69.0 ps, `ahb_haddr[4]`
hold, FF (sign-off)                +6.0 ps, `fabric_in[12]`   +5.9 ps, skid registers
burst and skid gate enables, SS    +64.7 / +62.4 ps           +92.7 / +89.3 ps
their gates' clock pins, SS        239.2 / 238.2 ps           267.5 / 266.3 ps
bus_clk sinks, SS                  285.1 to 328.7 ps          285.1 to 335.8 ps
bus_clk port registers, SS         mean 312.7, spread 14.4 ps mean 312.6, spread 14.3 ps
fabric_clk sinks, SS               303.9 to 344.6 ps          303.5 to 344.2 ps
fabric_clk port registers, SS      mean 328.3, spread 24.0 ps mean 327.7, spread 23.9 ps
output hold against 350 ps, FF     +7.1 ps, `m_axi_wdata[47]` +7.3 ps, `m_axi_wdata[47]`
IR drop, VDD / VSS                 2.44% / 2.30%              2.44% / 2.30%
power on the workload, TT          134.9 mW                   134.9 mW
placed cells                       50,875                     50,874
================================== ========================== ==========================

The enables, gates and sinks are `make groups` on the final database with the SS parasitics of
the grade's views, as in the tables below; the clock sinks equal the clock script's. The bus
clock's worst paths are now the skid gate's enable (+89.3 ps) and the write engine's response
record (+90.1 ps, `u_write_path.response_id_q[0]` to `u_record.done_q[54]`), then the burst and
read-address gates' enables (+92.7, +94.6 ps) and the reorder-buffer loop (+99.9 ps). The bus
clock's worst hold at FF is now into the skid gate's registers (+5.9 ps; +10.8 ps at the clock
stage's input), since they are clocked later.

Sign-off
~~~~~~~~

The run's own sign-off command, at 2f6e628, was started in a clone without the `build` link that
the design file's paths name, so every check that reads the RTL or the bench stopped on a missing
file (design, bench, coverage, mutants, gate-level, RTL, macros, power, IR) and its
`--record` rewrote the grade's rows without the bench's figures; that file was put back and none
of it is used. Its timing and layout checks passed (setup +69.0 ps, hold +5.9 ps at FF), and
rebuilt failed against release-7's views.

The views were then written again from this run's final database with the run's name in their
headers (`VIEWS_RUN=route-1g-3`; apart from that line they equal the run's own) and committed
(4e5a815), and `make signoff-1g SIGNOFF_ARGS=--record` ran at 4e5a815 in the same build folder,
with the link, the stages kept by their stamps:

================================== =========================================================
Step                               Result
================================== =========================================================
sign-off command                   SIGNOFF OPEN: 28 passed, coverage open (the row in
                                   `signoff/pending`, the same run and message as in
                                   release-7); setup +69.0 ps at SS (fabric_clk,
                                   `ahb_haddr[4]` to `u_ahb_regs.ahb_hrdata[5]`), hold +5.9 ps
                                   at FF (`request_seq_q[4]` to `burst_skid_q[40]`), +10.3 ps
                                   at SS; IR 2.44% (VDD) and 2.30% (VSS); 134.9 mW; clock slew
                                   46.4 ps at TT; worst slew 269.8 ps at SS; DRC 0 on the deck;
                                   equivalence, crossings (388), LVS pass; mutants 29 of 30 and
                                   19 of 20; bench and gate-level pass; rebuilt 7 of 7 against
                                   the committed views
scan shift                         pass, 16 chains
four-state simulation              RTL and final netlist pass
pointer settling                   118 of 118 bits, worst margin 21,532.3 ps
clock script                       pass at SS, TT and FF in both modes: bus_clk 285.1 to
                                   335.8 ps at SS, fabric_clk 303.5 to 344.2 ps, fabric port
                                   registers 23.9 ps about their mean; output hold against the
                                   neighbours' 350 ps clock +7.3 ps at FF (`m_axi_wdata[47]`)
SLVT share                         5.2%, every flop and clock cell LVT
pins                               the database equals the released abstract
floorplan                          every item passes
chains                             8,645 scan flops in 16 chains
Liberty check                      SS, TT and FF within 15 ps
workload at the latency limit      both periods pass
================================== =========================================================

The steps ran side by side from 07:17 to 07:56, the sign-off command the longest (39 min). The
record check wrote the grade's figures to `runs/signoff.csv` (setup, hold, power, cell area and
wire length changed from route-1g-2's row). The released designs' flow is unchanged (the clock stage runs
only for the grade) and they were not built again.

Tables at each stage
~~~~~~~~~~~~~~~~~~~~

`make groups` on each database of the run with the extraction that the next stage wrote (the
final database with the SS parasitics of the grade's views), both corners in one session as in
the flow, so its slack reads a little off sign-off's. The first column is release-7's final
database, read the same way. Stages: clock and clock2 are the clock stage's rounds, eco and eco2
the ECO rounds.

Worst 20 endpoints of each clock: the worst and the 20th setup slack at SS, and the worst hold at
FF (ps):

========== =============== =============== =============== =============== =============== ===============
Clock      release-7 final clock           clock2          eco             eco2            final
========== =============== =============== =============== =============== =============== ===============
bus_clk    62.4 / 112.1    90.1 / 108.3    90.1 / 108.3    89.3 / 111.7    89.3 / 111.7    89.3 / 111.7
hold       6.4             5.7             5.7             5.9             5.9             5.9
fabric_clk 49.6 / 114.7    46.3 / 116.1    40.9 / 112.5    43.8 / 113.4    57.6 / 113.1    57.6 / 113.1
hold       6.1             0.6             0.8             6.0             6.0             6.0
========== =============== =============== =============== =============== =============== ===============

The reorder-buffer loop: the worst setup from `head_q` to `slot_valid_q` at SS, and the worst
hold from `head_q` to the register files' read address at FF (ps); no hold cell on the head
pointer's trunks at any stage:

========== =============== =============== =============== =============== =============== ===============
Check      release-7 final clock           clock2          eco             eco2            final
========== =============== =============== =============== =============== =============== ===============
setup      99.5            96.1            96.1            99.9            99.9            99.9
hold       17.5            17.4            17.4            17.4            17.3            17.3
========== =============== =============== =============== =============== =============== ===============

The READY inputs: setup at SS and hold at FF of each port (ps):

============== =============== =============== =============== =============== =============== ===============
Port           release-7 final clock           clock2          eco             eco2            final
============== =============== =============== =============== =============== =============== ===============
ahb_hready     596.0 / 65.2    599.7 / 64.3    595.5 / 65.9    597.5 / 64.7    597.4 / 64.7    597.4 / 64.7
m_axi_arready  248.6 / 22.2    247.2 / 23.1    247.2 / 23.1    248.4 / 22.5    248.4 / 22.5    248.4 / 22.5
m_axi_awready  149.0 / 49.9    148.8 / 50.0    148.8 / 50.0    149.0 / 49.8    149.0 / 49.8    149.0 / 49.8
m_axi_wready   190.3 / 19.3    190.1 / 20.2    190.1 / 20.2    190.1 / 20.0    190.1 / 20.0    190.1 / 20.0
m_axis0_tready 208.5 / 19.7    208.2 / 19.8    208.2 / 19.8    208.4 / 19.6    208.4 / 19.6    208.4 / 19.6
m_axis1_tready 215.3 / 17.2    215.0 / 17.3    215.0 / 17.3    215.2 / 17.1    215.2 / 17.1    215.2 / 17.1
============== =============== =============== =============== =============== =============== ===============

The clock-gating checks: the four worst enables at SS, with the gate's clock arrival (ps); all
four are the read engine's gates:

=============== ================ ================ ================ ================
Stage           burst skid gate  burst gate       AR gate          AR skid gate
=============== ================ ================ ================ ================
release-7 final 62.4 (238.2)     64.7 (239.2)     93.8 (244.9)     124.4 (268.4)
clock           99.9 (266.5)     101.6 (267.7)    102.7 (244.8)    133.4 (268.4)
clock2          99.9 (266.5)     101.6 (267.7)    102.7 (244.8)    133.4 (268.4)
eco             89.3 (266.3)     92.7 (267.5)     94.6 (244.8)     125.1 (268.1)
eco2            89.3 (266.3)     92.7 (267.5)     94.6 (244.8)     125.0 (268.1)
final           89.3 (266.3)     92.7 (267.5)     94.6 (244.8)     125.0 (268.1)
=============== ================ ================ ================ ================

The port registers and sinks of each clock at SS (ps); at FF the bus port registers spread 11.6
to 11.7 ps and the fabric's 22.3 to 22.8 ps at every stage:

=============== ====================== ====================== ====================== ======================
Stage           bus_clk sinks          bus_clk port registers fabric_clk sinks       fabric port registers
=============== ====================== ====================== ====================== ======================
release-7 final 285.1 to 328.7         mean 312.7, 14.4       303.9 to 344.6         mean 328.3, 24.0
clock           285.0 to 336.0         mean 312.7, 14.5       303.5 to 347.1         mean 327.6, 23.8
clock2          285.0 to 336.0         mean 312.7, 14.5       303.6 to 344.0         mean 327.7, 23.8
eco             285.0 to 335.8         mean 312.6, 14.3       302.9 to 343.1         mean 327.0, 23.8
eco2            285.1 to 335.8         mean 312.6, 14.3       303.5 to 344.2         mean 327.7, 23.9
final           285.1 to 335.8         mean 312.6, 14.3       303.5 to 344.2         mean 327.7, 23.9
=============== ====================== ====================== ====================== ======================

What it decided: the two gates are clocked 28 ps later and their enables gain 27 and 28 ps on the
routed layout, so G8's gates are no longer alone at the bottom of the bus clock; the step's timer
reading of its own change was 11 to 13 ps optimistic on the gated registers, which the caps
absorbed here (bus clock's latest sink 335.8 ps against 350 ps).
