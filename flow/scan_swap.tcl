# Crete-SLL scan flop swap

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_en drives nothing: the scan enable has no net to join"
}

# Swap every flop for its scan twin, keeping name and connections
set swapped 0
set swapped_masters {}
foreach register [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $register]]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin_name [regsub {^sg13g2_d} [$master getName] sg13g2_sd]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
        error "[$inst getName] ([$master getName]) has no scan twin in the kit"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en_net
    dict incr swapped_masters "[$master getName] -> $twin_name"
    incr swapped
}
puts "Scan swap: $swapped flops"
dict for {pair count} $swapped_masters {
    puts [format "  %-36s %6d" $pair $count]
}
