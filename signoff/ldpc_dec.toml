# ============================================================================
# ldpc_dec.toml
# Sign-off configuration of the decoder top level
# ============================================================================

# The bump map (R9) is generated from the floorplan by make bumps.
include = ["signoff/ldpc_dec.limits.toml", "signoff/ldpc_dec.bumps.toml"]
design  = "designs/ldpc_dec.json"
patience = 6

# The routed databases: the top's ECO round (-D final=...), and the engine's
# last round (-D engine=...), whose GDS the top's round merges, with the
# views of that round (-D views=...). make signoff passes all three. The
# top's own 6_final, laid out on the views of the engine's round 0, merges
# round 0's GDS and is not signed off.
[vars]
final  = "build/flow/ldpc_dec/eco_5/results"
engine = "build/flow/ldpc_engine/results"
views  = "build/flow/ldpc_engine/views"

[files]
synth = "build/flow/ldpc_dec/results/1_synth.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The hardened engine by its abstract and its Liberty of each corner.
[[macro]]
name  = "ldpc_engine"
lef   = "$views/ldpc_engine.lef"
gds   = "$engine/6_final.gds"
lib   = { slow = "$views/ldpc_engine_slow.lib", typical = "$views/ldpc_engine_typical.lib", fast = "$views/ldpc_engine_fast.lib" }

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
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The locked entries bind the functional budgets of the interfaces. These
# add the opposite direction of the two handshake returns, the test, clock
# and reset pins, and every port in shift mode.
[[timing.port]]
name      = "dec_ready"
modes     = ["func"]
input_ns  = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "sb_ready"
modes     = ["func"]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# In functional mode the chain ports carry no data, so the SDC leaves 10% of
# the period outside them.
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
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
# Clock-domain crossings (specification, section 8.1)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_port.request", "u_config_port.acknowledge"]
reason = "register-port four-phase handshake: request into clk_core, acknowledge back into clk_cfg, each through an ldpc_sync2"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ds_n", "rst_cfg_n"]
to     = ["u_core_reset_sync.stage_1", "u_ds_reset_sync.stage_1", "u_cfg_reset_sync.stage_1"]
reason = "each reset input is asynchronous and reaches only its own ldpc_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port.port_write", "u_config_port.port_addr", "u_config_port.port_wdata"]
to     = ["u_config_port.access_write", "u_config_port.access_addr", "u_config_port.access_wdata"]
reason = "held by the handshake: loaded in clk_core once per request, on the first cycle of the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port.read_data"]
to     = ["u_config_port.cfg_rdata"]
reason = "held by the handshake: loaded in clk_cfg only while the synchronised acknowledge is high"
