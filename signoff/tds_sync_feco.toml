include = "signoff/tds_sync_feco.limits.toml"
design = "build/tds_sync_feco/design.json"

# In scan shift both clock pins carry one test clock, under two names so that the clk_fe pin's stated source latency
# stands on a clock of its own (constraints, shift mode): they are one clock with a fixed phase.
related_clocks = [["clk_test", "clk_test_fe"]]

# equiv compares the layout with the corrected RTL's own synthesis, which the patch does not write
[files]
synth = "build/tds_sync_feco/1_synth.v"
odb = "build/tds_sync_feco/6_final.odb"
gds = "build/tds_sync_feco/6_final.gds"

# each corner extracted with the kit update's scaled rules
[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_update/rules.openrcx.sky130A.min.calibre"

# The patch starts from the kit-update database and changes the function, so logic is not kept. Every start cell
# keeps its place except the cells of the cones that the patch sweeps, which go, and resized cells, which may move as
# far as the kit-update level allows.
[frozen]
start = "build/tds_sync_eco/6_final.odb"
keep = ["ports", "pins", "outline", "placement"]
reason = "the patch replaces the changed cones of the sample counter and removes the cells that they no longer use, and its repair moves some neighbours"
# written by scripts/feco_frozen.py from both databases: start cells that the patch's sweep removed, and resized cells that moved at most 40.8 um
except = [
  "_077554_",
  "_077555_",
  "_077556_",
  "_077559_",
  "_077560_",
  "_077562_",
  "_077563_",
  "_077564_",
  "_077565_",
  "_077566_",
  "_077567_",
  "_077568_",
  "_077569_",
  "_077570_",
  "_077571_",
  "_077572_",
  "_077573_",
  "_077574_",
  "_077575_",
  "_077576_",
  "_077577_",
  "_077578_",
  "_077579_",
  "_077580_",
  "_077581_",
  "_077583_",
  "_077584_",
  "_077585_",
  "_077586_",
  "_077587_",
  "_077588_",
  "_077589_",
  "_077590_",
  "_077591_",
  "_077592_",
  "_077593_",
  "_077594_",
  "_077595_",
  "_077596_",
  "_077597_",
  "_077598_",
  "_077599_",
  "_077600_",
  "_077601_",
  "_077602_",
  "_077603_",
  "_077604_",
  "_077605_",
  "_077606_",
  "_077607_",
  "_077608_",
  "_077609_",
  "_077610_",
  "_077611_",
  "_077612_",
  "_077613_",
  "_077614_",
  "_077615_",
  "_077616_",
  "_077617_",
  "_077618_",
  "_077619_",
  "_077620_",
  "_077621_",
  "_077622_",
  "_077623_",
  "_077624_",
  "_077625_",
  "_077626_",
  "_077627_",
  "_077628_",
  "_077629_",
  "_077630_",
  "_077631_",
  "_077632_",
  "_077633_",
  "_077634_",
  "_077635_",
  "_077636_",
  "_077637_",
  "_077638_",
  "_077639_",
  "_077640_",
  "_077641_",
  "_077642_",
  "_077643_",
  "_077644_",
  "_077645_",
  "_077646_",
  "_077647_",
  "_077648_",
  "_077649_",
  "_077650_",
  "_077651_",
  "_077652_",
  "_077653_",
  "_077654_",
  "_077655_",
  "_077656_",
  "_077657_",
  "_077658_",
  "_077659_",
  "_077660_",
  "_077661_",
  "_077662_",
  "_077663_",
  "_077664_",
  "_077665_",
  "_077666_",
  "_077667_",
  "_077668_",
  "_077669_",
  "_077670_",
  "_077671_",
  "_077672_",
  "_077673_",
  "_077674_",
  "_077675_",
  "_077676_",
  "_077677_",
  "_077678_",
  "_077679_",
  "_077680_",
  "_077681_",
  "_077682_",
  "_077683_",
  "_077684_",
  "_077685_",
  "_077686_",
  "_077687_",
  "_077688_",
  "_077689_",
  "_077690_",
  "_077691_",
  "_077692_",
  "_077693_",
  "_077694_",
  "_077695_",
  "_077696_",
  "_077697_",
  "_077698_",
  "_077699_",
  "_077700_",
  "_077701_",
  "_077702_",
  "_077703_",
  "_077704_",
  "_077705_",
  "_077706_",
  "_077707_",
  "_077708_",
  "_077709_",
  "_077710_",
  "_077711_",
  "_077712_",
  "_077713_",
  "_077714_",
  "_077715_",
  "_077716_",
  "_077717_",
  "_077718_",
  "_077719_",
  "_077720_",
  "_077721_",
  "_077722_",
  "_077723_",
  "_077724_",
  "_077725_",
  "_077726_",
  "_077727_",
  "_077728_",
  "_077729_",
  "_077730_",
  "_077731_",
  "_077732_",
  "_077733_",
  "_077734_",
  "_077735_",
  "_077736_",
  "_077737_",
  "_077738_",
  "_077739_",
  "_077740_",
  "_077741_",
  "_077742_",
  "_077743_",
  "_077744_",
  "_077745_",
  "_077746_",
  "_077747_",
  "_077748_",
  "_077749_",
  "_077750_",
  "_077751_",
  "_077752_",
  "_077753_",
  "_077754_",
  "_077755_",
  "_077756_",
  "_077757_",
  "_077758_",
  "_077759_",
  "_077760_",
  "_077761_",
  "_077762_",
  "_077763_",
  "_077764_",
  "_077765_",
  "_077766_",
  "_077767_",
  "_077768_",
  "_077769_",
  "_077770_",
  "_077771_",
  "_077772_",
  "_077773_",
  "_077774_",
  "_077775_",
  "_077776_",
  "_077777_",
  "_077778_",
  "_077779_",
  "_077780_",
  "_077781_",
  "_077782_",
  "_077783_",
  "_077784_",
  "_077785_",
  "_077786_",
  "_077787_",
  "_077788_",
  "_077789_",
  "_077790_",
  "_077791_",
  "_077792_",
  "_077793_",
  "_077794_",
  "_077795_",
  "_077796_",
  "_077797_",
  "_077798_",
  "_077799_",
  "_077800_",
  "_077801_",
  "_077802_",
  "_077803_",
  "_077804_",
  "_077805_",
  "_077806_",
  "_077807_",
  "_077808_",
  "_077809_",
  "_077810_",
  "_077811_",
  "_077812_",
  "_077813_",
  "_077814_",
  "_077815_",
  "_077816_",
  "_077817_",
  "_077818_",
  "_077819_",
  "_077820_",
  "_077821_",
  "_077822_",
  "_077823_",
  "_077824_",
  "_077825_",
  "_077826_",
  "_077827_",
  "_077828_",
  "_077829_",
  "_077830_",
  "_077831_",
  "_077832_",
  "_077833_",
  "_077834_",
  "_077835_",
  "_077836_",
  "_077837_",
  "_077838_",
  "_077839_",
  "_077840_",
  "_077841_",
  "_077842_",
  "_077843_",
  "_077844_",
  "_077845_",
  "_077846_",
  "_077847_",
  "_077848_",
  "_077849_",
  "_077850_",
  "_077851_",
  "_077852_",
  "_077853_",
  "_077854_",
  "_077855_",
  "_077856_",
  "_077857_",
  "_077858_",
  "_077859_",
  "_077860_",
  "_077861_",
  "_077862_",
  "_077863_",
  "_077864_",
  "_077865_",
  "_077866_",
  "_077867_",
  "_077868_",
  "_077869_",
  "_077870_",
  "_077871_",
  "_077872_",
  "_077873_",
  "_077874_",
  "_077875_",
  "_077876_",
  "_077877_",
  "_077878_",
  "_077879_",
  "_077880_",
  "_077881_",
  "_077882_",
  "_077883_",
  "_077884_",
  "_077885_",
  "_077886_",
  "_077887_",
  "_077888_",
  "_077889_",
  "_077890_",
  "_077891_",
  "_077892_",
  "_077893_",
  "_077894_",
  "_077895_",
  "_077896_",
  "_077897_",
  "_077898_",
  "_077899_",
  "_077900_",
  "_077901_",
  "_077902_",
  "_077903_",
  "_077904_",
  "_077905_",
  "_077906_",
  "_077907_",
  "_077908_",
  "_077909_",
  "_077910_",
  "_077911_",
  "_077912_",
  "_077913_",
  "_077914_",
  "_077915_",
  "_077916_",
  "_077917_",
  "_077918_",
  "_077919_",
  "_077920_",
  "_077921_",
  "_077922_",
  "_077923_",
  "_077924_",
  "_077925_",
  "_077926_",
  "_077927_",
  "_077928_",
  "_077929_",
  "_077930_",
  "_077931_",
  "_077932_",
  "_077933_",
  "_077934_",
  "_077935_",
  "_077936_",
  "_077937_",
  "_077938_",
  "_077939_",
  "_077940_",
  "_077941_",
  "_077942_",
  "_077943_",
  "_077944_",
  "_077945_",
  "_077946_",
  "_077947_",
  "_077948_",
  "_077949_",
  "_077950_",
  "_077951_",
  "_077952_",
  "_077953_",
  "_077954_",
  "_077955_",
  "_077956_",
  "_077957_",
  "_077958_",
  "_077959_",
  "_077960_",
  "_077961_",
  "_077962_",
  "_077963_",
  "_077964_",
  "_077965_",
  "_077966_",
  "_077967_",
  "_077968_",
  "_077969_",
  "_077970_",
  "_077971_",
  "_077972_",
  "_077973_",
  "_077974_",
  "_077975_",
  "_077976_",
  "_077977_",
  "_077978_",
  "_077979_",
  "_077980_",
  "_077981_",
  "_077982_",
  "_077983_",
  "_077984_",
  "_077985_",
  "_077986_",
  "_077987_",
  "_077988_",
  "_077989_",
  "_077990_",
  "_077991_",
  "_077992_",
  "_077993_",
  "_077994_",
  "_077995_",
  "_077996_",
  "_077997_",
  "_077998_",
  "_077999_",
  "_078000_",
  "_078001_",
  "_078002_",
  "_078003_",
  "_078004_",
  "_078005_",
  "_078006_",
  "_078007_",
  "_078008_",
  "_078009_",
  "_078010_",
  "_078011_",
  "_078012_",
  "_078013_",
  "_078014_",
  "_078015_",
  "_078016_",
  "_078017_",
  "_078018_",
  "_078019_",
  "_078020_",
  "_078021_",
  "_078022_",
  "_078023_",
  "_078024_",
  "_078025_",
  "_078026_",
  "_078027_",
  "_078028_",
  "_078029_",
  "_078030_",
  "_078031_",
  "_078032_",
  "_078033_",
  "_078034_",
  "_078035_",
  "_078036_",
  "_078037_",
  "_078038_",
  "_078039_",
  "_078040_",
  "_078041_",
  "_078042_",
  "_078043_",
  "_078044_",
  "_078045_",
  "_078046_",
  "_078047_",
  "_078048_",
  "_078049_",
  "_078050_",
  "_078051_",
  "_078052_",
  "_078053_",
  "_078054_",
  "_078055_",
  "_078056_",
  "_078057_",
  "_078058_",
  "_078059_",
  "_078060_",
  "_078061_",
  "_078062_",
  "_078063_",
  "_078064_",
  "_078065_",
  "_078066_",
  "_078067_",
  "_078068_",
  "_078069_",
  "_078070_",
  "_078071_",
  "_078072_",
  "_078073_",
  "_078074_",
  "_078075_",
  "_078076_",
  "_078077_",
  "_078078_",
  "_078079_",
  "_078080_",
  "_078081_",
  "_078082_",
  "_078083_",
  "_078084_",
  "_078085_",
  "_078086_",
  "_078087_",
  "_078088_",
  "_078089_",
  "_078090_",
  "_078091_",
  "_078092_",
  "_078093_",
  "_078094_",
  "_078095_",
  "_078096_",
  "_078097_",
  "_078098_",
  "_078099_",
  "_078100_",
  "_078101_",
  "_078102_",
  "_078103_",
  "_078104_",
  "_078105_",
  "_078106_",
  "_078107_",
  "_078108_",
  "_078109_",
  "_078110_",
  "_078111_",
  "_078112_",
  "_078113_",
  "_078114_",
  "_078115_",
  "_078116_",
  "_078117_",
  "_078118_",
  "_078119_",
  "_078120_",
  "_078121_",
  "_078122_",
  "_078123_",
  "_078124_",
  "_078125_",
  "_078126_",
  "_078127_",
  "_078128_",
  "_078129_",
  "_078130_",
  "_078131_",
  "_078132_",
  "_078133_",
  "_078134_",
  "_078135_",
  "_078136_",
  "_078137_",
  "_081662_",
  "_081664_",
  "_081667_",
  "_081668_",
  "_081669_",
  "_081670_",
  "_081671_",
  "_081673_",
  "_081674_",
  "_081675_",
  "_081676_",
  "_081678_",
  "_081679_",
  "_081680_",
  "_081681_",
  "_081682_",
  "_081683_",
  "_081684_",
  "_081686_",
  "_081687_",
  "_081688_",
  "_081689_",
  "_081690_",
  "_081691_",
  "_081692_",
  "_081693_",
  "_081694_",
  "_081695_",
  "_081696_",
  "_081697_",
  "_081698_",
  "_081699_",
  "_081700_",
  "_081701_",
  "_081702_",
  "_081703_",
  "_081704_",
  "_081705_",
  "_081706_",
  "_081707_",
  "_081708_",
  "_081709_",
  "_081710_",
  "_081711_",
  "_081712_",
  "_081713_",
  "_081714_",
  "_081715_",
  "_081716_",
  "_081717_",
  "_081718_",
  "_081719_",
  "_081720_",
  "_081722_",
  "_081723_",
  "_081724_",
  "_081725_",
  "_081726_",
  "_081727_",
  "_081728_",
  "_081729_",
  "_081730_",
  "_081731_",
  "_081732_",
  "_081733_",
  "_081734_",
  "_081736_",
  "_081737_",
  "_081738_",
  "_081739_",
  "_081740_",
  "_081741_",
  "_081742_",
  "_081743_",
  "_081744_",
  "_081745_",
  "_081746_",
  "_081747_",
  "_081748_",
  "_081749_",
  "_081750_",
  "_081751_",
  "_081752_",
  "_081753_",
  "_081754_",
  "_081755_",
  "_081756_",
  "_081757_",
  "_081758_",
  "_081759_",
  "_081760_",
  "_081761_",
  "_081762_",
  "_081763_",
  "_081764_",
  "_081765_",
  "_081766_",
  "_081767_",
  "_081768_",
  "_081769_",
  "_081770_",
  "_081771_",
  "_081773_",
  "_081774_",
  "_081775_",
  "_081776_",
  "_081777_",
  "_081778_",
  "_081779_",
  "_081780_",
  "_081781_",
  "_081782_",
  "_081783_",
  "_081784_",
  "_081785_",
  "_081786_",
  "_081787_",
  "_081788_",
  "_081789_",
  "_081790_",
  "_081791_",
  "_081792_",
  "_081793_",
  "_081794_",
  "_081795_",
  "_081796_",
  "_081797_",
  "_081798_",
  "_081799_",
  "_081800_",
  "_081802_",
  "_081803_",
  "_081804_",
  "_081805_",
  "_081806_",
  "_081807_",
  "_081808_",
  "_081809_",
  "_081810_",
  "_081811_",
  "_081812_",
  "_081813_",
  "_081814_",
  "_081815_",
  "_081816_",
  "_081817_",
  "_081818_",
  "_081819_",
  "_081820_",
  "_081821_",
  "_081822_",
  "_081823_",
  "_081824_",
  "_081825_",
  "_081826_",
  "_081827_",
  "_081828_",
  "_081829_",
  "_081830_",
  "_081831_",
  "_081832_",
  "_081833_",
  "_081834_",
  "_081835_",
  "_081836_",
  "_081837_",
  "_081838_",
  "_081839_",
  "_081840_",
  "_081841_",
  "_081842_",
  "_081843_",
  "_081844_",
  "_081845_",
  "_081846_",
  "_081847_",
  "_081848_",
  "_081849_",
  "_081850_",
  "_081851_",
  "_081852_",
  "_081857_",
  "_081858_",
  "_081859_",
  "_081860_",
  "_081861_",
  "_081862_",
  "_081863_",
  "_081864_",
  "_081865_",
  "_081866_",
  "_081867_",
  "_081868_",
  "_081869_",
  "_081870_",
  "_081871_",
  "_081872_",
  "_081873_",
  "_081874_",
  "_081875_",
  "_081876_",
  "_081877_",
  "_081878_",
  "_081879_",
  "_081880_",
  "_081881_",
  "_081882_",
  "_081883_",
  "_081884_",
  "_081885_",
  "_081886_",
  "_081887_",
  "_081888_",
  "_081889_",
  "_081890_",
  "_081891_",
  "_081892_",
  "_081893_",
  "_081894_",
  "_081895_",
  "_081896_",
  "_081897_",
  "_081898_",
  "_081899_",
  "_081900_",
  "_081901_",
  "_081902_",
  "_081903_",
  "_081904_",
  "_081905_",
  "_081906_",
  "_081907_",
  "_081908_",
  "_081909_",
  "_081910_",
  "_081911_",
  "_081912_",
  "_081913_",
  "_081914_",
  "_081915_",
  "_081916_",
  "_081917_",
  "_081918_",
  "_081919_",
  "_081920_",
  "_081921_",
  "_081922_",
  "_081923_",
  "_081924_",
  "_081925_",
  "_081926_",
  "_081927_",
  "_081928_",
  "_081929_",
  "_081930_",
  "_081931_",
  "_081932_",
  "_081933_",
  "_081934_",
  "_081935_",
  "_081936_",
  "_081937_",
  "_081938_",
  "_081939_",
  "_081940_",
  "_081941_",
  "_081942_",
  "_081943_",
  "_081944_",
  "_081945_",
  "_081946_",
  "_081947_",
  "_081948_",
  "_081949_",
  "_081950_",
  "_081951_",
  "_081952_",
  "_081953_",
  "_081954_",
  "_081955_",
  "_081956_",
  "_081957_",
  "_081958_",
  "_081959_",
  "_081960_",
  "_081961_",
  "_081962_",
  "_081963_",
  "_081964_",
  "_081965_",
  "_081966_",
  "_081967_",
  "_081968_",
  "_081969_",
  "_081970_",
  "_081971_",
  "_081972_",
  "_081973_",
  "_081974_",
  "_081975_",
  "_081976_",
  "_081977_",
  "_081978_",
  "_081979_",
  "_081980_",
  "_081981_",
  "_081982_",
  "_081983_",
  "_081984_",
  "_081985_",
  "_081986_",
  "_081987_",
  "_081988_",
  "_081989_",
  "_081990_",
  "_081991_",
  "_081992_",
  "_081993_",
  "_081994_",
  "_081995_",
  "_081996_",
  "_081997_",
  "_081998_",
  "_081999_",
  "_082000_",
  "_082001_",
  "_082002_",
  "_082003_",
  "_082004_",
  "_082005_",
  "_082006_",
  "_082007_",
  "_082008_",
  "_082009_",
  "_082010_",
  "_082011_",
  "_082012_",
  "_082013_",
  "_082014_",
  "_082015_",
  "_082016_",
  "_082017_",
  "_082018_",
  "_082019_",
  "_082020_",
  "_082021_",
  "_082022_",
  "_082023_",
  "_082024_",
  "_082025_",
  "_082026_",
  "_082027_",
  "_082028_",
  "_082029_",
  "_082030_",
  "_082031_",
  "_082032_",
  "_082033_",
  "_082034_",
  "_082035_",
  "_082036_",
  "_082037_",
  "_082038_",
  "_082039_",
  "_082040_",
  "_082041_",
  "_082042_",
  "_082043_",
  "_082044_",
  "_082045_",
  "_082046_",
  "_082047_",
  "_082048_",
  "_082049_",
  "_082050_",
  "_082051_",
  "_082052_",
  "_082053_",
  "_082054_",
  "_082055_",
  "_082056_",
  "_082057_",
  "_082058_",
  "_082059_",
  "_082060_",
  "_082061_",
  "_103568_",
  "_103569_",
  "_103570_",
  "_103571_",
  "_103572_",
  "_103573_",
  "_103574_",
  "_103575_",
  "_103576_",
  "_103577_",
  "_103578_",
  "_103579_",
  "_103580_",
  "_103581_",
  "_103582_",
  "_103583_",
  "_103584_",
  "_103585_",
  "_103586_",
  "_103587_",
  "_103588_",
  "_103589_",
  "_103590_",
  "_103591_",
  "_103592_",
  "_103593_",
  "_103594_",
  "_103595_",
  "_103596_",
  "_103597_",
  "_103598_",
  "_103599_",
  "_103600_",
  "_103601_",
  "_103602_",
  "_103603_",
  "_103604_",
  "_103605_",
  "_103606_",
  "_103607_",
  "_103608_",
  "_103609_",
  "_103610_",
  "_103611_",
  "_103612_",
  "_103613_",
  "_103614_",
  "_103615_",
  "_103616_",
  "_103617_",
  "_103618_",
  "_103619_",
  "_103620_",
  "_103621_",
  "_103622_",
  "_103623_",
  "_103624_",
  "_103625_",
  "_103626_",
  "_103627_",
  "_103628_",
  "_103629_",
  "_103630_",
  "_103631_",
  "_103632_",
  "_103633_",
  "_103634_",
  "_103635_",
  "_103636_",
  "_103637_",
  "_103638_",
  "_103639_",
  "_103640_",
  "_103641_",
  "_103642_",
  "_103643_",
  "_103644_",
  "_103645_",
  "_103646_",
  "_103647_",
  "_103648_",
  "_103649_",
  "_103650_",
  "_103651_",
  "_103652_",
  "_103653_",
  "_103654_",
  "_103655_",
  "_103656_",
  "_103657_",
  "_103658_",
  "_103659_",
  "_103660_",
  "_103661_",
  "_103662_",
  "_103663_",
  "_103664_",
  "_103665_",
  "_103666_",
  "_103667_",
  "_103668_",
  "_103669_",
  "_103670_",
  "_103671_",
  "_103672_",
  "_103673_",
  "_103674_",
  "_103675_",
  "_103676_",
  "_103677_",
  "_103678_",
  "_103679_",
  "_103680_",
  "_103681_",
  "_103682_",
  "_103683_",
  "_103684_",
  "_103685_",
  "_103686_",
  "_103687_",
  "_103688_",
  "_103689_",
  "_103690_",
  "_103691_",
  "_103692_",
  "_103693_",
  "_103694_",
  "_103695_",
  "_103696_",
  "_103697_",
  "_103698_",
  "_103699_",
  "_103700_",
  "_103701_",
  "_103702_",
  "_103703_",
  "_103704_",
  "_103705_",
  "_103706_",
  "_103707_",
  "_103708_",
  "_103709_",
  "_103710_",
  "_103711_",
  "_103712_",
  "_103713_",
  "_103714_",
  "_103715_",
  "_103716_",
  "_103717_",
  "_103718_",
  "_103719_",
  "_103720_",
  "_103721_",
  "_103722_",
  "_103723_",
  "_103724_",
  "_103725_",
  "_103726_",
  "_103727_",
  "_103728_",
  "_103729_",
  "_103730_",
  "_103731_",
  "_103732_",
  "_103733_",
  "_103734_",
  "_103735_",
  "_103736_",
  "_103737_",
  "_103738_",
  "_103739_",
  "_103740_",
  "_103741_",
  "_103742_",
  "_103743_",
  "_103744_",
  "_103745_",
  "_103748_",
  "_103749_",
  "_103750_",
  "_103751_",
  "_103752_",
  "_103753_",
  "_103754_",
  "_103755_",
  "_104140_",
  "_104141_",
  "_104142_",
  "_104143_",
  "_104144_",
  "_104145_",
  "_104146_",
  "_104147_",
  "_104148_",
  "_104149_",
  "_104150_",
  "_104151_",
  "_104152_",
  "_104153_",
  "_104154_",
  "_104155_",
  "_104156_",
  "_104157_",
  "_104158_",
  "_104215_",
  "_104216_",
  "_104217_",
  "_104218_",
  "_104219_",
  "_104220_",
  "_104221_",
  "_104222_",
  "_104223_",
  "_104224_",
  "_104225_",
  "_104226_",
  "_104227_",
  "chip_valid$_DFF_PN0_",
  "load_slew1122",
  "load_slew14858",
  "load_slew14889",
  "load_slew2456",
  "load_slew2750",
  "load_slew2752",
  "load_slew3166",
  "load_slew3167",
  "load_slew4083",
  "load_slew4489",
  "load_slew4528",
  "load_slew4529",
  "load_slew4530",
  "load_slew4531",
  "load_slew4532",
  "load_slew4533",
  "load_slew6683",
  "load_slew6685",
  "meas_begin$_DFF_PN0_",
  "u_capture.fe_reset_seen$_DFF_PN0_",
  "u_cfg.u_parser.header_length[1]$_DFF_P_",
  "wire1036",
  "wire1084",
  "wire1085",
  "wire11069",
  "wire11070",
  "wire11071",
  "wire1212",
  "wire1413",
  "wire1414",
  "wire14593",
  "wire14638",
  "wire14717",
  "wire14747",
  "wire14826",
  "wire14844",
  "wire14870",
  "wire14883",
  "wire14907",
  "wire16393",
  "wire2096",
  "wire2156",
  "wire2400",
  "wire2401",
  "wire2402",
  "wire2403",
  "wire2404",
  "wire2751",
  "wire3408",
  "wire4084",
  "wire4527",
  "wire4537",
  "wire4538",
  "wire6688",
]

# The kit's SRAM LEF gives its inputs no gate area, so the antenna check would pass any wire into them. The closed
# flow's run-time copy adds it, and the ECO and its patch keep the SRAMs of that layout.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tds_sync/kit/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"
model = ["tb/sram_model.sv"]

# the kit's density rules too, after fill
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/tds_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tds_sync_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and scan_out is tied low in the RTL until then"

# FIFO pointers and words between clk_fe and clk_core; in scan shift both clock ports carry one test clock
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_sync_wr_gray.d", "u_sample_fifo.rd_gray"]
to = ["u_sample_fifo.u_sync_wr_gray.stage1", "u_sample_fifo.u_sync_rd_gray.stage1"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
to = ["sample_word"]
modes = ["func"]
reason = "a FIFO word is read only once the write pointer, through two clk_core stages, shows it written"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
to = ["u_reset_core.stage*", "u_reset_fe.stage*", "u_reset_core_in_fe.stage*", "u_reset_fe_in_core.stage*"]
modes = ["func"]
reason = "each reset port is released through a two-stage reset synchronizer in each domain that it clears"

# sign-off reads a / in a name as a hierarchy dot, so a * stands between instance and pin
[[timing.macro_pin]]
name = ["*.u_macro*addr0", "*.u_macro*addr1", "*.u_macro*wmask0"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, the end of its own tables, which no kit cell can drive"

# feed points at both ends of each met5 strap, written by scripts/power_sources.tcl from the grid database
[power]
workload = "case=workload"
sources.VDD = [
  ["met5", 0.800, 35.360], ["met5", 2931.700, 35.360],
  ["met5", 0.800, 62.560], ["met5", 2931.700, 62.560],
  ["met5", 0.800, 89.760], ["met5", 2931.700, 89.760],
  ["met5", 0.800, 116.960], ["met5", 2931.700, 116.960],
  ["met5", 0.800, 144.160], ["met5", 2931.700, 144.160],
  ["met5", 0.800, 171.360], ["met5", 2931.700, 171.360],
  ["met5", 0.800, 198.560], ["met5", 2931.700, 198.560],
  ["met5", 0.800, 225.760], ["met5", 2931.700, 225.760],
  ["met5", 0.800, 252.960], ["met5", 2931.700, 252.960],
  ["met5", 0.800, 280.160], ["met5", 2931.700, 280.160],
  ["met5", 0.800, 307.360], ["met5", 2931.700, 307.360],
  ["met5", 0.800, 334.560], ["met5", 2931.700, 334.560],
  ["met5", 0.800, 361.760], ["met5", 2931.700, 361.760],
  ["met5", 0.800, 388.960], ["met5", 2931.700, 388.960],
  ["met5", 0.800, 416.160], ["met5", 2931.700, 416.160],
  ["met5", 0.800, 443.360], ["met5", 2931.700, 443.360],
  ["met5", 0.800, 470.560], ["met5", 2931.700, 470.560],
  ["met5", 0.800, 497.760], ["met5", 2931.700, 497.760],
  ["met5", 0.800, 524.960], ["met5", 2931.700, 524.960],
  ["met5", 0.800, 552.160], ["met5", 2931.700, 552.160],
  ["met5", 0.800, 579.360], ["met5", 2931.700, 579.360],
  ["met5", 0.800, 606.560], ["met5", 2931.700, 606.560],
  ["met5", 0.800, 633.760], ["met5", 2931.700, 633.760],
  ["met5", 0.800, 660.960], ["met5", 2931.700, 660.960],
  ["met5", 0.800, 688.160], ["met5", 2931.700, 688.160],
  ["met5", 0.800, 715.360], ["met5", 2931.700, 715.360],
  ["met5", 0.800, 742.560], ["met5", 2931.700, 742.560],
  ["met5", 0.800, 769.760], ["met5", 2931.700, 769.760],
  ["met5", 0.800, 796.960], ["met5", 2931.700, 796.960],
  ["met5", 0.800, 824.160], ["met5", 2931.700, 824.160],
  ["met5", 0.800, 851.360], ["met5", 2931.700, 851.360],
  ["met5", 0.800, 878.560], ["met5", 2931.700, 878.560],
  ["met5", 0.800, 905.760], ["met5", 2931.700, 905.760],
  ["met5", 0.800, 932.960], ["met5", 2931.700, 932.960],
  ["met5", 0.800, 960.160], ["met5", 2931.700, 960.160],
  ["met5", 0.800, 987.360], ["met5", 2931.700, 987.360],
  ["met5", 0.800, 1014.560], ["met5", 2931.700, 1014.560],
  ["met5", 0.800, 1041.760], ["met5", 2931.700, 1041.760],
  ["met5", 0.800, 1068.960], ["met5", 2931.700, 1068.960],
  ["met5", 0.800, 1096.160], ["met5", 2931.700, 1096.160],
  ["met5", 0.800, 1123.360], ["met5", 2931.700, 1123.360],
  ["met5", 0.800, 1150.560], ["met5", 2931.700, 1150.560],
  ["met5", 0.800, 1177.760], ["met5", 2931.700, 1177.760],
  ["met5", 0.800, 1204.960], ["met5", 2931.700, 1204.960],
  ["met5", 0.800, 1232.160], ["met5", 2931.700, 1232.160],
  ["met5", 0.800, 1259.360], ["met5", 2931.700, 1259.360],
  ["met5", 0.800, 1286.560], ["met5", 2931.700, 1286.560],
  ["met5", 0.800, 1313.760], ["met5", 2931.700, 1313.760],
  ["met5", 0.800, 1340.960], ["met5", 2931.700, 1340.960],
  ["met5", 0.800, 1368.160], ["met5", 2931.700, 1368.160],
  ["met5", 0.800, 1395.360], ["met5", 2931.700, 1395.360],
  ["met5", 0.800, 1422.560], ["met5", 2931.700, 1422.560],
  ["met5", 0.800, 1449.760], ["met5", 2931.700, 1449.760],
  ["met5", 0.800, 1476.960], ["met5", 2931.700, 1476.960],
  ["met5", 0.800, 1504.160], ["met5", 2931.700, 1504.160],
  ["met5", 0.800, 1531.360], ["met5", 2931.700, 1531.360],
  ["met5", 0.800, 1558.560], ["met5", 2931.700, 1558.560],
  ["met5", 0.800, 1585.760], ["met5", 2931.700, 1585.760],
  ["met5", 0.800, 1612.960], ["met5", 2931.700, 1612.960],
  ["met5", 0.800, 1640.160], ["met5", 2931.700, 1640.160],
  ["met5", 0.800, 1667.360], ["met5", 2931.700, 1667.360],
  ["met5", 0.800, 1694.560], ["met5", 2931.700, 1694.560],
  ["met5", 0.800, 1721.760], ["met5", 2931.700, 1721.760],
  ["met5", 0.800, 1748.960], ["met5", 2931.700, 1748.960],
  ["met5", 0.800, 1776.160], ["met5", 2931.700, 1776.160],
  ["met5", 0.800, 1803.360], ["met5", 2931.700, 1803.360],
  ["met5", 0.800, 1830.560], ["met5", 2931.700, 1830.560],
  ["met5", 0.800, 1857.760], ["met5", 2931.700, 1857.760],
  ["met5", 0.800, 1884.960], ["met5", 2931.700, 1884.960],
  ["met5", 0.800, 1912.160], ["met5", 2931.700, 1912.160],
  ["met5", 0.800, 1939.360], ["met5", 2931.700, 1939.360],
  ["met5", 0.800, 1966.560], ["met5", 2931.700, 1966.560],
  ["met5", 0.800, 1993.760], ["met5", 2931.700, 1993.760],
  ["met5", 0.800, 2020.960], ["met5", 2931.700, 2020.960],
  ["met5", 0.800, 2048.160], ["met5", 2931.700, 2048.160],
  ["met5", 0.800, 2075.360], ["met5", 2931.700, 2075.360],
]
sources.VSS = [
  ["met5", 0.800, 21.760], ["met5", 2931.700, 21.760],
  ["met5", 0.800, 48.960], ["met5", 2931.700, 48.960],
  ["met5", 0.800, 76.160], ["met5", 2931.700, 76.160],
  ["met5", 0.800, 103.360], ["met5", 2931.700, 103.360],
  ["met5", 0.800, 130.560], ["met5", 2931.700, 130.560],
  ["met5", 0.800, 157.760], ["met5", 2931.700, 157.760],
  ["met5", 0.800, 184.960], ["met5", 2931.700, 184.960],
  ["met5", 0.800, 212.160], ["met5", 2931.700, 212.160],
  ["met5", 0.800, 239.360], ["met5", 2931.700, 239.360],
  ["met5", 0.800, 266.560], ["met5", 2931.700, 266.560],
  ["met5", 0.800, 293.760], ["met5", 2931.700, 293.760],
  ["met5", 0.800, 320.960], ["met5", 2931.700, 320.960],
  ["met5", 0.800, 348.160], ["met5", 2931.700, 348.160],
  ["met5", 0.800, 375.360], ["met5", 2931.700, 375.360],
  ["met5", 0.800, 402.560], ["met5", 2931.700, 402.560],
  ["met5", 0.800, 429.760], ["met5", 2931.700, 429.760],
  ["met5", 0.800, 456.960], ["met5", 2931.700, 456.960],
  ["met5", 0.800, 484.160], ["met5", 2931.700, 484.160],
  ["met5", 0.800, 511.360], ["met5", 2931.700, 511.360],
  ["met5", 0.800, 538.560], ["met5", 2931.700, 538.560],
  ["met5", 0.800, 565.760], ["met5", 2931.700, 565.760],
  ["met5", 0.800, 592.960], ["met5", 2931.700, 592.960],
  ["met5", 0.800, 620.160], ["met5", 2931.700, 620.160],
  ["met5", 0.800, 647.360], ["met5", 2931.700, 647.360],
  ["met5", 0.800, 674.560], ["met5", 2931.700, 674.560],
  ["met5", 0.800, 701.760], ["met5", 2931.700, 701.760],
  ["met5", 0.800, 728.960], ["met5", 2931.700, 728.960],
  ["met5", 0.800, 756.160], ["met5", 2931.700, 756.160],
  ["met5", 0.800, 783.360], ["met5", 2931.700, 783.360],
  ["met5", 0.800, 810.560], ["met5", 2931.700, 810.560],
  ["met5", 0.800, 837.760], ["met5", 2931.700, 837.760],
  ["met5", 0.800, 864.960], ["met5", 2931.700, 864.960],
  ["met5", 0.800, 892.160], ["met5", 2931.700, 892.160],
  ["met5", 0.800, 919.360], ["met5", 2931.700, 919.360],
  ["met5", 0.800, 946.560], ["met5", 2931.700, 946.560],
  ["met5", 0.800, 973.760], ["met5", 2931.700, 973.760],
  ["met5", 0.800, 1000.960], ["met5", 2931.700, 1000.960],
  ["met5", 0.800, 1028.160], ["met5", 2931.700, 1028.160],
  ["met5", 0.800, 1055.360], ["met5", 2931.700, 1055.360],
  ["met5", 0.800, 1082.560], ["met5", 2931.700, 1082.560],
  ["met5", 0.800, 1109.760], ["met5", 2931.700, 1109.760],
  ["met5", 0.800, 1136.960], ["met5", 2931.700, 1136.960],
  ["met5", 0.800, 1164.160], ["met5", 2931.700, 1164.160],
  ["met5", 0.800, 1191.360], ["met5", 2931.700, 1191.360],
  ["met5", 0.800, 1218.560], ["met5", 2931.700, 1218.560],
  ["met5", 0.800, 1245.760], ["met5", 2931.700, 1245.760],
  ["met5", 0.800, 1272.960], ["met5", 2931.700, 1272.960],
  ["met5", 0.800, 1300.160], ["met5", 2931.700, 1300.160],
  ["met5", 0.800, 1327.360], ["met5", 2931.700, 1327.360],
  ["met5", 0.800, 1354.560], ["met5", 2931.700, 1354.560],
  ["met5", 0.800, 1381.760], ["met5", 2931.700, 1381.760],
  ["met5", 0.800, 1408.960], ["met5", 2931.700, 1408.960],
  ["met5", 0.800, 1436.160], ["met5", 2931.700, 1436.160],
  ["met5", 0.800, 1463.360], ["met5", 2931.700, 1463.360],
  ["met5", 0.800, 1490.560], ["met5", 2931.700, 1490.560],
  ["met5", 0.800, 1517.760], ["met5", 2931.700, 1517.760],
  ["met5", 0.800, 1544.960], ["met5", 2931.700, 1544.960],
  ["met5", 0.800, 1572.160], ["met5", 2931.700, 1572.160],
  ["met5", 0.800, 1599.360], ["met5", 2931.700, 1599.360],
  ["met5", 0.800, 1626.560], ["met5", 2931.700, 1626.560],
  ["met5", 0.800, 1653.760], ["met5", 2931.700, 1653.760],
  ["met5", 0.800, 1680.960], ["met5", 2931.700, 1680.960],
  ["met5", 0.800, 1708.160], ["met5", 2931.700, 1708.160],
  ["met5", 0.800, 1735.360], ["met5", 2931.700, 1735.360],
  ["met5", 0.800, 1762.560], ["met5", 2931.700, 1762.560],
  ["met5", 0.800, 1789.760], ["met5", 2931.700, 1789.760],
  ["met5", 0.800, 1816.960], ["met5", 2931.700, 1816.960],
  ["met5", 0.800, 1844.160], ["met5", 2931.700, 1844.160],
  ["met5", 0.800, 1871.360], ["met5", 2931.700, 1871.360],
  ["met5", 0.800, 1898.560], ["met5", 2931.700, 1898.560],
  ["met5", 0.800, 1925.760], ["met5", 2931.700, 1925.760],
  ["met5", 0.800, 1952.960], ["met5", 2931.700, 1952.960],
  ["met5", 0.800, 1980.160], ["met5", 2931.700, 1980.160],
  ["met5", 0.800, 2007.360], ["met5", 2931.700, 2007.360],
  ["met5", 0.800, 2034.560], ["met5", 2931.700, 2034.560],
  ["met5", 0.800, 2061.760], ["met5", 2931.700, 2061.760],
]

# a layout that lacks one driver of the patch must fail equiv
[[fault]]
name = "dropped_patch_driver"
build = "openroad -no_init -no_splash -exit tests/faults/drop_patch_driver.tcl"
fails = "equiv"
