# ============================================================================
# kindula_ddc.toml : sign-off configuration of the flat block
# ============================================================================
include  = "signoff/kindula_ddc.limits.toml"
design   = "design.json"
patience = 3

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
# Scan ports in the functional mode
# ----------------------------------------------------------------------------
# The scan ports carry nothing in func. The SDC gives them the defect
# stream's budget so that the stitched paths stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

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

# ----------------------------------------------------------------------------
# Hand-off views and the project's fault cases
# ----------------------------------------------------------------------------
# The committed LEF and Liberty equal those that make handoff writes.
[[rebuilt]]
committed = "views/kindula_ddc.lef"
built     = "build/handoff/kindula_ddc.lef"

[[rebuilt]]
committed = "views/kindula_ddc_SS.lib"
built     = "build/handoff/kindula_ddc_SS.lib"

[[rebuilt]]
committed = "views/kindula_ddc_FF.lib"
built     = "build/handoff/kindula_ddc_FF.lib"

# The views check runs only the part that reads the damaged view. Each
# command calls its tool directly, so that no file date rebuilds the flow.
[[fault]]
name    = "views_lef_pin"
build   = "tclsh tests/cases/views_lef_pin.tcl"
command = "env VIEWS_ITEMS=abstract VIEWS_CHECK=build/views_check openroad -exit -no_init scripts/check_views.tcl"
says    = "FAIL lef_pin_order"
needs   = ["build/flow/6_final.def"]

[[fault]]
name    = "views_lib_arc"
build   = "tclsh tests/cases/views_lib_arc.tcl"
command = "env VIEWS_ITEMS=timing VIEWS_CORNERS=FF VIEWS_KINDS=output_max VIEWS_CHECK=build/views_check openroad -exit -no_init scripts/check_views.tcl"
says    = "FAIL timing_FF"
needs   = ["build/handoff/kindula_ddc.v", "build/handoff/kindula_ddc_FF.spef"]

# An output left without its delay must not pass as a register behind a
# clock gate held open in shift.
[[fault]]
name    = "views_sdc_delay"
build   = "tclsh tests/cases/views_sdc_delay.tcl"
command = "env VIEWS_ITEMS=sdc VIEWS_CHECK=build/views_check openroad -exit -no_init scripts/check_views.tcl"
says    = "finding: unconstrained scan_out[2]"
needs   = ["build/handoff/kindula_ddc.v"]

# Floorplan and chain checks, one fault each, put into the database in place
[[fault]]
name    = "floorplan_pin_order"
build   = "env CHECK_DB=build/flow/3_1_global_place.odb CHECK_FAULT=pin_order FAULT_DB=build/flow/3_1_global_place.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_DB=build/flow/3_1_global_place.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says    = "FAIL  pin_order_north"
needs   = ["build/flow/3_1_global_place.odb", "build/flow/1_synth.v"]

[[fault]]
name    = "chain_break"
build   = "env CHECK_DB=build/flow/3_4_scan_stitch.odb CHECK_FAULT=chain_break FAULT_DB=build/flow/3_4_scan_stitch.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_DB=build/flow/3_4_scan_stitch.odb openroad -exit -no_init scripts/check_floorplan.tcl"
says    = "FAIL  scan_chains"
needs   = ["build/flow/3_4_scan_stitch.odb", "build/flow/1_synth.v"]

# CI flow checks: a constraint fault added to the functional SDC of the copy,
# and a cell whose supply pin is cut
[[fault]]
name    = "sdc_unconstrained"
build   = "sh -c 'cat tests/cases/sdc_unconstrained.tcl >> constraints/func.sdc'"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_STAGE=3_1_global_place.odb CHECK_SDC=constraints/func.sdc openroad -exit -no_init flow/ci_checks.tcl"
says    = "is unconstrained"
needs   = ["build/flow/3_1_global_place.odb"]

# ci_checks.tcl reports an unmatched name only as an STA warning, which the
# flow's make rules turn into a failure. The command does the same.
[[fault]]
name    = "sdc_unmatched"
build   = "sh -c 'cat tests/cases/sdc_unmatched.tcl >> constraints/func.sdc'"
command = "sh -c 'env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_STAGE=3_1_global_place.odb CHECK_SDC=constraints/func.sdc openroad -exit -no_init flow/ci_checks.tcl > build/sdc_unmatched.log 2>&1; status=$?; cat build/sdc_unmatched.log; test $status -eq 0 && ! grep -qE \"STA-[0-9]+\\] [a-z ]+ .[^ ]*. not found\" build/sdc_unmatched.log'"
says    = "not found"
needs   = ["build/flow/3_1_global_place.odb"]

[[fault]]
name    = "supply_open"
build   = "env CHECK_DB=build/flow/3_1_global_place.odb CHECK_FAULT=supply_open FAULT_DB=build/flow/3_1_global_place.odb openroad -exit -no_init tests/cases/floorplan_faults.tcl"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CHECK_STAGE=3_1_global_place.odb CHECK_SDC=constraints/func.sdc openroad -exit -no_init flow/ci_checks.tcl"
says    = "is on no supply net"
needs   = ["build/flow/3_1_global_place.odb"]

# Clock report: a clock-path slew limit that the tree misses
[[fault]]
name    = "clock_slew_limit"
build   = "sh -c 'cat tests/cases/clock_slew_limit.tcl >> constraints/func.sdc'"
command = "env FLOW_BUILD=build/flow PROJECT_ROOT=. CORNER_DB=build/flow/6_final.odb CORNER_SPEF=build/flow/6_final.spef MODE=func CORNER=slow openroad -exit -no_init scripts/clock_report.tcl"
says    = "over the clock-path slew limit"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
