# ===========================================================================
# slough_eq.toml : sign-off configuration of the top
# ===========================================================================

include = "signoff/slough_eq.limits.toml"
design  = "design.json"
patience = 4

[vars]
run  = "build/flow/slough_eq/results/asap7/slough_eq/base"
part = "build/flow/eq_part/views"

[files]
synth = "$run/1_2_yosys.v"
odb   = "$run/6_final.odb"
gds   = "$run/6_final.gds"

# Port budgets not in the specification's table

[[timing.port]]
name    = "clk_*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "rst_*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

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
sdc  = ["constraints/slough_eq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slough_eq.shift.sdc"]

# Macros

[[macro]]
name = "eq_part"
lef  = "$part/eq_part.lef"
gds  = "build/flow/eq_part/results/asap7/eq_part/base/6_final.gds"
lib  = { SS = "$part/eq_part_SS.lib", TT = "$part/eq_part_TT.lib", FF = "$part/eq_part_FF.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously and released through each domain's reset synchronizer"
