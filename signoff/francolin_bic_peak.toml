# francolin_bic sign-off configuration, release 1.2 (peak code ECO on release 1.1)

include = "signoff/francolin_bic.limits.toml"
design = "build/eco/design.json"
patience = 4

# the ECO step whose database is judged: final, or peak_1_apply to check the patch before routing
[vars]
stage = "final"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/$stage.odb"
gds = "build/eco/flow/final.gds"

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

# hand-off views, committed by make peak-commit-views and built again by make peak-views
[[rebuilt]]
committed = "views/peak/francolin_bic.lef"
built = "build/eco/hand-off/views/francolin_bic.lef"

[[rebuilt]]
committed = "views/peak/francolin_bic_*.lib"
built = "build/eco/hand-off/views/francolin_bic_*.lib"

# the ECO starts from release 1.1's final database, which make builds from the same checkout
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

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

# Ports that carry nothing by the specification (Gain frames and banks, Registers and commit)
[[allow]]
what = "unread_input"
names = ["gain_data[38]", "gain_data[39]", "gain_data[40]", "gain_data[41]", "gain_data[42]", "gain_data[43]", "gain_data[44]", "gain_data[45]", "gain_data[46]", "gain_data[47]", "gain_data[48]", "gain_data[49]", "gain_data[50]", "gain_data[51]", "gain_data[52]", "gain_data[53]", "gain_data[54]", "gain_data[55]", "gain_data[56]", "gain_data[57]", "gain_data[58]", "gain_data[59]", "gain_data[60]", "gain_data[61]", "gain_data[62]"]
reason = "gain beat bits 62 to 38 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[30]", "hwdata[31]"]
reason = "the slave ignores burst type and protection, tells a transfer by htrans[1] alone, and has no writable field above bit 29"

[[allow]]
what = "constant_output"
names = ["stress_data[44]", "stress_data[45]", "stress_data[46]"]
reason = "the stress beat format holds those three bits at zero"

# Clock-domain crossings between fab_clk and pix_clk (Clocks and resets, Commit)
[[crossing]]
scheme = "synchroniser"
from = ["u_commit.ack_reg", "u_commit.active_valid_reg", "u_commit.busy_reg", "u_commit.request_reg", "u_status.clear_ack_reg", "u_status.clear_request_reg", "u_status.flags[*]_reg", "u_status.position_ack_reg", "u_status.position_request_reg"]
reason = "commit, error-clear and position handshakes, and the error flags mirrored into the fabric domain, each through two flops"

[[crossing]]
scheme = "reset"
from = ["u_commit.fab_in_reset_reg", "u_stress.reset_seen_reg"]
reason = "each side's reset state reaches the other only through a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.range[*][*]_reg", "u_ahb.pwl[*][*]_reg", "u_ahb.peak_commit[*]_reg", "u_ahb.fab_stress_en_reg", "u_ahb.fab_height[*]_reg", "u_ahb.fab_width[*]_reg", "u_ahb.fab_enable_reg"]
reason = "shadow registers and tables, held by STATUS.BUSY refusing writes, copied into the pixel domain on the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_status.clear_mask[*]_reg"]
reason = "the clear mask is held until its handshake returns, and applied on the synchronized clear request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot[*]_reg"]
reason = "the position snapshot is held until its handshake returns, and taken on the synchronized acknowledge"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0
