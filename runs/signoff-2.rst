signoff-2: the sign-off command on route-4
==========================================

The layout checks of `signoff run` on route-4's final database (lock, design, bench, coverage,
mutants, size and drc left out, since the RTL and the bench were unchanged since signoff-1 and
route-4's grid still had the wide M7 pads), 5 cores, 28 minutes.

::

  SIGNOFF FAIL rancagua_bit (not signed off): 17 passed; failed: ir, slack, electrical
  fail drop/VDD: 4.1179 % (at most 3), 28.8 mV at u_rx1_fifo.g_ram_1.u_ram_1.u_macro (280.94, 35.52)
  fail drop/VSS: 4.8091 % (at most 3), 33.7 mV at u_rx1_fifo.g_ram_1.u_ram_1.u_macro (280.94, 35.52)
  fail setup/func/SS: -0.031625 ns (at least 0), ahb_haddr[4] to u_ahb_regs.ahb_hrdata[21]$_DFF_P_/D
  fail slew/func/SS: 21 pins over; worst _55937_/A 0.3521 ns (at most 0.32)

With the register files hung on the right clocks, gate-level simulation (24 of 24), equivalence,
the RTL comparison and power passed, where signoff-1 failed them. Power on the workload is
124.65 mW. Hold is met everywhere (+3.0 ps at FF).

The drop peaks at the register file flush with the east core edge. The M9 pairs stood every
21.6 um, and the last one 16 um west of that macro, so its current ran along M6. Route-6 has M9
pairs every 10.8 um. The setup miss and the slew are left for the change stage on the routed
database, which also resizes balance pads above register files whose clock arrives late.

The project's clock script on the same database:

::

  clock_check: FAIL SS func fabric_clk insertion 354.4 ps, above 350.0 ps
  clock_check: FAIL SS func fabric_clk input setup slack -55.9 ps against an outside latency of 350.0 ps
  clock_check: TT func bus_clk output hold slack against the outside clock +27.9 ps (m_axis1_tkeep[0])

The latest pins are register-file read clocks (rdata, rx0 and rx1 FIFOs, 349.8 to 357.2 ps late
arrival), behind a BUFx2 balance pad of 46.7 ps. With the outside latency scaled per corner, the
TT and FF hold misses of route-1 are gone.
