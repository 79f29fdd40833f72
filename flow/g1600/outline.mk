# Outline of the speed-grade study: the 1.0 block's, which a drop-in of 1.1 keeps
include flow/outline.mk
