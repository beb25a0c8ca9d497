# ==============================================================================
# estimate_rules.tcl    laypnr wire estimates from the extraction rules
# ==============================================================================

# Once laypnr has read the extraction rules its estimates foretell the
# extraction, and -flow keeps them when the platform scripts set wire
# figures afterwards.
set_extraction_rules_file -flow $::env(RCX_RULES)
