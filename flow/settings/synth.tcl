# the core clock period, for ABC's delay target
set settings(abc_period_ps) 7407

set settings(dont_use) {
  sg13g2_IOPad*
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_lgcp_1
  sg13g2_slgcp_1
}

set settings(tie_high) {sg13g2_tiehi L_HI}
set settings(tie_low) {sg13g2_tielo L_LO}
set settings(min_buffer) {sg13g2_buf_1 A X}
