# Outline of release 1.4: the 1.0 block's, which the drop-in keeps
include flow/outline.mk
