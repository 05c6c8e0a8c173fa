#!/usr/bin/env python3
# ==============================================================================
# grade_utilization.py : fault case, a grade netlist above 56% of its core
# ==============================================================================
# Appends 2,400 unconnected DFFHQNx1 flops (about 700 um2, five points of the
# fixed core) to the synthesized netlist in GRADE_FLOW, so that the grade's
# floorplan check must fail on utilization.
import os
import pathlib

netlist = pathlib.Path(os.environ["GRADE_FLOW"]) / "1_synth.v"
text = netlist.read_text()
end = text.rindex("endmodule")
extra = "".join(f" DFFHQNx1_ASAP7_75t_L utilization_fault_{index} (\n  );\n" for index in range(2400))
netlist.write_text(text[:end] + extra + text[end:])
print(f"grade_utilization: 2400 flops added to {netlist}")
