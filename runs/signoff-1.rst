signoff-1: the sign-off command on route-2
==========================================

The first run of `signoff run signoff/rancagua_bit.toml` with every check, on route-2's final
database, GDS and synthesized netlist (stage scripts of 31b4a85), 6 cores, about 32 minutes.

::

  SIGNOFF FAIL rancagua_bit (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir,
    drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, size, structure, placement, grid, crossings, lvs, coverage, bench, macros,
routing, parasitics, corners, mutants, clocks, constrained, exceptions, sdc, goals.

============ ======================================================= ===========================
Check        Figure                                                  Cause and fix
============ ======================================================= ===========================
gatesim      11 of 12 runs fail on the final netlist (synthesized    8 register-file clock pins
             netlist passes)                                         on gated clocks; fixed in
equiv        8 of 2,520 macro inputs differ (rclk and wclk)          route-3's tree stage
rtl          m_axi_bready and 2,271 registers differ                 same cause, to be run again
power, ir    the workload fails on the final netlist                 same cause
electrical   387 pins over the 320 ps slew limit, worst 4.37 ns      test_mode's held net of 338
                                                                     loads left unbuffered; freed
                                                                     for repair_design since
                                                                     route-3
slack        setup -8.7 ps at SS (ahb_haddr[11] to hrdata[23]),      routing stage now repairs
             hold -7.1 ps at FF (ahb_hwdata[22]), 4 endpoints        setup with 40 ps of margin
drc          89 M7.W.2 markers (M7 wider than 0.64 um) in 47 of      the grid's M6 to M9 via
             232 windows                                             stacks; arrays of four cuts
                                                                     across since route-5
record       no row in runs/signoff.csv yet                          first full run on the final
                                                                     design writes it
============ ======================================================= ===========================

The M7 pads measured 1.54 um wide at every one of the grid's 676 M6 to M9 stacks; with four
cuts across they measure 0.63 um. Not judged: the DRC markers of the 15 rules that stock blocks
also break (20,051 markers), as the command leaves them out.
