source flow/common/platform.tcl
source flow/$::env(DESIGN)/setup.tcl

read_physical
read_def $::env(DEF)

# the supply straps would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
