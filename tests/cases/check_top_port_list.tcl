# expect: port_list scan_en
# The top without its scan_en port.
read_db $::env(CASE_ODB)
odb::dbBTerm_destroy [[ord::get_db_block] findBTerm scan_en]
write_db $::env(CASE_OUT)
