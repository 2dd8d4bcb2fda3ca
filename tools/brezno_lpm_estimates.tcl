# the fitted layer values, then the kit's extraction rules, so that estimates foretell extraction;
# rules read before the layer values would be ended by them
source [file join [file dirname [file normalize [info script]]] .. flow brezno_lpm layer_rc.tcl]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
