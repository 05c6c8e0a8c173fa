# ============================================================================
# kindula_ddc.modes.toml : modes of the 1,125 MHz grade (releases 1.0 and 1.1)
# ============================================================================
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
# Scan chain 7 in the functional mode
# ----------------------------------------------------------------------------
# Chain 7 ends on a register of the ring, which the stitching by placement
# chooses (u_ring.transfer_frame[117] in run r44). Its port is used only in
# shift, where both are on ring_clk, while the functional SDC times the scan
# ports on clk.
[[crossing]]
scheme = "other"
from   = ["u_ring*"]
to     = ["scan_out[7]"]
modes  = ["func"]
reason = "scan_out[7] carries chain 7 in shift only; in func it is a test port that nothing outside samples"
