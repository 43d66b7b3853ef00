read_lef $::env(SPE_TECH_LEF)
foreach lef [concat $::env(SPE_CELL_LEFS) $::env(SPE_MACRO_LEFS) $::env(SPE_BLOCK_LEFS)] {
  read_lef $lef
}
read_db $::env(SPE_IN)

# every instance of the stage's database with its master
set file [open $::env(SPE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
