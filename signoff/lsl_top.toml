include = ["signoff/lsl_top.limits.toml", "signoff/lsl_top_bumps_$bump_pitch.toml"]
design = "designs/lsl_top.json"

# The block's views: its hand-off, or in CI early views of its placed layout.
# Bumps feed the Pad straps at the pitch that the specification derives;
# the drop run at twice that pitch takes -D bump_pitch=25.92.
[vars]
block_views = "build/handoff/base"
bump_pitch = "12.96"

[files]
synth = "build/top/synth/lsl_top.v"
def = "build/top/final/lsl_top.def"
gds = "build/top/final/lsl_top.gds"

# Pad width, spacing and density, which the kit's deck does not read, and
# cut spacing over the whole die, which the kit's deck reads in windows and
# misses at some short edges
[decks]
own = ["rules/pad.drc", "rules/cut_spacing.drc"]

[[mode]]
name = "func"
sdc = ["constraints/lsl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsl_top_shift.sdc"]

# The base block, hardened: its hand-off views and its own sign-off run
[[macro]]
name = "lsl"
lef = "$block_views/lsl.lef"
gds = "$block_views/lsl.gds"
lib = { SS = "$block_views/lsl_SS.lib", TT = "$block_views/lsl_TT.lib", FF = "$block_views/lsl_FF.lib" }
report = "build/signoff-full/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# The shell's chains are stitched in the layout; the block's pass straight
# through to its own, which its layout stitched.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the shell's flops are swapped for scan flops after the floorplan and chained by location after global placement, in one chain for each clock"

# The block's own run covers its RTL with its bench, coverage and mutants;
# here the top's bench and mutants judge the shell.
[[coverage.exclude]]
module = "lsl_divider"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_edge"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_feather"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_fifo"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_flatten"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_front"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_gain"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_gain_fill"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_label_decide"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_label_flags"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_labeler"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_luma"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_map_ahead"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_map_comp"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_map_in"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_map_order"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_map_out"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_merge_queue"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_reg_counter"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_reg_port"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_regs"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_reset_sync"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_resolver"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_rf_128x64"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_sobel"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_sram_256x128"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_sram_256x64"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_sram_64x28"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_stats"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_sync"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[coverage.exclude]]
module = "lsl_timing"
reason = "module of the hardened block, whose own sign-off judges its coverage"

[[mutants.keep]]
module = "lsl"
reason = "the hardened block with all its modules, whose own sign-off judges its mutants"

# Resets: asserted asynchronously, released through the shell's synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, an outside pin, into the shell's clk synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_port_reset.stage1", "u_port_reset.stage2"]
reason = "register-port reset, an outside pin, into the shell's reg_clk synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_lsl.rst_n"]
reason = "core reset, an outside pin, straight to the block, whose own synchronizers in both its domains release it (checked by the block's sign-off)"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_lsl.reg_rst_n"]
reason = "register-port reset, an outside pin, straight to the block, whose own reg_clk synchronizer releases it (checked by the block's sign-off)"

# Test mode bypasses the synchronizers, so both resets act directly on the
# shell's flops, and the tester drives them as static levels.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "test_mode bypasses the reset synchronizers; the tester holds both resets static while it shifts and captures"

# Faults that the top's own checks must find, each planted in a copy of
# its final netlist
[[fault]]
name = "shell_chain_cut"
build = "python3 tests/faults/rewire_netlist.py build/top/final/lsl_top.v tie SI \"1'b0\" 'u_in_slice.main_data[0]$_DFFE_PP_'"
command = "bash scripts/top_scan_shift.sh build/top/final/lsl_top.v build/flow/final/lsl.v"
says = "cut after"
needs = ["build/top/final/lsl_top.v", "build/flow/final/lsl.v"]

[[fault]]
name = "shell_chains_crossed"
build = "python3 tests/faults/rewire_netlist.py build/top/final/lsl_top.v swap SI 'u_in_slice.main_data[0]$_DFFE_PP_' 'reg_addr_q[0]$_DFF_P_'"
command = "bash scripts/top_scan_shift.sh build/top/final/lsl_top.v build/flow/final/lsl.v"
says = "clocks clk x"
needs = ["build/top/final/lsl_top.v", "build/flow/final/lsl.v"]

[[fault]]
name = "shell_scan_enable_tied_off"
build = "python3 tests/faults/rewire_netlist.py build/top/final/lsl_top.v tie SE \"1'b0\" 'reg_ack_q$_DFF_P_'"
command = "bash scripts/top_scan_shift.sh build/top/final/lsl_top.v build/flow/final/lsl.v"
says = "structure pass, shift fail"
needs = ["build/top/final/lsl_top.v", "build/flow/final/lsl.v"]

[[fault]]
name = "shell_core_reset_sync_tied_off"
build = "python3 tests/faults/rewire_netlist.py build/top/final/lsl_top.v tie RESETN \"1'b1\" 'u_core_reset.stage1$_DFF_PN0_' 'u_core_reset.stage2$_DFF_PN0_'"
command = "bash scripts/top_reset_xcheck.sh build/top/final/lsl_top.v build/flow/final/lsl.v"
says = "FAIL s_axis_tready, m_axis_tvalid, vo_valid 1 ps after rst_n fell"
needs = ["build/top/final/lsl_top.v", "build/flow/final/lsl.v"]

[[fault]]
name = "shell_port_reset_sync_tied_off"
build = "python3 tests/faults/rewire_netlist.py build/top/final/lsl_top.v tie RESETN \"1'b1\" 'u_port_reset.stage1$_DFF_PN0_' 'u_port_reset.stage2$_DFF_PN0_'"
command = "bash scripts/top_reset_xcheck.sh build/top/final/lsl_top.v build/flow/final/lsl.v"
says = "FAIL reg_ack 1 ps after reg_rst_n fell"
needs = ["build/top/final/lsl_top.v", "build/flow/final/lsl.v"]

[[fault]]
name = "pad_strap_too_close"
build = "python3 tests/faults/move_pad_strap.py build/top/final/lsl_top.gds 0.2"
command = "bash scripts/pad_rules.sh build/top/final/lsl_top.gds"
says = "PAD.S.1"
needs = ["build/top/final/lsl_top.gds"]

[[fault]]
name = "top_via_beside_block_via"
build = "python3 tests/faults/add_cut.py build/top/final/lsl_top.gds 45 36.480 6.480 36.504 6.504"
command = "bash scripts/cut_spacing.sh build/top/final/lsl_top.gds"
says = "V4.S"
needs = ["build/top/final/lsl_top.gds"]

[[fault]]
name = "pad_strap_off_its_place"
build = "sed -i '0,/( 12466 1071 ) ( 12466 156339 )/s//( 12666 1071 ) ( 12666 156339 )/' build/top/final/lsl_top.def"
command = "env DEF=build/top/final/lsl_top.def CONFIG=flow/top.mk LSL_HANDOFF=build/handoff/base openroad -exit -no_splash scripts/check_top_floorplan.tcl"
says = "supply shape of VSS on Pad over u_lsl"
needs = ["build/top/final/lsl_top.def", "build/handoff/base/lsl.lef"]
