# Cells removed and clock sinks added by ECO 1, written by flow/eco1/write_report.py
# (make eco1-report-port); make eco1-check-except compares this file with the run's
[frozen]
except = [
  "_43985_",
  "_43986_",
  "_43987_",
  "_44433_",
  "_44434_",
  "_44438_",
  "_44439_",
  "_44442_",
  "_44445_",
  "_44778_",
  "_44784_",
  "_44785_",
  "_44786_",
  "_44979_",
  "_44980_",
  "_44981_",
  "_44983_",
  "_58304_",
  "_58307_",
  "_58308_",
  "_58310_",
  "_58314_",
  "_58316_",
  "_58320_",
  "_58323_",
  "_69505_",
  "_69506_",
  "_69507_",
  "_69509_",
  "_69510_",
  "_69514_",
  "_69515_",
  "_69516_",
  "_69518_",
  "_69519_",
  "_69520_",
  "_69521_",
  "_69523_",
  "_69524_",
  "_69525_",
  "_69527_",
  "_69528_",
  "_69529_",
  "_69531_",
  "_69532_",
  "_69533_",
  "_69534_",
  "_69536_",
  "_69537_",
  "_69538_",
  "_69539_",
  "_69540_",
  "_69547_",
  "_69548_",
  "_69549_",
  "_69550_",
  "_69551_",
  "_69552_",
  "_69553_",
  "_69556_",
  "_69559_",
  "_69562_",
  "_69564_",
  "_69566_",
  "_69568_",
  "_69569_",
  "_71745_",
  "_71746_",
  "_71747_",
  "_71748_",
  "_71749_",
  "_71750_",
  "_71751_",
  "_71752_",
  "_71753_",
  "_71754_",
  "_71755_",
  "_71756_",
  "_71757_",
  "_71758_",
  "_71759_",
  "_71760_",
  "_71761_",
  "_71762_",
  "_71763_",
  "_71764_",
  "_71765_",
  "_71766_",
  "_71767_",
  "_71768_",
  "_71769_",
  "_71770_",
  "_71771_",
  "_71772_",
  "_71773_",
  "_71774_",
  "_71775_",
  "_71776_",
  "_71784_",
  "_71787_",
  "_71789_",
  "_71793_",
  "_71798_",
  "_71799_",
  "_71801_",
  "_71802_",
  "_71807_",
  "_71812_",
  "_71814_",
  "_71816_",
  "_71817_",
  "_71819_",
  "_71821_",
  "_71826_",
  "_71832_",
  "_71838_",
  "_71843_",
  "_71847_",
  "_71935_",
  "_71938_",
  "_71939_",
  "_71943_",
  "_71947_",
  "_71950_",
  "_71954_",
  "_71958_",
  "_71959_",
  "_71960_",
  "_71964_",
  "_71968_",
  "_71972_",
  "_71976_",
  "_71978_",
  "_71979_",
  "_71980_",
  "_71982_",
  "_73978_",
  "_73980_",
  "_73981_",
  "_73985_",
  "_73986_",
  "_73990_",
  "_73994_",
  "_73998_",
  "_74002_",
  "_74005_",
  "_74006_",
  "_74007_",
  "_74009_",
  "_74011_",
  "_74013_",
  "_74015_",
  "_74017_",
  "_74018_",
  "_74049_",
  "_74051_",
  "_74053_",
  "_74055_",
  "_74057_",
  "_74059_",
  "_74061_",
  "_74567_",
  "_74568_",
  "_74570_",
  "_74663_",
  "_74665_",
  "_74722_",
  "_74739_",
  "_74757_",
  "_74758_",
  "_74760_",
  "_74762_",
  "_75998_",
  "_75999_",
  "_76000_",
  "_76001_",
  "_77051_",
  "_77052_",
  "_77053_",
  "_77167_",
  "_77274_",
  "_77275_",
  "rebuffer59",
  "rebuffer126",
  "rebuffer999",
  "rebuffer2130",
  "rebuffer2135",
  "rebuffer2282",
  "rebuffer2284",
  "rebuffer2291",
  "rebuffer2292",
  "rebuffer2293",
  "rebuffer2294",
  "rebuffer2295",
  "rebuffer2297",
  "rebuffer2301",
  "rebuffer2303",
  "rebuffer2306",
  "rebuffer2307",
  "rebuffer2308",
  "rebuffer2314",
  "rebuffer2315",
  "u_align.read_credit$_DFF_P_",
  "u_align.starts_in_flight[0]$_DFF_P_",
  "u_align.starts_in_flight[1]$_DFF_P_",
  "u_ingress.after_reset$_DFFE_PP_",
  "u_ingress.flush_drop$_DFFE_PP_"
]
