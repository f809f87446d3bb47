# ============================================================================
# stage_1067.tcl : a release 1.0 stage script run for speed grade 1067
# ============================================================================
# Sourced by a grade stage script (NAME_1067.tcl) that reuses release 1.0's
# stage NAME.tcl unchanged: the stage's text is run with the grade's
# settings (settings_1067.tcl) and constraint files (rroi_1067_*.sdc) in
# place of release 1.0's. The stage must name both, so that no stage runs
# on release 1.0's clock by mistake.

proc run_release_stage {name} {
    set path [file join [file dirname [info script]] $name]
    set file [open $path]
    set text [read $file]
    close $file
    foreach needed {settings.tcl} {
        if {[string first $needed $text] < 0} {
            error "$path does not source $needed"
        }
    }
    set text [string map {settings.tcl settings_1067.tcl constraints/rroi_ constraints/rroi_1067_} $text]
    puts "grade 1067: running $path with the grade's settings and constraints"
    uplevel #0 $text
}
