include = ["signoff/vetchling_lanes12_eco.limits.toml", "signoff/vetchling_lanes12.limits.toml"]
name = "vetchling_lanes12_eco"
design = "designs/vetchling_lanes12.json"

[files]
synth = "build/vetchling_lanes12/synth.v"
def = "build/vetchling_lanes12_eco/final/vetchling_lanes12.def"
gds = "build/vetchling_lanes12_eco/final/vetchling_lanes12.gds"

# Port budgets count from the registers' mean clock arrival, as the specification states them: with no file of
# reference pins the constraints let at_mean_arrival choose the register at each corner of each session on this
# extraction. The flow's report and the hand-off views count from one register chosen on the flow's extraction
# (flow/reference_pins.tcl), which on the base of commit 5b4a3db lay 34 ps from this mean at the slow corner.
[[mode]]
name = "func"
sdc = ["constraints/vetchling_func.sdc"]
vars = { PERIOD = "7.233" }

[[mode]]
name = "shift"
sdc = ["constraints/vetchling_shift.sdc"]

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
to = ["u_vetchling.u_core_reset.first_stage", "u_vetchling.u_core_reset.second_stage", "u_vetchling.u_core_reset_ready.first_stage", "u_vetchling.u_core_reset_ready.second_stage", "u_vetchling.u_core_reset_ingress.first_stage"]
modes = ["func"]
reason = "rst_n asserts at once in clk and at ing_ready, and is released through two stages there; the write side's copy in ing_clk asserts and releases through three stages whose first alone the pin clears"

[[crossing]]
scheme = "reset"
from = ["ing_rst_n"]
to = ["u_vetchling.u_ingress_reset.first_stage", "u_vetchling.u_ingress_reset.second_stage", "u_vetchling.u_ingress_reset_alive.first_stage", "u_vetchling.u_ingress_reset_alive.second_stage", "u_vetchling.u_ingress_reset_core.first_stage"]
modes = ["func"]
reason = "ing_rst_n asserts at once in ing_clk and at the read side's out-of-reset flag, and is released through two stages there; the read side's copy in clk asserts and releases through three stages whose first alone the pin clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_vetchling.u_ingress_fifo.write_gray", "u_vetchling.u_ingress_fifo.discard_gray"]
stages = 3
reason = "Gray-coded write pointer and discard count into clk, each through a three-stage sync_cell, so that an ingress reset's clear of them reaches the read side no sooner than the reset's own copy in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_vetchling.u_ingress_fifo.read_gray", "u_vetchling.u_ingress_fifo.read_alive"]
reason = "Gray-coded read pointer and the read side's out-of-reset flag into ing_clk, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_vetchling.u_ingress_fifo.memory"]
to = ["u_vetchling.u_ingress_fifo.beat_data", "u_vetchling.u_ingress_fifo.beat_last"]
reason = "FIFO words, written in ing_clk and read in clk only once the synchronized write pointer has passed them"

# The extra rules run on one core and take longest on a die of this size. A release of over 10,000 cells leaves
# them out as well.
[decks]
extra_rules = true

# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, written by scripts/feed_points
# from build/vetchling_lanes12/pdn.def: VDD and VSS pairs every 151.2 um, each feeding every other TopMetal1 strap of its net.
[power]
# the workload runs clk at the second revision's period
workload = "+test=workload +seed=1 +period_ns=7.233"
sources.VDD = [
  ["TopMetal1", 61.48, 75.60], ["TopMetal1", 212.68, 75.60], ["TopMetal1", 363.88, 75.60], ["TopMetal1", 515.08, 75.60], ["TopMetal1", 666.28, 75.60], ["TopMetal1", 817.48, 75.60], ["TopMetal1", 968.68, 75.60], ["TopMetal1", 1119.88, 75.60], ["TopMetal1", 1271.08, 75.60], ["TopMetal1", 1422.28, 75.60], ["TopMetal1", 1573.48, 75.60], ["TopMetal1", 1724.68, 75.60], ["TopMetal1", 1875.88, 75.60], ["TopMetal1", 2027.08, 75.60], ["TopMetal1", 2178.28, 75.60], ["TopMetal1", 2329.48, 75.60], ["TopMetal1", 2480.68, 75.60], ["TopMetal1", 2631.88, 75.60], ["TopMetal1", 2783.08, 75.60], ["TopMetal1", 2934.28, 75.60], ["TopMetal1", 3085.48, 75.60],
  ["TopMetal1", 61.48, 226.80], ["TopMetal1", 212.68, 226.80], ["TopMetal1", 363.88, 226.80], ["TopMetal1", 515.08, 226.80], ["TopMetal1", 666.28, 226.80], ["TopMetal1", 817.48, 226.80], ["TopMetal1", 968.68, 226.80], ["TopMetal1", 1119.88, 226.80], ["TopMetal1", 1271.08, 226.80], ["TopMetal1", 1422.28, 226.80], ["TopMetal1", 1573.48, 226.80], ["TopMetal1", 1724.68, 226.80], ["TopMetal1", 1875.88, 226.80], ["TopMetal1", 2027.08, 226.80], ["TopMetal1", 2178.28, 226.80], ["TopMetal1", 2329.48, 226.80], ["TopMetal1", 2480.68, 226.80], ["TopMetal1", 2631.88, 226.80], ["TopMetal1", 2783.08, 226.80], ["TopMetal1", 2934.28, 226.80], ["TopMetal1", 3085.48, 226.80],
  ["TopMetal1", 61.48, 378.00], ["TopMetal1", 212.68, 378.00], ["TopMetal1", 363.88, 378.00], ["TopMetal1", 515.08, 378.00], ["TopMetal1", 666.28, 378.00], ["TopMetal1", 817.48, 378.00], ["TopMetal1", 968.68, 378.00], ["TopMetal1", 1119.88, 378.00], ["TopMetal1", 1271.08, 378.00], ["TopMetal1", 1422.28, 378.00], ["TopMetal1", 1573.48, 378.00], ["TopMetal1", 1724.68, 378.00], ["TopMetal1", 1875.88, 378.00], ["TopMetal1", 2027.08, 378.00], ["TopMetal1", 2178.28, 378.00], ["TopMetal1", 2329.48, 378.00], ["TopMetal1", 2480.68, 378.00], ["TopMetal1", 2631.88, 378.00], ["TopMetal1", 2783.08, 378.00], ["TopMetal1", 2934.28, 378.00], ["TopMetal1", 3085.48, 378.00],
  ["TopMetal1", 61.48, 529.20], ["TopMetal1", 212.68, 529.20], ["TopMetal1", 363.88, 529.20], ["TopMetal1", 515.08, 529.20], ["TopMetal1", 666.28, 529.20], ["TopMetal1", 817.48, 529.20], ["TopMetal1", 968.68, 529.20], ["TopMetal1", 1119.88, 529.20], ["TopMetal1", 1271.08, 529.20], ["TopMetal1", 1422.28, 529.20], ["TopMetal1", 1573.48, 529.20], ["TopMetal1", 1724.68, 529.20], ["TopMetal1", 1875.88, 529.20], ["TopMetal1", 2027.08, 529.20], ["TopMetal1", 2178.28, 529.20], ["TopMetal1", 2329.48, 529.20], ["TopMetal1", 2480.68, 529.20], ["TopMetal1", 2631.88, 529.20], ["TopMetal1", 2783.08, 529.20], ["TopMetal1", 2934.28, 529.20], ["TopMetal1", 3085.48, 529.20],
  ["TopMetal1", 61.48, 680.40], ["TopMetal1", 212.68, 680.40], ["TopMetal1", 363.88, 680.40], ["TopMetal1", 515.08, 680.40], ["TopMetal1", 666.28, 680.40], ["TopMetal1", 817.48, 680.40], ["TopMetal1", 968.68, 680.40], ["TopMetal1", 1119.88, 680.40], ["TopMetal1", 1271.08, 680.40], ["TopMetal1", 1422.28, 680.40], ["TopMetal1", 1573.48, 680.40], ["TopMetal1", 1724.68, 680.40], ["TopMetal1", 1875.88, 680.40], ["TopMetal1", 2027.08, 680.40], ["TopMetal1", 2178.28, 680.40], ["TopMetal1", 2329.48, 680.40], ["TopMetal1", 2480.68, 680.40], ["TopMetal1", 2631.88, 680.40], ["TopMetal1", 2783.08, 680.40], ["TopMetal1", 2934.28, 680.40], ["TopMetal1", 3085.48, 680.40],
  ["TopMetal1", 61.48, 831.60], ["TopMetal1", 212.68, 831.60], ["TopMetal1", 363.88, 831.60], ["TopMetal1", 515.08, 831.60], ["TopMetal1", 666.28, 831.60], ["TopMetal1", 817.48, 831.60], ["TopMetal1", 968.68, 831.60], ["TopMetal1", 1119.88, 831.60], ["TopMetal1", 1271.08, 831.60], ["TopMetal1", 1422.28, 831.60], ["TopMetal1", 1573.48, 831.60], ["TopMetal1", 1724.68, 831.60], ["TopMetal1", 1875.88, 831.60], ["TopMetal1", 2027.08, 831.60], ["TopMetal1", 2178.28, 831.60], ["TopMetal1", 2329.48, 831.60], ["TopMetal1", 2480.68, 831.60], ["TopMetal1", 2631.88, 831.60], ["TopMetal1", 2783.08, 831.60], ["TopMetal1", 2934.28, 831.60], ["TopMetal1", 3085.48, 831.60],
  ["TopMetal1", 61.48, 982.80], ["TopMetal1", 212.68, 982.80], ["TopMetal1", 363.88, 982.80], ["TopMetal1", 515.08, 982.80], ["TopMetal1", 666.28, 982.80], ["TopMetal1", 817.48, 982.80], ["TopMetal1", 968.68, 982.80], ["TopMetal1", 1119.88, 982.80], ["TopMetal1", 1271.08, 982.80], ["TopMetal1", 1422.28, 982.80], ["TopMetal1", 1573.48, 982.80], ["TopMetal1", 1724.68, 982.80], ["TopMetal1", 1875.88, 982.80], ["TopMetal1", 2027.08, 982.80], ["TopMetal1", 2178.28, 982.80], ["TopMetal1", 2329.48, 982.80], ["TopMetal1", 2480.68, 982.80], ["TopMetal1", 2631.88, 982.80], ["TopMetal1", 2783.08, 982.80], ["TopMetal1", 2934.28, 982.80], ["TopMetal1", 3085.48, 982.80],
  ["TopMetal1", 61.48, 1134.00], ["TopMetal1", 212.68, 1134.00], ["TopMetal1", 363.88, 1134.00], ["TopMetal1", 515.08, 1134.00], ["TopMetal1", 666.28, 1134.00], ["TopMetal1", 817.48, 1134.00], ["TopMetal1", 968.68, 1134.00], ["TopMetal1", 1119.88, 1134.00], ["TopMetal1", 1271.08, 1134.00], ["TopMetal1", 1422.28, 1134.00], ["TopMetal1", 1573.48, 1134.00], ["TopMetal1", 1724.68, 1134.00], ["TopMetal1", 1875.88, 1134.00], ["TopMetal1", 2027.08, 1134.00], ["TopMetal1", 2178.28, 1134.00], ["TopMetal1", 2329.48, 1134.00], ["TopMetal1", 2480.68, 1134.00], ["TopMetal1", 2631.88, 1134.00], ["TopMetal1", 2783.08, 1134.00], ["TopMetal1", 2934.28, 1134.00], ["TopMetal1", 3085.48, 1134.00],
  ["TopMetal1", 61.48, 1285.20], ["TopMetal1", 212.68, 1285.20], ["TopMetal1", 363.88, 1285.20], ["TopMetal1", 515.08, 1285.20], ["TopMetal1", 666.28, 1285.20], ["TopMetal1", 817.48, 1285.20], ["TopMetal1", 968.68, 1285.20], ["TopMetal1", 1119.88, 1285.20], ["TopMetal1", 1271.08, 1285.20], ["TopMetal1", 1422.28, 1285.20], ["TopMetal1", 1573.48, 1285.20], ["TopMetal1", 1724.68, 1285.20], ["TopMetal1", 1875.88, 1285.20], ["TopMetal1", 2027.08, 1285.20], ["TopMetal1", 2178.28, 1285.20], ["TopMetal1", 2329.48, 1285.20], ["TopMetal1", 2480.68, 1285.20], ["TopMetal1", 2631.88, 1285.20], ["TopMetal1", 2783.08, 1285.20], ["TopMetal1", 2934.28, 1285.20], ["TopMetal1", 3085.48, 1285.20],
  ["TopMetal1", 61.48, 1436.40], ["TopMetal1", 212.68, 1436.40], ["TopMetal1", 363.88, 1436.40], ["TopMetal1", 515.08, 1436.40], ["TopMetal1", 666.28, 1436.40], ["TopMetal1", 817.48, 1436.40], ["TopMetal1", 968.68, 1436.40], ["TopMetal1", 1119.88, 1436.40], ["TopMetal1", 1271.08, 1436.40], ["TopMetal1", 1422.28, 1436.40], ["TopMetal1", 1573.48, 1436.40], ["TopMetal1", 1724.68, 1436.40], ["TopMetal1", 1875.88, 1436.40], ["TopMetal1", 2027.08, 1436.40], ["TopMetal1", 2178.28, 1436.40], ["TopMetal1", 2329.48, 1436.40], ["TopMetal1", 2480.68, 1436.40], ["TopMetal1", 2631.88, 1436.40], ["TopMetal1", 2783.08, 1436.40], ["TopMetal1", 2934.28, 1436.40], ["TopMetal1", 3085.48, 1436.40],
  ["TopMetal1", 61.48, 1587.60], ["TopMetal1", 212.68, 1587.60], ["TopMetal1", 363.88, 1587.60], ["TopMetal1", 515.08, 1587.60], ["TopMetal1", 666.28, 1587.60], ["TopMetal1", 817.48, 1587.60], ["TopMetal1", 968.68, 1587.60], ["TopMetal1", 1119.88, 1587.60], ["TopMetal1", 1271.08, 1587.60], ["TopMetal1", 1422.28, 1587.60], ["TopMetal1", 1573.48, 1587.60], ["TopMetal1", 1724.68, 1587.60], ["TopMetal1", 1875.88, 1587.60], ["TopMetal1", 2027.08, 1587.60], ["TopMetal1", 2178.28, 1587.60], ["TopMetal1", 2329.48, 1587.60], ["TopMetal1", 2480.68, 1587.60], ["TopMetal1", 2631.88, 1587.60], ["TopMetal1", 2783.08, 1587.60], ["TopMetal1", 2934.28, 1587.60], ["TopMetal1", 3085.48, 1587.60],
  ["TopMetal1", 61.48, 1738.80], ["TopMetal1", 212.68, 1738.80], ["TopMetal1", 363.88, 1738.80], ["TopMetal1", 515.08, 1738.80], ["TopMetal1", 666.28, 1738.80], ["TopMetal1", 817.48, 1738.80], ["TopMetal1", 968.68, 1738.80], ["TopMetal1", 1119.88, 1738.80], ["TopMetal1", 1271.08, 1738.80], ["TopMetal1", 1422.28, 1738.80], ["TopMetal1", 1573.48, 1738.80], ["TopMetal1", 1724.68, 1738.80], ["TopMetal1", 1875.88, 1738.80], ["TopMetal1", 2027.08, 1738.80], ["TopMetal1", 2178.28, 1738.80], ["TopMetal1", 2329.48, 1738.80], ["TopMetal1", 2480.68, 1738.80], ["TopMetal1", 2631.88, 1738.80], ["TopMetal1", 2783.08, 1738.80], ["TopMetal1", 2934.28, 1738.80], ["TopMetal1", 3085.48, 1738.80],
  ["TopMetal1", 61.48, 1890.00], ["TopMetal1", 212.68, 1890.00], ["TopMetal1", 363.88, 1890.00], ["TopMetal1", 515.08, 1890.00], ["TopMetal1", 666.28, 1890.00], ["TopMetal1", 817.48, 1890.00], ["TopMetal1", 968.68, 1890.00], ["TopMetal1", 1119.88, 1890.00], ["TopMetal1", 1271.08, 1890.00], ["TopMetal1", 1422.28, 1890.00], ["TopMetal1", 1573.48, 1890.00], ["TopMetal1", 1724.68, 1890.00], ["TopMetal1", 1875.88, 1890.00], ["TopMetal1", 2027.08, 1890.00], ["TopMetal1", 2178.28, 1890.00], ["TopMetal1", 2329.48, 1890.00], ["TopMetal1", 2480.68, 1890.00], ["TopMetal1", 2631.88, 1890.00], ["TopMetal1", 2783.08, 1890.00], ["TopMetal1", 2934.28, 1890.00], ["TopMetal1", 3085.48, 1890.00],
]
sources.VSS = [
  ["TopMetal1", 23.68, 151.20], ["TopMetal1", 174.88, 151.20], ["TopMetal1", 326.08, 151.20], ["TopMetal1", 477.28, 151.20], ["TopMetal1", 628.48, 151.20], ["TopMetal1", 779.68, 151.20], ["TopMetal1", 930.88, 151.20], ["TopMetal1", 1082.08, 151.20], ["TopMetal1", 1233.28, 151.20], ["TopMetal1", 1384.48, 151.20], ["TopMetal1", 1535.68, 151.20], ["TopMetal1", 1686.88, 151.20], ["TopMetal1", 1838.08, 151.20], ["TopMetal1", 1989.28, 151.20], ["TopMetal1", 2140.48, 151.20], ["TopMetal1", 2291.68, 151.20], ["TopMetal1", 2442.88, 151.20], ["TopMetal1", 2594.08, 151.20], ["TopMetal1", 2745.28, 151.20], ["TopMetal1", 2896.48, 151.20], ["TopMetal1", 3047.68, 151.20],
  ["TopMetal1", 23.68, 302.40], ["TopMetal1", 174.88, 302.40], ["TopMetal1", 326.08, 302.40], ["TopMetal1", 477.28, 302.40], ["TopMetal1", 628.48, 302.40], ["TopMetal1", 779.68, 302.40], ["TopMetal1", 930.88, 302.40], ["TopMetal1", 1082.08, 302.40], ["TopMetal1", 1233.28, 302.40], ["TopMetal1", 1384.48, 302.40], ["TopMetal1", 1535.68, 302.40], ["TopMetal1", 1686.88, 302.40], ["TopMetal1", 1838.08, 302.40], ["TopMetal1", 1989.28, 302.40], ["TopMetal1", 2140.48, 302.40], ["TopMetal1", 2291.68, 302.40], ["TopMetal1", 2442.88, 302.40], ["TopMetal1", 2594.08, 302.40], ["TopMetal1", 2745.28, 302.40], ["TopMetal1", 2896.48, 302.40], ["TopMetal1", 3047.68, 302.40],
  ["TopMetal1", 23.68, 453.60], ["TopMetal1", 174.88, 453.60], ["TopMetal1", 326.08, 453.60], ["TopMetal1", 477.28, 453.60], ["TopMetal1", 628.48, 453.60], ["TopMetal1", 779.68, 453.60], ["TopMetal1", 930.88, 453.60], ["TopMetal1", 1082.08, 453.60], ["TopMetal1", 1233.28, 453.60], ["TopMetal1", 1384.48, 453.60], ["TopMetal1", 1535.68, 453.60], ["TopMetal1", 1686.88, 453.60], ["TopMetal1", 1838.08, 453.60], ["TopMetal1", 1989.28, 453.60], ["TopMetal1", 2140.48, 453.60], ["TopMetal1", 2291.68, 453.60], ["TopMetal1", 2442.88, 453.60], ["TopMetal1", 2594.08, 453.60], ["TopMetal1", 2745.28, 453.60], ["TopMetal1", 2896.48, 453.60], ["TopMetal1", 3047.68, 453.60],
  ["TopMetal1", 23.68, 604.80], ["TopMetal1", 174.88, 604.80], ["TopMetal1", 326.08, 604.80], ["TopMetal1", 477.28, 604.80], ["TopMetal1", 628.48, 604.80], ["TopMetal1", 779.68, 604.80], ["TopMetal1", 930.88, 604.80], ["TopMetal1", 1082.08, 604.80], ["TopMetal1", 1233.28, 604.80], ["TopMetal1", 1384.48, 604.80], ["TopMetal1", 1535.68, 604.80], ["TopMetal1", 1686.88, 604.80], ["TopMetal1", 1838.08, 604.80], ["TopMetal1", 1989.28, 604.80], ["TopMetal1", 2140.48, 604.80], ["TopMetal1", 2291.68, 604.80], ["TopMetal1", 2442.88, 604.80], ["TopMetal1", 2594.08, 604.80], ["TopMetal1", 2745.28, 604.80], ["TopMetal1", 2896.48, 604.80], ["TopMetal1", 3047.68, 604.80],
  ["TopMetal1", 23.68, 756.00], ["TopMetal1", 174.88, 756.00], ["TopMetal1", 326.08, 756.00], ["TopMetal1", 477.28, 756.00], ["TopMetal1", 628.48, 756.00], ["TopMetal1", 779.68, 756.00], ["TopMetal1", 930.88, 756.00], ["TopMetal1", 1082.08, 756.00], ["TopMetal1", 1233.28, 756.00], ["TopMetal1", 1384.48, 756.00], ["TopMetal1", 1535.68, 756.00], ["TopMetal1", 1686.88, 756.00], ["TopMetal1", 1838.08, 756.00], ["TopMetal1", 1989.28, 756.00], ["TopMetal1", 2140.48, 756.00], ["TopMetal1", 2291.68, 756.00], ["TopMetal1", 2442.88, 756.00], ["TopMetal1", 2594.08, 756.00], ["TopMetal1", 2745.28, 756.00], ["TopMetal1", 2896.48, 756.00], ["TopMetal1", 3047.68, 756.00],
  ["TopMetal1", 23.68, 907.20], ["TopMetal1", 174.88, 907.20], ["TopMetal1", 326.08, 907.20], ["TopMetal1", 477.28, 907.20], ["TopMetal1", 628.48, 907.20], ["TopMetal1", 779.68, 907.20], ["TopMetal1", 930.88, 907.20], ["TopMetal1", 1082.08, 907.20], ["TopMetal1", 1233.28, 907.20], ["TopMetal1", 1384.48, 907.20], ["TopMetal1", 1535.68, 907.20], ["TopMetal1", 1686.88, 907.20], ["TopMetal1", 1838.08, 907.20], ["TopMetal1", 1989.28, 907.20], ["TopMetal1", 2140.48, 907.20], ["TopMetal1", 2291.68, 907.20], ["TopMetal1", 2442.88, 907.20], ["TopMetal1", 2594.08, 907.20], ["TopMetal1", 2745.28, 907.20], ["TopMetal1", 2896.48, 907.20], ["TopMetal1", 3047.68, 907.20],
  ["TopMetal1", 23.68, 1058.40], ["TopMetal1", 174.88, 1058.40], ["TopMetal1", 326.08, 1058.40], ["TopMetal1", 477.28, 1058.40], ["TopMetal1", 628.48, 1058.40], ["TopMetal1", 779.68, 1058.40], ["TopMetal1", 930.88, 1058.40], ["TopMetal1", 1082.08, 1058.40], ["TopMetal1", 1233.28, 1058.40], ["TopMetal1", 1384.48, 1058.40], ["TopMetal1", 1535.68, 1058.40], ["TopMetal1", 1686.88, 1058.40], ["TopMetal1", 1838.08, 1058.40], ["TopMetal1", 1989.28, 1058.40], ["TopMetal1", 2140.48, 1058.40], ["TopMetal1", 2291.68, 1058.40], ["TopMetal1", 2442.88, 1058.40], ["TopMetal1", 2594.08, 1058.40], ["TopMetal1", 2745.28, 1058.40], ["TopMetal1", 2896.48, 1058.40], ["TopMetal1", 3047.68, 1058.40],
  ["TopMetal1", 23.68, 1209.60], ["TopMetal1", 174.88, 1209.60], ["TopMetal1", 326.08, 1209.60], ["TopMetal1", 477.28, 1209.60], ["TopMetal1", 628.48, 1209.60], ["TopMetal1", 779.68, 1209.60], ["TopMetal1", 930.88, 1209.60], ["TopMetal1", 1082.08, 1209.60], ["TopMetal1", 1233.28, 1209.60], ["TopMetal1", 1384.48, 1209.60], ["TopMetal1", 1535.68, 1209.60], ["TopMetal1", 1686.88, 1209.60], ["TopMetal1", 1838.08, 1209.60], ["TopMetal1", 1989.28, 1209.60], ["TopMetal1", 2140.48, 1209.60], ["TopMetal1", 2291.68, 1209.60], ["TopMetal1", 2442.88, 1209.60], ["TopMetal1", 2594.08, 1209.60], ["TopMetal1", 2745.28, 1209.60], ["TopMetal1", 2896.48, 1209.60], ["TopMetal1", 3047.68, 1209.60],
  ["TopMetal1", 23.68, 1360.80], ["TopMetal1", 174.88, 1360.80], ["TopMetal1", 326.08, 1360.80], ["TopMetal1", 477.28, 1360.80], ["TopMetal1", 628.48, 1360.80], ["TopMetal1", 779.68, 1360.80], ["TopMetal1", 930.88, 1360.80], ["TopMetal1", 1082.08, 1360.80], ["TopMetal1", 1233.28, 1360.80], ["TopMetal1", 1384.48, 1360.80], ["TopMetal1", 1535.68, 1360.80], ["TopMetal1", 1686.88, 1360.80], ["TopMetal1", 1838.08, 1360.80], ["TopMetal1", 1989.28, 1360.80], ["TopMetal1", 2140.48, 1360.80], ["TopMetal1", 2291.68, 1360.80], ["TopMetal1", 2442.88, 1360.80], ["TopMetal1", 2594.08, 1360.80], ["TopMetal1", 2745.28, 1360.80], ["TopMetal1", 2896.48, 1360.80], ["TopMetal1", 3047.68, 1360.80],
  ["TopMetal1", 23.68, 1512.00], ["TopMetal1", 174.88, 1512.00], ["TopMetal1", 326.08, 1512.00], ["TopMetal1", 477.28, 1512.00], ["TopMetal1", 628.48, 1512.00], ["TopMetal1", 779.68, 1512.00], ["TopMetal1", 930.88, 1512.00], ["TopMetal1", 1082.08, 1512.00], ["TopMetal1", 1233.28, 1512.00], ["TopMetal1", 1384.48, 1512.00], ["TopMetal1", 1535.68, 1512.00], ["TopMetal1", 1686.88, 1512.00], ["TopMetal1", 1838.08, 1512.00], ["TopMetal1", 1989.28, 1512.00], ["TopMetal1", 2140.48, 1512.00], ["TopMetal1", 2291.68, 1512.00], ["TopMetal1", 2442.88, 1512.00], ["TopMetal1", 2594.08, 1512.00], ["TopMetal1", 2745.28, 1512.00], ["TopMetal1", 2896.48, 1512.00], ["TopMetal1", 3047.68, 1512.00],
  ["TopMetal1", 23.68, 1663.20], ["TopMetal1", 174.88, 1663.20], ["TopMetal1", 326.08, 1663.20], ["TopMetal1", 477.28, 1663.20], ["TopMetal1", 628.48, 1663.20], ["TopMetal1", 779.68, 1663.20], ["TopMetal1", 930.88, 1663.20], ["TopMetal1", 1082.08, 1663.20], ["TopMetal1", 1233.28, 1663.20], ["TopMetal1", 1384.48, 1663.20], ["TopMetal1", 1535.68, 1663.20], ["TopMetal1", 1686.88, 1663.20], ["TopMetal1", 1838.08, 1663.20], ["TopMetal1", 1989.28, 1663.20], ["TopMetal1", 2140.48, 1663.20], ["TopMetal1", 2291.68, 1663.20], ["TopMetal1", 2442.88, 1663.20], ["TopMetal1", 2594.08, 1663.20], ["TopMetal1", 2745.28, 1663.20], ["TopMetal1", 2896.48, 1663.20], ["TopMetal1", 3047.68, 1663.20],
  ["TopMetal1", 23.68, 1814.40], ["TopMetal1", 174.88, 1814.40], ["TopMetal1", 326.08, 1814.40], ["TopMetal1", 477.28, 1814.40], ["TopMetal1", 628.48, 1814.40], ["TopMetal1", 779.68, 1814.40], ["TopMetal1", 930.88, 1814.40], ["TopMetal1", 1082.08, 1814.40], ["TopMetal1", 1233.28, 1814.40], ["TopMetal1", 1384.48, 1814.40], ["TopMetal1", 1535.68, 1814.40], ["TopMetal1", 1686.88, 1814.40], ["TopMetal1", 1838.08, 1814.40], ["TopMetal1", 1989.28, 1814.40], ["TopMetal1", 2140.48, 1814.40], ["TopMetal1", 2291.68, 1814.40], ["TopMetal1", 2442.88, 1814.40], ["TopMetal1", 2594.08, 1814.40], ["TopMetal1", 2745.28, 1814.40], ["TopMetal1", 2896.48, 1814.40], ["TopMetal1", 3047.68, 1814.40],
]

# Timing ECO rounds on the derivative's routed database. The rounds size and buffer data cells, so the clock tree
# stays whole and except is left out: the check fails on an entry that excuses nothing.
[frozen]
start = "build/vetchling_lanes12/final/vetchling_lanes12.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# At most 3% of the derivative's 121,858 placed instances without filler and without the 1,296 spare cells, which
# carry no function (the 16 SRAMs included), counted by scripts/eco_changes from its routed DEF built from the RTL of
# commit 08ba163 with the clock tree of commit 41a17c5, as sign-off counts them, may be added, resized, moved or
# removed over all rounds (specification, section Second revision of the derivative).
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 3655

# The second revision's hand-off views, written by make TOP=vetchling_lanes12 handoff-eco and copied by views-eco.
[[rebuilt]]
committed = "views/vetchling_lanes12_eco/*.lef"
built = "build/vetchling_lanes12_eco/handoff/*.lef"

[[rebuilt]]
committed = "views/vetchling_lanes12_eco/*.lib"
built = "build/vetchling_lanes12_eco/handoff/*.lib"

[[rebuilt]]
committed = "views/vetchling_lanes12_eco/vetchling_lanes12_func.sdc"
built = "build/vetchling_lanes12_eco/handoff/vetchling_lanes12_func.sdc"

[[rebuilt]]
committed = "views/vetchling_lanes12_eco/vetchling_lanes12_shift.sdc"
built = "build/vetchling_lanes12_eco/handoff/vetchling_lanes12_shift.sdc"

[[rebuilt]]
committed = "views/vetchling_lanes12_eco/vetchling_lanes12_pins.txt"
built = "build/vetchling_lanes12_eco/handoff/vetchling_lanes12_pins.txt"
