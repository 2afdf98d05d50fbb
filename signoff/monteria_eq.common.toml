# Settings of the block: decks, macros, modes, port budgets, allowances and crossings

# The kit's main, front-end, back-end and well decks run in full. Its extra (maximal)
# rule decks are left out, as a release of a block over 10,000 cells leaves them out:
# in the sign-off run signoff6 four of the six returned 0 markers (latch-up LU.a, LU.d,
# LU.d1 and the metal and fill rules) after 18 to 37 minutes each, and two (the 179
# maximal front-end rules, and latch-up LU.c and LU.c1) had not finished after 2.5 hours
# at one thread in flat mode, so a whole run never reached its verdict.
[decks]
extra_rules = false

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

# clock pins, driven by the chip's clock tree
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 10

# resets and test pins: the same driver as the data ports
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

# APB inputs that the interface lets the block ignore
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "accesses are whole words, so address bits 1 and 0 are ignored, and the bridge starts an access on the setup phase's psel and holds pready low until the core answers, so penable is not needed"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field lies in write data bits 5 to 0, and the predictor store is read-only over APB, so the other write data bits are ignored"

# scan ports are driven only in the scan shift mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# asynchronous resets, released through their own two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "rst_n is asynchronous and is released in clk through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "presetn is asynchronous and is released in pclk through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset clears the APB side's copy of the core state, which pclk reads through its own synchronizer"

# bridge handshake: request to clk, acknowledge and interrupt level to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack", "u_regs.irq_level"]
modes = ["func"]
reason = "request, acknowledge and interrupt level are single levels, each into a two-stage synchronizer"

# held access and response, loaded with the request or acknowledge and still until the other side has synchronized it
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
modes = ["func"]
reason = "address, direction and write data are held from the request until the acknowledge returns, and clk loads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_rdata", "u_regs.resp_err"]
modes = ["func"]
reason = "read data and error are held from the acknowledge until the request falls, and pclk loads them only after its acknowledge synchronizer"

[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so scan controls the resets"

# Spare cell groups (metal-only repair) need no entry here. The structure check finds nothing
# in them, the coverage check counts no point in them and the mutant check's design holds no
# instance of them, since a group has no output. An allowance, exclusion or keep entry for them
# matched nothing and failed its check (runs trial_structure and trial_function), so there is none.
