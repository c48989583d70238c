include = "signoff/waterton_dtm.limits.toml"
design = "design.json"

# about 110,000 cells, flat
patience = 3

# macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# test ports: scan_in and scan_out are held quiet in functional mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# every port in shift mode, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[files]
synth = "build/flow/results/asap7/waterton_dtm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/waterton_dtm/base/6_final.odb"
gds = "build/flow/results/asap7/waterton_dtm/base/6_final.gds"

# the three reset pins, each released through its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_800_n", "rst_400_n", "rst_200_n"]
modes = ["func"]
reason = "asynchronous reset pins; each reaches only its dtm_sync chains"

[[crossing]]
scheme = "reset"
from = ["rst_800_n", "rst_400_n", "rst_200_n"]
modes = ["shift"]
reason = "the same synchronizer chains, shifted on scan_clk"

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are added after synthesis"

# coverage exclusions
[[coverage.exclude]]
module = "dtm_config"
text = ["default: begin"]
reason = "state_t has seven codes and state is written only with them, so the eighth code of its three bits never occurs"
