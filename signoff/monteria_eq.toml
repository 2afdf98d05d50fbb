include = "signoff/monteria_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/monteria_eq/base/1_synth.v"
odb = "build/flow/results/monteria_eq/base/6_final.odb"
gds = "build/flow/results/monteria_eq/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/monteria_eq.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/monteria_eq.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan ports in functional mode: a quarter of the chain's clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]
driver = "sg13g2_buf_2"
load_ff = 10

# clocks, resets and test pins: the same driver as the data ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

# scan shift at 40 ns: every port keeps the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# scan ports are driven only in the scan shift mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the APB request, its held address, data and direction, and the
# acknowledge with its held read data cross between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["presetn", "rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through their own synchronizers"

[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so scan controls the resets"
