# laypnr's own report after placement: the worst late path of each register,
# port or bus, and whether logic, wire or skew spends its time.

report_failing_paths -format tsv -slack_max 0.5 -max_count 200 \
  -file $::env(REPORTS_DIR)/3_place_failing_paths.tsv
