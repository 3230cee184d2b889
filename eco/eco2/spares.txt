# Spare cells that ECO 2 uses, one instance name a line
spare_32_nand2_1_0
spare_33_sdfrbpq_1_0
spare_33_nand2_1_0
spare_33_inv_2_0
spare_33_o21ai_1_0
spare_33_nand2_1_1
spare_33_nand2_2_0
spare_33_inv_2_1
spare_34_nand2_1_0
spare_34_o21ai_1_0
spare_34_inv_2_0
spare_34_o21ai_1_1
spare_34_inv_2_1
