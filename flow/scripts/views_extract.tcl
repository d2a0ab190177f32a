# Parasitics of the routed block

foreach name {VIEW_DB VIEW_RULES VIEW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS ERROR $name is not set"
    exit 1
  }
}
read_db $::env(VIEW_DB)

# Extract with the rules of one extraction corner
# The database is not written back, because extract_parasitics drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
puts "VIEWS wrote $::env(VIEW_SPEF)"
