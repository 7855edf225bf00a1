include = "signoff/muscari_fec_150.limits.toml"
design = "build/muscari_fec_150/design.json"
patience = 4

# The 150 MHz grade of the block, built with GRADE = 150 into its own folder; its design file is
# design.json with the grade's clock period (make writes it).
# Sign-off reads the routed and filled DEF; -D layout=... points a run at another stage's DEF.
[vars]
layout = "build/muscari_fec_150/6_final.def"

[files]
synth = "build/muscari_fec_150/1_synth.v"
def = "$layout"
gds = "build/muscari_fec_150/6_final.gds"

# PORTS
# Drivers and loads of the ports that the specification's entries leave out in a mode.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ts_*"
modes = ["shift"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]
load_ff = 20

# DECKS
# A release of a block over 10,000 cells leaves out the kit's extra DRC rules, and so does every
# whole run here: they take about 80 minutes on one core. make drc-full runs them on the GDS.
[decks]
extra_rules = false

# The 130 MHz grade's SDC, with this grade's period and limits as variables (the head of each file
# reads them); the flow passes the same values (the Makefile's GRADE = 150).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { MUSCARI_CLK_PERIOD = "6.667", MUSCARI_HOLD_UNCERTAINTY = "0.06", MUSCARI_MAX_TRANSITION = "1.0", MUSCARI_MAX_DELAY = "6.4" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { MUSCARI_HOLD_UNCERTAINTY = "0.06", MUSCARI_MAX_TRANSITION = "1.0", MUSCARI_MAX_DELAY = "6.4" }

# The kit's own SRAM views. The platform's copies of the 256x64 and 512x64 Liberty give A_DOUT a
# max_capacitance of 6.4e-14 pF, a unit slip that no load meets.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_prot"]
reason = "the registers ignore the APB4 protection bits, as the specification's register section states"

[[allow]]
what = "unread_input"
names = ["apb_strb[3]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no writable register field lies in byte 3 of any address, so the fourth strobe and the top data byte are never read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in open; the flops become scan flops after the floorplan and the chains are stitched after placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer (fec_reset_sync) in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so every flop takes its reset straight from the pin while the chains shift"

# CONFIGURATION HANDSHAKE, PCLK TO CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer (fec_sync_bit)"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_config", "u_config_cdc.held_restart", "u_config_cdc.held_clear", "u_config_cdc.sent_generation"]
reason = "the configuration bus is held from request until acknowledge and loaded in the core on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.sender_running"]
reason = "a level that is low while the APB side is in reset, through a two-flop synchronizer (fec_sync_bit); while the core sees it low it loads nothing, holds its acknowledge high and clears its generation"

# STATUS HANDSHAKE, CLK TO PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.request", "u_status_cdc.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer (fec_sync_bit)"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot", "u_status_cdc.snapshot_generation"]
reason = "each snapshot is held in the core domain from request until acknowledge and loaded by the registers on the synchronized request"
