# ============================================================================
# drop_output.tcl : copy of a netlist with one output port made a wire
# ============================================================================
# tclsh drop_output.tcl PORT IN.v OUT.v

lassign $argv port source target

set in [open $source]
set text [read $in]
close $in

# ---------------------------------------------------------------- port list
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set changed [regsub -all "(\\(|,)\\s*\\\\?$port\\s*(,|\\))" $header {\1\2} header]
regsub -all {,\s*,} $header {,} header
regsub -all {\(\s*,} $header {(} header
regsub -all {,\s*\)} $header {)} header

# ---------------------------------------------------------------- declaration
set body [string range $text [expr {$header_end + 1}] end]
incr changed [regsub "\\moutput(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]

if {$changed != 2} {
    puts stderr "drop_output: $port not found as one output of the top in $source"
    exit 1
}
set out [open $target w]
puts -nonewline $out "$header$body"
close $out
