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
  "_56622_", "_56623_", "_56624_", "_56625_", "_56626_", "_56627_", "_56628_", "_56629_",
  "_56630_", "_56631_", "_56632_", "_56633_", "_56634_", "_56635_", "_56636_", "_56637_",
  "_56638_", "_56639_", "_56640_", "_56641_", "_56642_", "_56643_", "_56644_", "_56645_",
  "_56646_", "_56647_", "_56648_", "_56649_", "_56650_", "_56651_", "_56652_", "_56653_",
  "_56654_", "_56655_", "_56656_", "_56657_", "_56658_", "_56659_", "_56660_", "_56661_",
  "_56662_", "_56663_", "_56664_", "_56665_", "_56666_", "_56667_", "_56668_", "_56669_",
  "_56670_", "_56671_", "_56672_", "_56673_", "_56674_", "_56675_", "_56676_", "_56677_",
  "_56678_", "_56679_", "_56680_", "_56681_", "_56682_", "_56683_", "_56684_", "_56685_",
  "_56686_", "_56687_", "_56688_", "_56689_", "_56690_", "_56766_", "_56767_", "_56768_",
  "_56769_", "_56770_", "_56771_", "_56772_", "_56773_", "_56774_", "_56775_", "_56776_",
  "_56777_", "_56778_", "_56779_", "_56780_", "_56781_", "_56782_", "_56783_", "_56784_",
  "_56785_", "_56786_", "_56787_", "_56788_", "_56789_", "_56790_", "_56791_", "_56792_",
  "_56793_", "_56794_", "_56795_", "_56796_", "_56797_", "_56798_", "_56799_", "_56800_",
  "_56801_", "_56802_", "_56803_", "_56804_", "_56805_", "_56806_", "_56807_", "_56808_",
  "_56809_", "_56810_", "_56811_", "_56812_", "_56813_", "_56814_", "_56815_", "_56816_",
  "_56817_", "_56818_", "_56819_", "_56820_", "_56821_", "_56822_", "_56823_", "_56824_",
  "_56825_", "_56826_", "_56827_", "_56828_", "_56829_", "_56830_", "_56831_", "_56832_",
  "_56833_", "_56834_", "_56835_", "_56836_"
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

# run r44: 266 added (261 in the new cones, 5 hold buffers)
[[goal]]
figure = "cells_added"
max    = 360

# run r44: 140, the gates of the old cones that [frozen] lists
[[goal]]
figure = "cells_removed"
max    = 140

# run r44: 512 nets rerouted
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
