read_db $::env(FLOW_DB).odb
write_def $::env(FLOW_DB).def
