# estimates follow the kit's extraction rules, as sign-off's extraction does
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
