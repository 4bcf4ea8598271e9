# ==========================================================================
# opp_slice.toml
# Sign-off configuration of the flat parser slice
# ==========================================================================

include = "signoff/opp_slice.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/opp_slice/base/1_2_yosys.v"
odb   = "build/flow/final/opp_slice.odb"
gds   = "build/flow/final/opp_slice.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# The kit ships empty stubs for some of these, so each gets its own model.
[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.v"]

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "iso"
sdc  = ["constraints/iso.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Ports without a budget in the specification
# --------------------------------------------------------------------------
# Clocks, resets and the power request are driven like the data ports.
[[timing.port]]
name   = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "pwr_req"
driver = "BUFx4_ASAP7_75t_R"

# pwr_ack leaves a register on clk and takes the budget of the adjacent links.
[[timing.port]]
name      = "pwr_ack"
output_ns = [0.0, 0.36]
load_ff   = 5

# In the functional modes the scan ports carry no data, and take the
# budget of the adjacent links.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "iso"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan shift times every port against its 10 ns clock.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------------------
# Inserted logic
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["pwr_req"]
reason = "the power request is a level from the chip's power controller, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_ring_node.cmd_req", "u_aon.cmd_ack_launch", "u_aon.stat_req_launch",
          "u_aon.u_ring_node.stat_ack", "u_aon.u_sequencer.core_off"]
reason = "request, acknowledge and core-off levels of the four-phase handshakes between ring_clk and clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every clock it reaches"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.stat_word"]
reason = "the status word is held while the status request is high, and the ring copies it only after that request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_ring_node.cmd_addr", "u_aon.u_ring_node.cmd_data"]
reason = "command address and data are held while the command request is high, and the core acts on them only after that request has passed its synchronizer"
