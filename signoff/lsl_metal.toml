include = "signoff/lsl.limits.toml"
design = "designs/lsl_metal.json"

# The patched sources are copies made by make metal-rtl, and the layout is the
# metal-only change on the base's routed database (make metal).
[files]
synth = "build/metal/synth/lsl.v"
def = "build/metal/final/lsl.def"
gds = "build/metal/final/lsl.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement; the metal revision adds no flop"

[frozen]
start = "build/flow/final/lsl.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only revision: wafers held before metal take it, so every cell and fill stays in its place, and every mask from V4 up stays as in the base; the change is wired on M1 to M4"

# Every net that gains or loses a pin: six nets of the base and the five new
# nets between the spare gates and their loads, as the change's record lists
[[goal]]
figure = "nets_rerouted"
min = 11
max = 11

# The same unread inputs and crossings as the base block (signoff/lsl.toml)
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


# Faults that the project's own checks must find, each in a copy of the project
[[fault]]
name = "metal_macro_moved"
build = "python3 tests/faults/move_macro.py build/metal/final/lsl.def u_gain.u_gain_row2.u_macro --by 0.216 0"
command = "python3 scripts/check_macro_freeze.py build/flow/final/lsl.def build/metal/final/lsl.def"
says = "FAIL macro freeze: 1 of 16 macros differ"
needs = ["build/flow/final/lsl.def", "build/metal/final/lsl.def"]

# The four-state reset check, given the base's ID and CONTROL reset values
# for this revision's netlist
[[fault]]
patch = "tests/faults/metal_reset_values_dropped.patch"
command = "make metal-own-checks"
says = "FAIL reg_rdata of CONTROL after both resets = 00000001, expected 00000000"
needs = ["build/metal/final/lsl.v", "build/metal/final/lsl.def", "build/flow/final/lsl.def"]

# A rebuilt base with one cell moved is not the released base
[[fault]]
name = "base_cell_moved"
build = "$PYTHON_EXE tests/faults/move_cell.py spare_regs_NOR2x1_0 --by 0.054 0 --def build/flow/final/lsl.def --gds build/flow/final/lsl.gds"
command = "make base-digest"
says = "FAIL layout digest:"
needs = ["build/flow/final/lsl.def", "build/flow/final/lsl.gds"]

# A wire added on M5 changes a mask that the revision must leave alone
[[fault]]
name = "metal_wire_on_m5"
build = "$PYTHON_EXE tests/faults/add_wire.py build/metal/final/lsl.gds 50/0 --box 140 15 145 15.024"
command = "make metal-mask-list"
says = "FAIL mask list: layers outside M1 to M4 differ (50/0 M5 drawing)"
needs = ["build/flow/final/lsl.gds", "build/metal/final/lsl.gds"]
