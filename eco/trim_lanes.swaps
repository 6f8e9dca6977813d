# Written by eco/trim_plan.py (make trim-plan) from the logs of eco/trim_measure.tcl
# on final-18 with the clock swaps of eco/trim_clock.swaps. Do not edit.
# Per transmit data pin, the launch cells moved from SLVT to LVT. Each line:
# instance, master in final-18, new master.
# tx_data0[1]: buffer; worst margin over the listed figures 1.37 ps
output12061  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[15]: buffer; worst margin over the listed figures 1.03 ps
output12056  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[32]: rising; worst margin over the listed figures 2.51 ps
u_tx_lane0.rise_flop\[32\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[33]: rising; worst margin over the listed figures 2.43 ps
u_tx_lane0.rise_flop\[33\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[34]: rising; worst margin over the listed figures 2.77 ps
u_tx_lane0.rise_flop\[34\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[35]: rising; worst margin over the listed figures 2.68 ps
u_tx_lane0.rise_flop\[35\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[36]: rising; worst margin over the listed figures 2.83 ps
u_tx_lane0.rise_flop\[36\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[37]: rising, falling; worst margin over the listed figures 2.96 ps
u_tx_lane0.rise_flop\[37\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane0.fall_flop\[37\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data0[38]: rising; worst margin over the listed figures 2.95 ps
u_tx_lane0.rise_flop\[38\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[39]: rising; worst margin over the listed figures 2.70 ps
u_tx_lane0.rise_flop\[39\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[40]: rising, falling; worst margin over the listed figures 2.44 ps
u_tx_lane0.rise_flop\[40\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane0.fall_flop\[40\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data0[41]: rising, falling; worst margin over the listed figures 2.85 ps
u_tx_lane0.rise_flop\[41\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane0.fall_flop\[41\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data0[42]: rising; worst margin over the listed figures 2.23 ps
u_tx_lane0.rise_flop\[42\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[43]: rising; worst margin over the listed figures 1.95 ps
u_tx_lane0.rise_flop\[43\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[44]: rising; worst margin over the listed figures 2.06 ps
u_tx_lane0.rise_flop\[44\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[45]: rising; worst margin over the listed figures 1.74 ps
u_tx_lane0.rise_flop\[45\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[46]: buffer, rising; worst margin over the listed figures 1.48 ps
output12090  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
u_tx_lane0.rise_flop\[46\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[47]: buffer, rising; worst margin over the listed figures 1.64 ps
output12091  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
u_tx_lane0.rise_flop\[47\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data0[49]: buffer; worst margin over the listed figures 1.79 ps
output12093  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[61]: buffer; worst margin over the listed figures 1.75 ps
output12107  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[62]: buffer; worst margin over the listed figures 1.74 ps
output12108  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[64]: buffer; worst margin over the listed figures 1.96 ps
output12110  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[65]: buffer; worst margin over the listed figures 1.83 ps
output12111  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[66]: buffer; worst margin over the listed figures 1.84 ps
output12112  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[67]: buffer; worst margin over the listed figures 1.54 ps
output12113  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[68]: buffer; worst margin over the listed figures 1.65 ps
output12114  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[69]: buffer; worst margin over the listed figures 1.66 ps
output12115  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[70]: buffer; worst margin over the listed figures 1.72 ps
output12117  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[71]: buffer; worst margin over the listed figures 1.65 ps
output12118  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[72]: buffer; worst margin over the listed figures 2.02 ps
output12119  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[73]: buffer; worst margin over the listed figures 1.94 ps
output12120  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[74]: buffer; worst margin over the listed figures 2.12 ps
output12121  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[75]: buffer; worst margin over the listed figures 1.93 ps
output12122  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[76]: buffer; worst margin over the listed figures 2.08 ps
output12123  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[77]: buffer; worst margin over the listed figures 2.03 ps
output12124  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[78]: buffer; worst margin over the listed figures 1.83 ps
output12125  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data0[79]: buffer; worst margin over the listed figures 2.04 ps
output12126  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[0]: buffer; worst margin over the listed figures 1.21 ps
output12130  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[1]: buffer; worst margin over the listed figures 1.45 ps
output12141  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[2]: buffer; worst margin over the listed figures 1.40 ps
output12152  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[3]: buffer; worst margin over the listed figures 1.47 ps
output12163  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[4]: buffer; worst margin over the listed figures 1.25 ps
output12174  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[5]: buffer; worst margin over the listed figures 1.22 ps
output12185  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[6]: buffer; worst margin over the listed figures 1.30 ps
output12196  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[7]: buffer; worst margin over the listed figures 1.27 ps
output12207  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[8]: buffer; worst margin over the listed figures 1.20 ps
output12208  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[9]: buffer; worst margin over the listed figures 1.22 ps
output12209  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[10]: buffer; worst margin over the listed figures 0.81 ps
output12131  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[11]: buffer; worst margin over the listed figures 0.97 ps
output12132  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[12]: buffer; worst margin over the listed figures 1.20 ps
output12133  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[13]: buffer; worst margin over the listed figures 1.35 ps
output12134  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[14]: buffer; worst margin over the listed figures 1.15 ps
output12135  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[15]: buffer; worst margin over the listed figures 1.16 ps
output12136  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[16]: rising; worst margin over the listed figures 2.89 ps
u_tx_lane1.rise_flop\[16\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[17]: rising; worst margin over the listed figures 2.64 ps
u_tx_lane1.rise_flop\[17\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[18]: rising; worst margin over the listed figures 2.46 ps
u_tx_lane1.rise_flop\[18\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[19]: rising; worst margin over the listed figures 2.05 ps
u_tx_lane1.rise_flop\[19\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[22]: rising; worst margin over the listed figures 2.09 ps
u_tx_lane1.rise_flop\[22\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[24]: rising; worst margin over the listed figures 1.54 ps
u_tx_lane1.rise_flop\[24\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[27]: rising; worst margin over the listed figures 1.23 ps
u_tx_lane1.rise_flop\[27\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[30]: rising; worst margin over the listed figures 1.23 ps
u_tx_lane1.rise_flop\[30\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[32]: rising; worst margin over the listed figures 2.54 ps
u_tx_lane1.rise_flop\[32\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[33]: rising, falling; worst margin over the listed figures 2.36 ps
u_tx_lane1.rise_flop\[33\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[33\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[34]: rising, falling; worst margin over the listed figures 2.04 ps
u_tx_lane1.rise_flop\[34\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[34\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[35]: rising, falling; worst margin over the listed figures 2.56 ps
u_tx_lane1.rise_flop\[35\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[35\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[36]: rising, falling; worst margin over the listed figures 1.67 ps
u_tx_lane1.rise_flop\[36\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[36\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[37]: rising, falling; worst margin over the listed figures 2.17 ps
u_tx_lane1.rise_flop\[37\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[37\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[38]: rising, falling; worst margin over the listed figures 1.47 ps
u_tx_lane1.rise_flop\[38\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[38\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[39]: join; worst margin over the listed figures 1.38 ps
_53172_  XNOR2x2_ASAP7_75t_SL  XNOR2x2_ASAP7_75t_L
# tx_data1[40]: join; worst margin over the listed figures 1.03 ps
_53171_  XNOR2x2_ASAP7_75t_SL  XNOR2x2_ASAP7_75t_L
# tx_data1[41]: join; worst margin over the listed figures 1.39 ps
_53170_  XNOR2x2_ASAP7_75t_SL  XNOR2x2_ASAP7_75t_L
# tx_data1[42]: join; worst margin over the listed figures 1.53 ps
_53169_  XNOR2x2_ASAP7_75t_SL  XNOR2x2_ASAP7_75t_L
# tx_data1[43]: join; worst margin over the listed figures 1.09 ps
_53168_  XNOR2x2_ASAP7_75t_SL  XNOR2x2_ASAP7_75t_L
# tx_data1[44]: join; worst margin over the listed figures 0.91 ps
_53167_  XNOR2x2_ASAP7_75t_SL  XNOR2x2_ASAP7_75t_L
# tx_data1[45]: rising, falling; worst margin over the listed figures 1.44 ps
u_tx_lane1.rise_flop\[45\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[45\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[46]: rising, falling; worst margin over the listed figures 0.85 ps
u_tx_lane1.rise_flop\[46\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
u_tx_lane1.fall_flop\[46\]$_DFF_N_  SDFLx4_ASAP7_75t_SL  SDFLx4_ASAP7_75t_L
# tx_data1[47]: rising; worst margin over the listed figures 1.49 ps
u_tx_lane1.rise_flop\[47\]$_SDFF_PN0_  SDFHx4_ASAP7_75t_SL  SDFHx4_ASAP7_75t_L
# tx_data1[48]: buffer; worst margin over the listed figures 1.60 ps
output12172  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[49]: buffer; worst margin over the listed figures 1.71 ps
output12173  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[50]: buffer; worst margin over the listed figures 1.19 ps
output12175  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[51]: buffer; worst margin over the listed figures 1.43 ps
output12176  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[52]: buffer; worst margin over the listed figures 1.59 ps
output12177  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[53]: buffer; worst margin over the listed figures 1.86 ps
output12178  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[54]: buffer; worst margin over the listed figures 1.86 ps
output12179  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[55]: buffer; worst margin over the listed figures 2.23 ps
output12180  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[56]: buffer; worst margin over the listed figures 1.94 ps
output12181  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[57]: buffer; worst margin over the listed figures 2.30 ps
output12182  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[58]: buffer; worst margin over the listed figures 1.95 ps
output12183  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[59]: buffer; worst margin over the listed figures 2.08 ps
output12184  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[60]: buffer; worst margin over the listed figures 2.41 ps
output12186  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[61]: buffer; worst margin over the listed figures 2.16 ps
output12187  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[62]: buffer; worst margin over the listed figures 2.14 ps
output12188  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[63]: buffer; worst margin over the listed figures 2.33 ps
output12189  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[64]: buffer; worst margin over the listed figures 1.24 ps
output12190  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[65]: buffer; worst margin over the listed figures 1.39 ps
output12191  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
# tx_data1[67]: buffer; worst margin over the listed figures 1.67 ps
output12193  BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_L
