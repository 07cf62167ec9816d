# Spare outputs in use
# Release 2.4, the correction stall: the gates, buffers and registers that the ECO
# takes into use, and each module's TIEHI that a used gate's unused input needs
spare_expander_00_buf0/Y
spare_expander_00_nand3/Y
spare_expander_00_nor2_0/Y
spare_expander_00_sdfh0/QN
spare_expander_00_xnor2/Y
spare_expander_01_nand2_0/Y
spare_expander_01_nor3/Y
spare_expander_01_sdfh0/QN
spare_hash_04_inv0/Y
spare_hash_04_nor2_0/Y
spare_ingress_02_inv0/Y
spare_ingress_02_inv1/Y
spare_ingress_02_nor2_0/Y
spare_ingress_02_nor2_1/Y
spare_ingress_05_aoi22_0/Y
spare_ingress_05_aoi22_1/Y
spare_ingress_05_buf0/Y
spare_ingress_05_inv0/Y
spare_ingress_05_inv1/Y
spare_ingress_05_nor2_0/Y
spare_ingress_05_nor2_1/Y
spare_ingress_05_nor3/Y
spare_ingress_05_sdfh0/QN
spare_ingress_05_tiehi/H
spare_ingress_05_xnor2/Y
spare_ingress_05_xor2/Y
spare_ingress_06_buf0/Y
spare_ingress_07_aoi22_0/Y
spare_ingress_07_aoi22_1/Y
spare_ingress_07_inv0/Y
spare_ingress_07_nand2_0/Y
spare_ingress_07_nand2_1/Y
spare_ingress_07_nor2_0/Y
spare_ingress_07_nor2_1/Y
spare_ingress_07_nor3/Y
spare_ingress_07_sdfh0/QN
spare_ingress_07_sdfh1/QN
spare_ingress_07_tiehi/H
spare_sequencer_06_buf0/Y
spare_sequencer_06_sdfh0/QN
spare_sequencer_08_buf0/Y
spare_sequencer_08_inv0/Y
spare_sequencer_08_sdfh0/QN
spare_sequencer_09_inv0/Y
spare_sequencer_09_nor2_0/Y
