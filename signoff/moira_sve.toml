# ============================================================================
# moira_sve.toml
# Sign-off configuration of the moira_sve block
# ============================================================================

include = "signoff/moira_sve.limits.toml"
design  = "design.json"

[vars]
run = "build/moira_sve"

[files]
synth = "$run/1_synth.v"
odb   = "$run/final.odb"
gds   = "$run/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers, loads and the budgets that the locked limits leave out
# ----------------------------------------------------------------------------

# Every port: the specification's driving cell and load
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Shift mode keeps the function budgets of the streams and the register
# port, and gives the scan ports 4 ns of the 10 ns shift period.
[[timing.port]]
name      = "feat_*"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = "wgt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In function mode no tester samples the scan ports. They keep a nominal
# 100 ps budget so that their paths stay timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside pins, each synchronized by its own two-flop chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cross_req"]
reason = "register request level, synchronized in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.cross_ack"]
reason = "register acknowledge level, synchronized in the configuration domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_reset_sync.q"]
reason = "configuration reset level, synchronized in the core domain, where it clears the repeat of a write"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.cross_we", "u_reg_port.cross_addr", "u_reg_port.cross_wdata"]
reason = "held while the request is raised and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.cross_rdata"]
reason = "held while the acknowledge is raised and captured on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout database"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Embedding bytes are 0 to 127 after ReLU, so bit 7 of each byte is 0 in the
# embedding beats, and bit 55 of the decision beat is reserved as 0.
[[allow]]
what   = "constant_output"
names  = ["res_tdata[55]"]
reason = "bit 7 of embedding byte 6 is always 0 after ReLU and the clip, and bit 55 of the decision beat is reserved as 0"

# Synthesis keeps the requantizer's eight queue entries of 28 bits as two
# words of 112 bits (slot_entry[0] and [1] of the netlist), so the RTL's
# entry names meet other bits there. Seen in the rtl check on R04's views:
# 28 entry bits differed by name and 28 had no partner.
[[retimed]]
registers = ["u_requantizer.slot_entry*"]
reason    = "Yosys's memory passes pack the eight 28-bit queue entries into two 112-bit words, which renames every entry bit"

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# 269.136 x 168.210 um core from the frozen netlist at 53% starting
# utilization (specification, section 8.1)
[[goal]]
figure = "core_area_um2"
max    = 45272
