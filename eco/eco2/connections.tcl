# ECO 2 connections on the speed grade's routed layout of release 1.3

# Each entry joins an instance pin to a net, taking it off the net that it is
# on. Nets named eco2_* are new. Existing nets are named as the routed
# layout names them.
set eco2_connections {
  spare_32_nand2_1_0    A       pin_start
  spare_32_nand2_1_0    B       _044519_
  spare_32_nand2_1_0    Y       eco2_start_disabled_n
  spare_32_inv_2_0      A       net8475
  spare_32_inv_2_0      Y       eco2_clear_data_n
  spare_32_o21ai_1_0    A1      _045849_
  spare_32_o21ai_1_0    A2      eco2_clear_data_n
  spare_32_o21ai_1_0    B1      spare_32_sdfrbpq_1_0_scan_q
  spare_32_o21ai_1_0    Y       eco2_error_kept_n
  spare_32_nand2_1_1    A       eco2_error_kept_n
  spare_32_nand2_1_1    B       eco2_start_disabled_n
  spare_32_nand2_1_1    Y       eco2_error_next
  spare_32_sdfrbpq_1_0  D       eco2_error_next
  spare_32_sdfrbpq_1_0  RESET_B net14206

  spare_33_inv_2_0      A       _016357_
  spare_33_inv_2_0      Y       eco2_read_enable
  spare_33_and2_1_0     A       u_regs.select_error
  spare_33_and2_1_0     B       spare_32_sdfrbpq_1_0_scan_q
  spare_33_and2_1_0     X       eco2_error_selected
  spare_33_a21oi_1_0    A1      eco2_error_selected
  spare_33_a21oi_1_0    A2      eco2_read_enable
  spare_33_a21oi_1_0    B1      _071352_
  spare_33_a21oi_1_0    Y       eco2_rdata4_n
  spare_33_inv_2_1      A       eco2_rdata4_n
  spare_33_inv_2_1      Y       eco2_rdata4
  _199529_              A1      eco2_rdata4
  spare_33_a21oi_1_1    A1      u_regs.select_id
  spare_33_a21oi_1_1    A2      eco2_read_enable
  spare_33_a21oi_1_1    B1      _070596_
  spare_33_a21oi_1_1    Y       eco2_rdata2_n
  spare_33_inv_4_0      A       eco2_rdata2_n
  spare_33_inv_4_0      Y       eco2_rdata2
  _198770_              B1      eco2_rdata2
}
