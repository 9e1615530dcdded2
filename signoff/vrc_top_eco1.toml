# Block top sign-off, ECO 1 (tie rule option) on release 1.0
# The bump sources for the IR analysis are generated from the power grid by flow/vrc_top/bumps.py.
include = ["signoff/vrc_top.limits.toml", "signoff/vrc_top.bumps.toml"]
name = "vrc_top-eco1"
design = "designs/vrc_top_eco1.json"

[files]
synth = "build/vrc_top_eco1/synth.v"
def = "build/vrc_top_eco1/final.def"
gds = "build/vrc_top_eco1/final.gds"

# The release 1.0 top is the start. Kept: ports, pins, their order, the outline, placement and
# the clock tree. Named exceptions:
# - Fill: removed where the new cells go and placed again in the gaps that are left, because
#   the routed release is filled and its locked cells leave no free site. The placement check
#   leaves fill out, so it needs no name here.
# - The four new registers join the clock tree as sinks of existing leaf nets.
# - The gates of the old cones that drive nothing once the changed registers take their new
#   cones, swept by the ECO stage (synthesis names, listed from the trial round).
[frozen]
start = "build/vrc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 copies the cones of the changed and new registers into the routed release top: fill is removed to make room for them, the new registers join existing clock leaves, and the old cones' dead gates are swept"
except = [
  "u_apb_regs.hit_wins_tie*",
  "u_apb_regs.u_cfg_handshake.fwd_hold*49*",
  "u_apb_regs.u_cfg_handshake.dst_fwd_data*49*",
  "u_tile_ctrl.work_hit_wins_tie*",
  "_29002_",
  "_29005_",
  "_29010_",
  "_29013_",
  "_29016_",
  "_29020_",
  "_29023_",
  "_29024_",
  "_29025_",
  "_29026_",
  "_29027_",
  "_29028_",
  "_29029_",
  "_29030_",
  "_29031_",
  "_29032_",
  "_29033_",
  "_29034_",
  "_29035_",
  "_29036_",
  "_29037_",
  "_29038_",
  "_29500_",
  "_29508_",
  "_29509_",
  "_29510_",
  "_29516_",
  "_29517_",
  "_29518_",
  "_31693_",
  "_31695_",
  "_31699_",
  "_31702_",
  "_31705_",
  "_31708_",
  "_31713_",
  "_31716_",
  "_31719_",
  "_31722_",
  "_31725_",
  "_31728_",
  "_31730_",
  "_31731_",
  "_31732_",
  "_31733_",
  "_31734_",
  "_31735_",
  "_31736_",
  "_31737_",
  "_31738_",
  "_31739_",
  "_31740_",
  "_31741_",
  "_31742_",
  "_31743_",
  "_31744_",
  "_31745_",
  "_31746_",
  "_31748_",
  "_31749_",
  "_31750_",
  "_31751_",
  "_31752_",
  "_31753_",
  "_31755_",
  "_31756_",
  "_31757_",
  "_31758_",
  "_31759_",
  "_31760_",
  "_31761_",
  "_31762_",
  "_31763_",
  "_31764_",
  "_31765_",
  "_31766_",
  "_31767_",
  "_31768_",
  "_31769_",
  "_31770_",
  "_31771_",
  "_31772_",
  "_31773_",
  "_31774_",
  "_31775_",
  "_31776_",
  "_31777_",
  "_31778_",
  "_31779_",
  "_31780_",
  "_31781_",
  "_31782_",
  "_31783_",
  "_31784_",
  "_31785_",
  "_31786_",
  "_31787_",
  "_32030_",
  "_34131_",
  "_34132_",
  "_34133_",
  "_44361_",
  "_44363_",
  "_44364_",
  "_44365_",
  "_44424_",
  "_44440_",
  "_44441_",
  "_44442_",
  "_44533_"
]

# Goals of the ECO round, set from the trial round on a scratch copy of the release database
# (238 cells added, 110 removed, none moved or resized, 818 nets rerouted)
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

# Scan ports outside shift mode keep the shift budget. In func, capture and mbist this entry
# holds them to the shift cycle's 4 ns port delays, and the mode files bound their paths with
# set_max_delay to ten core cycles (Rosebay-VRC specification, Scan).
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Timing modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/vrc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vrc_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vrc_top_mbist.sdc"]

# Hardened partition, placed four times
[[macro]]
name = "vrc_part"
lef = "build/vrc_part/views/vrc_part.lef"
gds = "build/vrc_part/final.gds"
lib = { slow = "build/vrc_part/views/vrc_part_SS.lib", fast = "build/vrc_part/views/vrc_part_FF.lib", typical = "build/vrc_part/views/vrc_part_TT.lib" }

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
names = ["top_lockup_*"]
reason = "a lockup latch stands wherever a chain passes from one clock domain to another, so that the next flop takes the data half a cycle later"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.test_mode", "u_tap.bist_run", "bist_done_all", "u_apb_regs.cfg_valid", "u_apb_regs.u_cfg_handshake.request", "u_apb_regs.u_cfg_handshake.acknowledge", "u_apb_regs.u_status_handshake.request", "u_apb_regs.u_status_handshake.acknowledge"]
reason = "single-bit controls pass two-flop synchronizers: the TAP's test mode and memory test start into clk, the memory test's done into tck, and the configuration's valid flag and the two handshakes' requests and acknowledges between clk and pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_cfg_handshake.fwd_hold", "u_apb_regs.u_status_handshake.fwd_hold", "u_apb_regs.u_status_handshake.bwd_hold"]
to = ["u_apb_regs.*"]
reason = "the configuration and the register snapshot are held until the handshake's synchronized request or acknowledge loads them on the other side"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "u_core_reset_sync.rst_out_n"]
reason = "each raw reset asserts at once and is released through its own two-flop reset synchronizer; the core reset reaches the APB side through a synchronizer too"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 resets the TAP controller, its instruction and its test outputs asynchronously from TRST; the tester releases TRST while TMS holds the controller in Test-Logic-Reset, so the release needs no synchronizer"

[[crossing]]
scheme = "other"
from = ["bist_fail_q", "u_mbist.fail"]
to = ["u_tap.dr_shift"]
reason = "the memory test's fail bits are sticky and stop changing when the engines finish; the tester reads them through MBIST_STATUS only after its synchronized done bit is high"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "the scan inputs move only while shifting; in the other modes the tester holds them"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "a chain that ends in the APB registers is read only while shifting, when they run on clk"

[[crossing]]
scheme = "other"
from = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb"]
to = ["u_apb_regs.*"]
modes = ["capture"]
reason = "in capture the APB registers run on clk, and the tester holds the APB bus still"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["prdata", "pready", "pslverr", "irq"]
modes = ["capture"]
reason = "in capture the APB registers run on clk, and the tester reads no APB response"

# Inputs that the design ignores by definition
[[allow]]
what = "unread_input"
names = ["ray_data[127]"]
reason = "bit 127 of the ray word is reserved and ignored"

[[allow]]
what = "unread_input"
names = ["depth_data[24]", "depth_data[25]", "depth_data[26]", "depth_data[27]", "depth_data[28]", "depth_data[29]", "depth_data[30]", "depth_data[31]", "depth_data[56]", "depth_data[57]", "depth_data[58]", "depth_data[59]", "depth_data[60]", "depth_data[61]", "depth_data[62]", "depth_data[63]", "depth_data[88]", "depth_data[89]", "depth_data[90]", "depth_data[91]", "depth_data[92]", "depth_data[93]", "depth_data[94]", "depth_data[95]", "depth_data[120]", "depth_data[121]", "depth_data[122]", "depth_data[123]", "depth_data[124]", "depth_data[125]", "depth_data[126]", "depth_data[127]", "depth_data[152]", "depth_data[153]", "depth_data[154]", "depth_data[155]", "depth_data[156]", "depth_data[157]", "depth_data[158]", "depth_data[159]", "depth_data[184]", "depth_data[185]", "depth_data[186]", "depth_data[187]", "depth_data[188]", "depth_data[189]", "depth_data[190]", "depth_data[191]", "depth_data[216]", "depth_data[217]", "depth_data[218]", "depth_data[219]", "depth_data[220]", "depth_data[221]", "depth_data[222]", "depth_data[223]", "depth_data[248]", "depth_data[249]", "depth_data[250]", "depth_data[251]", "depth_data[252]", "depth_data[253]", "depth_data[254]", "depth_data[255]"]
reason = "bits 31 to 24 of each depth word are ignored, and the tile buffer stores zeros there"

[[allow]]
what = "unread_input"
names = ["pprot", "pstrb[3]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the registers ignore pprot, and none of them holds bits above 23, so the top byte lane of a write is never used"
