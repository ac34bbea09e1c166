# Estimates after global routing take the extraction rules. With the
# platform's fitted values per layer alone they put the clock pins 41 ps
# late on average and up to 60 ps (r26, wide trunk wires priced at the
# minimum width), and hold repair then buffered ends that meet hold once
# routed. -flow keeps the rules in force over the platform's RC script.
set_extraction_rules_file -flow $::env(RCX_RULES)
