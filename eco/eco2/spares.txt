# Spare cells that ECO 2 uses, one instance name a line
spare_32_sdfrbpq_1_0
spare_32_nand2_1_0
spare_32_nand2_1_1
spare_32_inv_2_0
spare_32_o21ai_1_0
spare_33_inv_2_0
spare_33_and2_1_0
spare_33_a21oi_1_0
spare_33_inv_2_1
spare_33_a21oi_1_1
spare_33_inv_4_0
