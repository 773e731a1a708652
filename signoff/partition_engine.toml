# ------------------------------------------------------------------------------
# partition_engine.toml -- sign-off configuration, base revision
# ------------------------------------------------------------------------------

include = "signoff/partition_engine.limits.toml"
design  = "design.json"

# ---- Layout of the base revision --------------------------------------------

[files]
synth = "build/partition_engine/synth/synth.v"
def   = "build/partition_engine/final/final.def"
gds   = "build/partition_engine/final/final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Port budgets of the base revision --------------------------------------

# Decision output and collocated input at 40% of the core period
[[timing.port]]
name       = ["dec_*", "col_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The shift mode keeps every functional budget, taken of its 40 ns period
[[timing.port]]
name       = ["sad_*", "cmd_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["dec_*", "col_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports at 40% of their chain's clock in both modes
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---- Macros -----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
