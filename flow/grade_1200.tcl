# Settings of the 1.2 GHz speed grade, read after settings.tcl; each changes one of the block's with its reason.
