# After detailed routing: setup and hold repaired on extracted wires, and the changed nets routed again

# Repair before routing reads estimated wires; on the extracted ones, hold on the spine's clk-to-axi_clk
# and pass-through paths read up to 12 ps worse at SS (runs/route_top_1.rst). 3 ps of hold margin
# covers sign-off's own extraction.
repair_routed_timing -hold_margin 3 -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
