# Spare outputs in use in the trial of release 2.4
spare_ingress_05_nand2_0/Y
spare_ingress_05_tiehi/H
