set dsa_mode shift
source flow/sdc/dsa_chip.sdc
