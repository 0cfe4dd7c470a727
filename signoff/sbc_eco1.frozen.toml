# Written by eco/eco1/frozen_except.py from build/sbc_eco1/reports/eco1_patch.txt
# of the trial ECO; run it again when the patch changes.
[frozen]
except = [
  # new leaf buffers and their buffers under the range gates' drivers, which
  # clock the new registers at most eight to a leaf
  "eco1_clk_*",
  # new clock sinks: the older entry and the frame-start flags of each carrier
  "u_write*.range1_*_reg",
  "u_write*.start_between_reg",
  "u_write*.start_since_newest_reg",
  # cells of the old fan-in cones of the changed endpoints, 816 in all
  "_23457_",
  "_23459_",
  "_23462_",
  "_23463_",
  "_23464_",
  "_23465_",
  "_23466_",
  "_25856_",
  "_28458_",
  "_29363_",
  "_29365_",
  "_29367_",
  "_29369_",
  "_29371_",
  "_29372_",
  "_29374_",
  "_29375_",
  "_29377_",
  "_29378_",
  "_29379_",
  "_31879_",
  "_31937_",
  "_31938_",
  "_31941_",
  "_31942_",
  "_31943_",
  "_31944_",
  "_31945_",
  "_32673_",
  "_32743_",
  "_32770_",
  "_32873_",
  "_32875_",
  "_32877_",
  "_32879_",
  "_32881_",
  "_32883_",
  "_32885_",
  "_32887_",
  "_32888_",
  "_32890_",
  "_32891_",
  "_32892_",
  "_32893_",
  "_32894_",
  "_32895_",
  "_32896_",
  "_32897_",
  "_32899_",
  "_32900_",
  "_32901_",
  "_32902_",
  "_32903_",
  "_32904_",
  "_32905_",
  "_32906_",
  "_32907_",
  "_32908_",
  "_32909_",
  "_32910_",
  "_32911_",
  "_32912_",
  "_33571_",
  "_33572_",
  "_33573_",
  "_33574_",
  "_33575_",
  "_33576_",
  "_33577_",
  "_33578_",
  "_33579_",
  "_33580_",
  "_33581_",
  "_33582_",
  "_33583_",
  "_33585_",
  "_33586_",
  "_33587_",
  "_33588_",
  "_33589_",
  "_33590_",
  "_33591_",
  "_33592_",
  "_33593_",
  "_33597_",
  "_33598_",
  "_33601_",
  "_33602_",
  "_33603_",
  "_33605_",
  "_33606_",
  "_33607_",
  "_33609_",
  "_33610_",
  "_33611_",
  "_33614_",
  "_33615_",
  "_33617_",
  "_33618_",
  "_33620_",
  "_33621_",
  "_33622_",
  "_33624_",
  "_33625_",
  "_33628_",
  "_33629_",
  "_33631_",
  "_33632_",
  "_33633_",
  "_33636_",
  "_33637_",
  "_33638_",
  "_33639_",
  "_33641_",
  "_33643_",
  "_33644_",
  "_33645_",
  "_33646_",
  "_33647_",
  "_33648_",
  "_33649_",
  "_33650_",
  "_33651_",
  "_33652_",
  "_33653_",
  "_33654_",
  "_33655_",
  "_33656_",
  "_33658_",
  "_33659_",
  "_33661_",
  "_33662_",
  "_33663_",
  "_33664_",
  "_33665_",
  "_33667_",
  "_33668_",
  "_33669_",
  "_33670_",
  "_33671_",
  "_33672_",
  "_33673_",
  "_33674_",
  "_33675_",
  "_33676_",
  "_33677_",
  "_33678_",
  "_33679_",
  "_33680_",
  "_33681_",
  "_33682_",
  "_33683_",
  "_33684_",
  "_33685_",
  "_33686_",
  "_33687_",
  "_33688_",
  "_33689_",
  "_33690_",
  "_33692_",
  "_33693_",
  "_33701_",
  "_33702_",
  "_33703_",
  "_33705_",
  "_33707_",
  "_33708_",
  "_33709_",
  "_33711_",
  "_33712_",
  "_33713_",
  "_33714_",
  "_33715_",
  "_33716_",
  "_33717_",
  "_33718_",
  "_33719_",
  "_33720_",
  "_33721_",
  "_33722_",
  "_33723_",
  "_33724_",
  "_33725_",
  "_33726_",
  "_33727_",
  "_33728_",
  "_34707_",
  "_34709_",
  "_34710_",
  "_34712_",
  "_34713_",
  "_34714_",
  "_34715_",
  "_34716_",
  "_34717_",
  "_34718_",
  "_34719_",
  "_34720_",
  "_34721_",
  "_34722_",
  "_34724_",
  "_34725_",
  "_34726_",
  "_34727_",
  "_34728_",
  "_34729_",
  "_34730_",
  "_34734_",
  "_34735_",
  "_34741_",
  "_34742_",
  "_34743_",
  "_34744_",
  "_34745_",
  "_34746_",
  "_34747_",
  "_34749_",
  "_34750_",
  "_34751_",
  "_34752_",
  "_34753_",
  "_34755_",
  "_34756_",
  "_34757_",
  "_34758_",
  "_34759_",
  "_34762_",
  "_34765_",
  "_34766_",
  "_34767_",
  "_34768_",
  "_34769_",
  "_34771_",
  "_34772_",
  "_34773_",
  "_34774_",
  "_34775_",
  "_34778_",
  "_34779_",
  "_34780_",
  "_34781_",
  "_34782_",
  "_34783_",
  "_34784_",
  "_34785_",
  "_34786_",
  "_34787_",
  "_34788_",
  "_34789_",
  "_34790_",
  "_34791_",
  "_34792_",
  "_34793_",
  "_34794_",
  "_34796_",
  "_34797_",
  "_34798_",
  "_34801_",
  "_34802_",
  "_34805_",
  "_34806_",
  "_34807_",
  "_34808_",
  "_34809_",
  "_34810_",
  "_34813_",
  "_34814_",
  "_34815_",
  "_34816_",
  "_34817_",
  "_34818_",
  "_34820_",
  "_34821_",
  "_34822_",
  "_34823_",
  "_34824_",
  "_34825_",
  "_34826_",
  "_34827_",
  "_34828_",
  "_34829_",
  "_34830_",
  "_34831_",
  "_34832_",
  "_34833_",
  "_34834_",
  "_34835_",
  "_34836_",
  "_34837_",
  "_34838_",
  "_34839_",
  "_34842_",
  "_34843_",
  "_34844_",
  "_34845_",
  "_34846_",
  "_34847_",
  "_34848_",
  "_34849_",
  "_34850_",
  "_34851_",
  "_34852_",
  "_34853_",
  "_34854_",
  "_34855_",
  "_34856_",
  "_34857_",
  "_34859_",
  "_34860_",
  "_34861_",
  "_37928_",
  "_37929_",
  "_37930_",
  "_37931_",
  "_37932_",
  "_37933_",
  "_37934_",
  "_37935_",
  "_37936_",
  "_37937_",
  "_37938_",
  "_37939_",
  "_37940_",
  "_37941_",
  "_37942_",
  "_37943_",
  "_37944_",
  "_37945_",
  "_37946_",
  "_37947_",
  "_37948_",
  "_37949_",
  "_37950_",
  "_37951_",
  "_37952_",
  "_37953_",
  "_37954_",
  "_37955_",
  "_37956_",
  "_37957_",
  "_37958_",
  "_37959_",
  "_37960_",
  "_37961_",
  "_37962_",
  "_37963_",
  "_37964_",
  "_37965_",
  "_37966_",
  "_37967_",
  "_37968_",
  "_37969_",
  "_37970_",
  "_37971_",
  "_37972_",
  "_37973_",
  "_37974_",
  "_37975_",
  "_37976_",
  "_37977_",
  "_37978_",
  "_37979_",
  "_37980_",
  "_37986_",
  "_37987_",
  "_37989_",
  "_37991_",
  "_37992_",
  "_37993_",
  "_37994_",
  "_37996_",
  "_37997_",
  "_37998_",
  "_37999_",
  "_38000_",
  "_38001_",
  "_38002_",
  "_38003_",
  "_38004_",
  "_38005_",
  "_38006_",
  "_38007_",
  "_38008_",
  "_38009_",
  "_38010_",
  "_38011_",
  "_38012_",
  "_38013_",
  "_38014_",
  "_38015_",
  "_38016_",
  "_38017_",
  "_38018_",
  "_38019_",
  "_38020_",
  "_38021_",
  "_38022_",
  "_38023_",
  "_38024_",
  "_38025_",
  "_38026_",
  "_38027_",
  "_38028_",
  "_38510_",
  "_38511_",
  "_38512_",
  "_38513_",
  "_38514_",
  "_38515_",
  "_38516_",
  "_38517_",
  "_38518_",
  "_38519_",
  "_38520_",
  "_38521_",
  "_38522_",
  "_38523_",
  "_38524_",
  "_38525_",
  "_38526_",
  "_38527_",
  "_38528_",
  "_38529_",
  "_38530_",
  "_38531_",
  "_38532_",
  "_38533_",
  "_38534_",
  "_38535_",
  "_38536_",
  "_38537_",
  "_38538_",
  "_38539_",
  "_38540_",
  "_38541_",
  "_38542_",
  "_38543_",
  "_38544_",
  "_38545_",
  "_38546_",
  "_38547_",
  "_38548_",
  "_38549_",
  "_38550_",
  "_38551_",
  "_38552_",
  "_38553_",
  "_38554_",
  "_38555_",
  "_38556_",
  "_38557_",
  "_38558_",
  "_38559_",
  "_38560_",
  "_38561_",
  "_38562_",
  "_38569_",
  "_38572_",
  "_38574_",
  "_38575_",
  "_38576_",
  "_38577_",
  "_38578_",
  "_38580_",
  "_38581_",
  "_38582_",
  "_38583_",
  "_38584_",
  "_38585_",
  "_38586_",
  "_38587_",
  "_38588_",
  "_38589_",
  "_38590_",
  "_38591_",
  "_38592_",
  "_38593_",
  "_38594_",
  "_38595_",
  "_38596_",
  "_38597_",
  "_38598_",
  "_38599_",
  "_38600_",
  "_38601_",
  "_38602_",
  "_38603_",
  "_38604_",
  "_38605_",
  "_38606_",
  "_38607_",
  "_38608_",
  "_38609_",
  "_38610_",
  "_38611_",
  "_38612_",
  "_38613_",
  "_42697_",
  "_42698_",
  "_42699_",
  "_42700_",
  "_42701_",
  "_42763_",
  "_42764_",
  "_42765_",
  "_42766_",
  "_42767_",
  "_42895_",
  "_42896_",
  "_42897_",
  "_42898_",
  "_42899_",
  "_42900_",
  "_42901_",
  "_42902_",
  "_42903_",
  "_42904_",
  "_42905_",
  "_42906_",
  "_42907_",
  "_42908_",
  "_42910_",
  "_42911_",
  "_42912_",
  "_42913_",
  "_42914_",
  "_42915_",
  "_42916_",
  "_42917_",
  "_42918_",
  "_42920_",
  "_42921_",
  "_42922_",
  "_42923_",
  "_42924_",
  "_42925_",
  "_42926_",
  "_42927_",
  "_42928_",
  "_42929_",
  "_42930_",
  "_42931_",
  "_42932_",
  "_42933_",
  "_42934_",
  "_42935_",
  "_42936_",
  "_42937_",
  "_42938_",
  "_42939_",
  "_42940_",
  "_42941_",
  "_42942_",
  "_42943_",
  "_42944_",
  "_42945_",
  "_42946_",
  "_42947_",
  "_42948_",
  "_42949_",
  "_42950_",
  "_42951_",
  "_42952_",
  "_42953_",
  "_42954_",
  "_42955_",
  "_42956_",
  "_42957_",
  "_42958_",
  "_42959_",
  "_42960_",
  "_42961_",
  "_42962_",
  "_42963_",
  "_42964_",
  "_42965_",
  "_42966_",
  "_42967_",
  "_42968_",
  "_42969_",
  "_42970_",
  "_42971_",
  "_42972_",
  "_42973_",
  "_42974_",
  "_42975_",
  "_42976_",
  "_42977_",
  "_42978_",
  "_42979_",
  "_42980_",
  "_42981_",
  "_42982_",
  "_42983_",
  "_42984_",
  "_42985_",
  "_42986_",
  "_42987_",
  "_42988_",
  "_42989_",
  "_42990_",
  "_42991_",
  "_42992_",
  "_42993_",
  "_42994_",
  "_42995_",
  "_42996_",
  "_42997_",
  "_42998_",
  "_42999_",
  "_43000_",
  "_43001_",
  "_43002_",
  "_43003_",
  "_43004_",
  "_43005_",
  "_43006_",
  "_43007_",
  "_43008_",
  "_43009_",
  "_43010_",
  "_43011_",
  "_43012_",
  "_43013_",
  "_43014_",
  "_43015_",
  "_43016_",
  "_43017_",
  "_43019_",
  "_43020_",
  "_43021_",
  "_43022_",
  "_43023_",
  "_43024_",
  "_43025_",
  "_43026_",
  "_43027_",
  "_43028_",
  "_43029_",
  "_43030_",
  "_43031_",
  "_43032_",
  "_43033_",
  "_43034_",
  "_43035_",
  "_43036_",
  "_43037_",
  "_43038_",
  "_43039_",
  "_43040_",
  "_43041_",
  "_43042_",
  "_43043_",
  "_43044_",
  "_43045_",
  "_43046_",
  "_43047_",
  "_43048_",
  "_43049_",
  "_43050_",
  "_43051_",
  "_43052_",
  "_43053_",
  "_43054_",
  "_43055_",
  "_43056_",
  "_43057_",
  "_43058_",
  "_43059_",
  "_43060_",
  "_43061_",
  "_43062_",
  "_43064_",
  "_43065_",
  "_43066_",
  "_43067_",
  "_43068_",
  "_43069_",
  "_43070_",
  "_43071_",
  "_43072_",
  "_43073_",
  "_43074_",
  "_43075_",
  "_43076_",
  "_43077_",
  "_43078_",
  "_43079_",
  "_43080_",
  "_43081_",
  "_43082_",
  "_43083_",
  "_43084_",
  "_43085_",
  "_43086_",
  "_43087_",
  "_43088_",
  "_43089_",
  "_43090_",
  "_43091_",
  "_43092_",
  "_43093_",
  "_43094_",
  "_43095_",
  "_43096_",
  "_43097_",
  "_43098_",
  "_43099_",
  "_43100_",
  "_43101_",
  "_43102_",
  "_43103_",
  "_43104_",
  "_43105_",
  "_43106_",
  "_43107_",
  "_43108_",
  "_43109_",
  "_43110_",
  "_43111_",
  "_43112_",
  "_43113_",
  "_43114_",
  "_43115_",
  "_43116_",
  "_43117_",
  "_43118_",
  "_43119_",
  "_43120_",
  "_43121_",
  "_43122_",
  "_43123_",
  "_43124_",
  "_43125_",
  "_43126_",
  "_43127_",
  "_43128_",
  "_43129_",
  "_43130_",
  "_43131_",
  "_43132_",
  "_43133_",
  "_43135_",
  "_43136_",
  "_43137_",
  "_43138_",
  "_43139_",
  "_43140_",
  "_43141_",
  "_43142_",
  "_43143_",
  "_43144_",
  "_43145_",
  "_43146_",
  "_43147_",
  "_43148_",
  "_43149_",
  "_43150_",
  "_43151_",
  "_43152_",
  "_43153_",
  "_43264_",
  "_43265_",
  "_43266_",
  "_43267_",
  "_43268_",
  "_43269_",
  "_43270_",
  "_43884_",
  "_43885_",
  "_43886_",
  "_43887_",
  "_43888_",
  "_43889_",
  "_43890_",
  "place8159",
  "place8257",
  "place8258",
  "place8259",
  "place8265",
  "place8266",
  "place8298",
  "place8306",
  "place8307",
  "place8309",
  "place8310",
  "place8372",
  "place8374",
  "place8375",
  "place8402",
  "place8403",
  "place8642",
  "place8768",
  "place8980",
  "place8987",
  "place8988",
  "place9110",
  "place9111",
  "place9112",
  "place9118",
  "place9918",
  "place9919",
  "place9920",
  "place9988",
  "place9989",
  "rebuffer12533",
  "rebuffer12534",
  "rebuffer12543",
  "rebuffer12585",
  "rebuffer12621",
  "rebuffer12733",
  "rebuffer12737",
  "rebuffer12738",
  "rebuffer12739",
  "rebuffer12742",
  "rebuffer12743",
]
