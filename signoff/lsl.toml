include = "signoff/lsl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lsl.v"
def = "build/flow/final/lsl.def"
gds = "build/flow/final/lsl.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsl_shift.sdc"]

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

# Scan is stitched in the layout; the RTL declares the ports and ties the
# outputs low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# No register field reaches above bit 10 (MIN_CELLS is the widest), so the
# upper write data is not read.
[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register fields end at bit 10; the register map in the interface specification has no wider field"

# Bits 15:13 of each 16-bit cell record are spare and not read.
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "spare bits 15:13 of the four cell records in a beat, which the specification leaves unused"

# Register-port crossing, as the interface specification describes it
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req"]
reason = "the request level enters the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
gated_by = ["u_reg_port.request", "u_reg_port.core_req", "u_reg_port.reg_ack", "u_reg_port.ack_seen"]
reason = "the core's acknowledge returns through three flip-flops, cleared at each launch of a request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_we", "u_reg_port.core_addr", "u_reg_port.core_wdata"]
reason = "held from the rise of the request until the acknowledge; the core takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held by the core while its acknowledge is high; the port takes it only behind the synchronized acknowledge"

# Test mode bypasses the reset synchronizers, so both resets act directly on
# the flops of both clocks, and the tester drives them as static levels.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "test_mode bypasses the reset synchronizers; the tester holds both resets static while it shifts and captures"

# Resets: asserted asynchronously, released through their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
reason = "register-port reset, an outside pin, into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_reg_port.u_core_reset_sync.stage1", "u_reg_port.u_core_reset_sync.stage2"]
reason = "core reset, an outside pin, into its synchronizers in both domains"

# Faults that the project's own checks must find, each planted in a copy of
# the build or of the constraints
# The constraint and floorplan checks read the placed DEF, which make writes
# from the placed database. PLACED is given as a relative path, so that make
# takes that database as it stands and rebuilds nothing before it (a patched
# constraint file or a newer flow script would otherwise start the layout
# again in the copy).
[[fault]]
name = "macro_over_core_edge"
build = "make place PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def && python3 tests/faults/move_macro.py build/flow/orfs/results/asap7/lsl/base/3_place.def u_front.u_edge.u_luma_row0.u_macro --by -1.08 0"
command = "make check-floorplan PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def"
says = "u_luma_row0.u_macro lies outside the core"
needs = ["build/flow/orfs/results/asap7/lsl/base/3_place.odb"]

[[fault]]
name = "macro_on_macro"
build = "make place PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def && python3 tests/faults/move_macro.py build/flow/orfs/results/asap7/lsl/base/3_place.def u_gain.u_gain_row1.u_macro --by 0 12"
command = "make check-floorplan PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def"
says = "u_gain_row1.u_macro overlaps u_gain.u_gain_row0.u_macro"
needs = ["build/flow/orfs/results/asap7/lsl/base/3_place.odb"]

[[fault]]
name = "macro_pins_to_core_edge"
build = "make place PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def && python3 tests/faults/move_macro.py build/flow/orfs/results/asap7/lsl/base/3_place.def u_front.u_edge.u_luma_row0.u_macro --orient N"
command = "make check-floorplan PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def"
says = "u_luma_row0.u_macro (R0) has its pins toward the core edge"
needs = ["build/flow/orfs/results/asap7/lsl/base/3_place.odb"]

[[fault]]
patch = "tests/faults/output_delay_dropped.patch"
command = "make check-constraints PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def"
says = "FAIL -unconstrained_endpoints"
needs = ["build/flow/orfs/results/asap7/lsl/base/3_place.odb"]

[[fault]]
patch = "tests/faults/input_delay_dropped.patch"
command = "make check-constraints PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def"
says = "FAIL inputs without an input delay: 1 ports"
needs = ["build/flow/orfs/results/asap7/lsl/base/3_place.odb"]

[[fault]]
patch = "tests/faults/scan_port_misnamed.patch"
command = "make check-constraints PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def"
says = "get_ports scan_in[16] matches nothing"
needs = ["build/flow/orfs/results/asap7/lsl/base/3_place.odb"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/rewire_netlist.py build/flow/final/lsl.v tie SI \"1'b0\" 'u_regs.access_addr[0]$_DFFE_PP_'"
command = "bash scripts/scan_shift.sh build/flow/final/lsl.v"
says = "cut after"
needs = ["build/flow/final/lsl.v"]

[[fault]]
name = "scan_chains_crossed"
build = "python3 tests/faults/rewire_netlist.py build/flow/final/lsl.v swap SI 'u_reg_port.core_addr[3]$_DFFE_PP_' 'u_regs.access_addr[0]$_DFFE_PP_'"
command = "bash scripts/scan_shift.sh build/flow/final/lsl.v"
says = "clocks clk x"
needs = ["build/flow/final/lsl.v"]

[[fault]]
name = "scan_enable_tied_off"
build = "python3 tests/faults/rewire_netlist.py build/flow/final/lsl.v tie SE \"1'b0\" 'u_reg_port.reg_ack$_DFFE_PP_'"
command = "bash scripts/scan_shift.sh build/flow/final/lsl.v"
says = "structure pass, shift fail"
needs = ["build/flow/final/lsl.v"]

[[fault]]
name = "core_reset_sync_without_reset"
build = "python3 tests/faults/rewire_netlist.py build/flow/final/lsl.v unreset 'u_core_reset.stage1$_DFF_PN0_' 'u_core_reset.stage2$_DFF_PN0_'"
command = "bash scripts/reset_xcheck.sh build/flow/final/lsl.v"
says = "FAIL m_axis_tvalid = x"
needs = ["build/flow/final/lsl.v"]

[[fault]]
name = "register_reset_unconnected"
build = "python3 tests/faults/rewire_netlist.py build/flow/final/lsl.v tie RESETN \"1'b1\" 'u_reg_reset.stage1$_DFF_PN0_' 'u_reg_reset.stage2$_DFF_PN0_'"
command = "bash scripts/reset_xcheck.sh build/flow/final/lsl.v"
says = "FAIL reg_ack = x"
needs = ["build/flow/final/lsl.v"]
