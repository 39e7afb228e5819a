# ----------------------------------------------------------------------------
# extract.tcl
# Extraction with the platform's via resistances
# ----------------------------------------------------------------------------

# The technology LEF leaves the cut layers without resistance, and the
# platform gives theirs (in kohm) to the estimates alone, so extraction
# would count every via as free. The cut layers take the platform's values
# first, as sign-off's extraction does. The database's wires are not
# touched here, but extraction reorders them, so a session that writes its
# database must not call this.
proc extract_with_vias {} {
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    set set 0
    foreach {- layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "extract: no layer $layer in the technology"
        }
        $cut setResistance [expr {$kohm * 1000.0}]
        incr set
    }
    if {$set < 6} {
        error "extract: only $set via resistances read from setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
