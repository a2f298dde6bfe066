source flow/common/platform.tcl
source flow/$::env(DESIGN)/setup.tcl

read_physical
read_def $::env(DEF)
save_image -width 1600 $::env(IMAGE)
