# Router steps of the correction order ECO

# Use the extraction rules for every later extraction
proc eco_extraction_setup {rules} {
    set_extraction_rules_file $rules
}

# Extract the routed design for timing
proc eco_extract {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Repair setup, hold, slew and load on extracted parasitics, routing each round
proc eco_repair {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
