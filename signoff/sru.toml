include = "signoff/sru.limits.toml"
design = "design.json"
patience = 3

[vars]
stage = "final"
handoff_build = "build/sru"

[files]
synth = "build/sru/synth.v"
def = "build/sru/$stage.def"
gds = "build/sru/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["fill_req_data[34]", "fill_req_data[35]", "fill_req_data[36]", "fill_req_data[37]", "fill_req_data[38]", "fill_req_data[39]"]
reason = "the line field of a fill request is carried for the L2's convenience and never read, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CTRL holds the only writable fields, all in bits 3 to 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_counter_enable", "u_regs.ctrl_synonym_enable", "u_regs.u_bridge.xack", "u_regs.xreq"]
reason = "CTRL enables are levels, and the register request and acknowledge are the levels of a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_first_stage", "u_rst_sync.u_second_stage"]
modes = ["func"]
reason = "rst_n asserts at once and is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.u_first_stage", "u_reg_rst_sync.u_second_stage"]
modes = ["func"]
reason = "reg_rst_n asserts at once and is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_word", "u_regs.transfer_flush", "u_regs.transfer_write", "u_regs.transfer_clear"]
reason = "the transfer fields are held from before the request level rises until it falls, and clk takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.read_hold"]
reason = "the read data are held while the acknowledge level is high, and reg_clk takes them only on the synchronized acknowledge"

[power]
mode = "func"
workload = "test=workload,seed=1"
# bump sources for the [power] table, written by flow/power_sources.tcl
# from floorplan.def: 50.0 um bump pitch a rail, 16.0 um pads on M9
sources.VDD = [
  ["M9", 34.250, 2.220],
  ["M9", 34.250, 6.220],
  ["M9", 34.250, 10.220],
  ["M9", 34.250, 14.220],
  ["M9", 34.250, 52.220],
  ["M9", 34.250, 56.220],
  ["M9", 34.250, 60.220],
  ["M9", 34.250, 64.220],
  ["M9", 34.250, 102.220],
  ["M9", 34.250, 106.220],
  ["M9", 34.250, 110.220],
  ["M9", 34.250, 114.220],
  ["M9", 34.250, 152.220],
  ["M9", 34.250, 156.220],
  ["M9", 34.250, 160.220],
  ["M9", 34.250, 164.220],
  ["M9", 34.250, 202.220],
  ["M9", 34.250, 206.220],
  ["M9", 34.250, 210.220],
  ["M9", 34.250, 214.220],
  ["M9", 34.250, 252.220],
  ["M9", 34.250, 256.220],
  ["M9", 34.250, 260.220],
  ["M9", 34.250, 264.220],
  ["M9", 34.250, 302.220],
  ["M9", 34.250, 306.220],
  ["M9", 34.250, 310.220],
  ["M9", 34.250, 314.220],
  ["M9", 84.250, 2.220],
  ["M9", 84.250, 6.220],
  ["M9", 84.250, 10.220],
  ["M9", 84.250, 14.220],
  ["M9", 84.250, 52.220],
  ["M9", 84.250, 56.220],
  ["M9", 84.250, 60.220],
  ["M9", 84.250, 64.220],
  ["M9", 84.250, 102.220],
  ["M9", 84.250, 106.220],
  ["M9", 84.250, 110.220],
  ["M9", 84.250, 114.220],
  ["M9", 84.250, 152.220],
  ["M9", 84.250, 156.220],
  ["M9", 84.250, 160.220],
  ["M9", 84.250, 164.220],
  ["M9", 84.250, 202.220],
  ["M9", 84.250, 206.220],
  ["M9", 84.250, 210.220],
  ["M9", 84.250, 214.220],
  ["M9", 84.250, 252.220],
  ["M9", 84.250, 256.220],
  ["M9", 84.250, 260.220],
  ["M9", 84.250, 264.220],
  ["M9", 84.250, 302.220],
  ["M9", 84.250, 306.220],
  ["M9", 84.250, 310.220],
  ["M9", 84.250, 314.220],
  ["M9", 134.250, 2.220],
  ["M9", 134.250, 6.220],
  ["M9", 134.250, 10.220],
  ["M9", 134.250, 14.220],
  ["M9", 134.250, 52.220],
  ["M9", 134.250, 56.220],
  ["M9", 134.250, 60.220],
  ["M9", 134.250, 64.220],
  ["M9", 134.250, 102.220],
  ["M9", 134.250, 106.220],
  ["M9", 134.250, 110.220],
  ["M9", 134.250, 114.220],
  ["M9", 134.250, 152.220],
  ["M9", 134.250, 156.220],
  ["M9", 134.250, 160.220],
  ["M9", 134.250, 164.220],
  ["M9", 134.250, 202.220],
  ["M9", 134.250, 206.220],
  ["M9", 134.250, 210.220],
  ["M9", 134.250, 214.220],
  ["M9", 134.250, 252.220],
  ["M9", 134.250, 256.220],
  ["M9", 134.250, 260.220],
  ["M9", 134.250, 264.220],
  ["M9", 134.250, 302.220],
  ["M9", 134.250, 306.220],
  ["M9", 134.250, 310.220],
  ["M9", 134.250, 314.220],
  ["M9", 184.250, 2.220],
  ["M9", 184.250, 6.220],
  ["M9", 184.250, 10.220],
  ["M9", 184.250, 14.220],
  ["M9", 184.250, 52.220],
  ["M9", 184.250, 56.220],
  ["M9", 184.250, 60.220],
  ["M9", 184.250, 64.220],
  ["M9", 184.250, 102.220],
  ["M9", 184.250, 106.220],
  ["M9", 184.250, 110.220],
  ["M9", 184.250, 114.220],
  ["M9", 184.250, 152.220],
  ["M9", 184.250, 156.220],
  ["M9", 184.250, 160.220],
  ["M9", 184.250, 164.220],
  ["M9", 184.250, 202.220],
  ["M9", 184.250, 206.220],
  ["M9", 184.250, 210.220],
  ["M9", 184.250, 214.220],
  ["M9", 184.250, 252.220],
  ["M9", 184.250, 256.220],
  ["M9", 184.250, 260.220],
  ["M9", 184.250, 264.220],
  ["M9", 184.250, 302.220],
  ["M9", 184.250, 306.220],
  ["M9", 184.250, 310.220],
  ["M9", 184.250, 314.220],
  ["M9", 234.250, 2.220],
  ["M9", 234.250, 6.220],
  ["M9", 234.250, 10.220],
  ["M9", 234.250, 14.220],
  ["M9", 234.250, 52.220],
  ["M9", 234.250, 56.220],
  ["M9", 234.250, 60.220],
  ["M9", 234.250, 64.220],
  ["M9", 234.250, 102.220],
  ["M9", 234.250, 106.220],
  ["M9", 234.250, 110.220],
  ["M9", 234.250, 114.220],
  ["M9", 234.250, 152.220],
  ["M9", 234.250, 156.220],
  ["M9", 234.250, 160.220],
  ["M9", 234.250, 164.220],
  ["M9", 234.250, 202.220],
  ["M9", 234.250, 206.220],
  ["M9", 234.250, 210.220],
  ["M9", 234.250, 214.220],
  ["M9", 234.250, 252.220],
  ["M9", 234.250, 256.220],
  ["M9", 234.250, 260.220],
  ["M9", 234.250, 264.220],
  ["M9", 234.250, 302.220],
  ["M9", 234.250, 306.220],
  ["M9", 234.250, 310.220],
  ["M9", 234.250, 314.220],
  ["M9", 284.250, 2.220],
  ["M9", 284.250, 6.220],
  ["M9", 284.250, 10.220],
  ["M9", 284.250, 14.220],
  ["M9", 284.250, 52.220],
  ["M9", 284.250, 56.220],
  ["M9", 284.250, 60.220],
  ["M9", 284.250, 64.220],
  ["M9", 284.250, 102.220],
  ["M9", 284.250, 106.220],
  ["M9", 284.250, 110.220],
  ["M9", 284.250, 114.220],
  ["M9", 284.250, 152.220],
  ["M9", 284.250, 156.220],
  ["M9", 284.250, 160.220],
  ["M9", 284.250, 164.220],
  ["M9", 284.250, 202.220],
  ["M9", 284.250, 206.220],
  ["M9", 284.250, 210.220],
  ["M9", 284.250, 214.220],
  ["M9", 284.250, 252.220],
  ["M9", 284.250, 256.220],
  ["M9", 284.250, 260.220],
  ["M9", 284.250, 264.220],
  ["M9", 284.250, 302.220],
  ["M9", 284.250, 306.220],
  ["M9", 284.250, 310.220],
  ["M9", 284.250, 314.220],
  ["M9", 334.250, 2.220],
  ["M9", 334.250, 6.220],
  ["M9", 334.250, 10.220],
  ["M9", 334.250, 14.220],
  ["M9", 334.250, 52.220],
  ["M9", 334.250, 56.220],
  ["M9", 334.250, 60.220],
  ["M9", 334.250, 64.220],
  ["M9", 334.250, 102.220],
  ["M9", 334.250, 106.220],
  ["M9", 334.250, 110.220],
  ["M9", 334.250, 114.220],
  ["M9", 334.250, 152.220],
  ["M9", 334.250, 156.220],
  ["M9", 334.250, 160.220],
  ["M9", 334.250, 164.220],
  ["M9", 334.250, 202.220],
  ["M9", 334.250, 206.220],
  ["M9", 334.250, 210.220],
  ["M9", 334.250, 214.220],
  ["M9", 334.250, 252.220],
  ["M9", 334.250, 256.220],
  ["M9", 334.250, 260.220],
  ["M9", 334.250, 264.220],
  ["M9", 334.250, 302.220],
  ["M9", 334.250, 306.220],
  ["M9", 334.250, 310.220],
  ["M9", 334.250, 314.220],
]
sources.VSS = [
  ["M9", 53.000, 27.220],
  ["M9", 53.000, 31.220],
  ["M9", 53.000, 35.220],
  ["M9", 53.000, 39.220],
  ["M9", 53.000, 77.220],
  ["M9", 53.000, 81.220],
  ["M9", 53.000, 85.220],
  ["M9", 53.000, 89.220],
  ["M9", 53.000, 127.220],
  ["M9", 53.000, 131.220],
  ["M9", 53.000, 135.220],
  ["M9", 53.000, 139.220],
  ["M9", 53.000, 177.220],
  ["M9", 53.000, 181.220],
  ["M9", 53.000, 185.220],
  ["M9", 53.000, 189.220],
  ["M9", 53.000, 227.220],
  ["M9", 53.000, 231.220],
  ["M9", 53.000, 235.220],
  ["M9", 53.000, 239.220],
  ["M9", 53.000, 277.220],
  ["M9", 53.000, 281.220],
  ["M9", 53.000, 285.220],
  ["M9", 53.000, 289.220],
  ["M9", 103.000, 27.220],
  ["M9", 103.000, 31.220],
  ["M9", 103.000, 35.220],
  ["M9", 103.000, 39.220],
  ["M9", 103.000, 77.220],
  ["M9", 103.000, 81.220],
  ["M9", 103.000, 85.220],
  ["M9", 103.000, 89.220],
  ["M9", 103.000, 127.220],
  ["M9", 103.000, 131.220],
  ["M9", 103.000, 135.220],
  ["M9", 103.000, 139.220],
  ["M9", 103.000, 177.220],
  ["M9", 103.000, 181.220],
  ["M9", 103.000, 185.220],
  ["M9", 103.000, 189.220],
  ["M9", 103.000, 227.220],
  ["M9", 103.000, 231.220],
  ["M9", 103.000, 235.220],
  ["M9", 103.000, 239.220],
  ["M9", 103.000, 277.220],
  ["M9", 103.000, 281.220],
  ["M9", 103.000, 285.220],
  ["M9", 103.000, 289.220],
  ["M9", 153.000, 27.220],
  ["M9", 153.000, 31.220],
  ["M9", 153.000, 35.220],
  ["M9", 153.000, 39.220],
  ["M9", 153.000, 77.220],
  ["M9", 153.000, 81.220],
  ["M9", 153.000, 85.220],
  ["M9", 153.000, 89.220],
  ["M9", 153.000, 127.220],
  ["M9", 153.000, 131.220],
  ["M9", 153.000, 135.220],
  ["M9", 153.000, 139.220],
  ["M9", 153.000, 177.220],
  ["M9", 153.000, 181.220],
  ["M9", 153.000, 185.220],
  ["M9", 153.000, 189.220],
  ["M9", 153.000, 227.220],
  ["M9", 153.000, 231.220],
  ["M9", 153.000, 235.220],
  ["M9", 153.000, 239.220],
  ["M9", 153.000, 277.220],
  ["M9", 153.000, 281.220],
  ["M9", 153.000, 285.220],
  ["M9", 153.000, 289.220],
  ["M9", 203.000, 27.220],
  ["M9", 203.000, 31.220],
  ["M9", 203.000, 35.220],
  ["M9", 203.000, 39.220],
  ["M9", 203.000, 77.220],
  ["M9", 203.000, 81.220],
  ["M9", 203.000, 85.220],
  ["M9", 203.000, 89.220],
  ["M9", 203.000, 127.220],
  ["M9", 203.000, 131.220],
  ["M9", 203.000, 135.220],
  ["M9", 203.000, 139.220],
  ["M9", 203.000, 177.220],
  ["M9", 203.000, 181.220],
  ["M9", 203.000, 185.220],
  ["M9", 203.000, 189.220],
  ["M9", 203.000, 227.220],
  ["M9", 203.000, 231.220],
  ["M9", 203.000, 235.220],
  ["M9", 203.000, 239.220],
  ["M9", 203.000, 277.220],
  ["M9", 203.000, 281.220],
  ["M9", 203.000, 285.220],
  ["M9", 203.000, 289.220],
  ["M9", 253.000, 27.220],
  ["M9", 253.000, 31.220],
  ["M9", 253.000, 35.220],
  ["M9", 253.000, 39.220],
  ["M9", 253.000, 77.220],
  ["M9", 253.000, 81.220],
  ["M9", 253.000, 85.220],
  ["M9", 253.000, 89.220],
  ["M9", 253.000, 127.220],
  ["M9", 253.000, 131.220],
  ["M9", 253.000, 135.220],
  ["M9", 253.000, 139.220],
  ["M9", 253.000, 177.220],
  ["M9", 253.000, 181.220],
  ["M9", 253.000, 185.220],
  ["M9", 253.000, 189.220],
  ["M9", 253.000, 227.220],
  ["M9", 253.000, 231.220],
  ["M9", 253.000, 235.220],
  ["M9", 253.000, 239.220],
  ["M9", 253.000, 277.220],
  ["M9", 253.000, 281.220],
  ["M9", 253.000, 285.220],
  ["M9", 253.000, 289.220],
  ["M9", 303.000, 27.220],
  ["M9", 303.000, 31.220],
  ["M9", 303.000, 35.220],
  ["M9", 303.000, 39.220],
  ["M9", 303.000, 77.220],
  ["M9", 303.000, 81.220],
  ["M9", 303.000, 85.220],
  ["M9", 303.000, 89.220],
  ["M9", 303.000, 127.220],
  ["M9", 303.000, 131.220],
  ["M9", 303.000, 135.220],
  ["M9", 303.000, 139.220],
  ["M9", 303.000, 177.220],
  ["M9", 303.000, 181.220],
  ["M9", 303.000, 185.220],
  ["M9", 303.000, 189.220],
  ["M9", 303.000, 227.220],
  ["M9", 303.000, 231.220],
  ["M9", 303.000, 235.220],
  ["M9", 303.000, 239.220],
  ["M9", 303.000, 277.220],
  ["M9", 303.000, 281.220],
  ["M9", 303.000, 285.220],
  ["M9", 303.000, 289.220],
]

# design check faults
[[fault]]
name = "outline_short_core"
build = "tests/faults/damage.sh short_core build/sru/final.def"
command = "make check-outline-final"
says = "FAIL outline: routed, utilization"
needs = ["build/sru/final.def"]

[[fault]]
name = "vt_mix_all_slvt"
build = "tests/faults/damage.sh all_slvt build/sru/final.def"
command = "make check-vt-mix"
says = "FAIL vt_mix: SLVT"
needs = ["build/sru/final.def"]

[[fault]]
name = "insertion_weak_clock_tree"
build = "tests/faults/damage.sh weak_clock_tree build/sru/final.def"
command = "make check-insertion-ss CHECK_FINAL_SPEF=build/sru/final.spef"
says = "FAIL insertion_delay: SS worst insertion delay"
needs = ["build/sru/final.def", "build/sru/final.sdc", "build/sru/final.spef"]

[[fault]]
name = "scan_enable_low"
build = "tests/faults/damage.sh scan_enable_low build/sru/final.v build/sru/scan_chains.txt"
command = "make check-scan-shift CHECK_CHAINS=build/sru/scan_chains.txt"
says = "FAIL scan_shift: 1 of 12 chains wrong"
needs = ["build/sru/final.v", "build/sru/scan_chains.txt"]

[[fault]]
patch = "tests/faults/xcheck_rsp_count_no_reset.patch"
command = "make check-xcheck-rtl"
says = "unknown control output values"

[[fault]]
patch = "tests/cases/macro_gate_open.patch"
command = "make check-macro-duty"
says = "macros clocked in cycles without their chip enable"

[[fault]]
name = "equiv_crossed_enables"
build = "tests/faults/damage.sh crossed_enables build/sru/eco.v"
command = "make -o build/sru/place.odb -o build/sru/eco.odb ci-equiv"
says = "u_regs.ctrl_counter_enable"
needs = ["build/sru/place.v", "build/sru/eco.v", "build/sru/synth/stages/*"]

# hand-off views, committed and just built by make handoff
[[rebuilt]]
committed = "views/sru.lef"
built = "$handoff_build/handoff/sru.lef"

[[rebuilt]]
committed = "views/sru_func_ss.lib"
built = "$handoff_build/handoff/sru_func_ss.lib"

[[rebuilt]]
committed = "views/sru_func_ff.lib"
built = "$handoff_build/handoff/sru_func_ff.lib"

[[rebuilt]]
committed = "views/sru_shift_ss.lib"
built = "$handoff_build/handoff/sru_shift_ss.lib"

[[rebuilt]]
committed = "views/sru_shift_ff.lib"
built = "$handoff_build/handoff/sru_shift_ff.lib"

[[rebuilt]]
committed = "views/sru_func_ss.sdc"
built = "$handoff_build/handoff/sru_func_ss.sdc"

[[rebuilt]]
committed = "views/sru_func_ff.sdc"
built = "$handoff_build/handoff/sru_func_ff.sdc"

[[rebuilt]]
committed = "views/sru_shift_ss.sdc"
built = "$handoff_build/handoff/sru_shift_ss.sdc"

[[rebuilt]]
committed = "views/sru_shift_ff.sdc"
built = "$handoff_build/handoff/sru_shift_ff.sdc"

[[rebuilt]]
committed = "views/sru.pins"
built = "$handoff_build/handoff/sru.pins"

[[rebuilt]]
committed = "views/sru.spares"
built = "$handoff_build/handoff/sru.spares"

# hand-off checks, each on a damaged copy of a built view
[[fault]]
name = "delivered_sdc_longer_input_delay"
build = "python3 tests/cases/delivered_sdc_changed.py $handoff_build/handoff/sru_func_ss.sdc $handoff_build/handoff/sru_func_ss.sdc"
command = "make --no-print-directory check-delivered-sdc-ss BUILD=$handoff_build CHECK_DELIVERED_MODES=func"
says = "FAIL delivered_sdc: SS func"
needs = ["$handoff_build/final.def", "$handoff_build/final.spef", "$handoff_build/handoff/sru_func_ss.sdc"]

[[fault]]
name = "model_setup_arc_longer"
build = "python3 tests/cases/model_arc_changed.py $handoff_build/handoff/sru_func_ff.lib $handoff_build/handoff/sru_func_ff.lib"
command = "make --no-print-directory check-model-ff BUILD=$handoff_build"
says = "FAIL timing_model: FF"
needs = ["$handoff_build/final.odb", "$handoff_build/final.spef", "$handoff_build/final.sdc", "$handoff_build/handoff/sru_func_ff.lib", "$handoff_build/handoff/sru_func_ff.sdc"]

[[fault]]
name = "abstract_strap_dropped"
build = "python3 tests/cases/abstract_strap_dropped.py $handoff_build/handoff/sru.lef $handoff_build/handoff/sru.lef"
command = "make --no-print-directory check-abstract-grid BUILD=$handoff_build"
says = "FAIL abstract_grid: M8"
needs = ["$handoff_build/final.def", "$handoff_build/handoff/sru.lef"]

[[fault]]
name = "model_minimum_period_raised"
build = "python3 tests/cases/model_period_raised.py $handoff_build/handoff/sru_func_ff.lib $handoff_build/handoff/sru_func_ff.lib"
command = "make --no-print-directory check-model-ff BUILD=$handoff_build"
says = "clk minimum_period 900.0 ps above its 847.0 ps period"
needs = ["$handoff_build/final.odb", "$handoff_build/final.spef", "$handoff_build/final.sdc", "$handoff_build/handoff/sru_func_ff.lib", "$handoff_build/handoff/sru_func_ff.sdc"]

[[fault]]
name = "model_shift_setup_arc_longer"
build = "python3 tests/cases/model_arc_changed.py $handoff_build/handoff/sru_shift_ff.lib $handoff_build/handoff/sru_shift_ff.lib"
command = "make --no-print-directory check-model-shift-ff BUILD=$handoff_build"
says = "FAIL timing_model: FF shift"
needs = ["$handoff_build/final.odb", "$handoff_build/final.spef", "$handoff_build/final.sdc", "$handoff_build/handoff/sru_shift_ff.lib", "$handoff_build/handoff/sru_shift_ff.sdc"]
