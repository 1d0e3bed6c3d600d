# Channel partition sign-off configuration
include = "signoff/echo_channel.limits.toml"
design = "designs/echo_channel.json"
patience = 3

[files]
synth = "build/flow/echo_channel/synth.v"
odb = "build/flow/echo_channel/final.odb"
gds = "build/flow/echo_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's buffers, needed only by the top-level bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/echo_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_channel/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/echo_channel/bist.sdc"]

# Port budgets of the partition, derived from the top's in the specification, Partition port budgets
[[timing.port]]
name = "adc_data*"
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

# One top pin feeds the shot marker of all four partitions
[[timing.port]]
name = "adc_shot"
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "win_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

# Test pins come from the west edge of the die, up to 2 mm away
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The clock pin is driven by a buffer of the top's clock tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 10

# The reset is released by the boundary's last pipe register beside the partition
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

# Bits 3:0 of the record word are always 0, as the interface specification's record word
# defines them, so the partition ties these outputs low
[[allow]]
what = "constant_output"
names = ["rec_data[0]", "rec_data[1]", "rec_data[2]", "rec_data[3]"]
reason = "bits 3:0 of the record word are defined as 0"

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# In test mode the reset comes straight from the pin
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset pin drives the resets directly while test_mode is 1"

# BIST runs with stuck SRAM cells. This bench reaches into the kit's SRAM models to place
# the faults, so it stands apart from the design's own bench and runs on the RTL only.
# Like the design's bench, it needs the top's RTL around the partition.
[[extra_bench]]
top = "stuck_cell_tb"
files = [
  "rtl/common/reset_sync.sv",
  "rtl/top/command_decoder.sv",
  "rtl/top/echo_merger.sv",
  "rtl/top/output_framer.sv",
  "rtl/top/window_reader.sv",
  "rtl/top/bist_controller.sv",
  "rtl/top/buffer_sram.sv",
  "rtl/top/buffer_fifo.sv",
  "rtl/top/channel_boundary.sv",
  "rtl/top/echo_engine.sv",
  "tb/echo_engine_tb.sv",
  "tb/stuck_cell_tb.sv",
]
plusargs = [
  "+test=bist +bist_expect=0ff +stuck_cell=u_walk_corrector +stuck_read_a=u_window_capture",
  "+test=bist +bist_expect=3f0 +stuck_read_b=u_window_capture +stuck_cell=u_output_framer",
  "+test=bist +bist_expect=004 +stuck_cell=u_channel2.u_walk_corrector",
  "+test=bist +bist_expect=020 +stuck_read_b=u_channel1.u_window_capture",
]
