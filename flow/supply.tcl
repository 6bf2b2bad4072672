# Supply connections: standard cells by their master's class, each SRAM by
# its own instance name
proc connect_supplies {srams} {
    set block [ord::get_db_block]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    foreach inst [$block getInsts] {
        # A dont-touch cell (a spare) refuses any connect. Its supply pins
        # were connected when it was made.
        if {[$inst isDoNotTouch]} continue
        if {[string match CORE* [[$inst getMaster] getType]]} {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type eq "POWER"} { $iterm connect $vdd }
                if {$type eq "GROUND"} { $iterm connect $vss }
            }
        }
    }
    foreach name $srams {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "SRAM $name not found" }
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
    }
}
