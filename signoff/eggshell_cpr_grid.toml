# Sign-off configuration of release 1.5 of eggshell_cpr: the supply grid of release 1.4 changed in metal
# alone, on its routed database; what follows the implementation
include = "signoff/eggshell_cpr_grid.limits.toml"
design = "build/eco/design.json"

[files]
# The logic is release 1.3.1's: release 1.2's synthesized netlist with the estimate cone of a synthesis
# of the patched RTL
synth = "build/eggshell_cpr_eco/1_synth_patched.v"
def = "build/eggshell_cpr_grid/6_final.def"
gds = "build/eggshell_cpr_grid/6_final.gds"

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

# What the supply grid change keeps of release 1.4's layout
# Metal alone changes: the same cells in the same places, fill included, the same logic and clock tree,
# and the same ports, pins, pin order and outline.
[frozen]
start = "build/eggshell_cpr_power/6_final.def"
keep = ["base_layers", "logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change of release 1.4's supply grid on its routed database, a drop-in replacement for it"

# The block's share of the static drop
# The specification allows 3% of the supply at the cells (Eggshell-CPR requirements, static IR drop), and
# in a hierarchy the levels share it, since their drops add. The chip's grid and bumps down to the block's
# M9 straps keep 1.0% (7.0 mV), so the block's own drop, fed at those straps, may be at most 2.0%
# (Eggshell-CPR plan, section Power grid). Release 1.4's whole sign-off read 2.755% (19.28 mV).
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Mutants
# The RTL, bench and cases are release 1.3.1's, and they are drawn as in its configuration. There only
# the search unit had changed; the other units are the frozen design's, whose own configuration draws
# its mutants over every module, so here they are simulated as written. The top cannot be
# kept, so its wiring joins the draw. The synchronizers and test multiplexers stand only inside
# kept units, so they need no entry.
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
module = "cpr_lane_rx"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_phase_unwrap"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_reset_ctrl"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_slicer"
reason = "unchanged from the frozen design"

[[mutants.keep]]
module = "cpr_symbol_delay"
reason = "unchanged from the frozen design"

# Hand-off views of release 1.5's layout (views/README.rst)
[[rebuilt]]
committed = "views/grid/eggshell_cpr.lef"
built = "build/eggshell_cpr_grid/views/eggshell_cpr.lef"

[[rebuilt]]
committed = "views/grid/eggshell_cpr_*.lib"
built = "build/eggshell_cpr_grid/views/eggshell_cpr_*.lib"
