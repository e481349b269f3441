# Crete-SLL removal of unloaded buffers

# Remove every buffer whose output drives nothing. Timing repair can leave one behind
# when it rebuffers a net and a later move takes its last load away.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                lappend removed $inst
            }
        }
    }
    foreach inst $removed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    puts "Unloaded buffers removed: [llength $removed]"
}
