# ============================================================================
# kindula_ddc.common.toml : macros, scan and crossings of every release,
# speed grade and derivative
# ============================================================================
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
from   = ["u_ring.request_q*"]
to     = ["u_settings.u_request_sync.stage1_q*"]
reason = "four-phase settings request from the ring, two flops on clk; held low by the ring reset pin, so no request leaves the ring before its reset has acted"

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
from   = ["u_ring.snapshot_acknowledge_q*"]
to     = ["u_settings.u_snapshot_sync.stage1_q*"]
reason = "status snapshot acknowledge from the ring, two flops on clk; held high by the ring reset pin, so the core drops its request while the ring is reset"

# The settings frame goes only to the settings registers. Named so, the
# entry leaves a chain 7 that ends on a frame register to each
# configuration's own chain-7 entry.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.transfer_frame*"]
to     = ["u_settings.*"]
reason = "settings frame held in the ring until acknowledged, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_settings.snapshot_data*"]
to     = ["u_ring.snapshot_copy_q*"]
reason = "status snapshot loaded only while the handshake is at rest and held in the core until acknowledged, also across a core reset, which leaves the request alone; copied when the synchronized request rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, synchronized by two flops on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, synchronized by two flops on ring_clk; it also gates the settings request and the snapshot acknowledge ahead of the core's first synchronizer stages"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_defect_tdata[0]", "m_defect_tdata[1]", "m_defect_tdata[2]", "m_defect_tdata[3]",
          "m_defect_tdata[4]", "m_defect_tdata[5]", "m_defect_tdata[6]", "m_defect_tdata[7]",
          "m_defect_tdata[8]", "m_defect_tdata[9]"]
reason = "bits 9:0 of every defect and overflow record are zero by the record format"
