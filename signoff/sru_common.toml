# settings that both sizes share; each design's file names its build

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

# design check faults
[[fault]]
name = "outline_short_core"
build = "tests/faults/damage.sh short_core $build/final.def"
command = "make check-outline-final DESIGN=$design"
says = "FAIL outline: routed, utilization"
needs = ["$build/final.def"]

[[fault]]
name = "vt_mix_all_slvt"
build = "tests/faults/damage.sh all_slvt $build/final.def"
command = "make check-vt-mix DESIGN=$design"
says = "FAIL vt_mix: SLVT"
needs = ["$build/final.def"]

[[fault]]
name = "insertion_weak_clock_tree"
build = "tests/faults/damage.sh weak_clock_tree $build/final.def"
command = "make check-insertion-ss DESIGN=$design CHECK_FINAL_SPEF=$build/final.spef"
says = "FAIL insertion_delay: SS worst insertion delay"
needs = ["$build/final.def", "$build/final.sdc", "$build/final.spef"]

[[fault]]
name = "scan_enable_low"
build = "tests/faults/damage.sh scan_enable_low $build/final.v $build/scan_chains.txt"
command = "make check-scan-shift DESIGN=$design CHECK_CHAINS=$build/scan_chains.txt"
says = "FAIL scan_shift: 1 of 12 chains wrong"
needs = ["$build/final.v", "$build/scan_chains.txt"]

[[fault]]
patch = "tests/faults/xcheck_rsp_count_no_reset.patch"
command = "make check-xcheck-rtl DESIGN=$design"
says = "unknown control output values"

[[fault]]
patch = "tests/cases/macro_gate_open.patch"
command = "make check-macro-duty DESIGN=$design"
says = "macros clocked in cycles without their chip enable"

[[fault]]
name = "equiv_crossed_enables"
build = "tests/faults/damage.sh crossed_enables $build/eco.v"
command = "make DESIGN=$design -o $build/place.odb -o $build/eco.odb ci-equiv"
says = "u_regs.ctrl_counter_enable"
needs = ["$build/place.v", "$build/eco.v", "$build/synth/stages/*"]

# hand-off views, committed and just built by make handoff
[[rebuilt]]
committed = "views/$design.lef"
built = "$build/handoff/$design.lef"

[[rebuilt]]
committed = "views/${design}_func_ss.lib"
built = "$build/handoff/${design}_func_ss.lib"

[[rebuilt]]
committed = "views/${design}_func_ff.lib"
built = "$build/handoff/${design}_func_ff.lib"

[[rebuilt]]
committed = "views/${design}_shift_ss.lib"
built = "$build/handoff/${design}_shift_ss.lib"

[[rebuilt]]
committed = "views/${design}_shift_ff.lib"
built = "$build/handoff/${design}_shift_ff.lib"

[[rebuilt]]
committed = "views/${design}_func_ss.sdc"
built = "$build/handoff/${design}_func_ss.sdc"

[[rebuilt]]
committed = "views/${design}_func_ff.sdc"
built = "$build/handoff/${design}_func_ff.sdc"

[[rebuilt]]
committed = "views/${design}_shift_ss.sdc"
built = "$build/handoff/${design}_shift_ss.sdc"

[[rebuilt]]
committed = "views/${design}_shift_ff.sdc"
built = "$build/handoff/${design}_shift_ff.sdc"

[[rebuilt]]
committed = "views/$design.pins"
built = "$build/handoff/$design.pins"

[[rebuilt]]
committed = "views/$design.spares"
built = "$build/handoff/$design.spares"

# hand-off checks, each on a damaged copy of a built view
[[fault]]
name = "delivered_sdc_longer_input_delay"
build = "python3 tests/cases/delivered_sdc_changed.py $build/handoff/${design}_func_ss.sdc $build/handoff/${design}_func_ss.sdc"
command = "make --no-print-directory check-delivered-sdc-ss DESIGN=$design CHECK_DELIVERED_MODES=func"
says = "FAIL delivered_sdc: SS func"
needs = ["$build/final.def", "$build/final.spef", "$build/handoff/${design}_func_ss.sdc"]

[[fault]]
name = "model_setup_arc_longer"
build = "python3 tests/cases/model_arc_changed.py $build/handoff/${design}_func_ff.lib $build/handoff/${design}_func_ff.lib"
command = "make --no-print-directory check-model-ff DESIGN=$design"
says = "FAIL timing_model: FF"
needs = ["$build/final.odb", "$build/final.spef", "$build/final.sdc", "$build/handoff/${design}_func_ff.lib", "$build/handoff/${design}_func_ff.sdc"]

[[fault]]
name = "abstract_strap_dropped"
build = "python3 tests/cases/abstract_strap_dropped.py $build/handoff/$design.lef $build/handoff/$design.lef"
command = "make --no-print-directory check-abstract-grid DESIGN=$design"
says = "FAIL abstract_grid: M8"
needs = ["$build/final.def", "$build/handoff/$design.lef"]

[[fault]]
name = "model_minimum_period_raised"
build = "python3 tests/cases/model_period_raised.py $build/handoff/${design}_func_ff.lib $build/handoff/${design}_func_ff.lib"
command = "make --no-print-directory check-model-ff DESIGN=$design"
says = "clk minimum_period 900.0 ps above its 847.0 ps period"
needs = ["$build/final.odb", "$build/final.spef", "$build/final.sdc", "$build/handoff/${design}_func_ff.lib", "$build/handoff/${design}_func_ff.sdc"]

[[fault]]
name = "model_shift_setup_arc_longer"
build = "python3 tests/cases/model_arc_changed.py $build/handoff/${design}_shift_ff.lib $build/handoff/${design}_shift_ff.lib"
command = "make --no-print-directory check-model-shift-ff DESIGN=$design"
says = "FAIL timing_model: FF shift"
needs = ["$build/final.odb", "$build/final.spef", "$build/final.sdc", "$build/handoff/${design}_shift_ff.lib", "$build/handoff/${design}_shift_ff.sdc"]
