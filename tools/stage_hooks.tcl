# Router settings beyond OpenROAD's commands, sourced by the layout stages from placement on

# Repairs of nets against switching neighbours, by level as coupling_repairs in flow/settings.tcl
# gives them. Off, they also end on resets, SRAM inputs and wires over hardened blocks.
set_signoff_parts -noise_cures $coupling_repairs

# Wire estimates from the platform's extraction rules, which the sign-off extracts with too. With the
# LEF's layer values alone, the tree was built for wires that came out 0.2 ns slower once routed, and
# the worst data path lost 1.5 ns between the global route and extraction.
set_extraction_rules_file $platform/rcx_patterns.rules
