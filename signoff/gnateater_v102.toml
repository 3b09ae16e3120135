include = "signoff/gnateater.limits.toml"
design = "v102/design.json"

# The die is 5.2 mm2 and the decks' time follows its area, so every time-out is tripled.
patience = 3

# A stage's own database can stand in for the final one while the back end is built: -D stage=place.
[vars]
stage = "final"

[files]
synth = "build/gnateater_v102/synth.v"
odb = "build/gnateater_v102/$stage.odb"
gds = "build/gnateater_v102/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tester_clock/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tester_clock/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tester_clock/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tester_clock/mbist.sdc"]

# PORTS
# The specification's budgets bind the functional ports in the functional modes and the scan ports in
# shift. In the other modes the SDC keeps the same figures, the scan ports take 45% of the core period,
# and every port has the same driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "acm_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# POWER
# The grid is fed only at its five TopMetal1 taps a rail, as flow/pdn.tcl places them (reports/taps.txt).
[power]
sources.VDD = [["TopMetal1", 472.580, 1869.880], ["TopMetal1", 1422.580, 1869.880], ["TopMetal1", 2322.580, 1869.880], ["TopMetal1", 722.580, 5.000], ["TopMetal1", 2072.580, 5.000]]
sources.VSS = [["TopMetal1", 497.580, 1869.880], ["TopMetal1", 1397.580, 1869.880], ["TopMetal1", 2347.580, 1869.880], ["TopMetal1", 697.580, 5.000], ["TopMetal1", 2097.580, 5.000]]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "mbist"]
reason = "the register port reset is released through u_port_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass the reset ports straight through, so that the tester controls every reset"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the TAP reset is released through u_tap.u_reset_sync, which test mode does not bypass"

[[crossing]]
scheme = "other"
from = ["u_core_reset.second_stage_reg"]
to = ["u_csr.csr_ack_reg", "u_csr.csr_rdata[*]_reg", "u_csr.u_done_sync.first_stage_reg", "u_csr.u_done_sync.q_reg"]
reason = "the core reset clears the register port's acknowledge, read data and done synchronizer at once; done stays low through the initialization pass, so these flops and their inputs are 0 when it is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_reg", "u_csr.engaged_reg", "u_csr.done_reg", "u_tap.run_reg_reg", "u_tap.loop_reg_reg",
        "u_mbist.bist_done_reg", "u_mbist.bist_pass_reg", "u_mbist.g_bank_collar[*].u_collar.fail_reg",
        "u_mbist.u_link_collar.fail_reg", "u_mbist.u_head_collar.fail_reg", "u_mbist.u_tail_collar.fail_reg",
        "u_mbist.u_deficit_collar.fail_reg"]
reason = "single level signals of the register port handshake and of BIST control and status, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_write_reg", "u_csr.hold_addr[*]_reg", "u_csr.hold_wdata[*]_reg"]
reason = "the request fields are held from before the request is raised until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response[*]_reg"]
reason = "the response is held from before done is raised until the host drops its request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_bank_collar[*].u_collar.fail_addr[*]_reg", "u_mbist.u_link_collar.fail_addr[*]_reg",
        "u_mbist.u_head_collar.fail_addr[*]_reg", "u_mbist.u_tail_collar.fail_addr[*]_reg",
        "u_mbist.u_deficit_collar.fail_addr[*]_reg"]
reason = "a failing address is taken only once its fail bit has crossed, and never changes after that bit is set"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain changes clock domain or clock-tree branch"

# FAULTS
# The released faults patch rtl/, which this design's copy is made from again.
[[fault]]
patch = "tests/faults/admission_boundary.patch"
build = "make v102-src"
fails = "bench"

[[fault]]
patch = "tests/faults/fragment_fcs.patch"
build = "make v102-src"
fails = "bench"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register has a writable bit above bit 23, so the top byte of the register port's 32-bit write data is read by nothing"
