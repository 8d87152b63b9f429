# Sign-off configuration of eggshell_cpr: what follows the implementation
include = "signoff/eggshell_cpr.limits.toml"
design = "design.json"

[files]
synth = "build/eggshell_cpr/1_synth.v"
def = "build/eggshell_cpr/6_final.def"
gds = "build/eggshell_cpr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own models: the kit's register-file model has other ports, and its
# single-port model ORs writes into the old word.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow"

# The specification gives no drivers or loads at the ports: a mid-size buffer
# and 10 fF stand for the neighbouring chip logic.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The specification gives the scan ports no budget. In the functional mode
# they take the control streams' 450 ps, and in shift 2 ns of the 10 ns
# scan clock period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Bits [19:8] of a request header are reserved, and no register is wider
# than 18 bits, so bits 18 and 19 of the request word are never read.
[[allow]]
what = "unread_input"
names = ["ctrl_in_data[18]", "ctrl_in_data[19]"]
reason = "reserved header bits that no register's data word reaches"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_elastic_buffer.rd_gray", "g_lane[*].u_elastic_buffer.wr_gray"]
reason = "Gray-coded elastic buffer pointers, one bit changing per step, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously into their own reset synchronizers and retimed by the last stage"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.g_lane[*].read_running", "u_reset_ctrl.g_lane[*].u_reset_sync_lane.stage3"]
modes = ["func"]
reason = "reset state of the other domain of an elastic buffer, through a reset synchronizer and two more flops"

# Hand-off views of the release: the abstract and the timing models that make views writes
# from this layout (views/README.rst)
[[rebuilt]]
committed = "views/eggshell_cpr.lef"
built = "build/eggshell_cpr/views/eggshell_cpr.lef"

[[rebuilt]]
committed = "views/eggshell_cpr_*.lib"
built = "build/eggshell_cpr/views/eggshell_cpr_*.lib"
