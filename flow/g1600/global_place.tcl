# Global placement hook of the 1.6 GHz speed grade

# Stitch the chains on the placement that the rest of the flow keeps. With the pins of 1.1 fixed the flow
# skips its placement without pins, so chains stitched before this step follow netlist order.
source flow/g1600/scan_stitch.tcl

# Move the port buffers to their pins, as 1.0 does
source flow/port_buffers.tcl
