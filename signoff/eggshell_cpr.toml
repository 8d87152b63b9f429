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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow"
