# Parasitics of a routed DEF in the open tool's extractor, the one that the
# sign-off uses, with the same cut resistances; the router's own extraction
# read about a third of the capacitance on these layouts.
source flow/common/platform.tcl
source flow/$::env(DESIGN)/setup.tcl

read_physical
read_def $::env(DEF)

# cut resistances in ohms, from the platform's RC settings
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
