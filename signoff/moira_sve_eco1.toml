# ============================================================================
# moira_sve_eco1.toml
# Sign-off configuration of ECO 1 on the moira_sve block
# ============================================================================

include = "signoff/moira_sve.limits.toml"
design  = "build/eco1/design.json"

[vars]
run = "build/moira_sve_eco1"

[files]
synth = "$run/1_synth.v"
odb   = "$run/final.odb"
gds   = "$run/final.gds"

# The entries from here to the frozen table repeat signoff/moira_sve.toml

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

# ----------------------------------------------------------------------------
# Frozen layout of release 1.2
# ----------------------------------------------------------------------------

# The placement and clock tree of release 1.2 are kept but for what ECO 1
# changes in them, listed here from R11's ECO run: the 30 flops and the
# clock gate that join the clock tree, and the 94 cells of the old cones
# that the patch removes (reports/eco1_patch.txt). New cells that are not
# clock sinks are no change of either item; the goals below bound them.
[frozen]
start  = "build/moira_sve/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "min_frames*", "u_feature_ingest.utterance_min_frames*",
    "u_feature_ingest.utterance_short*", "u_config_regs.read_min_frames*",
    "u_config_regs.u_min_frames_gate*",
    "_101899_", "_101900_", "_101901_", "_101902_", "_101903_", "_101904_",
    "_101905_", "_101906_", "_101907_", "_101908_", "_101909_", "_101910_",
    "_101911_", "_101912_", "_101913_", "_101914_", "_101915_", "_101916_",
    "_101917_", "_101918_", "_101919_", "_101920_", "_101921_", "_101922_",
    "_101923_", "_101924_", "_101925_", "_101926_", "_101927_", "_101928_",
    "_101929_", "_101930_", "_101931_", "_101932_", "_101933_", "_101934_",
    "_101935_", "place8517", "_106029_", "_106030_", "_106031_", "_107747_",
    "place8178", "place8180", "place8169", "place8170", "place8172",
    "place8174", "place8176", "place8165", "place8168", "place8163",
    "place8166", "wire11830", "place8518", "place8516", "place8515",
    "place8181", "place8179", "place8177", "place8175", "place8173",
    "place8171", "place8167", "place8164", "place8162", "place8161",
    "_143377_", "_143378_", "_143380_", "_143381_", "_143383_", "_143384_",
    "_143385_", "_143386_", "_143387_", "_143388_", "_143389_", "_143390_",
    "_143391_", "_143392_", "_143393_", "_143394_", "_143395_", "_143396_",
    "_143397_", "_143398_", "_143399_", "_143400_", "_143401_", "_143402_",
    "_143403_", "_143404_", "_143407_",
]
reason = "ECO 1 adds MIN_FRAMES, its copy at the utterance start and SHORT as 30 scan flops behind a new clock gate on the released tree, and removes the dead part of the old cones"

# ----------------------------------------------------------------------------
# ECO goals (specification, section 12.5)
# ----------------------------------------------------------------------------

# R11's ECO run counted 222 cells added (189 by the patch, 33 buffers of
# the release's ECO stage), 94 removed, none moved and 49,780 nets
# rerouted. The patch's counts repeat exactly; the ECO stage's buffers
# were 33 here and 46 in trial R10w, so the added cells get a margin of
# 30, and the route from guides gets 10% on the nets that it rerouted.
[[goal]]
figure = "cells_added"
max    = 252

[[goal]]
figure = "cells_removed"
max    = 94

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 54758
