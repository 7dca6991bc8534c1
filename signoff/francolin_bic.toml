# francolin_bic sign-off configuration

include = "signoff/francolin_bic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/francolin_bic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/francolin_bic_shift.sdc"]

# memories, with the project's own simulation models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# activity for power: the full-load workload, four full-width lines
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement"

# Ports that the specification's limits leave out: the resets take their own
# side's budget, the scan ports and static test inputs in function take the pixel
# budget, and any other port the tightest of the pixel budgets
[[timing.port]]
name = "pix_rst_n"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
