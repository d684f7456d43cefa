include = "signoff/fdeq_part.limits.toml"
design = "designs/fdeq_part.json"

# The flow's results. make's WORK_DIR and -D results=... move them together.
[vars]
results = "build/flow/results"

[files]
synth = "$results/asap7/fdeq_part/base/1_2_yosys.v"
odb = "$results/asap7/fdeq_part/base/6_final.odb"
gds = "$results/asap7/fdeq_part/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fdeq_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_part_shift.sdc"]

# PORT BUDGETS
# The top's spine registers reach these pins through up to 300 um of buffered wire, so they get 600 ps and the
# pin registers keep 370 ps. In shift mode the scan pins add 500 ps of top wiring to the top's 4 ns. In
# functional mode they take the spine budget, which keeps the chain ends next to their pins.
[[timing.port]]
name = ["rst_n", "bin_in_*", "err_in_*", "rot_in_*", "tap_req_*", "cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["fold_out_*", "grad_out_*", "tap_rsp_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops and stitches the four chains after placement. The RTL only declares the ports and ties scan_out low."

# POWER
[power]
macro_mw = { fakeram7_64x28 = 2.0, fakeram_256x64 = 2.0 }
