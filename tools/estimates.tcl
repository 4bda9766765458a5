# Parasitic estimates that follow extraction, for the layout tool (laypnr)
#
# OpenROAD's estimates go by wire values alone (set_wire_rc, set_layer_rc). laypnr reads the
# kit's extraction rules too, and its estimates then foretell its extraction. The top's clock
# tree step sources this file, so that the tree is balanced on those estimates
# (doc/plan.rst, "Clock"). Another layout tool takes its own command here, or nothing.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
