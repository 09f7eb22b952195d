# Written by scripts/eco_diff.py from the ECO plan (make eco-plan).
[frozen]
except = [
  '_19019_',
  '_19020_',
  '_19021_',
  '_19024_',
  '_19025_',
  '_19026_',
  '_19027_',
  '_19028_',
  '_19029_',
  '_19030_',
  '_19033_',
  '_19035_',
  '_19036_',
  '_19037_',
  '_19040_',
  '_19045_',
  '_19046_',
  '_19047_',
  '_19049_',
  '_19054_',
  '_19055_',
  '_19056_',
  '_19057_',
  '_19060_',
  '_19061_',
  '_19062_',
  '_19063_',
  '_19066_',
  '_19067_',
  '_19068_',
  '_19069_',
  '_19070_',
  '_19071_',
  '_19072_',
  '_19073_',
  '_19074_',
  '_19075_',
  '_19076_',
  '_19077_',
  '_19078_',
  '_19079_',
  '_19080_',
  '_19084_',
  '_19085_',
  '_19086_',
  '_19087_',
  '_19088_',
  '_19089_',
  '_19090_',
  '_19091_',
  '_19092_',
  '_19093_',
  '_19094_',
  '_19095_',
  '_19096_',
  '_19097_',
  '_19098_',
  '_19099_',
  '_19102_',
  '_19103_',
  '_19104_',
  '_19105_',
  '_19106_',
  '_19107_',
  '_19108_',
  '_19109_',
  '_19110_',
  '_19111_',
  '_19113_',
  '_19114_',
  '_19115_',
  '_19116_',
  '_19117_',
  '_19118_',
  '_19119_',
  '_19120_',
  '_19121_',
  '_19122_',
  '_19123_',
  '_19124_',
  '_19125_',
  '_19126_',
  '_19127_',
  '_19128_',
  '_19129_',
  '_19130_',
  '_19131_',
  '_19132_',
  '_19133_',
  '_19134_',
  '_35988_',
  '_35989_',
  '_35990_',
  '_35991_',
  '_35992_',
  '_36340_',
  '_36696_',
  '_36697_',
  'fanout13059',
  'pcr_top_5948',
  'rebuffer14716',
  'rebuffer14717',
  'rebuffer14718',
  'rebuffer14840',
  'rebuffer14841',
  'rebuffer9536',
  'u_clkctl.u_sync_presetn.stage1_q$_DFF_PN0_',
  'u_clkctl.u_sync_presetn.stage2_q$_DFF_PN0_',
  'u_record.alarm_q$_DFFE_PP0P_',
  'u_regs.alarm_q$_DFF_PP0_',
  'u_regs.alarm_rdata_q\[0\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[10\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[11\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[12\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[13\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[14\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[15\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[16\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[17\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[18\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[19\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[1\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[20\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[21\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[22\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[23\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[24\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[25\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[26\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[27\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[28\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[29\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[2\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[30\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[31\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[3\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[4\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[5\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[6\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[7\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[8\]$_DFFE_PP0P_',
  'u_regs.alarm_rdata_q\[9\]$_DFFE_PP0P_',
  'u_regs.alarm_read_q$_DFFE_PP0P_',
  'u_regs.alarms_low_full_q$_DFF_PP0_',
  'u_regs.alarms_q\[0\]$_DFF_PP0_',
  'u_regs.alarms_q\[10\]$_DFF_PP0_',
  'u_regs.alarms_q\[11\]$_DFF_PP0_',
  'u_regs.alarms_q\[12\]$_DFF_PP0_',
  'u_regs.alarms_q\[13\]$_DFF_PP0_',
  'u_regs.alarms_q\[14\]$_DFF_PP0_',
  'u_regs.alarms_q\[15\]$_DFF_PP0_',
  'u_regs.alarms_q\[16\]$_DFF_PP0_',
  'u_regs.alarms_q\[17\]$_DFF_PP0_',
  'u_regs.alarms_q\[18\]$_DFF_PP0_',
  'u_regs.alarms_q\[19\]$_DFF_PP0_',
  'u_regs.alarms_q\[1\]$_DFF_PP0_',
  'u_regs.alarms_q\[20\]$_DFF_PP0_',
  'u_regs.alarms_q\[21\]$_DFF_PP0_',
  'u_regs.alarms_q\[22\]$_DFF_PP0_',
  'u_regs.alarms_q\[23\]$_DFF_PP0_',
  'u_regs.alarms_q\[24\]$_DFF_PP0_',
  'u_regs.alarms_q\[25\]$_DFF_PP0_',
  'u_regs.alarms_q\[26\]$_DFF_PP0_',
  'u_regs.alarms_q\[27\]$_DFF_PP0_',
  'u_regs.alarms_q\[28\]$_DFF_PP0_',
  'u_regs.alarms_q\[29\]$_DFF_PP0_',
  'u_regs.alarms_q\[2\]$_DFF_PP0_',
  'u_regs.alarms_q\[30\]$_DFF_PP0_',
  'u_regs.alarms_q\[31\]$_DFF_PP0_',
  'u_regs.alarms_q\[3\]$_DFF_PP0_',
  'u_regs.alarms_q\[4\]$_DFF_PP0_',
  'u_regs.alarms_q\[5\]$_DFF_PP0_',
  'u_regs.alarms_q\[6\]$_DFF_PP0_',
  'u_regs.alarms_q\[7\]$_DFF_PP0_',
  'u_regs.alarms_q\[8\]$_DFF_PP0_',
  'u_regs.alarms_q\[9\]$_DFF_PP0_',
  'u_regs.delay_alarm_q\[0\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[10\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[11\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[12\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[13\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[14\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[15\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[16\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[17\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[18\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[19\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[1\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[20\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[21\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[22\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[23\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[24\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[25\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[26\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[27\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[28\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[29\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[2\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[30\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[31\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[3\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[4\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[5\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[6\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[7\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[8\]$_DFFE_PP1P_',
  'u_regs.delay_alarm_q\[9\]$_DFFE_PP1P_',
  "eco_clock_*",
]
reason = "The cells listed first drive nothing once the changed endpoints take their new cones, so the ECO removes them. The new registers join the clock tree of their regional gate as sinks, and where the leaves near them are full they hang eight at a time on new leaf buffers (eco_clock_*) under the level above."
