# Privet-EC sign-off configuration of engineering change 1, receive clip hold
# Its layout, frozen and goal items serve the ECO on the release 1.2 layout, which runs at
# commit e02206c. On later commits only its function items run, on the patched copy.
# The release configuration cannot be included beside this one, so its modes, macros, scan
# insertion and crossings are repeated below and must be kept equal to it.

include = ["signoff/privet_ec.limits.toml", "signoff/privet_ec.power.toml"]
name = "privet_ec_clip"
design = "build/clip/design.json"
patience = 4

[files]
synth = "build/clip/src/build/flow/synth/privet_ec.v"
odb = "build/clip/flow/final/privet_ec.odb"
gds = "build/clip/flow/final/privet_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/privet_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/privet_ec_shift.sdc"]

# SRAM views from the kit's SRAM library
# The flow platform's copy of the 1P 256x48 Liberty gives its outputs a maximum capacitance
# in farads, so the SRAM library's own views are named here.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings of the register port (interface description, register port)
# The names are the final netlist's registers.
[[crossing]]
scheme = "synchroniser"
from = ["regs.request", "regs.ack_sync.d"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["regs.port_we", "regs.port_addr", "regs.port_wdata"]
reason = "request fields, held by the requester from its request to the acknowledge; clk_core captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.read_hold"]
reason = "read data, held in clk_core from before the acknowledge until the next request; clk_reg loads reg_rdata only on the synchronized acknowledge"

# Start of the change: the signed-off layout of release 1.2
# The ECO adds cells on fill sites and moves none. Sign-off's placement item does not count
# the fill cells that the new cells replace: in the trial run clip_trial an except list of
# the 751 removed fill cells failed as naming no change. The new registers' clock sinks and
# scan connections lie outside the kept kinds, so nothing is excepted.
[frozen]
start = "build/flow/final/privet_ec.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The change's own targets: no cell moved, and cells added, cells removed and nets rerouted
# at most twice the estimates of the ECO plan (specification, "Receive clip hold")
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 470

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 560
