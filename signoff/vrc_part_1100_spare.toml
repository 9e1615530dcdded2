# Partition sign-off, 1.10 GHz grade with spare cells and decap (release 1.3)
include = "signoff/vrc_part_1100_spare.limits.toml"
design = "designs/vrc_part_1100.json"

[files]
synth = "build/vrc_part_1100_spare/synth.v"
def = "build/vrc_part_1100_spare/final.def"
gds = "build/vrc_part_1100_spare/final.gds"

# Scan ports outside shift mode keep the shift budget, as at the top. This entry comes first
# because the first entry that matches a port binds.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets. Every pin is registered on both sides, the top spends at most 300 ps outside,
# and 30 ps more stay for the difference between flat timing and the two levels' own runs, as
# the constraints derive.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Timing modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/grade/vrc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade/vrc_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade/vrc_part_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade/vrc_part_mbist.sdc"]

# SRAMs of the kit, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis; the ports stand in the RTL, tied low"

# Lockup latches
[[allow]]
what = "latch"
names = ["part_lockup_*"]
reason = "each chain ends on a lockup latch at the partition boundary, so that the top's next segment, on another branch of the clock tree, takes the data half a cycle later"

# Inputs that the partition ignores
[[allow]]
what = "unread_input"
names = ["ray_data[127]"]
reason = "bit 127 of the ray word is reserved and ignored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, and no other logic inside depends on test mode; the pin stays for the top's wiring"
