# Global placement hook of the block with spare cells

# Fix the spare islands on the placement, ahead of legalizing, so that the other cells give way to them
source flow/spare/spare_cells.tcl

# Stitch the chains, which leave the spare flops out, and move the port buffers to their pins
source flow/g1600/scan_stitch.tcl
source flow/port_buffers.tcl
