include = "signoff/lsl_compact.limits.toml"
design = "designs/lsl_compact.json"

# The derivative is release 1.0's netlist (the base's synthesis, unchanged)
# laid out by the base's flow in a smaller outline in build/compact (make
# compact-gds).
[files]
synth = "build/flow/synth/lsl.v"
def = "build/compact/final/lsl.def"
gds = "build/compact/final/lsl.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsl_shift.sdc"]

# The chip takes the derivative in a smaller slot, so its pins keep their
# edges and their order along each edge but move with the outline.
[frozen]
start = "build/flow/final/lsl.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative replaces the base in a smaller slot: the chip keeps its nets to the block and the order of the pins along each edge, and respaces them"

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

# Faults that the derivative's own checks must find. The placed DEFs are
# named by relative paths, so that make writes them from the placed
# databases as they stand; a clean build has no base DEF, since make drops
# it as an intermediate file.
[[fault]]
name = "compact_floorplan_on_base_outline"
build = "make place PLACED=build/flow/orfs/results/asap7/lsl/base/3_place.def && cp build/flow/orfs/results/asap7/lsl/base/3_place.def build/compact/flow/orfs/results/asap7/lsl/base/3_place.def"
command = "make compact-check-floorplan PLACED=build/compact/flow/orfs/results/asap7/lsl/base/3_place.def"
says = "not the configuration's 0 0 223.02 119.07"
needs = ["build/compact/flow/orfs/results/asap7/lsl/base/3_place.odb", "build/flow/orfs/results/asap7/lsl/base/3_place.odb"]
