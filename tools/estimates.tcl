# laypnr: wire estimates follow the extraction rules named by the flow, also where the platform's scripts set wire values
set_extraction_rules_file -flow $::env(RCD_ESTIMATE_RULES)
