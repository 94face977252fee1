include = ["signoff/sastamala_ifu.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# COVERAGE
[[coverage.exclude]]
module = "ifu_sram_data"
text = ["check_q && mismatch"]
reason = "bist_fail is set only when the data macro reads back a wrong bit in the MBIST march. Only a faulty macro does that, and the simulation model of the macro returns what was written."

[[coverage.exclude]]
module = "ifu_sram_tag"
text = ["check_q && mismatch"]
reason = "bist_fail is set only when the tag macro reads back a wrong bit in the MBIST march. Only a faulty macro does that, and the simulation model of the macro returns what was written."

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; functional mode holds scan_en and test_mode low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_13", "scan_lockup_18", "scan_lockup_23"]
reason = "lockup latches where chains 13, 18 and 23 step from a later shift phase to phase 0; each is open while its launching phase is high"

[[allow]]
what = "constant_output"
names = ["l2_req_id[1]", "l2_req_id[2]"]
reason = "l2_req_id carries {bank, entry} with three entry bits for up to eight entries; at MISS_ENTRIES = 2 the entry is 0 or 1, so bits 1 and 2 are always 0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "bist", "capture"]
reason = "Each reset asserts asynchronously and is released through a two-flop synchronizer on its own clock. The synchronizers are not scanned, and the test controller holds rst_n and trst_n high in shift and capture, so neither reset changes in capture."

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the test controller holds both in each mode and changes scan_en only while clk and tclk are low"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
