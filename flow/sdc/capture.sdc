set dsa_mode capture
source flow/sdc/dsa_chip.sdc
