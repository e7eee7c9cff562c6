# ============================================================================
# ldpc_engine.toml
# Sign-off configuration of the engine partition
# ============================================================================

include = "signoff/ldpc_engine.limits.toml"
design  = "designs/ldpc_engine.json"
patience = 4

# The routed database: the flow's own, or that of an ECO round with
# -D final=build/flow/ldpc_engine/eco/results
[vars]
final = "build/flow/ldpc_engine/results"

[files]
synth = "build/flow/ldpc_engine/results/1_synth.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the top's buffers, for the bench that tests the engine where it stands
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ldpc_engine.sdc"]
vars = { LDPC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_engine.sdc"]
vars = { LDPC_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The engine's pin-to-flop and flop-to-pin paths take at most 35% of the
# period and the top takes the rest, so 65% stands outside every functional
# port. The first entry that matches a port binds it.
[[timing.port]]
name      = "job_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ld_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ul_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_core_n"
modes     = ["func"]
input_ns  = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The chain ports carry no data in functional mode. They get 10% of the
# period outside, as the top's chain ports do; scan_en and test_mode are
# held by case analysis.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["job_status[10]", "job_status[11]", "job_status[12]", "job_status[13]", "job_status[14]", "job_status[15]"]
reason = "bits 10 to 15 of the job status are defined as 0 (interface specification, engine ports)"
