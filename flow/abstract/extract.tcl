# Extraction of a routed level

# read the routed level from its DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set corner $::env(EXTRACT_CORNER)
set spef $::env(EXTRACT_SPEF)

# The kit's rules are nominal. The sign-off command takes a corner's wires as the nominal
# extraction with its capacitance scaled by 1.12 (slow) or 0.88 (fast) and the resistance kept,
# so each file is the nominal one with its capacitance unit changed.
set scales {slow 1.12 typ 1 fast 0.88}
if {![dict exists $scales $corner]} {
  error "extract: no capacitance scale for corner $corner"
}

# extract the nominal wires
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $spef.nominal

# set the corner's capacitance unit in the header
set handle [open $spef.nominal]
set text [read $handle]
close $handle
set header_end [string first "*NAME_MAP" $text]
set header [string range $text 0 [expr {$header_end - 1}]]
if {$header_end < 0 || [regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT [dict get $scales $corner] PF" header] != 1} {
  error "extract: no line *C_UNIT 1 PF in the header of $spef.nominal"
}
set handle [open $spef w]
puts -nonewline $handle $header
puts -nonewline $handle [string range $text $header_end end]
close $handle
file delete $spef.nominal
puts "extract: wrote $spef, corner $corner, [llength [[ord::get_db_block] getNets]] nets, capacitance x[dict get $scales $corner]"
