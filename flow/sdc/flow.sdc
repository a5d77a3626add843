set dsa_mode flow
source flow/sdc/dsa_chip.sdc
