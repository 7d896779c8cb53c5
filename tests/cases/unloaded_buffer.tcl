# A buffer on the clock port's net whose output drives nothing.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] planted_buffer]
[$buffer findITerm A] connect [[$block findBTerm clk] getNet]
[$buffer findITerm Y] connect [odb::dbNet_create $block planted_buffer_out]
write_db $::env(CASE_OUT)
