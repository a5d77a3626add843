set dsa_mode bist
source flow/sdc/dsa_chip.sdc
