# Wiring check after detailed routing

check_wiring
