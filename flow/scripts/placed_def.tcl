# DEF of a placed database

read_db $::env(STAGE_INPUT)
write_def $::env(STAGE_OUTPUT)
puts "placed DEF of [[ord::get_db_block] getName]: [llength [[ord::get_db_block] getInsts]] instances"
