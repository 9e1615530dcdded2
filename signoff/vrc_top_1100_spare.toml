# Block top sign-off, 1.10 GHz grade with spare cells and decap (release 1.3)
# The bump sources for the IR analysis are generated from the power grid by flow/vrc_top/bumps.py.
include = ["signoff/vrc_top_1100_spare.limits.toml", "signoff/vrc_top.bumps.toml"]
design = "designs/vrc_top_1100.json"

[files]
synth = "build/vrc_top_1100_spare/synth.v"
def = "build/vrc_top_1100_spare/final.def"
gds = "build/vrc_top_1100_spare/final.gds"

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
sdc = ["constraints/grade/vrc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade/vrc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade/vrc_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade/vrc_top_mbist.sdc"]

# Hardened partition, placed four times
[[macro]]
name = "vrc_part"
report = "build/signoff/vrc_part_1100_spare/report.json"
lef = "build/vrc_part_1100_spare/views/vrc_part.lef"
gds = "build/vrc_part_1100_spare/final.gds"
lib = { slow = "build/vrc_part_1100_spare/views/vrc_part_SS.lib", fast = "build/vrc_part_1100_spare/views/vrc_part_FF.lib", typical = "build/vrc_part_1100_spare/views/vrc_part_TT.lib" }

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
