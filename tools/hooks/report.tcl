# Failing paths by register, with the share of logic, wire and skew
report_failing_paths -format tsv -max_count 40 -file $::build_dir/failing_$::env(REPORT_MODE).tsv
