# Netlist of a layout database for the equivalence check

read_db $::env(EQUIV_DB)

# Tap, fill and decap cells have no signal pins and no Liberty view, so they are left out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set types [lmap term [$master getMTerms] { $term getSigType }]
        if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(EQUIV_VERILOG)
