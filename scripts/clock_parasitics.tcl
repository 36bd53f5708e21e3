# ---------------------------------------------------------------------------
# clock_parasitics.tcl : slow and fast parasitics of the final layout
# ---------------------------------------------------------------------------

source flow/settings.tcl

foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
read_def $::env(DEF)

# The Liberty sets the units in which the platform gives its via values
foreach lib $slow_libs {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The kit's rules hold one corner and no via resistance, so the vias take
# the platform's values and each corner scales the nominal result by
# RC_SPREAD, high at slow and low at fast.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Each adjustment scales the extracted values, not the last adjusted ones
set spread $::env(RC_SPREAD)
set high [expr {1.0 + $spread}]
set low  [expr {1.0 - $spread}]

adjust_rc -res_factor $high -cc_factor $high -gndc_factor $high
write_spef $::env(SPEF_DIR)/slow.spef

adjust_rc -res_factor $low -cc_factor $low -gndc_factor $low
write_spef $::env(SPEF_DIR)/fast.spef

puts "PARASITICS written"
