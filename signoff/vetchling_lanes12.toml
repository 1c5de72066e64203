include = "signoff/vetchling_lanes12.limits.toml"
design = "designs/vetchling_lanes12.json"

[files]
synth = "build/vetchling_lanes12/synth.v"
def = "build/vetchling_lanes12/final/vetchling_lanes12.def"
gds = "build/vetchling_lanes12/final/vetchling_lanes12.gds"

# Port budgets count from the register that build/vetchling_lanes12/final/reference_pins.tcl names for each clock and mode,
# chosen once on the routed revision with the three corners loaded (flow/reference_pins.tcl), so that every corner
# here times them against the same pin as the flow's report and the hand-off views.
[[mode]]
name = "func"
sdc = ["constraints/vetchling_func.sdc"]
vars = { REFERENCE_PINS = "build/vetchling_lanes12/final/reference_pins.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/vetchling_shift.sdc"]
vars = { REFERENCE_PINS = "build/vetchling_lanes12/final/reference_pins.tcl" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# Crossings between clk and ing_clk, each with the structure that the specification's clocking section gives it.
# Resets are judged in the functional mode only: under test_mode each reset reaches its flip-flops straight from the
# pin, which the shift mode's constraints bound.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_vetchling.u_core_reset.first_stage", "u_vetchling.u_core_reset.second_stage", "u_vetchling.u_core_reset_ingress.first_stage", "u_vetchling.u_core_reset_ingress.second_stage"]
modes = ["func"]
reason = "rst_n asserts at once and is released through a two-stage reset_sync in clk and one in ing_clk"

[[crossing]]
scheme = "reset"
from = ["ing_rst_n"]
to = ["u_vetchling.u_ingress_reset.first_stage", "u_vetchling.u_ingress_reset.second_stage", "u_vetchling.u_ingress_reset_core.first_stage", "u_vetchling.u_ingress_reset_core.second_stage"]
modes = ["func"]
reason = "ing_rst_n asserts at once and is released through a two-stage reset_sync in ing_clk and one in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_vetchling.u_ingress_fifo.write_gray", "u_vetchling.u_ingress_fifo.read_gray", "u_vetchling.u_ingress_fifo.discard_gray", "u_vetchling.u_ingress_fifo.read_alive"]
reason = "Gray-coded FIFO pointers and discard count, and the read side's out-of-reset flag, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_vetchling.u_ingress_fifo.memory"]
to = ["u_vetchling.u_ingress_fifo.beat_data", "u_vetchling.u_ingress_fifo.beat_last"]
reason = "FIFO words, written in ing_clk and read in clk only once the synchronized write pointer has passed them"

# The extra rules run on one core and take longest on a die of this size. A release of over 10,000 cells leaves
# them out as well.
[decks]
extra_rules = false

# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, written by scripts/feed_points
# from build/vetchling_lanes12/pdn.def: VDD and VSS pairs every 151.2 um, each feeding every other TopMetal1 strap of its net.
