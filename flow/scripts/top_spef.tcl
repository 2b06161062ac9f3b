# Parasitics and timing of the routed top at each corner

define_corners slow fast
foreach library $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(DATABASE)

# The platform has one set of extraction rules, so both corners take the
# same parasitics. Each file is still read for its own corner, because a
# single read leaves the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $::env(OUTPUT)_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUTPUT)_$corner.spef
}
puts "parasitics written to $::env(OUTPUT)_slow.spef and $::env(OUTPUT)_fast.spef"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# worst setup at the slow corner and worst hold at the fast one
report_checks -path_delay max -corner slow -format end -group_path_count 3
report_checks -path_delay min -corner fast -format end -group_path_count 3
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(OUTPUT)_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(OUTPUT)_paths.txt
