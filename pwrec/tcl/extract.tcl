# Start database extraction

foreach name {PWREC_LIBERTY PWREC_DATABASE PWREC_RC_RULES PWREC_SET_RC PWREC_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "extract.tcl: environment variable $name is not set"
  }
}

# Read the corner libraries first because setRC.tcl needs command units.
foreach path $::env(PWREC_LIBERTY) {
  read_liberty $path
}
read_db $::env(PWREC_DATABASE)
source $::env(PWREC_SET_RC)

# Extraction drops the router's patches from the in-memory database, so
# nothing here may write the database afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PWREC_RC_RULES)

write_spef $::env(PWREC_SPEF).tmp
file rename -force $::env(PWREC_SPEF).tmp $::env(PWREC_SPEF)
puts "pwrec: wrote $::env(PWREC_SPEF)"
