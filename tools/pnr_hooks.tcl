# Hooks of the layout flow for laypnr. The stage scripts keep to OpenROAD's
# commands and call these procs where laypnr's own commands or options serve.

# timing, repairs and reports read setup and hold as the sign-off's tables do
proc aim_at_signoff {} {
    set_signoff_aim -plain
}

# estimates follow the extraction rules rather than the platform's wire values
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# a bounded skew, no inverters, and no copies of the root clock gates
proc tree_options {skew} {
    return [list -no_inverters -no_gate_clones -max_skew $skew]
}

# repair on exact extraction, with routing of each round
proc repair_routed {hold_margin rules} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args "-exact -ext_model_file $rules"
}

proc extract_exact {rules} {
    extract_parasitics -exact -ext_model_file $rules
}

# the router's checker on the finished layout; returns the marker count
proc count_route_violations {report} {
    return [detailed_route -check_only -output_drc $report]
}

# an eco frees only a few cells, so their repair may spend area well beyond the default's
# trade of area against slack
proc repair_freely {} {
    set_opt_config -area_per_period 20
}
