include = "signoff/tlr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tlr/synth.v"
odb = "build/tlr/final.odb"
gds = "build/tlr/final.gds"

# hand-off views: the committed abstract and timing models must equal the
# ones that make handoff writes from this build's final database
[[rebuilt]]
committed = "views/tlr.lef"
built = "build/tlr/handoff/tlr.lef"

[[rebuilt]]
committed = "views/tlr_*.lib"
built = "build/tlr/handoff/tlr_*.lib"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tlr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlr_shift.sdc"]

# macros: our own models, and Liberty with its placeholder power removed so
# that macro power is exactly the specification's per-macro figure
[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]
lib = { slow = "build/macros/fakeram7_256x32.lib", typical = "build/macros/fakeram7_256x32.lib", fast = "build/macros/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]
lib = { slow = "build/macros/fakeram7_64x28.lib", typical = "build/macros/fakeram7_64x28.lib", fast = "build/macros/fakeram7_64x28.lib" }

# the power-virus run's steady window
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# table, counter and control access between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.fabric_req", "u_ahb.core_ack", "u_ahb.core_active", "u_ahb.core_up"]
reason = "four-phase request and acknowledge, the core's busy flag and its reset state, each through tlr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write", "u_ahb.held_target", "u_ahb.held_index", "u_ahb.held_wdata", "u_ahb.core_rdata"]
reason = "held command and read data, stable while the request or acknowledge that qualifies them is high"

# inputs that the RTL does not read
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans", "test_mode"]
reason = "every beat is served as a single transfer, only HPROT[1] is used, a transfer is NONSEQ or SEQ, which HTRANS[1] alone tells, and test_mode is read by no logic of this block"

# Resets and clocks: the resets are timed as inputs of their own domain with
# that domain's interface budget (a reset register in the switch drives each).
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.366]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift keeps the functional interface budgets, and the tester's scan
# pins get 3 ns of the 10 ns shift period each way.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.457]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.457]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# In func, scan enable is held low and the scan pins carry no data; the
# func SDC gives each chain's pins the interface budget of its clock, the
# core domain's for chains 0 to 14 and the fabric's (1.1 ns) for chain 15,
# so the core domain's budget is the bar for all of them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.457]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the rewrite register's deadline bit set while the beat is young: the
# deadline_stall run must fail on it
[[fault]]
patch = "tests/faults/rw_late_inverted.patch"
fails = "bench:run/test=deadline_stall"
