# Via resistance from the technology LEF
# The platform's RC settings put 2 ohm on every via, which extraction would
# take; sign-off takes the kit's LEF values (20 ohm on Via1 to Via4), so the
# layout steps time with those too.
set file [open $::env(TECH_LEF)]
set lef [read $file]
close $file
foreach {-> name body} [regexp -all -inline {\nLAYER\s+(\w+)\s*\n(.*?)\nEND\s+\1\M} $lef] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.]+)} $body -> ohms]} {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}
