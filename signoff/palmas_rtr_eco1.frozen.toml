# ------------------------------------------------------------------
# palmas_rtr_eco1.frozen.toml
# ECO exceptions to the frozen 1.0 layout (generated)
# ------------------------------------------------------------------

# Written by eco/frozen_list.py from the layout ECO's change report;
# make eco-frozen writes it anew.

[frozen]
start  = "build/flow/final/palmas_rtr.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "1165 gates of the changed registers' old fan-in cones, 1.0's hold buffers on them included, are removed because the copied cones replace them; 42 added flops join the clock tree at the leaf of their neighbours and are stitched into the scan chains"
except = [
    "_069704_",
    "_069705_",
    "_069706_",
    "_069707_",
    "_069708_",
    "_069709_",
    "_069710_",
    "_069711_",
    "_069712_",
    "_070519_",
    "_070548_",
    "_070549_",
    "_070550_",
    "_070551_",
    "_070552_",
    "_070973_",
    "_070974_",
    "_070975_",
    "_070976_",
    "_070978_",
    "_070979_",
    "_070980_",
    "_070982_",
    "_070983_",
    "_070984_",
    "_070985_",
    "_070986_",
    "_070987_",
    "_070988_",
    "_070989_",
    "_070990_",
    "_070991_",
    "_070992_",
    "_070993_",
    "_070994_",
    "_070995_",
    "_070996_",
    "_070997_",
    "_070998_",
    "_071240_",
    "_071241_",
    "_071242_",
    "_071243_",
    "_071244_",
    "_071245_",
    "_071246_",
    "_071247_",
    "_071248_",
    "_071249_",
    "_071250_",
    "_071440_",
    "_071441_",
    "_071492_",
    "_071493_",
    "_071494_",
    "_071495_",
    "_071496_",
    "_071497_",
    "_071498_",
    "_071499_",
    "_071500_",
    "_071726_",
    "_071728_",
    "_071729_",
    "_071730_",
    "_071731_",
    "_071732_",
    "_071953_",
    "_071954_",
    "_071955_",
    "_072051_",
    "_072053_",
    "_075204_",
    "_075205_",
    "_075206_",
    "_075207_",
    "_075208_",
    "_075209_",
    "_075211_",
    "_075212_",
    "_075213_",
    "_075214_",
    "_075215_",
    "_075216_",
    "_075217_",
    "_075218_",
    "_075219_",
    "_075220_",
    "_075221_",
    "_075222_",
    "_075223_",
    "_075224_",
    "_075225_",
    "_075226_",
    "_075227_",
    "_075228_",
    "_075229_",
    "_075230_",
    "_075231_",
    "_075232_",
    "_075233_",
    "_075234_",
    "_075235_",
    "_075236_",
    "_075237_",
    "_075238_",
    "_075239_",
    "_075240_",
    "_075241_",
    "_075242_",
    "_075243_",
    "_075244_",
    "_075245_",
    "_075246_",
    "_075247_",
    "_075248_",
    "_075249_",
    "_075250_",
    "_075251_",
    "_075252_",
    "_075253_",
    "_075254_",
    "_075255_",
    "_075256_",
    "_075257_",
    "_075258_",
    "_075259_",
    "_075260_",
    "_075261_",
    "_075262_",
    "_075263_",
    "_075264_",
    "_075265_",
    "_075266_",
    "_075267_",
    "_075268_",
    "_075269_",
    "_075270_",
    "_075271_",
    "_075272_",
    "_075273_",
    "_075274_",
    "_075275_",
    "_075276_",
    "_075278_",
    "_075279_",
    "_075280_",
    "_075281_",
    "_075282_",
    "_075283_",
    "_075284_",
    "_075285_",
    "_075286_",
    "_075287_",
    "_075288_",
    "_075289_",
    "_075290_",
    "_075291_",
    "_075292_",
    "_075293_",
    "_075294_",
    "_075295_",
    "_075296_",
    "_075297_",
    "_075298_",
    "_075299_",
    "_075300_",
    "_075301_",
    "_075302_",
    "_075303_",
    "_075305_",
    "_075306_",
    "_075307_",
    "_075308_",
    "_075309_",
    "_075310_",
    "_075311_",
    "_075312_",
    "_075313_",
    "_075314_",
    "_075315_",
    "_075316_",
    "_075317_",
    "_075318_",
    "_075319_",
    "_075320_",
    "_075321_",
    "_075322_",
    "_075323_",
    "_075324_",
    "_075325_",
    "_075326_",
    "_075327_",
    "_075328_",
    "_075329_",
    "_075330_",
    "_075331_",
    "_075332_",
    "_075333_",
    "_075334_",
    "_075335_",
    "_075336_",
    "_075337_",
    "_075338_",
    "_075339_",
    "_075832_",
    "_075833_",
    "_075834_",
    "_075835_",
    "_075836_",
    "_075949_",
    "_075950_",
    "_075951_",
    "_075952_",
    "_075953_",
    "_075954_",
    "_075955_",
    "_075956_",
    "_075957_",
    "_075958_",
    "_075959_",
    "_075960_",
    "_075962_",
    "_075964_",
    "_075966_",
    "_075968_",
    "_075969_",
    "_075970_",
    "_075971_",
    "_075972_",
    "_075973_",
    "_075974_",
    "_075975_",
    "_075976_",
    "_075977_",
    "_075978_",
    "_075979_",
    "_075980_",
    "_075981_",
    "_075982_",
    "_075983_",
    "_075984_",
    "_075985_",
    "_075988_",
    "_075989_",
    "_075990_",
    "_075992_",
    "_075993_",
    "_075994_",
    "_075995_",
    "_075996_",
    "_075997_",
    "_075998_",
    "_075999_",
    "_076000_",
    "_076001_",
    "_076002_",
    "_076003_",
    "_076004_",
    "_076005_",
    "_076006_",
    "_076007_",
    "_076008_",
    "_076009_",
    "_076010_",
    "_076011_",
    "_076012_",
    "_076013_",
    "_076014_",
    "_076015_",
    "_076016_",
    "_076017_",
    "_076018_",
    "_076019_",
    "_076020_",
    "_076021_",
    "_076022_",
    "_076023_",
    "_076024_",
    "_076025_",
    "_076026_",
    "_076027_",
    "_076028_",
    "_076029_",
    "_076030_",
    "_076031_",
    "_076033_",
    "_076034_",
    "_076035_",
    "_076036_",
    "_076037_",
    "_076038_",
    "_076039_",
    "_076040_",
    "_076041_",
    "_076042_",
    "_076043_",
    "_076045_",
    "_076046_",
    "_076047_",
    "_076049_",
    "_076050_",
    "_076051_",
    "_076052_",
    "_076053_",
    "_076054_",
    "_076055_",
    "_076056_",
    "_076057_",
    "_076058_",
    "_076059_",
    "_076060_",
    "_076061_",
    "_076062_",
    "_076063_",
    "_076064_",
    "_076065_",
    "_076066_",
    "_076067_",
    "_076068_",
    "_076069_",
    "_076070_",
    "_076071_",
    "_076072_",
    "_076073_",
    "_076074_",
    "_076075_",
    "_076076_",
    "_076077_",
    "_076078_",
    "_076079_",
    "_076080_",
    "_076081_",
    "_076082_",
    "_076083_",
    "_076084_",
    "_076085_",
    "_076086_",
    "_076087_",
    "_076088_",
    "_076089_",
    "_076090_",
    "_076091_",
    "_076092_",
    "_076093_",
    "_076094_",
    "_076095_",
    "_076096_",
    "_076097_",
    "_076098_",
    "_076099_",
    "_076100_",
    "_076101_",
    "_076102_",
    "_076103_",
    "_076104_",
    "_076105_",
    "_076106_",
    "_076107_",
    "_076108_",
    "_076109_",
    "_076110_",
    "_076111_",
    "_076112_",
    "_076113_",
    "_076114_",
    "_076115_",
    "_076116_",
    "_076117_",
    "_076118_",
    "_076119_",
    "_076120_",
    "_076121_",
    "_076122_",
    "_076123_",
    "_076124_",
    "_076125_",
    "_076126_",
    "_076127_",
    "_076128_",
    "_076129_",
    "_076130_",
    "_076131_",
    "_076132_",
    "_076133_",
    "_076134_",
    "_076135_",
    "_076136_",
    "_076137_",
    "_076138_",
    "_076139_",
    "_076140_",
    "_076141_",
    "_076142_",
    "_076143_",
    "_076144_",
    "_076145_",
    "_076146_",
    "_076147_",
    "_076148_",
    "_076149_",
    "_076150_",
    "_076151_",
    "_076152_",
    "_076153_",
    "_076154_",
    "_076155_",
    "_076156_",
    "_076157_",
    "_076158_",
    "_076159_",
    "_076160_",
    "_076161_",
    "_076162_",
    "_076163_",
    "_076164_",
    "_076165_",
    "_076166_",
    "_076167_",
    "_076168_",
    "_076169_",
    "_076170_",
    "_076171_",
    "_076172_",
    "_076173_",
    "_076174_",
    "_076175_",
    "_076176_",
    "_076177_",
    "_076178_",
    "_076179_",
    "_076180_",
    "_076181_",
    "_076418_",
    "_076419_",
    "_076420_",
    "_076421_",
    "_076422_",
    "_076423_",
    "_076424_",
    "_076425_",
    "_076426_",
    "_076427_",
    "_076428_",
    "_076429_",
    "_076430_",
    "_076431_",
    "_076432_",
    "_076433_",
    "_076434_",
    "_076435_",
    "_076436_",
    "_076437_",
    "_076438_",
    "_076439_",
    "_076440_",
    "_076441_",
    "_076442_",
    "_076443_",
    "_076444_",
    "_076445_",
    "_076446_",
    "_076447_",
    "_076448_",
    "_076449_",
    "_076450_",
    "_076451_",
    "_076452_",
    "_076453_",
    "_076454_",
    "_076455_",
    "_076456_",
    "_076457_",
    "_076458_",
    "_076459_",
    "_076460_",
    "_076461_",
    "_076462_",
    "_076563_",
    "_076564_",
    "_076565_",
    "_076566_",
    "_076567_",
    "_076811_",
    "_076812_",
    "_076814_",
    "_083097_",
    "_083098_",
    "_083099_",
    "_083100_",
    "_083102_",
    "_083103_",
    "_083104_",
    "_083105_",
    "_083106_",
    "_083107_",
    "_083109_",
    "_083110_",
    "_083111_",
    "_083113_",
    "_084294_",
    "_084303_",
    "_084304_",
    "_084305_",
    "_084306_",
    "_084307_",
    "_084308_",
    "_085924_",
    "_085925_",
    "_085926_",
    "_085927_",
    "_085928_",
    "_085929_",
    "_086141_",
    "_086272_",
    "_086273_",
    "_086277_",
    "_086278_",
    "_086290_",
    "_086291_",
    "_086407_",
    "_086408_",
    "_086410_",
    "_086411_",
    "_086412_",
    "_086413_",
    "_086414_",
    "_086415_",
    "_086416_",
    "_086417_",
    "_086418_",
    "_086419_",
    "_086422_",
    "_086423_",
    "_086424_",
    "_086425_",
    "_086427_",
    "_086428_",
    "_086429_",
    "_086430_",
    "_086431_",
    "_086432_",
    "_086433_",
    "_086436_",
    "_086437_",
    "_086438_",
    "_086439_",
    "_086440_",
    "_086441_",
    "_086442_",
    "_086443_",
    "_086444_",
    "_086445_",
    "_086446_",
    "_086447_",
    "_086448_",
    "_086449_",
    "_086450_",
    "_086451_",
    "_086452_",
    "_086453_",
    "_086454_",
    "_086455_",
    "_086456_",
    "_086457_",
    "_086458_",
    "_086459_",
    "_086460_",
    "_086461_",
    "_086462_",
    "_086463_",
    "_086464_",
    "_086465_",
    "_086466_",
    "_086467_",
    "_086468_",
    "_086469_",
    "_086470_",
    "_086471_",
    "_086472_",
    "_086503_",
    "_086504_",
    "_086505_",
    "_086506_",
    "_086507_",
    "_086508_",
    "_086726_",
    "_086727_",
    "_086728_",
    "_086935_",
    "_086944_",
    "_086945_",
    "_086946_",
    "_086947_",
    "_086948_",
    "_086949_",
    "_086950_",
    "_086951_",
    "_086952_",
    "_086953_",
    "_086954_",
    "_086955_",
    "_086956_",
    "_086957_",
    "_086958_",
    "_086959_",
    "_086960_",
    "_086961_",
    "_086962_",
    "_086963_",
    "_086964_",
    "_086965_",
    "_086966_",
    "_086967_",
    "_086968_",
    "_086969_",
    "_086970_",
    "_086971_",
    "_086972_",
    "_086973_",
    "_086974_",
    "_086975_",
    "_086976_",
    "_086977_",
    "_086978_",
    "_086979_",
    "_086980_",
    "_086981_",
    "_086982_",
    "_086983_",
    "_086984_",
    "_086985_",
    "_086986_",
    "_086987_",
    "_086988_",
    "_086989_",
    "_086990_",
    "_086991_",
    "_086992_",
    "_086993_",
    "_086994_",
    "_086995_",
    "_086996_",
    "_086997_",
    "_086998_",
    "_086999_",
    "_087000_",
    "_087001_",
    "_087002_",
    "_087003_",
    "_087004_",
    "_087005_",
    "_087006_",
    "_087007_",
    "_087008_",
    "_087009_",
    "_087010_",
    "_087011_",
    "_087012_",
    "_087013_",
    "_087014_",
    "_087015_",
    "_087016_",
    "_087017_",
    "_087018_",
    "_087019_",
    "_087020_",
    "_087021_",
    "_087022_",
    "_087023_",
    "_087024_",
    "_087025_",
    "_087026_",
    "_087027_",
    "_087028_",
    "_087029_",
    "_087030_",
    "_087031_",
    "_087032_",
    "_087033_",
    "_087034_",
    "_087035_",
    "_087036_",
    "_087037_",
    "_087038_",
    "_087039_",
    "_087040_",
    "_087041_",
    "_087042_",
    "_087043_",
    "_087044_",
    "_087045_",
    "_087046_",
    "_087047_",
    "_087048_",
    "_087049_",
    "_087050_",
    "_087051_",
    "_087052_",
    "_087053_",
    "_087054_",
    "_087055_",
    "_087056_",
    "_087057_",
    "_087058_",
    "_087059_",
    "_087060_",
    "_087061_",
    "_087062_",
    "_087063_",
    "_087064_",
    "_087065_",
    "_087066_",
    "_087067_",
    "_087068_",
    "_087069_",
    "_087070_",
    "_087071_",
    "_087072_",
    "_087073_",
    "_087074_",
    "_087075_",
    "_087076_",
    "_087077_",
    "_087078_",
    "_087079_",
    "_087080_",
    "_087081_",
    "_087082_",
    "_087083_",
    "_087084_",
    "_087085_",
    "_087086_",
    "_087087_",
    "_087088_",
    "_087089_",
    "_087090_",
    "_087091_",
    "_087092_",
    "_087093_",
    "_087094_",
    "_087095_",
    "_087096_",
    "_087097_",
    "_087098_",
    "_087099_",
    "_087100_",
    "_087101_",
    "_087102_",
    "_087103_",
    "_087104_",
    "_087105_",
    "_087106_",
    "_087107_",
    "_087108_",
    "_087109_",
    "_087110_",
    "_087111_",
    "_087112_",
    "_087113_",
    "_087114_",
    "_087115_",
    "_087116_",
    "_087117_",
    "_087118_",
    "_087119_",
    "_087120_",
    "_087121_",
    "_087122_",
    "_087123_",
    "_087124_",
    "_087125_",
    "_087126_",
    "_087127_",
    "_087128_",
    "_087129_",
    "_087130_",
    "_087131_",
    "_087132_",
    "_087133_",
    "_087134_",
    "_087135_",
    "_087136_",
    "_087137_",
    "_087138_",
    "_087139_",
    "_087140_",
    "_087141_",
    "_087142_",
    "_087143_",
    "_087144_",
    "_087145_",
    "_087146_",
    "_087147_",
    "_087148_",
    "_087149_",
    "_087150_",
    "_087151_",
    "_087152_",
    "_087153_",
    "_087154_",
    "_087155_",
    "_087156_",
    "_087157_",
    "_087158_",
    "_087159_",
    "_087160_",
    "_087161_",
    "_087162_",
    "_087163_",
    "_087164_",
    "_087165_",
    "_087166_",
    "_087167_",
    "_087168_",
    "_087169_",
    "_087170_",
    "_087171_",
    "_087172_",
    "_087173_",
    "_087174_",
    "_087175_",
    "_087176_",
    "_087177_",
    "_087178_",
    "_087179_",
    "_087180_",
    "_087181_",
    "_087182_",
    "_087183_",
    "_087184_",
    "_087185_",
    "_087186_",
    "_087187_",
    "_087188_",
    "_087189_",
    "_087190_",
    "_087191_",
    "_087192_",
    "_087193_",
    "_087194_",
    "_087195_",
    "_087196_",
    "_087197_",
    "_087198_",
    "_087199_",
    "_087200_",
    "_087201_",
    "_087202_",
    "_087203_",
    "_087204_",
    "_087205_",
    "_087206_",
    "_087207_",
    "_087208_",
    "_087209_",
    "_087210_",
    "_087211_",
    "_087212_",
    "_087213_",
    "_087214_",
    "_087215_",
    "_087216_",
    "_087217_",
    "_087218_",
    "_087219_",
    "_087221_",
    "_087222_",
    "_087223_",
    "_087224_",
    "_087225_",
    "_087226_",
    "_087227_",
    "_087228_",
    "_087229_",
    "_087230_",
    "_087231_",
    "_087232_",
    "_087274_",
    "_087275_",
    "_087292_",
    "_087293_",
    "_089980_",
    "_089981_",
    "_089982_",
    "_089983_",
    "_089984_",
    "_089985_",
    "_089986_",
    "_089987_",
    "_089988_",
    "_089989_",
    "_089990_",
    "_089991_",
    "_089992_",
    "_092625_",
    "_092626_",
    "_092627_",
    "_092628_",
    "_092629_",
    "_092630_",
    "_092631_",
    "_092632_",
    "_092633_",
    "_092634_",
    "_092635_",
    "_092636_",
    "_092637_",
    "_092638_",
    "_092639_",
    "_092640_",
    "_092641_",
    "_092642_",
    "_094045_",
    "_094046_",
    "_094047_",
    "_094048_",
    "_094049_",
    "_094050_",
    "_094051_",
    "_094052_",
    "_094053_",
    "_094054_",
    "_094055_",
    "_094056_",
    "_094057_",
    "_094058_",
    "_094059_",
    "_094060_",
    "_094089_",
    "_094090_",
    "_094091_",
    "_094092_",
    "_094093_",
    "_094094_",
    "_094095_",
    "_094096_",
    "_094097_",
    "_094098_",
    "_094099_",
    "_094100_",
    "_094101_",
    "_094102_",
    "_094103_",
    "_094195_",
    "_094196_",
    "_094197_",
    "_094198_",
    "_094199_",
    "_094200_",
    "_094201_",
    "_094202_",
    "_094203_",
    "_094204_",
    "_094205_",
    "_094206_",
    "_094207_",
    "_094246_",
    "_094247_",
    "_094248_",
    "_094249_",
    "_094250_",
    "_094251_",
    "_095534_",
    "_095535_",
    "_095536_",
    "_095537_",
    "_095538_",
    "_095539_",
    "_095540_",
    "_095541_",
    "_095542_",
    "_095543_",
    "_095544_",
    "_095545_",
    "_095546_",
    "_095547_",
    "_095548_",
    "_095963_",
    "_095964_",
    "_095965_",
    "_095966_",
    "_095967_",
    "_095968_",
    "_096029_",
    "_096030_",
    "_096085_",
    "_096086_",
    "_096087_",
    "_096088_",
    "_096089_",
    "_096090_",
    "_096091_",
    "_096092_",
    "_096093_",
    "_096117_",
    "_096118_",
    "_096119_",
    "_096120_",
    "_099296_",
    "_099297_",
    "_099298_",
    "_099299_",
    "_099300_",
    "_099301_",
    "_099302_",
    "_099303_",
    "_099304_",
    "_099305_",
    "_099306_",
    "_099307_",
    "_099308_",
    "_101814_",
    "_104135_",
    "_104136_",
    "_104137_",
    "_104138_",
    "_104139_",
    "_104140_",
    "_104142_",
    "_104143_",
    "_104144_",
    "_104145_",
    "_104146_",
    "_104148_",
    "_104149_",
    "_104151_",
    "_104152_",
    "_104153_",
    "_104154_",
    "_104155_",
    "_104156_",
    "_104157_",
    "_104158_",
    "_104159_",
    "_104160_",
    "_104161_",
    "_104162_",
    "_104163_",
    "_104164_",
    "_104165_",
    "_104188_",
    "_104189_",
    "_104190_",
    "_104191_",
    "_104192_",
    "_104193_",
    "_104194_",
    "_104195_",
    "_104196_",
    "_104199_",
    "_104200_",
    "_104201_",
    "_104202_",
    "_104203_",
    "_104204_",
    "_104205_",
    "_104206_",
    "_104207_",
    "_104208_",
    "_104209_",
    "_104210_",
    "_104211_",
    "_104212_",
    "_104213_",
    "_104214_",
    "_104215_",
    "_104216_",
    "_104217_",
    "_104218_",
    "_104220_",
    "_104221_",
    "_104222_",
    "_104223_",
    "_104224_",
    "_104225_",
    "_104226_",
    "_104227_",
    "_104228_",
    "_104229_",
    "_104230_",
    "_104231_",
    "_104232_",
    "_104235_",
    "_104236_",
    "rebuffer13352",
    "rebuffer16464",
    "rebuffer16710",
    "rebuffer16711",
    "rebuffer16712",
    "rebuffer16717",
    "rebuffer16718",
    "rebuffer16719",
    "rebuffer16724",
    "rebuffer16726",
    "rebuffer20280",
    "rebuffer20281",
    "rebuffer20282",
    "rebuffer20283",
    "rebuffer20284",
    "rebuffer20285",
    "rebuffer20286",
    "rebuffer20288",
    "rebuffer20289",
    "rebuffer20391",
    "rebuffer20411",
    "rebuffer20412",
    "rebuffer20415",
    "rebuffer20427",
    "rebuffer20459",
    "rebuffer20493",
    "rebuffer20512",
    "rebuffer20519",
    "rebuffer20525",
    "rebuffer20535",
    "rebuffer20536",
    "rebuffer20537",
    "rebuffer20538",
    "rebuffer20539",
    "rebuffer20540",
    "rebuffer20541",
    "rebuffer20542",
    "rebuffer20543",
    "rebuffer20544",
    "rebuffer20545",
    "rebuffer20569",
    "rebuffer20571",
    "rebuffer20572",
    "rebuffer20573",
    "rebuffer20574",
    "rebuffer8949",
    "rebuffer8950",
    "rebuffer8951",
    "remap20725",
    "remap20758",
    "remap20759",
    "remap20760",
    "remap20761",
    "remap20763",
    "remap20767",
    "remap20768",
    "remap20769",
    "remap20770",
    "remap20818",
    "remap20827",
    "remap20828",
    "remap20863",
    "remap20864",
    "remap20865",
    "remap20866",
    "remap20895",
    "remap20896",
    "remap20899",
    "remap20900",
    "remap20901",
    "remap20902",
    "remap20903",
    "remap20935",
    "remap20936",
    "remap20941",
    "remap20942",
    "remap20944",
    "remap21181",
    "remap21182",
    "remap21225",
    "u_csr.capture_wdata\\[12\\]$_DFF_P_",
    "u_csr.capture_wdata\\[13\\]$_DFF_P_",
    "u_csr.capture_wdata\\[14\\]$_DFF_P_",
    "u_csr.capture_wdata\\[15\\]$_DFF_P_",
    "u_csr.capture_wdata\\[16\\]$_DFF_P_",
    "u_csr.capture_wdata\\[17\\]$_DFF_P_",
    "u_csr.capture_wdata\\[18\\]$_DFF_P_",
    "u_csr.capture_wdata\\[19\\]$_DFF_P_",
    "u_csr.capture_wdata\\[20\\]$_DFF_P_",
    "u_csr.capture_wdata\\[21\\]$_DFF_P_",
    "u_csr.capture_wdata\\[22\\]$_DFF_P_",
    "u_csr.capture_wdata\\[23\\]$_DFF_P_",
    "u_csr.capture_wdata\\[24\\]$_DFF_P_",
    "u_csr.capture_wdata\\[25\\]$_DFF_P_",
    "u_csr.capture_wdata\\[26\\]$_DFF_P_",
    "u_csr.capture_wdata\\[27\\]$_DFF_P_",
    "u_csr.capture_wdata\\[28\\]$_DFF_P_",
    "u_csr.capture_wdata\\[29\\]$_DFF_P_",
    "u_csr.capture_wdata\\[30\\]$_DFF_P_",
    "u_csr.capture_wdata\\[31\\]$_DFF_P_",
    "u_csr.irq_enable\\[2\\]$_DFFE_PP_",
    "u_csr.status_error$_DFF_P_",
    "u_csr_port.request_wdata\\[12\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[13\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[14\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[15\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[16\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[17\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[18\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[19\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[20\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[21\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[22\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[23\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[24\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[25\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[26\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[27\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[28\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[29\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[30\\]$_DFFE_PP_",
    "u_csr_port.request_wdata\\[31\\]$_DFFE_PP_",
]
