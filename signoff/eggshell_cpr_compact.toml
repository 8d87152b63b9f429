# Sign-off configuration of release 2.2 of eggshell_cpr: the compact derivative with the lane front end's
# fixes, a new layout from synthesis in a die of at most 16,085 um2
include = "signoff/eggshell_cpr_compact.limits.toml"
design = "build/fix/design.json"

[files]
# A synthesis of the fixed RTL in full, with the frozen design's synthesis script and settings
synth = "build/eggshell_cpr_compact/1_synth.v"
def = "build/eggshell_cpr_compact/6_final.def"
gds = "build/eggshell_cpr_compact/6_final.gds"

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

# Mutants
# The draw covers the units changed since the frozen design: the search unit, the lane receiver and the
# reset control. The other units are the frozen design's, whose own configuration draws its mutants
# over every module, so here they are simulated as written. The top cannot be kept, so its wiring joins
# the draw. The reset synchronizers inside the reset control join the draw with it; the other
# synchronizers and test multiplexers stand only inside kept units.
[[mutants.keep]]
module = "cpr_bps_rotate"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_bps_window"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_clock_gate"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_clock_mux"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_ctrl"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_derotator"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_deskew"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_elastic_buffer"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_gearbox"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_iq_adapt"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_iq_corrector"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_phase_unwrap"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_slicer"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_symbol_delay"
reason = "unchanged from the frozen design"

# Hand-off views of release 2.0's layout (views/README.rst)
[[rebuilt]]
committed = "views/compact/eggshell_cpr.lef"
built = "build/eggshell_cpr_compact/views/eggshell_cpr.lef"

[[rebuilt]]
committed = "views/compact/eggshell_cpr_*.lib"
built = "build/eggshell_cpr_compact/views/eggshell_cpr_*.lib"
