# Parasitics of the routed layout

# CHECK_DESIGN is the routed database, CHECK_RCX_RULES the extraction rules and CHECK_SPEF the file to write.
foreach key {CHECK_DESIGN CHECK_RCX_RULES CHECK_SPEF} {
    if {![info exists ::env($key)] || $::env($key) eq ""} {
        puts "FAIL extract: setting $key is missing"
        exit 1
    }
}
foreach key {CHECK_DESIGN CHECK_RCX_RULES} {
    if {![file readable $::env($key)]} {
        puts "FAIL extract: $::env($key) cannot be read"
        exit 1
    }
}

# Extract with the kit's rules and write the SPEF
read_db $::env(CHECK_DESIGN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
file mkdir [file dirname $::env(CHECK_SPEF)]
write_spef $::env(CHECK_SPEF)
puts "PASS extract: wrote $::env(CHECK_SPEF)"
exit 0
