# Router settings beyond OpenROAD's commands, sourced by the layout stages from placement on

# Repairs leave nets against switching neighbours alone (resets, SRAM inputs, wires over macros):
# no limit of the sign-off asks for those buffers. At the top's placement they were 1,100 of the
# 1,700 repair buffers, and most stood in the rows under the output buffers, whose wires overflowed.
set_signoff_parts -noise_cures 0

# Wire estimates from the platform's extraction rules, which the sign-off extracts with too. With the
# LEF's layer values alone, the tree was built for wires that came out 0.2 ns slower once routed, and
# the worst data path lost 1.5 ns between the global route and extraction.
set_extraction_rules_file $platform/rcx_patterns.rules
