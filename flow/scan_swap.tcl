# Scan flops in place of the synthesized ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: the netlist has no net scan_en"
}

# The swap keeps every connection and adds the scan pins. A plain master
# swap refuses cells whose pin lists differ, so each flop is rebuilt under
# its own name. Until the chains are stitched, a flop shifts its own output.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::env(SCAN_CELLS) $plain]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $::env(SCAN_SKIP) $name]} {
        incr skipped
        continue
    }
    set scan_master [$db findMaster [dict get $::env(SCAN_CELLS) $plain]]

    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst

    set q [$scan findITerm Q]
    set q_net [$q getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_q"]
        $q connect $q_net
    }
    [$scan findITerm SCD] connect $q_net
    [$scan findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $skipped synchronizer stages left plain"
