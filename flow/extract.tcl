# Parasitics of a routed database with the platform's rules, one SPEF a corner.
# The rules are nominal, so capacitance is scaled by the spread of the kit's other rule sets.
set_thread_count $::env(THREADS)
set odb_file $::env(EXTRACT_ODB)
set spef_dir $::env(EXTRACT_DIR)
file mkdir $spef_dir

read_db $odb_file
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_dir/nominal.spef

set input [open $spef_dir/nominal.spef]
set text [read $input]
close $input
# A flat name may hold a slash, which the reader would take for a hierarchy divider
set header [string range $text 0 [string first "*D_NET" $text]]
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
    regsub {\*DIVIDER /} $text {*DIVIDER |} text
}
foreach {corner scale} $::env(RC_SCALES) {
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set output [open $spef_dir/$corner.spef w]
    puts -nonewline $output $scaled
    close $output
}
file delete $spef_dir/nominal.spef
