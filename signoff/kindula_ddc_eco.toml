# ============================================================================
# kindula_ddc_eco.toml : sign-off configuration of release 1.1, the ECO
# ============================================================================
include  = ["signoff/kindula_ddc.limits.toml", "signoff/kindula_ddc.common.toml",
            "signoff/kindula_ddc.supply.toml", "signoff/kindula_ddc.modes.toml"]
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/1_synth.v"
odb   = "build/eco/flow/6_final.odb"
gds   = "build/eco/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------
# The ECO keeps every start cell in place, the pins, the outline, the clock
# tree and the power straps on M8 and M9. The only exceptions are the gates
# of the old threshold cones, which the transplant stage removes and prints;
# eco/check_removed.py fails the stage when the two lists differ.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
reason = "gates of the four old threshold cones, which drive nothing once the flag registers take the new cones"
except = [
  "_57034_", "_57035_", "_57036_", "_57037_", "_57038_", "_57039_", "_57040_", "_57041_",
  "_57042_", "_57043_", "_57044_", "_57045_", "_57046_", "_57047_", "_57048_", "_57049_",
  "_57050_", "_57051_", "_57052_", "_57053_", "_57054_", "_57055_", "_57056_", "_57057_",
  "_57058_", "_57059_", "_57060_", "_57061_", "_57062_", "_57063_", "_57064_", "_57065_",
  "_57066_", "_57067_", "_57068_", "_57069_", "_57070_", "_57071_", "_57072_", "_57073_",
  "_57074_", "_57075_", "_57076_", "_57077_", "_57078_", "_57079_", "_57080_", "_57081_",
  "_57082_", "_57083_", "_57084_", "_57085_", "_57086_", "_57087_", "_57088_", "_57089_",
  "_57090_", "_57091_", "_57092_", "_57093_", "_57094_", "_57095_", "_57096_", "_57097_",
  "_57098_", "_57099_", "_57100_", "_57101_", "_57102_", "_57103_", "_57104_", "_57105_",
  "_57106_", "_57107_", "_57108_", "_57109_", "_57110_", "_57111_", "_57112_", "_57113_",
  "_57114_", "_57115_", "_57116_", "_57117_", "_57118_", "_57119_", "_57120_", "_57121_",
  "_57122_", "_57123_", "_57198_", "_57199_", "_57200_", "_57201_", "_57202_", "_57203_",
  "_57204_", "_57205_", "_57206_", "_57207_", "_57208_", "_57209_", "_57210_", "_57211_",
  "_57212_", "_57213_", "_57214_", "_57215_", "_57216_", "_57217_", "_57218_", "_57219_",
  "_57220_", "_57221_", "_57222_", "_57223_", "_57224_", "_57225_", "_57226_", "_57227_",
  "_57228_", "_57229_", "_57230_", "_57231_", "_57232_", "_57233_", "_57234_", "_57235_",
  "_57236_", "_57237_", "_57238_", "_57239_", "_57240_", "_57241_", "_57242_", "_57243_",
  "_57244_", "_57245_", "_57246_", "_57247_", "_57248_", "_57249_", "_57250_", "_57251_",
  "_57252_", "_57253_", "_57254_", "_57255_", "_57256_", "_57257_", "_57258_", "_57259_",
  "_57260_", "_57261_", "_57262_", "_57263_", "_57264_", "_57265_", "_57266_", "_57267_",
  "_57268_", "_57269_", "_57270_", "_57271_", "_57272_", "_57273_", "_57274_", "_57275_",
  "_57276_", "_57277_", "_57278_", "_57279_",
]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# Bounds with headroom over the trial run of the stage, since the router
# also moves neighbouring nets and clock trunks. Sign-off's hold bar is zero,
# so the 10 ps margin that the top expects is held here.
[[goal]]
figure = "cells_moved"
max    = 0

# trial run r20: 297 added (291 in the new cones, 6 hold buffers)
[[goal]]
figure = "cells_added"
max    = 360

# trial run r20: 172, the gates of the old cones that [frozen] lists
[[goal]]
figure = "cells_removed"
max    = 172

# trial run r20: 561, of which 374 were routed again by the ECO's own stages
[[goal]]
figure = "nets_rerouted"
max    = 700

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------
# The abstract is unchanged from 1.0. The timing models are new.
[[rebuilt]]
committed = "views/kindula_ddc.lef"
built     = "build/eco/handoff/kindula_ddc.lef"

[[rebuilt]]
committed = "views/1.1/kindula_ddc_SS.lib"
built     = "build/eco/handoff/kindula_ddc_SS.lib"

[[rebuilt]]
committed = "views/1.1/kindula_ddc_FF.lib"
built     = "build/eco/handoff/kindula_ddc_FF.lib"

[[rebuilt]]
committed = "views/1.1/kindula_ddc_SS_early.lib"
built     = "build/eco/handoff/kindula_ddc_SS_early.lib"

[[rebuilt]]
committed = "views/1.1/kindula_ddc_FF_early.lib"
built     = "build/eco/handoff/kindula_ddc_FF_early.lib"

# ----------------------------------------------------------------------------
# Fault cases of the ECO
# ----------------------------------------------------------------------------
# The limits run must fail on the 1.0 comparison and on one that compares
# only the integer bits of the residual with the threshold.
[[fault]]
name  = "eco_release_1_0"
build = "sh -c 'patch -d build/eco/src -p4 < tests/cases/eco_release_1_0.patch'"
fails = "bench"

[[fault]]
name  = "eco_integer_bits"
build = "sh -c 'patch -d build/eco/src -p4 < tests/cases/eco_integer_bits.patch'"
fails = "bench"

# The transplant's removed instances must equal the exceptions above.
[[fault]]
name    = "eco_removed_list"
build   = "sh -c 'echo u_extra_gate >> build/eco/flow/removed.txt'"
command = "python3 eco/check_removed.py --config signoff/kindula_ddc_eco.toml --removed build/eco/flow/removed.txt"
says    = "removed but not excepted: u_extra_gate"
needs   = ["build/eco/flow/removed.txt"]
