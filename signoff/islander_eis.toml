# ===========================================================================
# islander_eis.toml : sign-off configuration of the Islander-EIS block
# ===========================================================================

include = "signoff/islander_eis.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/islander_eis.v"
def   = "build/flow/11_eco.def"
gds   = "build/flow/islander_eis.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# ---------------------------------------------------------------- port budgets beyond the locked ones
[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name   = "*clk"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "*rst_n"
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
