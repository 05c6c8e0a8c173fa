# ============================================================================
# kindula_ddc.supply.toml : supply feed points in the outline of release 1.0
# ============================================================================
# Read by releases 1.0 and 1.1 and by the 1,250 MHz grade, which share the
# outline. The compact derivative lists its own.
# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Supply bumps of 16 um in rows 25 um apart, each centred on an M9 strap of
# its rail. Along a row the rails alternate 32.4 um apart, and the rows are
# offset, so each rail's bumps stand about 50 um apart. Each bump feeds its
# strap at five points under the pad. The macros' power is the
# specification's.
[power]
sources.VDD = [
  ["M9", 14.96, 4.0], ["M9", 14.96, 8.0], ["M9", 14.96, 12.0], ["M9", 14.96, 16.0], ["M9", 14.96, 20.0],
  ["M9", 79.76, 4.0], ["M9", 79.76, 8.0], ["M9", 79.76, 12.0], ["M9", 79.76, 16.0], ["M9", 79.76, 20.0],
  ["M9", 144.56, 4.0], ["M9", 144.56, 8.0], ["M9", 144.56, 12.0], ["M9", 144.56, 16.0], ["M9", 144.56, 20.0],
  ["M9", 58.16, 29.0], ["M9", 58.16, 33.0], ["M9", 58.16, 37.0], ["M9", 58.16, 41.0], ["M9", 58.16, 45.0],
  ["M9", 122.96, 29.0], ["M9", 122.96, 33.0], ["M9", 122.96, 37.0], ["M9", 122.96, 41.0], ["M9", 122.96, 45.0],
  ["M9", 14.96, 54.0], ["M9", 14.96, 58.0], ["M9", 14.96, 62.0], ["M9", 14.96, 66.0], ["M9", 14.96, 70.0],
  ["M9", 79.76, 54.0], ["M9", 79.76, 58.0], ["M9", 79.76, 62.0], ["M9", 79.76, 66.0], ["M9", 79.76, 70.0],
  ["M9", 144.56, 54.0], ["M9", 144.56, 58.0], ["M9", 144.56, 62.0], ["M9", 144.56, 66.0], ["M9", 144.56, 70.0],
  ["M9", 58.16, 79.0], ["M9", 58.16, 83.0], ["M9", 58.16, 87.0], ["M9", 58.16, 91.0], ["M9", 58.16, 95.0],
  ["M9", 122.96, 79.0], ["M9", 122.96, 83.0], ["M9", 122.96, 87.0], ["M9", 122.96, 91.0], ["M9", 122.96, 95.0],
]
sources.VSS = [
  ["M9", 47.36, 4.0], ["M9", 47.36, 8.0], ["M9", 47.36, 12.0], ["M9", 47.36, 16.0], ["M9", 47.36, 20.0],
  ["M9", 112.16, 4.0], ["M9", 112.16, 8.0], ["M9", 112.16, 12.0], ["M9", 112.16, 16.0], ["M9", 112.16, 20.0],
  ["M9", 25.76, 29.0], ["M9", 25.76, 33.0], ["M9", 25.76, 37.0], ["M9", 25.76, 41.0], ["M9", 25.76, 45.0],
  ["M9", 90.56, 29.0], ["M9", 90.56, 33.0], ["M9", 90.56, 37.0], ["M9", 90.56, 41.0], ["M9", 90.56, 45.0],
  ["M9", 47.36, 54.0], ["M9", 47.36, 58.0], ["M9", 47.36, 62.0], ["M9", 47.36, 66.0], ["M9", 47.36, 70.0],
  ["M9", 112.16, 54.0], ["M9", 112.16, 58.0], ["M9", 112.16, 62.0], ["M9", 112.16, 66.0], ["M9", 112.16, 70.0],
  ["M9", 25.76, 79.0], ["M9", 25.76, 83.0], ["M9", 25.76, 87.0], ["M9", 25.76, 91.0], ["M9", 25.76, 95.0],
  ["M9", 90.56, 79.0], ["M9", 90.56, 83.0], ["M9", 90.56, 87.0], ["M9", 90.56, 91.0], ["M9", 90.56, 95.0],
]
