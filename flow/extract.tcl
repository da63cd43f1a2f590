# Parasitics of a routed database, with the kit's extraction rules, in a session of its own. Extraction
# rewrites every wire in memory and drops the router's minimum-area patches, so the session that
# extracts never writes the database that it read.
source flow/libraries.tcl
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF).nominal.spef

# The kit's reference rules are nominal. Its other rule sets lie 12% above and below in capacitance,
# which is how the slow and fast corners are timed at sign-off, so each corner gets its own copy with
# the capacitance unit scaled.
set nominal [open $::env(SPEF).nominal.spef r]
set text [read $nominal]
close $nominal
foreach corner {slow fast} scale {1.12 0.88} {
    set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} { error "no capacitance unit in $::env(SPEF).nominal.spef" }
    set file [open $::env(SPEF).$corner.spef.new w]
    puts -nonewline $file $scaled
    close $file
    file rename -force $::env(SPEF).$corner.spef.new $::env(SPEF).$corner.spef
}
unset text scaled
file delete $::env(SPEF).nominal.spef
