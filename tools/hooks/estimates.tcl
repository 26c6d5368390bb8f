# Estimates from the extraction rules

# Price placed and globally routed wires as the extraction will, so that the
# clock trunks are tuned on the resistance and capacitance that sign-off
# reads. The rules stay in force when the kit's RC script runs again.
set_extraction_rules_file -flow $::platform/rcx_patterns.rules
