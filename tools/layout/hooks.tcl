# wire estimates from the kit's extraction rules, which the router reads directly
proc estimate_from_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}
