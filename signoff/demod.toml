include = ["signoff/demod.limits.toml", "$power_scenario"]
design = "designs/demod.json"

# PORTS, FUNCTIONAL MODE
# Both ends of every hop between the top and a partition are registers next to their pins, and
# the cycle is shared as 5.0 ns at the top and 2.5 ns in the partition.
[[timing.port]]
name = ["core_rst_n", "in_*", "flush", "reg_write", "reg_read", "reg_address*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.3, 5.0]

[[timing.port]]
name = ["reg_rdata*", "out_valid", "out_word*", "crc_pass", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.3, 4.0]           # the chip's scan input after its pad

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS
# The top's pin registers drive the partition's inputs, and its clock tree drives core_clk.
[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[files]
synth = "build/flow/demod/synth/demod.v"
def = "build/flow/demod/final/demod.def"
gds = "build/flow/demod/final/demod.gds"

# CORNERS
# The partition's power runs on the chip's bench, whose RTL holds the pads, so the pads' own
# Liberty joins each corner as in the chip's configuration.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_address[4]", "reg_address[5]", "reg_address[6]", "reg_address[7]"]
reason = "the chip addresses a partition's 16 registers with reg_address[3:0] and drives bits 7:4 low; the pins keep the plan's 8-bit register bus"

# POWER SCENARIO
# The run and window that give the activity for power. The release figures take the whole
# workload run; make power-scenarios names another file here for each scenario.
[vars]
power_scenario = "signoff/power/workload.toml"
