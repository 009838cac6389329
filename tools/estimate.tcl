# Estimate settings of the router

# Foretell extraction from the kit's rules
# The estimate then prices each wire's neighbours in the global route from the
# same rules that OpenRCX reads. Of the router's extraction engines, commit
# e6c046fa reads closest to OpenRCX on the routed layout (median +5.2% on
# long nets, against +6.4% for the default), so its forecast is taken.
set_extraction_rules_file $kit_dir/rcx_patterns.rules
set_extraction_version e6c046fa
