# ============================================================================
# ldpc_dec.toml
# Sign-off configuration of the decoder top level
# ============================================================================

include = "signoff/ldpc_dec.limits.toml"
design  = "designs/ldpc_dec.json"
patience = 6

[files]
synth = "build/flow/ldpc_dec/results/1_synth.v"
odb   = "build/flow/ldpc_dec/results/6_final.odb"
gds   = "build/flow/ldpc_dec/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ldpc_dec.sdc"]
vars = { LDPC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_dec.sdc"]
vars = { LDPC_MODE = "shift" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
