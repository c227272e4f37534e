trial-1g-4 and trial-1g-5: the grade's clock stage on the clock layers, its changes tried on the timer
=====================================================================================================

Both trials start from route-1g-1's routed database (`5_route.odb`, every stage before it kept
by its content stamp) in copies of the build folder, and run the two rounds of the clock stage
(`flow/clock_eco.tcl`, `5_2_clock` and `5_2_clock2`) on 4 threads. Each was judged with the
clock script on its `5_2_clock2.odb`, extracted (`make clock-check GRADE=1g CLOCK_DB=...`). The
ECO rounds, fill and sign-off were not run on them: the grade's final database is release-7's.

The cause of route-1g-2's miss
------------------------------

route-1g-2 missed the insertion cap on `u_rdata_fifo.g_ram_0.u_ram_0.u_macro/rclk` (355.0 ps),
whose driver `clkmacro_1` the stage had made stronger twice. The pin's path on route-1g-1's
routed database and after the first round, at SS on each one's extraction:

=================================== ================= ==================================
Point                               route-1g-1        route-1g-2, first round
=================================== ================= ==================================
`clkbuf_4_12_0_fabric_clk_regs/Y`   285.6 ps          285.4 ps
`clkmacro_1/A`                      298.7 ps          306.4 ps
`clkmacro_1/Y`                      346.2 ps (BUFx12) 346.4 ps (BUFx16f)
register-file pin                   349.9 ps          351.4 ps
=================================== ================= ==================================

The stronger cell was 7 ps faster, as the timer had said, but the net in front of it lost 8 ps:
the stage had routed `clknet_4_12_0_fabric_clk_regs` again, and it came back with 56.9 of its
99.5 um on M2 and M3, where route-1g-1 had 2.8 of 101.3 um there (the rest on M4 and M5). Its
guides after the stage's incremental global route held 33 M2 and 23 M3 guides for 17 pins. A
probe on route-1g-1's database moved `clkmacro_1` by one site and routed the net again in an
incremental global route: with the signal range at M2 to M7 the guides held 19 M2 and 20 M3
guides for 16 pins, and with the signal range at M4 to M7, 16 and 16, one at each pin. The
incremental global router gives the tree's inner nets the signal range, not the clock range that
the full global route gives them, and a crowded route then drops them onto M2 and M3.

Tried on the timer with route-1g-1's extraction, `clkmacro_1` as each buffer put its pin at:
BUFx4f 360.2, BUFx6f 348.9, BUFx8 354.9, BUFx10 348.5, BUFx12 349.9, BUFx12f 340.1, BUFx16f
341.9 and BUFx24 346.2 ps.

trial-1g-4
----------

Commit 775ca76: nets routed again with the signal range at M4 to M7, and each stronger cell kept
only where the timer finds the latest of its pins at least 1 ps earlier and no other sink of its
clock later than the clock's latest before and 345 ps. The second round ran with the next
version of the stage, which tries a clock's late register-file drivers together and was
committed only with the change of trial-1g-5.

- First round (1,263 s): the gates of `u_ahb_regs.g_inv_in[0]`, `g_map_in[4]` and `g_map_out[1]`
  and the leaves of the last two one size stronger; `clkmacro_1` and `clkmacro_20` BUFx16f;
  `clkmacro_17`, `clkmacro_19` and `clkmacro_26` kept, since each one alone took another
  register-file pin on its input net above 350 ps on the timer. `clkmacro_1`'s pin came under
  345 ps, as the timer had said.
- The gate of `g_inv_in[0]`, 345.9 to 342.5 ps on the timer, came out at 348.9 ps: the ICGx2 had
  moved 3.5 um in the legalization, its input pin, driven by a BUFx2 pad of the tree stage,
  came 2.7 ps later, and its output 3.6 ps later, since it drives one buffer.
- Second round (1,264 s): `clkmacro_17` and `clkmacro_19` together, 350.6 to 343.7 ps on the
  timer.

Clock script on its `5_2_clock2.odb`: CLOCK CHECK PASS, fabric insertion 303.5 to 348.9 ps at SS
(register-file pins 311.4 to 343.6 ps, the timer's 343.7), port registers within 23.9 ps of
their mean 327.7 ps.

trial-1g-5
----------

Commit a36fa8a, both rounds: a late leaf that hangs on a BUFx2 pad of its own from the tree stage
loses the pad, where the pad and its wire take at least 10 ps and the leaf's earliest register
stays above its clock's earliest; a stronger cell needs 5 ps on the timer.

- First round (1,258 s, 9 cells changed, 458 nets routed again): the leaf of `g_inv_in[0]` lost
  its pad (22.7 ps; its registers 343.1 to 345.9 ps before); the gates of `g_map_in[4]` (2.4 ps
  on the timer) and `g_map_out[1]` (2.9 ps) and the leaf of `g_map_out[1]` (4.2 ps) kept; the
  leaf of `g_map_in[4]` BUFx16f (356.2 to 349.6 ps on the timer); the five late register-file
  drivers BUFx16f together (350.0 to 343.7 ps, the other sinks' latest 349.6 ps before and
  after); pads in front of the early gates as in route-1g-2.
- Second round (1,100 s, 1 cell, 84 nets): the fabric clock's latest register was
  `g_map_out[1]`'s at 346.9 ps; its leaf BUFx16f (341.9 ps on the timer), its gate kept.

Clock script on its `5_2_clock2.odb`: CLOCK CHECK PASS::

  clock_check: SS func fabric_clk insertion 303.6 to 344.0 ps, skew 40.4 ps, 3703 flops (mean 327.5 ps), 15 macro pins (311.5 to 344.0 ps)
  clock_check: SS func fabric_clk port registers 2944, mean 327.7 ps, spread 23.7 ps, 23.6 ps at most from the mean of all flops
  clock_check: SS func bus_clk insertion 285.0 to 328.6 ps, skew 43.6 ps, 5266 flops (mean 311.3 ps), 21 macro pins (295.8 to 320.0 ps)
  clock_check: TT func fabric_clk port registers 2944, mean 244.2 ps, spread 20.7 ps, 19.9 ps at most from the mean of all flops
  clock_check: FF func fabric_clk port registers 2944, mean 196.0 ps, spread 22.7 ps, 21.5 ps at most from the mean of all flops

`clknet_4_12_0_fabric_clk_regs`, routed again in the first round, has 4.2 of its 95.1 um on M2
and M3.

What it decided: release 1.1's run (release-7) at commit a36fa8a. Its grade's placement, tree
and global-route databases came out byte for byte equal to route-1g-1's in their DEF files, so
its clock stage starts from the same routed layout as these trials.
