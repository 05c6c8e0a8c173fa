# ============================================================================
# kindula_ddc.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/kindula_ddc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$layout.odb"
gds   = "build/flow/6_final.gds"

# The routed database under judgement; a working run may name an earlier
# stage with -D layout=NAME.
[vars]
layout = "6_final"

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
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# The kit ships no behavioural model for this macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.transfer_request*"]
to     = ["u_settings.u_request_sync.stage1_q*"]
reason = "four-phase settings request from the ring, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.transfer_acknowledge*"]
to     = ["u_ring.u_acknowledge_sync.stage1_q*"]
reason = "settings acknowledge from the core, two flops on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings.snapshot_request*"]
to     = ["u_ring.u_snapshot_sync.stage1_q*"]
reason = "four-phase status snapshot request from the core, two flops on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.snapshot_acknowledge*"]
to     = ["u_settings.u_snapshot_sync.stage1_q*"]
reason = "status snapshot acknowledge from the ring, two flops on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer_frame*"]
reason = "settings frame held in the ring until acknowledged, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_settings.snapshot_data*"]
to     = ["u_ring.snapshot_copy_q*"]
reason = "status snapshot held in the core until acknowledged, copied when the synchronized request rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, synchronized by two flops on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, synchronized by two flops on ring_clk"

# Chain 7 ends on the ring reset synchronizer's second stage. Its port is
# used only in shift, where both are on ring_clk, while the functional SDC
# times the scan ports on clk.
[[crossing]]
scheme = "other"
from   = ["u_ring_reset.stage2_q"]
to     = ["scan_out[7]"]
modes  = ["func"]
reason = "scan_out[7] carries chain 7 in shift only; in func it is a test port that nothing outside samples"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_defect_tdata[0]", "m_defect_tdata[1]", "m_defect_tdata[2]", "m_defect_tdata[3]",
          "m_defect_tdata[4]", "m_defect_tdata[5]", "m_defect_tdata[6]", "m_defect_tdata[7]",
          "m_defect_tdata[8]", "m_defect_tdata[9]"]
reason = "bits 9:0 of every defect and overflow record are zero by the record format"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Supply bumps of 16 um on a staggered array, each rail's bumps 43.2 um apart
# along a row and 50 um between rows, centred on that rail's M9 straps. Each
# bump feeds its strap at five points under the pad. The macros' power is
# the specification's.
[power]
sources.VDD = [
  ["M9", 36.56, 14.0], ["M9", 36.56, 18.0], ["M9", 36.56, 22.0], ["M9", 36.56, 26.0], ["M9", 36.56, 30.0],
  ["M9", 79.76, 14.0], ["M9", 79.76, 18.0], ["M9", 79.76, 22.0], ["M9", 79.76, 26.0], ["M9", 79.76, 30.0],
  ["M9", 122.96, 14.0], ["M9", 122.96, 18.0], ["M9", 122.96, 22.0], ["M9", 122.96, 26.0], ["M9", 122.96, 30.0],
  ["M9", 36.56, 64.0], ["M9", 36.56, 68.0], ["M9", 36.56, 72.0], ["M9", 36.56, 76.0], ["M9", 36.56, 80.0],
  ["M9", 79.76, 64.0], ["M9", 79.76, 68.0], ["M9", 79.76, 72.0], ["M9", 79.76, 76.0], ["M9", 79.76, 80.0],
  ["M9", 122.96, 64.0], ["M9", 122.96, 68.0], ["M9", 122.96, 72.0], ["M9", 122.96, 76.0], ["M9", 122.96, 80.0],
]
sources.VSS = [
  ["M9", 4.16, 37.0], ["M9", 4.16, 41.0], ["M9", 4.16, 45.0], ["M9", 4.16, 49.0], ["M9", 4.16, 53.0],
  ["M9", 47.36, 37.0], ["M9", 47.36, 41.0], ["M9", 47.36, 45.0], ["M9", 47.36, 49.0], ["M9", 47.36, 53.0],
  ["M9", 90.56, 37.0], ["M9", 90.56, 41.0], ["M9", 90.56, 45.0], ["M9", 90.56, 49.0], ["M9", 90.56, 53.0],
  ["M9", 133.76, 37.0], ["M9", 133.76, 41.0], ["M9", 133.76, 45.0], ["M9", 133.76, 49.0], ["M9", 133.76, 53.0],
  ["M9", 4.16, 84.0], ["M9", 4.16, 88.0], ["M9", 4.16, 92.0], ["M9", 4.16, 96.0], ["M9", 4.16, 100.0],
  ["M9", 47.36, 84.0], ["M9", 47.36, 88.0], ["M9", 47.36, 92.0], ["M9", 47.36, 96.0], ["M9", 47.36, 100.0],
  ["M9", 90.56, 84.0], ["M9", 90.56, 88.0], ["M9", 90.56, 92.0], ["M9", 90.56, 96.0], ["M9", 90.56, 100.0],
  ["M9", 133.76, 84.0], ["M9", 133.76, 88.0], ["M9", 133.76, 92.0], ["M9", 133.76, 96.0], ["M9", 133.76, 100.0],
]
