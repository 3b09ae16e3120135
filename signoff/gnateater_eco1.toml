include = ["signoff/gnateater.limits.toml", "signoff/gnateater_eco1.removed.toml"]
design = "eco/design.json"

# The die is 5.2 mm2 and the decks' time follows its area, so every time-out is tripled.
patience = 3

[files]
synth = "build/gnateater_eco1/synth.v"
odb = "build/gnateater_eco1/final.odb"
gds = "build/gnateater_eco1/final.gds"

# ECO
# Revision 2 is placed into the released final database: the changed registers take new fan-in cones,
# and the released gates that no longer drive anything are removed (the generated list of removed
# cells is included above).
[frozen]
start = "build/gnateater/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells that the ECO removes are the released gates that only the changed registers read"

# Bounds derived from the cones and the released netlist before the run (make eco1-bounds, recorded in
# runs/eco_1_1.rst): 674 cone gates, 256 meeting buffers, 70 inverters, 39 buffers for the new nets over
# the fanout limit, an allowance of one cell in five (200) for the repair of slew, detours and hold, and
# 9 antenna diodes; the 510 predicted cells; and the nets whose pins change (1,239 new, 401 released),
# the 510 nets of removed cells and the 23 rule nets that every reroute routes again, doubled for the
# neighbours that the router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1248

[[goal]]
figure = "cells_removed"
min = 510
max = 510

[[goal]]
figure = "nets_rerouted"
max = 4346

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
modes = ["capture"]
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

# SATURATION
# The saturation bench presets each drop counter by a force on its flops, which sign-off's bench may not
# do. As an extra bench it would not build for the mutants, whose RTL has no hierarchy to force, so it
# runs in make on the RTL and the netlists, and its faults are planted here.
[[fault]]
name = "drop_counter_wrap"
build = "make eco-src && patch -p1 -d build/gnateater_eco1/src < tests/faults/drop_counter_wrap.patch"
command = "tests/saturation/run.sh rtl"
says = "SATURATION FAIL"

[[fault]]
name = "drop_counter_early_stop"
build = "make eco-src && patch -p1 -d build/gnateater_eco1/src < tests/faults/drop_counter_early_stop.patch"
command = "tests/saturation/run.sh rtl"
says = "SATURATION FAIL"

# FAULTS
# The released faults patch rtl/, which the ECO's copy is made from again.
[[fault]]
patch = "tests/faults/admission_boundary.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/fragment_fcs.patch"
build = "make eco-src"
fails = "bench"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register has a writable bit above bit 23, so the top byte of the register port's 32-bit write data is read by nothing"
