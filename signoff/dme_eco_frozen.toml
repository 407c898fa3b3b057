# written by eco/frozen_table.py from the swept gates and the added registers of the ECO
# The start is the release 1.1 DEF, since the sign-off command's reader refuses the router's newer
# database schema. Fill is taken out and laid again around the new cells, but the check does not count
# fill cells as start cells, so no pattern for them is listed.
[frozen]
start = "build/final/dme_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
  "u_energy.align_restart*",
  "u_msg_in.align_mask*",
  "u_msg_in.align_taken*",
  "u_msg_in.payload_remaining*",
  "u_msg_in.remaining_one*",
  "u_msg_in.remaining_zero*",
  "_128980_",
  "_128981_",
  "_128982_",
  "_128983_",
  "_128984_",
  "_128985_",
  "_128986_",
  "_128987_",
  "_128988_",
  "_128989_",
  "_128990_",
  "_128991_",
  "_128992_",
  "_128993_",
  "_128994_",
  "_128995_",
  "_128996_",
  "_128997_",
  "_128998_",
  "_128999_",
  "_129000_",
  "_129001_",
  "_129002_",
  "_129003_",
  "_129004_",
  "_129005_",
  "_129006_",
  "_129007_",
  "_129008_",
  "_129009_",
  "_129010_",
  "_129011_",
  "_129012_",
  "_129013_",
  "_129014_",
  "_129015_",
  "_129016_",
  "_129017_",
  "_129018_",
  "_129019_",
  "_129020_",
  "_129021_",
  "_129022_",
  "_129023_",
  "_129024_",
  "_129025_",
  "_129026_",
  "_129027_",
  "_129028_",
  "_129029_",
  "_129030_",
  "_129031_",
  "_129032_",
  "_129033_",
  "_129034_",
  "_129035_",
  "_129036_",
  "_129037_",
  "_129038_",
  "_129039_",
  "_129040_",
  "_129041_",
  "_129042_",
  "_129043_",
  "_129044_",
  "_129045_",
  "_129046_",
  "_129047_",
  "_129048_",
  "_129049_",
  "_129050_",
  "_129051_",
  "_129052_",
  "_129053_",
  "_129054_",
  "_129055_",
  "_129056_",
  "_129057_",
  "_129058_",
  "_129059_",
  "_129060_",
  "_129061_",
  "_129062_",
  "_129063_",
  "_129064_",
  "_129065_",
  "_129066_",
  "_129067_",
  "_129068_",
  "_129069_",
  "_129070_",
  "_129071_",
  "_129072_",
  "_129073_",
  "_129074_",
  "_129075_",
  "_129076_",
  "_129077_",
  "_129078_",
  "_129079_",
  "_129080_",
  "_129081_",
  "_129082_",
  "_129083_",
  "_129084_",
  "_129085_",
  "_129086_",
  "_129087_",
  "_129088_",
  "_129089_",
  "_129090_",
  "_129091_",
  "_129092_",
  "_129093_",
  "_129094_",
  "_129095_",
  "_129096_",
  "_129097_",
  "_129098_",
  "_129099_",
  "_129100_",
  "_129101_",
  "_129102_",
  "_129103_",
  "_129104_",
  "_129105_",
  "_129106_",
  "_129107_",
  "_129108_",
  "_129109_",
  "_129110_",
  "_129111_",
  "_129112_",
  "_129113_",
  "_129114_",
  "_129115_",
  "_129116_",
  "_129117_",
  "_129118_",
  "_129119_",
  "_129120_",
  "_129121_",
  "_129122_",
  "_129123_",
  "_139251_",
  "_153194_",
  "_153195_",
  "_153196_",
  "_153201_",
  "_153202_",
  "_153203_",
  "_153204_",
  "_153205_",
  "_153207_",
  "_153213_",
  "_153214_",
  "_153215_",
  "_153216_",
  "_153217_",
  "_153218_",
  "_153219_",
  "_153220_",
  "_153221_",
  "_153223_",
  "_153225_",
  "_153226_",
  "_153227_",
  "_153228_",
  "_153229_",
  "_153230_",
  "_153231_",
  "_153232_",
  "_153233_",
  "_153234_",
  "_153235_",
  "_153236_",
  "_153237_",
  "_153238_",
  "_153239_",
  "_153240_",
  "_153241_",
  "_153242_",
  "_153243_",
  "_153244_",
  "_153245_",
  "_153246_",
  "_153247_",
  "_153248_",
  "_153249_",
  "_153250_",
  "_153251_",
  "_153252_",
  "_153253_",
  "_153255_",
  "_153257_",
  "_153258_",
  "_153261_",
  "_153262_",
  "_153263_",
  "_153264_",
  "_153265_",
  "_153266_",
  "_153267_",
  "_162873_",
  "_162878_",
  "_162879_",
  "_162880_",
  "_162881_",
  "_162883_",
  "_162884_",
  "_162885_",
  "_162886_",
  "_162888_",
  "_162889_",
  "_162890_",
  "_162891_",
  "_162892_",
  "_162894_",
  "_162895_",
  "_162896_",
  "_162897_",
  "_162898_",
  "_162901_",
  "_162902_",
  "_162904_",
  "_162905_",
  "_162907_",
  "_162908_",
  "_162910_",
  "_162911_",
  "_162914_",
  "_162915_",
  "_162917_",
  "_162918_",
  "_162920_",
  "_162921_",
  "_162928_",
  "_162929_",
  "_162930_",
  "_162931_",
  "_162932_",
  "_162933_",
  "_162934_",
  "_162935_",
  "_162936_",
  "_162937_",
  "_162938_",
  "_162941_",
  "_162942_",
  "_162943_",
  "_162944_",
  "_162945_",
  "_162946_",
  "_162947_",
  "_162948_",
  "_162949_",
  "_162950_",
  "_162951_",
  "_162952_",
  "_162953_",
  "_162954_",
  "_162955_",
  "_162957_",
  "_162958_",
  "_162959_",
  "_162960_",
  "_162961_",
  "_162962_",
  "_162963_",
  "_162964_",
  "_162965_",
  "_162966_",
  "_162967_",
  "_162968_",
  "_162969_",
  "_162970_",
  "_162971_",
  "_162974_",
  "_162975_",
  "_162976_",
  "_162977_",
  "_169700_",
  "_169701_",
  "_169703_",
  "_169704_",
  "_169706_",
  "_169707_",
  "_169708_",
  "_169710_",
  "_169711_",
  "_169717_",
  "_169718_",
  "_169719_",
  "_169720_",
  "_169721_",
  "_169723_",
  "_169724_",
  "_169725_",
  "_169726_",
  "_169727_",
  "_169728_",
  "_169729_",
  "_169730_",
  "_169731_",
  "_169732_",
  "_169733_",
  "_169734_",
  "_169735_",
  "_169736_",
  "_169737_",
  "_169738_",
  "_169739_",
  "_169740_",
  "_169741_",
  "_169742_",
  "_169743_",
  "_169744_",
  "_169745_",
  "_169746_",
  "_169747_",
  "_169748_",
  "_169749_",
  "_169750_",
  "_169751_",
  "_169752_",
  "_169753_",
  "_169754_",
  "_169755_",
  "_169756_",
  "_169757_",
  "_169758_",
  "_169759_",
  "_169760_",
  "_169761_",
  "_169762_",
  "_169763_",
  "_169764_",
  "_169765_",
  "_169766_",
  "_169767_",
  "_169768_",
  "_169769_",
  "_169770_",
  "_169771_",
  "_169772_",
  "_169773_",
  "_169774_",
  "_169775_",
  "_169776_",
  "_169777_",
  "_169778_",
  "_169779_",
  "_169780_",
  "_169781_",
  "_169782_",
  "_169783_",
  "_169784_",
  "_169785_",
  "_169786_",
  "_169787_",
  "_169788_",
  "_169789_",
  "_169790_",
  "_169792_",
  "_169793_",
  "_169794_",
  "_169795_",
  "_169796_",
  "_169797_",
  "_169798_",
  "_169799_",
  "_169800_",
  "_169801_",
  "_169802_",
  "_169803_",
  "_169804_",
  "_169805_",
  "_169806_",
  "_169807_",
  "_169809_",
  "_169810_",
  "_169811_",
  "_169812_",
  "_169813_",
  "_169814_",
  "_169815_",
  "_169816_",
  "_169817_",
  "_169818_",
  "_169819_",
  "_169820_",
  "_169821_",
  "_169822_",
  "_169824_",
  "_169825_",
  "_169826_",
  "_169827_",
  "_169828_",
  "_169829_",
  "_169830_",
  "_169831_",
  "_169832_",
  "_169833_",
  "_169834_",
  "_169835_",
  "_169836_",
  "_169837_",
  "_169838_",
  "_169840_",
  "_169841_",
  "_169842_",
  "_169843_",
  "_169844_",
  "_169845_",
  "_169846_",
  "_169847_",
  "_169848_",
  "_169849_",
  "_169850_",
  "_169851_",
  "_169852_",
  "_169853_",
  "_169854_",
  "_169855_",
  "_169856_",
  "_169858_",
  "_169859_",
  "_169860_",
  "_169861_",
  "_169862_",
  "_169863_",
  "_169864_",
  "_169865_",
  "_169866_",
  "_169867_",
  "_169868_",
  "_169869_",
  "_169870_",
  "_169871_",
  "_169872_",
  "_169873_",
  "_169875_",
  "_169876_",
  "_169879_",
  "_169880_",
  "_169881_",
  "_169883_",
  "_169884_",
  "_169885_",
  "_169886_",
  "_175773_",
  "_175774_",
  "_175775_",
  "_175776_",
  "_175778_",
  "_175779_",
  "_175780_",
  "_175781_",
  "_175782_",
  "_175783_",
  "_175784_",
  "_175785_",
  "_175786_",
  "_175787_",
  "_175788_",
  "_175789_",
  "_175790_",
  "_175791_",
  "_175792_",
  "_175793_",
  "_175795_",
  "_175796_",
  "_175797_",
  "_175798_",
  "_175799_",
  "_175800_",
  "_175801_",
  "_175802_",
  "_175803_",
  "_175804_",
  "_175805_",
  "_175806_",
  "_175807_",
  "_175808_",
  "_175809_",
  "_175810_",
  "_175812_",
  "_175813_",
  "_175814_",
  "_175815_",
  "_175816_",
  "_175817_",
  "_175818_",
  "_175819_",
  "_175820_",
  "_175821_",
  "_175822_",
  "_175823_",
  "_175824_",
  "_175825_",
  "_175826_",
  "_175827_",
  "_175829_",
  "_175830_",
  "_175831_",
  "_175832_",
  "_175833_",
  "_175834_",
  "_175835_",
  "_175836_",
  "_175837_",
  "_175838_",
  "_175839_",
  "_175840_",
  "_175841_",
  "_175842_",
  "_175843_",
  "_175888_",
  "_175889_",
  "_175890_",
  "_175891_",
  "_175892_",
  "_175893_",
  "_175894_",
  "_175895_",
  "_175896_",
  "_175897_",
  "_175898_",
  "_175899_",
  "_175900_",
  "_175901_",
  "_175902_",
  "_175903_",
  "_175904_",
  "_175905_",
  "_175906_",
  "_175907_",
  "_175908_",
  "_175909_",
  "_175910_",
  "_175911_",
  "_175912_",
  "_175913_",
  "_175914_",
  "_175915_",
  "_175916_",
  "_175917_",
  "_175918_",
  "_175919_",
  "_175920_",
  "_175921_",
  "_175922_",
  "_175923_",
  "_178124_",
  "hold11921",
  "hold11922",
  "hold11923",
  "rebuffer3222",
  "rebuffer5943",
  "rebuffer7196",
  "rebuffer8238",
  "remap10592",
  "remap10619",
  "remap10656",
  "remap10663",
]
reason = "The patch sweeps the gates that only the old next state of its changed registers read, so they are removed by name. The added registers are new sinks of the clk_ref and clk_div2 trees, each on a leaf buffer of its own tree."
