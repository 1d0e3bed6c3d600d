# Echo engine top-level sign-off configuration
include = "signoff/echo_engine.limits.toml"
design = "designs/echo_engine.json"
patience = 4

[files]
synth = "build/flow/echo_engine/synth.v"
odb = "build/flow/echo_engine/final.odb"
gds = "build/flow/echo_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "echo_channel"
lef = "build/flow/echo_channel/handoff/echo_channel.lef"
gds = "build/flow/echo_channel/final.gds"
lib = { slow = "build/flow/echo_channel/handoff/echo_channel_slow.lib", typical = "build/flow/echo_channel/handoff/echo_channel_typ.lib", fast = "build/flow/echo_channel/handoff/echo_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/echo_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_engine/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/echo_engine/bist.sdc"]

# The clock pin is driven by a clock tree buffer outside
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 20

# The reset pin, driven like the other north-edge pins

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The reset pin is synchronized at the top
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through the reset synchronizer"

# In test mode the reset comes straight from the pin
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset pin drives the resets directly while test_mode is 1"

# Leave out the kit's extra DRC rules, as a release does above 10,000 cells. They take over
# two hours at this level and passed on the top of release 1.1
[decks]
extra_rules = false

# BIST runs with stuck SRAM cells. This bench reaches into the kit's SRAM models to place
# the faults, so it stands apart from the design's own bench and runs on the RTL only
[[extra_bench]]
top = "stuck_cell_tb"
files = ["tb/echo_engine_tb.sv", "tb/stuck_cell_tb.sv"]
plusargs = [
  "+test=bist +bist_expect=0ff +stuck_cell=u_walk_corrector +stuck_read_a=u_window_capture",
  "+test=bist +bist_expect=3f0 +stuck_read_b=u_window_capture +stuck_cell=u_output_framer",
  "+test=bist +bist_expect=004 +stuck_cell=u_channel2.u_walk_corrector",
  "+test=bist +bist_expect=020 +stuck_read_b=u_channel1.u_window_capture",
]
