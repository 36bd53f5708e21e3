# ---------------------------------------------------------------------------
# parasitics.tcl : extracted wires for timing at both corners
# ---------------------------------------------------------------------------

# The cuts take the resistance of sign-off's extraction, in ohms. The slow
# corner reads the capacitance at 1.12 of nominal and the fast one at 0.88,
# as sign-off's maximum and minimum RC.
proc read_extracted_parasitics {name} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 nominal
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef [stage_file $name spef]

    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [stage_file ${name}_$corner spef]
        exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" [stage_file $name spef] > $spef
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
            error "no capacitance unit to scale in $spef"
        }
        read_spef -corner $corner $spef
    }
}
