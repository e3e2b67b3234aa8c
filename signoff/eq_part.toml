# ===========================================================================
# eq_part.toml : sign-off configuration of the partition
# ===========================================================================

include = "signoff/eq_part.limits.toml"
design  = "designs/eq_part.json"

[vars]
run = "build/flow/eq_part/results/asap7/eq_part/base"

[files]
synth = "$run/1_2_yosys.v"
odb   = "$run/6_final.odb"
gds   = "$run/6_final.gds"

# Port budgets of the partition boundary (650 ps outside, 350 ps inside)

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/eq_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_part.shift.sdc"]

# Macros

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Structure

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, so test_mode is read only at the top; the port keeps the partition's pins equal to the top's scan interface"

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
