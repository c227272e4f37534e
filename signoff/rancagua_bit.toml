include = "signoff/rancagua_bit.limits.toml"
design = "design.json"
patience = 4

# The flow's results folder; make passes its own with -D build=
[vars]
build = "build"

[files]
synth = "$build/rancagua_bit/synth.v"
odb = "$build/rancagua_bit/final.odb"
gds = "$build/rancagua_bit/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched into chains after global placement"

# PORTS OUTSIDE THE SPECIFICATION'S TABLE
# Clocks, the asynchronous resets and the test pins have the drivers and loads of the other ports
[[timing.port]]
name = ["bus_clk", "fabric_clk", "bus_rst_n", "fabric_rst_n", "scan_*", "test_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Shift mode gives every port 20% of the 10 ns period in and out
[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# NETLIST
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on HTRANS[1] alone, so NONSEQ and SEQ are handled alike"

# CROSSINGS
# Synthesis shares each pointer's top bit between the binary and the Gray count
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.wr_gray_q", "u_*_fifo.rd_gray_q", "u_*_fifo.wr_bin_q", "u_*_fifo.rd_bin_q"]
to = ["*.meta_q"]
reason = "Gray pointers of the dual-clock FIFOs, one bit changing per step, each bit through rbit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*.meta_q"]
reason = "levels through rbit_sync: reset and echo flags of the FIFO flush, bus status and interrupt levels"

# The shift mode holds both resets released, so the test_mode bypass of the reset
# synchronizers is never live there and needs no entry of its own
[[crossing]]
scheme = "reset"
from = ["bus_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each asynchronous reset enters its own clock through rbit_reset_sync, asserted at once and released after two flops"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.*"]
reason = "FIFO words in the flop array, read only at addresses that the synchronized write pointer has passed"

[power]
workload = "test=workload"
