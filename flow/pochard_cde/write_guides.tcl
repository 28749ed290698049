read_db $env(PNR_DIR)/4_groute.odb
write_guides $env(GUIDES)
