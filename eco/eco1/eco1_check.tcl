# The router's checker over one box of a database, in a session of its own
read_db $::env(TXBF_CHECK_DB)
drt::check_drc -box $::env(TXBF_CHECK_BOX) -output_file $::env(TXBF_CHECK_OUT)
