# Parasitics as sign-off extracts them

# The router's own extraction puts about 12% more capacitance on the nets
# than OpenROAD's (run r15), so the ingress tuning reads OpenROAD's, with the
# kit's rules and sign-off's via resistances in ohms a cut.
foreach lef $::env(SPEF_LEFS) {
    read_lef $lef
}
read_def $::env(SPEF_DEF)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
