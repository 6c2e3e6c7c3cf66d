# one spare input cut from its tie
set inst [[ord::get_db_block] findInst [format "%s01_nand2_0" $spare_prefix]]
[$inst findITerm A] disconnect
puts "case: [$inst getName]/A floats"
