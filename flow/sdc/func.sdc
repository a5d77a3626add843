set dsa_mode func
source flow/sdc/dsa_chip.sdc
