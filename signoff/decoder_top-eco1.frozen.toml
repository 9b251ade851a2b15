# Cells that ECO 1 removes from the routed top, written by eco/edit.tcl and
# copied into signoff/ by make eco1-record
[frozen]
except = [
  "_13921_",
  "_13927_",
  "_13928_",
  "_13929_",
  "_13943_",
  "_13944_",
  "_13945_",
  "_13946_",
  "_13968_",
  "_13976_",
  "_13977_",
  "_13978_",
  "_13979_",
  "_14010_",
  "_14011_",
  "_14032_",
  "_14040_",
  "_14041_",
  "_14042_",
  "_14043_",
  "_14050_",
  "_14071_",
  "_14072_",
  "_14073_",
  "_14074_",
  "_14094_",
  "_14095_",
  "_14103_",
  "_14104_",
  "_14105_",
  "_14106_",
  "_14126_",
  "_14134_",
  "_14135_",
  "_14136_",
  "_14137_",
  "_14166_",
  "_14167_",
  "_14198_",
  "_14199_",
  "_14220_",
  "_14228_",
  "_14229_",
  "_14230_",
  "_14231_",
  "_14261_",
  "_14262_",
  "_14268_",
  "_14289_",
  "_14290_",
  "_14291_",
  "_14292_",
  "_14312_",
  "_14318_",
  "_14319_",
  "_14320_",
  "_14321_",
  "_14322_",
  "_14323_",
  "_14324_",
  "_14330_",
  "_14351_",
  "_14352_",
  "_14355_",
  "_14356_",
  "_14385_",
  "_14387_",
  "_14388_",
  "_14403_",
  "_14404_",
  "_14408_",
  "_14416_",
  "_14417_",
  "_14419_",
  "_14420_",
  "_20156_",
  "_20157_",
  "_20161_",
  "_20162_",
  "_20163_",
  "_20165_",
  "_20166_",
  "_20167_",
  "_20168_",
  "_20169_",
  "_20170_",
  "_20171_",
  "_20174_",
  "_20175_",
  "_20176_",
  "_20177_",
  "_20179_",
  "_20181_",
  "_20182_",
  "_20183_",
  "_20184_",
  "_20185_",
  "_20186_",
  "_20187_",
  "_20188_",
  "_20189_",
  "_20192_",
  "_20193_",
  "_20194_",
  "_20195_",
  "_20196_",
  "_20197_",
  "_20198_",
  "_20199_",
  "_20200_",
  "_20201_",
  "_20202_",
  "_20203_",
  "_20204_",
  "_20205_",
  "_20206_",
  "_20207_",
  "_20208_",
  "_20211_",
  "_20212_",
  "_20213_",
  "_20214_",
  "_20215_",
  "_20216_",
  "_20217_",
  "_20218_",
  "_20219_",
  "_20220_",
  "_20221_",
  "_20222_",
  "_20223_",
  "_20224_",
  "_20225_",
  "_20227_",
  "_20230_",
  "_20231_",
  "_20232_",
  "_20233_",
  "_20234_",
  "_20235_",
  "_20236_",
  "_20239_",
  "_20240_",
  "_20241_",
  "_20242_",
  "_20243_",
  "_20244_",
  "_20246_",
  "_20249_",
  "_20250_",
  "_20251_",
  "_20252_",
  "_20253_",
  "_20254_",
  "_20255_",
  "_20256_",
  "_20257_",
  "_20258_",
  "_20259_",
  "_20260_",
  "_20261_",
  "_20262_",
  "_20263_",
  "_20264_",
  "_20265_",
  "_20268_",
  "_20269_",
  "_20270_",
  "_20271_",
  "_20272_",
  "_20273_",
  "_20274_",
  "_20276_",
  "_20277_",
  "_20278_",
  "_20279_",
  "_20280_",
  "_20281_",
  "_20282_",
  "_20283_",
  "_20284_",
  "_20287_",
  "_20288_",
  "_20289_",
  "_20290_",
  "_20291_",
  "_20292_",
  "_20294_",
  "_20296_",
  "_20297_",
  "_20298_",
  "_20299_",
  "_20300_",
  "_20301_",
  "_20304_",
  "_20305_",
  "_20306_",
  "_20307_",
  "_20308_",
  "_20309_",
  "_20310_",
  "_20311_",
  "_20312_",
  "_20313_",
  "_20314_",
  "_20315_",
  "_20316_",
  "_20317_",
  "_20318_",
  "_20319_",
  "_20320_",
  "_20323_",
  "_20324_",
  "_20325_",
  "_20326_",
  "_20327_",
  "_20328_",
  "_20329_",
  "_20330_",
  "_20331_",
  "_20332_",
  "_20333_",
  "_20334_",
  "_20336_",
  "_20338_",
  "_20341_",
  "_20342_",
  "_20346_",
  "_20347_",
  "_20348_",
  "_20350_",
  "_20351_",
  "_20352_",
  "_20353_",
  "_20354_",
  "_20355_",
  "_20356_",
  "_20359_",
  "_20360_",
  "_20361_",
  "_20362_",
  "_20363_",
  "_20364_",
  "_20365_",
  "_20366_",
  "_20367_",
  "_20368_",
  "_20369_",
  "_20370_",
  "_20372_",
  "_20373_",
  "_20374_",
  "_20377_",
  "_20378_",
  "_20379_",
  "_20380_",
  "_20381_",
  "_20382_",
  "_20383_",
  "_20384_",
  "_20385_",
  "_20386_",
  "_20387_",
  "_20388_",
  "_20389_",
  "_20390_",
  "_20391_",
  "_20392_",
  "_20393_",
  "_20397_",
  "_20398_",
  "_20399_",
  "_20400_",
  "_20401_",
  "_20402_",
  "_20403_",
  "_20404_",
  "_20405_",
  "_20406_",
  "_20407_",
  "_20408_",
  "_20410_",
  "_20413_",
  "_20414_",
  "_20415_",
  "_20416_",
  "_20417_",
  "_20418_",
  "_20420_",
  "_20421_",
  "_20422_",
  "_20423_",
  "_20424_",
  "_20425_",
  "_20427_",
  "_20430_",
  "_20431_",
  "_20432_",
  "_20433_",
  "_20434_",
  "_20435_",
  "_20436_",
  "_20437_",
  "_20438_",
  "_20439_",
  "_20440_",
  "_20441_",
  "_20442_",
  "_20443_",
  "_20444_",
  "_20445_",
  "_20446_",
  "wire2391",
  "wire2392",
  "wire6745",
  "wire6746",
  "wire6747",
  "wire6748",
  "wire6749",
  "wire6750",
  "wire6751",
]
reason = "the released logic of the changed registers' inputs (erasure compares and read data bits 15:0), dead once the patch drives those inputs"
