# Layout tool setup

# Estimate wires from the platform's extraction rules, so that placement slack foretells extraction
set_extraction_rules_file $rcx_rules
