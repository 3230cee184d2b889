# ECO 2 connections on the speed grade's routed layout of release 1.3

# Each entry joins an instance pin to a net, taking it off the net that it is
# on. Nets named eco2_* are new, the others are named as the routed layout
# names them. A net that the grade routes above Metal3 may only gain pins:
# its wires stay, and a branch from its nearest pin reaches the new ones.
set eco2_connections {
  spare_32_nand2_1_0    A       pin_start
  spare_32_nand2_1_0    B       _044519_
  spare_32_nand2_1_0    Y       eco2_start_disabled_n

  spare_33_nand2_1_0    A       _045751_
  spare_33_nand2_1_0    B       net24649
  spare_33_nand2_1_0    Y       eco2_clear_strobe_n
  spare_33_inv_2_0      A       _017533_
  spare_33_inv_2_0      Y       eco2_clear_data_n
  spare_33_o21ai_1_0    A1      eco2_clear_strobe_n
  spare_33_o21ai_1_0    A2      eco2_clear_data_n
  spare_33_o21ai_1_0    B1      spare_33_sdfrbpq_1_0_scan_q
  spare_33_o21ai_1_0    Y       eco2_error_kept_n
  spare_33_nand2_1_1    A       eco2_error_kept_n
  spare_33_nand2_1_1    B       eco2_start_disabled_n
  spare_33_nand2_1_1    Y       eco2_error_next
  spare_33_sdfrbpq_1_0  D       eco2_error_next
  spare_33_sdfrbpq_1_0  RESET_B net14206

  spare_33_nand2_2_0    A       u_regs.select_error
  spare_33_nand2_2_0    B       spare_33_sdfrbpq_1_0_scan_q
  spare_33_nand2_2_0    Y       eco2_error_read_n
  spare_33_inv_2_1      A       u_regs.select_id
  spare_33_inv_2_1      Y       eco2_id_read_n
  spare_34_nand2_1_0    A       net12497
  spare_34_nand2_1_0    B       net9312
  spare_34_nand2_1_0    Y       eco2_read_open_n

  spare_34_o21ai_1_0    A1      eco2_error_read_n
  spare_34_o21ai_1_0    A2      eco2_read_open_n
  spare_34_o21ai_1_0    B1      _071356_
  spare_34_o21ai_1_0    Y       eco2_rdata4
  spare_34_inv_2_0      A       eco2_rdata4
  spare_34_inv_2_0      Y       eco2_rdata4_n
  _199530_              A       eco2_rdata4_n

  spare_34_o21ai_1_1    A1      eco2_id_read_n
  spare_34_o21ai_1_1    A2      eco2_read_open_n
  spare_34_o21ai_1_1    B1      _070597_
  spare_34_o21ai_1_1    Y       eco2_rdata2
  spare_34_inv_2_1      A       eco2_rdata2
  spare_34_inv_2_1      Y       eco2_rdata2_n
  _198771_              A       eco2_rdata2_n
}
