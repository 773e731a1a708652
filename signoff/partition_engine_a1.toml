# ------------------------------------------------------------------------------
# partition_engine_a1.toml -- sign-off configuration, base revision, metal-only
# revision A1
# ------------------------------------------------------------------------------

include = "signoff/partition_engine.limits.toml"
design  = "design_a1.json"

# Scale of every time-out of the sign-off command, the smallest that would
# let the mutation proof of survivor 25 finish (326 s against 20 s)
patience = 17

# The kit's extra DRC rules are left out of this configuration's runs, as
# the sign-off command leaves them out of a release of over 10,000 cells.
# They took about 25 minutes of each ordinary run, and with two sign-off
# runs at a time, the most that memory allows, the release build could not
# end within five and a half hours (run record of release 1.5, section 3).
# They passed on this layout, byte for byte the same, in earlier ordinary
# runs (run record of release 1.5, section 4).
[decks]
extra_rules = false

# The A0 base, A1's folder, the resynthesised A1 RTL and the hand-off
# folder, which a development run can move
[vars]
base    = "build/partition_engine"
a1      = "build/partition_engine/a1"
a1rtl   = "build/partition_engine_a1"
handoff = "build/handoff"

# ---- Layout of A1 of the base revision --------------------------------------

# A1 changes the function, so the resynthesised A1 RTL is the reference.
[files]
synth = "$a1rtl/synth/synth.v"
def   = "$a1/final/final.def"
gds   = "$a1/final/final.gds"

# ---- Metal-only against A0 --------------------------------------------------

[frozen]
start  = "$base/final/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A1 is a metal-only revision of A0: spares and ties already placed are rewired on Metal1 to Metal3 and their vias; no cell, place, fill, clock net or shape above Metal3 changes"

# No cell added, removed, resized or moved
[[goal]]
figure = "metal_only_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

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

# ---- Crossings --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_front_end.u_cmd_fifo.rd_gray_q", "u_front_end.u_cmd_fifo.wr_gray_q",
          "u_front_end.u_sad_fifo.rd_gray_q", "u_front_end.u_sad_fifo.wr_gray_q"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["ms_rst_n"]
to     = ["u_ms_reset_sync.stage1_q", "u_ms_reset_sync.stage2_q"]
reason = "motion-search reset, asserted asynchronously, released by its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "core reset, asserted asynchronously, released by its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2_q", "u_ms_reset_sync.stage2_q"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer as a synchronous clear"

[[crossing]]
scheme = "qualified"
from   = ["u_front_end.u_sad_fifo.g_slot[*].slot_q", "u_front_end.u_cmd_fifo.g_slot[*].slot_q"]
to     = ["u_front_end.u_grid_writer.grid_wr_data", "u_front_end.u_decoder.word_q"]
reason = "FIFO words are read only after their write pointer has passed the read side's synchronizer"

# ---- Structure ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
          "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]",
          "col_data[28]", "col_data[29]", "col_data[30]",
          "sad_data[12]", "sad_data[13]", "sad_data[14]", "sad_data[15]",
          "sad_data[28]", "sad_data[29]", "sad_data[30]", "sad_data[31]",
          "sad_data[44]", "sad_data[45]", "sad_data[46]", "sad_data[47]",
          "sad_data[60]", "sad_data[61]", "sad_data[62]", "sad_data[63]",
          "sad_data[76]", "sad_data[77]", "sad_data[78]", "sad_data[79]",
          "sad_data[92]", "sad_data[93]", "sad_data[94]", "sad_data[95]",
          "sad_data[108]", "sad_data[109]", "sad_data[110]", "sad_data[111]",
          "sad_data[124]", "sad_data[125]", "sad_data[126]", "sad_data[127]"]
reason = "fields that the interface document marks as ignored: command bits 59:52 in every word type, the reference of a collocated word (vectors come scaled to reference 0) and bits 15:12 of each SAD"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---- Committed views --------------------------------------------------------

[[rebuilt]]
committed = "views/a1/partition_engine.lef"
built     = "$handoff/a1/partition_engine.lef"

[[rebuilt]]
committed = "views/a1/partition_engine_slow.lib"
built     = "$handoff/a1/partition_engine_slow.lib"

[[rebuilt]]
committed = "views/a1/partition_engine_typical.lib"
built     = "$handoff/a1/partition_engine_typical.lib"

[[rebuilt]]
committed = "views/a1/partition_engine_fast.lib"
built     = "$handoff/a1/partition_engine_fast.lib"

# ---- Faults -----------------------------------------------------------------

# A decision budget under the specification's must fail the sdc check.
[[fault]]
patch = "tests/faults/decision_budget.patch"
fails = "sdc"
