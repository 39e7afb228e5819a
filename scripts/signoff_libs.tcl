# ----------------------------------------------------------------------------
# signoff_libs.tcl
# Liberty list of a sign-off timing session
# ----------------------------------------------------------------------------

# The sign-off run writes its own sta session per mode and corner, and its
# Liberty list, cluster views included, is the one to time against.
proc signoff_libs {session} {
    set handle [open $session]
    set text [read $handle]
    close $handle
    set line [lindex [regexp -inline -line {^set ::so::libs \[list .*\]$} $text] 0]
    if {$line eq ""} { fail "no Liberty list in $session" }
    eval [string map {::so::libs libs} $line]
    return $libs
}
