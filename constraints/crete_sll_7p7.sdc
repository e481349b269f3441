# Crete-SLL constraints of the 7.7 ns speed grade: the block's constraints with the
# grade's period and port budgets (specification, section Speed grades)
set ::crete_grade 7p7
source [file join [file dirname [info script]] crete_sll.sdc]
