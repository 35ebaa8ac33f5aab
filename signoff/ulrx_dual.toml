include = "signoff/ulrx_dual.limits.toml"
design = "design_dual.json"

[files]
synth = "build/ulrx_dual/1_synth.v"
def = "build/ulrx_dual/6_final.def"
gds = "build/ulrx_dual/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ulrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulrx_shift.sdc"]

# Stream ports while the chains shift, at the test pins' share
[[timing.port]]
name = ["s_axis_*", "bin_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SRAMs and register files of the kit, with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the placed design, so the synthesized netlist has neither"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a reset synchronizer in both clock domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so the pins reach only them while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray*", "u_ingress_fifo.read_gray*", "u_ingress_fifo.write_live*", "test_bist_start"]
reason = "Gray-coded FIFO pointers and the write side's live flag cross between rx_clk and core_clk; test_bist_start is an asynchronous pin"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry*.entry_data*"]
reason = "a FIFO word is read on core_clk only once the synchronized write pointer shows it written, and it is held until the read pointer passes it"

# Power and IR drop
[power]
workload = "test=workload"
mode = "func"
