# Written by flow/eco.tcl: the cells that the ECO round removed, which drove only the replaced logic
[frozen]
except = [
  "_37460_",
  "_37462_",
  "_37463_",
  "_37464_",
  "_37465_",
  "_37466_",
  "_37468_",
  "_37469_",
  "_37470_",
  "_37471_",
  "_37472_",
  "_37474_",
  "_37475_",
  "_37476_",
  "_37478_",
  "_37479_",
  "_37480_",
  "_37481_",
  "_37482_",
  "_37483_",
  "_37484_",
  "_37485_",
  "_37486_",
  "_37487_",
  "_37488_",
  "_37489_",
  "_37490_",
  "_37491_",
  "_37492_",
  "_37493_",
  "_37495_",
  "_37497_",
  "_37498_",
  "_37499_",
  "_37500_",
  "_37501_",
  "_37502_",
  "_37503_",
  "_37504_",
  "_37505_",
  "_37506_",
  "_37507_",
  "_37510_",
  "_37511_",
  "_37512_",
  "_37513_",
  "_37514_",
  "_37515_",
  "_37518_",
  "_37519_",
  "_37520_",
  "_37521_",
  "_37522_",
  "_37523_",
  "_37524_",
  "_37525_",
  "_37526_",
  "_37528_",
  "_37529_",
  "_37530_",
  "_37531_",
  "_37532_",
  "_37533_",
  "_37534_",
  "_37535_",
  "_37536_",
  "_37537_",
  "_37538_",
  "_37539_",
  "_37540_",
  "_37541_",
  "_37542_",
  "_37543_",
  "_37544_",
  "_37545_",
  "_37546_",
  "_37547_",
  "_37548_",
  "_37549_",
  "_37550_",
  "_37551_",
  "_37552_",
  "_37553_",
  "_37556_",
  "_37557_",
  "_37558_",
  "_37559_",
  "_37560_",
  "_37563_",
  "_37564_",
  "_37565_",
  "_37567_",
  "_37568_",
  "_37570_",
  "_37572_",
  "_37573_",
  "_37575_",
  "_37576_",
  "_37577_",
  "_37578_",
  "_37579_",
  "_37580_",
  "_37581_",
  "_37582_",
  "_37583_",
  "_37588_",
  "_37589_",
  "_37592_",
  "_37593_",
  "_37596_",
  "_37597_",
  "_37601_",
  "_37602_",
  "_37603_",
  "_37606_",
  "_37610_",
  "_37611_",
  "_37616_",
  "_37617_",
  "_37618_",
  "_37622_",
  "_37624_",
  "_37625_",
  "_37626_",
  "_37627_",
  "_37628_",
  "_37629_",
  "_37630_",
  "_37631_",
  "_37632_",
  "_37633_",
  "_37634_",
  "_37635_",
  "_37636_",
  "_37637_",
  "_37638_",
  "_37639_",
  "_37640_",
  "_37641_",
  "_37642_",
  "_37643_",
  "_37644_",
  "_37645_",
  "_37646_",
  "_37647_",
  "_37648_",
  "_37649_",
  "_37650_",
  "_37651_",
  "_37652_",
  "_37653_",
  "_37654_",
  "_37656_",
  "_37657_",
  "_37658_",
  "_40512_",
  "_40514_",
  "_40515_",
  "_40516_",
  "_40519_",
  "_40521_",
  "_40522_",
  "_40523_",
  "_40524_",
  "_40525_",
  "_40530_",
  "_40531_",
  "_40532_",
  "_40533_",
  "_40534_",
  "_40537_",
  "_40592_",
  "_40593_",
  "_40594_",
  "_40595_",
  "_40597_",
  "_40598_",
  "_40599_",
  "_40600_",
  "_40603_",
  "_40608_",
  "_40640_",
  "_40641_",
  "_40642_",
  "_40643_",
  "_40644_",
  "_40647_",
  "_40648_",
  "_40649_",
  "_40650_",
  "_40651_",
  "_40653_",
  "_40654_",
  "_40662_",
  "_40663_",
  "_40669_",
  "_40670_",
  "_40672_",
  "_40674_",
  "_40675_",
  "_40879_",
  "_40881_",
  "_40887_",
  "_40888_",
  "_40889_",
  "_40891_",
  "_40892_",
  "_40893_",
  "_40894_",
  "_40895_",
  "_40897_",
  "_40900_",
  "_40901_",
  "_40902_",
  "_40904_",
  "_40905_",
  "_40906_",
  "_40909_",
  "_40910_",
  "_40911_",
  "_40912_",
  "_40913_",
  "_40914_",
  "_40915_",
  "_40916_",
  "_40917_",
  "_40935_",
  "_40936_",
  "_40937_",
  "_40938_",
  "_40939_",
  "_40940_",
  "_40941_",
  "_40942_",
  "_40943_",
  "_40944_",
  "_40945_",
  "_40946_",
  "_40947_",
  "_40948_",
  "_40949_",
  "_41937_",
  "_41945_",
  "_41999_",
  "_42189_",
  "_42197_",
  "_44106_",
  "_44107_",
  "_44108_",
  "_44111_",
  "_44345_",
  "_44487_",
  "_44615_",
  "_44632_",
  "_44633_",
  "_44634_",
  "_44635_",
  "_44637_",
  "_44779_",
  "_44780_",
  "_44782_",
  "_44783_",
  "_44785_",
  "_44789_",
  "_44790_",
  "_44792_",
  "_44794_",
  "_44796_",
  "_44801_",
  "_44802_",
  "_44803_",
  "_44804_",
  "_44806_",
  "_44807_",
  "_44812_",
  "_44813_",
  "_44815_",
  "_44816_",
  "_44818_",
  "_44819_",
  "_44820_",
  "_44821_",
  "_44825_",
  "_44826_",
  "_44827_",
  "_44828_",
  "_44829_",
  "_44830_",
  "_44831_",
  "_44834_",
  "_44835_",
  "_44836_",
  "_44837_",
  "_44838_",
  "_44839_",
  "_44840_",
  "_44845_",
  "_44846_",
  "_44847_",
  "_44848_",
  "_44849_",
  "_44852_",
  "_44853_",
  "_44854_",
  "_44855_",
  "_44856_",
  "_44857_",
  "_44858_",
  "_44859_",
  "_44860_",
  "_44861_",
  "_44996_",
  "_44997_",
  "_44998_",
  "_44999_",
  "_45000_",
  "_45001_",
  "_45002_",
  "_45006_",
  "_45007_",
  "_45008_",
  "_45009_",
  "_45010_",
  "_45011_",
  "_45012_",
  "_45016_",
  "_45017_",
  "_45018_",
  "_45019_",
  "_45020_",
  "_45021_",
  "_45022_",
  "_45023_",
  "_45024_",
  "_45027_",
  "_45028_",
  "_45029_",
  "_45030_",
  "_45031_",
  "_45032_",
  "_45036_",
  "_45037_",
  "_45038_",
  "_45039_",
  "_45040_",
  "_45041_",
  "_45042_",
  "_45044_",
  "_45045_",
  "_45046_",
  "_45047_",
  "_45048_",
  "_45049_",
  "_45050_",
  "_45051_",
  "_45052_",
  "_45181_",
  "_45182_",
  "_45183_",
  "_45184_",
  "_45185_",
  "_45186_",
  "_45187_",
  "_45192_",
  "_45193_",
  "_45194_",
  "_45195_",
  "_45196_",
  "_45197_",
  "_45198_",
  "_45202_",
  "_45203_",
  "_45204_",
  "_45205_",
  "_45206_",
  "_45207_",
  "_45208_",
  "_45212_",
  "_45213_",
  "_45214_",
  "_45215_",
  "_45216_",
  "_45217_",
  "_45218_",
  "_45222_",
  "_45223_",
  "_45224_",
  "_45225_",
  "_45226_",
  "_45227_",
  "_45228_",
  "_45231_",
  "_45232_",
  "_45233_",
  "_45234_",
  "_45235_",
  "_45236_",
  "_45237_",
  "_45238_",
  "_45239_",
  "_45240_",
  "_45241_",
  "_45242_",
  "_45243_",
  "_45244_",
  "_45245_",
  "_45254_",
  "_45255_",
  "_45256_",
  "_45265_",
  "_45266_",
  "_45267_",
  "_45270_",
  "_45271_",
  "_45272_",
  "_45273_",
  "_45274_",
  "_45275_",
  "_45276_",
  "_45279_",
  "_45280_",
  "_45281_",
  "_45282_",
  "_45283_",
  "_45284_",
  "_45287_",
  "_45288_",
  "_45289_",
  "_45290_",
  "_45291_",
  "_45292_",
  "_45293_",
  "_45296_",
  "_45297_",
  "_45298_",
  "_45299_",
  "_45300_",
  "_45301_",
  "_45302_",
  "_45303_",
  "_45304_",
  "_45305_",
  "_45306_",
  "_45307_",
  "_45308_",
  "_45309_",
  "_45448_",
  "_45449_",
  "_45450_",
  "_45451_",
  "_45452_",
  "_45453_",
  "_45454_",
  "_45458_",
  "_45459_",
  "_45460_",
  "_45461_",
  "_45462_",
  "_45463_",
  "_45467_",
  "_45468_",
  "_45469_",
  "_45470_",
  "_45471_",
  "_45472_",
  "_45476_",
  "_45477_",
  "_45478_",
  "_45479_",
  "_45480_",
  "_45481_",
  "_45485_",
  "_45486_",
  "_45487_",
  "_45488_",
  "_45489_",
  "_45490_",
  "_45493_",
  "_45494_",
  "_45495_",
  "_45496_",
  "_45497_",
  "_45498_",
  "_45499_",
  "_45500_",
  "_45501_",
  "_45502_",
  "_45503_",
  "_45504_",
  "_45505_",
  "_45509_",
  "_45510_",
  "_45511_",
  "_45512_",
  "_45513_",
  "_45514_",
  "_45515_",
  "_45517_",
  "_45518_",
  "_45522_",
  "_45523_",
  "_45524_",
  "_45527_",
  "_45528_",
  "_45529_",
  "_45530_",
  "_45532_",
  "_45533_",
  "_45534_",
  "_45535_",
  "_45540_",
  "_45541_",
  "_45542_",
  "_45543_",
  "_45544_",
  "_45545_",
  "_45548_",
  "_45549_",
  "_45550_",
  "_45551_",
  "_45552_",
  "_45553_",
  "_45554_",
  "_45616_",
  "_45627_",
  "_45628_",
  "_45629_",
  "_45630_",
  "_45631_",
  "_45632_",
  "_45633_",
  "_45636_",
  "_45637_",
  "_45638_",
  "_45639_",
  "_45640_",
  "_45641_",
  "_45644_",
  "_45645_",
  "_45646_",
  "_45647_",
  "_45650_",
  "_45651_",
  "_45652_",
  "_45653_",
  "_45654_",
  "_45655_",
  "_45656_",
  "_45658_",
  "_45659_",
  "_45660_",
  "_45661_",
  "_45662_",
  "_45663_",
  "_45666_",
  "_45667_",
  "_45668_",
  "_45669_",
  "_45670_",
  "_45671_",
  "_45672_",
  "_45673_",
  "_45674_",
  "_45677_",
  "_45678_",
  "_45679_",
  "_45680_",
  "_45681_",
  "_45682_",
  "_45683_",
  "_45684_",
  "_45685_",
  "_45686_",
  "_45687_",
  "_45691_",
  "_45692_",
  "_45693_",
  "_45694_",
  "_45695_",
  "_45696_",
  "_45697_",
  "_45700_",
  "_45701_",
  "_45702_",
  "_45703_",
  "_45704_",
  "_45705_",
  "_45710_",
  "_45711_",
  "_45712_",
  "_45713_",
  "_45714_",
  "_45715_",
  "_45718_",
  "_45719_",
  "_45720_",
  "_45721_",
  "_45722_",
  "_45723_",
  "_45724_",
  "_46193_",
  "_46194_",
  "_46195_",
  "_46196_",
  "_46204_",
  "_46205_",
  "_46206_",
  "_46207_",
  "_46208_",
  "_46209_",
  "_46210_",
  "_46211_",
  "_46212_",
  "_46213_",
  "_46214_",
  "_46215_",
  "_46216_",
  "_46217_",
  "_50203_",
  "_50215_",
  "_50244_",
  "_56793_",
  "_56796_",
  "_56797_",
  "_56802_",
  "_56803_",
  "_56804_",
  "_56806_",
  "_56807_",
  "_56808_",
  "_56809_",
  "_56810_",
  "_56811_",
  "_56812_",
  "_56819_",
  "_56820_",
  "_56828_",
  "_56830_",
  "_56831_",
  "_56832_",
  "_56833_",
  "_56834_",
  "_56836_",
  "_56837_",
  "_56838_",
  "_56839_",
  "_56840_",
  "_56841_",
  "_56845_",
  "_56848_",
  "_56850_",
  "_56851_",
  "_56852_",
  "_56853_",
  "_56854_",
  "_56855_",
  "_56856_",
  "_56857_",
  "_56858_",
  "_56859_",
  "_56861_",
  "_56862_",
  "_56863_",
  "_56864_",
  "_56865_",
  "_56866_",
  "_56867_",
  "_57521_",
  "_57522_",
  "_57523_",
  "_57524_",
  "_57525_",
  "_57526_",
  "_57527_",
  "_57528_",
  "_57529_",
  "_57530_",
  "_57531_",
  "_57532_",
  "_57533_",
  "_57534_",
  "_58717_",
  "_58718_",
  "_58719_",
  "_58720_",
  "_58722_",
  "_58723_",
  "_58724_",
  "_61110_",
  "_61111_",
  "_61112_",
  "_61113_",
  "_61114_",
  "_61115_",
  "_65896_",
  "_65897_",
  "_65898_",
  "_65902_",
  "_65903_",
  "_65906_",
  "_65998_",
  "_65999_",
  "_66007_",
  "_66008_",
  "_66009_",
  "_66014_",
  "_66015_",
  "_66016_",
  "_66017_",
  "_66018_",
  "_66020_",
  "_66021_",
  "_66022_",
  "_66023_",
  "_66024_",
  "_66025_",
  "_66026_",
  "_66027_",
  "_66028_",
  "_66029_",
  "_66030_",
  "_66031_",
  "_66032_",
  "_66033_",
  "_66034_",
  "_66035_",
  "_66036_",
  "_66037_",
  "_66038_",
  "_66039_",
  "_66040_",
  "_66041_",
  "_66042_",
  "_66043_",
  "_66044_",
  "_66045_",
  "_66046_",
  "_66047_",
  "_66048_",
  "_66049_",
  "_66050_",
  "_66051_",
  "_66052_",
  "_66053_",
  "_66054_",
  "_66055_",
  "_66056_",
  "_66057_",
  "_66058_",
  "_66059_",
  "_66060_",
  "_66061_",
  "_66062_",
  "_66063_",
  "_66064_",
  "_66065_",
  "_66066_",
  "_66067_",
  "_66069_",
  "_66070_",
  "_66071_",
  "_66072_",
  "_66073_",
  "_66074_",
  "_66075_",
  "_66076_",
  "_66077_",
  "_66078_",
  "_66079_",
  "_66080_",
  "_66081_",
  "_66082_",
  "_66083_",
  "_66084_",
  "_66085_",
  "_66086_",
  "_66087_",
  "_66088_",
  "_66089_",
  "_66090_",
  "_66091_",
  "_66092_",
  "_66093_",
  "_66094_",
  "_66095_",
  "_66096_",
  "_66097_",
  "_66195_",
  "_66260_",
  "_66261_",
  "_66262_",
  "_66263_",
  "_66264_",
  "_66265_",
  "_66266_",
  "_66267_",
  "_66268_",
  "_66269_",
  "_66270_",
  "_66272_",
  "_66273_",
  "_66274_",
  "_66275_",
  "_66276_",
  "_66277_",
  "_66278_",
  "_66279_",
  "_66280_",
  "_66281_",
  "_66282_",
  "_66283_",
  "_66284_",
  "_66285_",
  "_66286_",
  "_66287_",
  "_66288_",
  "_66289_",
  "_66290_",
  "_66291_",
  "_66292_",
  "_66293_",
  "_66294_",
  "_66295_",
  "_66296_",
  "_66297_",
  "_66298_",
  "_66299_",
  "_66300_",
  "_66301_",
  "_66302_",
  "_66303_",
  "_66304_",
  "_66305_",
  "_66306_",
  "_66307_",
  "_66308_",
  "_66309_",
  "_66310_",
  "_66311_",
  "_66312_",
  "_66313_",
  "_66314_",
  "_66315_",
  "_66316_",
  "_66318_",
  "_66319_",
  "_66320_",
  "_66321_",
  "_66322_",
  "_66323_",
  "_66324_",
  "_66325_",
  "_66326_",
  "_66327_",
  "_66328_",
  "_66329_",
  "_66330_",
  "_66331_",
  "_66332_",
  "_66333_",
  "_66334_",
  "_66335_",
  "_66336_",
  "_66337_",
  "_66338_",
  "_66339_",
  "_66340_",
  "_66341_",
  "_66343_",
  "_66387_",
  "_66388_",
  "_66389_",
  "_66390_",
  "_66391_",
  "_66392_",
  "_66393_",
  "_66394_",
  "_66395_",
  "_66396_",
  "_66397_",
  "_66398_",
  "_66399_",
  "_66400_",
  "_66401_",
  "_66402_",
  "_66403_",
  "_66404_",
  "_66405_",
  "_66406_",
  "_66407_",
  "_66408_",
  "_66409_",
  "_66411_",
  "_66412_",
  "_66413_",
  "_66414_",
  "_66415_",
  "_66416_",
  "_66417_",
  "_66418_",
  "_66419_",
  "_66420_",
  "_66421_",
  "_66422_",
  "_66423_",
  "_66424_",
  "_66425_",
  "_66426_",
  "_66427_",
  "_66428_",
  "_66429_",
  "_66430_",
  "_66431_",
  "_66432_",
  "_66433_",
  "_66434_",
  "_66436_",
  "_67192_",
  "_67194_",
  "_67196_",
  "_67197_",
  "_67214_",
  "_67215_",
  "_67216_",
  "_67217_",
  "_67218_",
  "_67219_",
  "_67220_",
  "_67221_",
  "_67222_",
  "_67223_",
  "_67224_",
  "_67225_",
  "_67226_",
  "_67227_",
  "_67228_",
  "_67229_",
  "_67230_",
  "_67231_",
  "_67232_",
  "_67233_",
  "_67244_",
  "_68079_",
  "_68080_",
  "_68081_",
  "_68104_",
  "_68105_",
  "_68109_",
  "_68110_",
  "_68111_",
  "_68113_",
  "_68114_",
  "_68115_",
  "_68117_",
  "_68119_",
  "_68121_",
  "_68122_",
  "_68125_",
  "_68126_",
  "_68128_",
  "_68129_",
  "_68131_",
  "_68132_",
  "_68133_",
  "_68134_",
  "_68135_",
  "_68136_",
  "_68137_",
  "_68138_",
  "_68140_",
  "_68141_",
  "_68142_",
  "_68144_",
  "_68145_",
  "_68146_",
  "_68148_",
  "_68149_",
  "_68150_",
  "_68152_",
  "_68153_",
  "_68154_",
  "_68156_",
  "_68157_",
  "_68158_",
  "_68160_",
  "_68161_",
  "_68163_",
  "_68164_",
  "_68166_",
  "_68167_",
  "_68169_",
  "_68170_",
  "_68172_",
  "_68173_",
  "_68175_",
  "_68176_",
  "_68177_",
  "_68179_",
  "_68180_",
  "_68182_",
  "_68183_",
  "_68185_",
  "_68187_",
  "_68188_",
  "_68190_",
  "_68191_",
  "_68193_",
  "_68194_",
  "_68196_",
  "_68206_",
  "_68208_",
  "_68209_",
  "_68210_",
  "_68211_",
  "_68213_",
  "_68214_",
  "_68216_",
  "_68217_",
  "_68219_",
  "_68220_",
  "_68222_",
  "_68651_",
  "_68794_",
  "_68795_",
  "_68796_",
  "_68797_",
  "_68798_",
  "_69802_",
  "_69806_",
  "_69807_",
  "_69808_",
  "_69809_",
  "_69810_",
  "_69811_",
  "_69812_",
  "_69813_",
  "_69814_",
  "_69815_",
  "_69816_",
  "_69817_",
  "_69818_",
  "_69819_",
  "_69820_",
  "_69821_",
  "_69822_",
  "_69823_",
  "_69824_",
  "_69825_",
  "_69826_",
  "_69827_",
  "_69828_",
  "_69829_",
  "_69830_",
  "_69831_",
  "_69832_",
  "_69833_",
  "_69834_",
  "_69835_",
  "_69836_",
  "_69837_",
  "_69838_",
  "_69839_",
  "_69840_",
  "_69841_",
  "_69842_",
  "_69843_",
  "_69844_",
  "_69845_",
  "_69846_",
  "_69847_",
  "_69848_",
  "_69849_",
  "_69850_",
  "_69851_",
  "_69852_",
  "_69853_",
  "_69854_",
  "_69855_",
  "_69856_",
  "_69857_",
  "_69858_",
  "_69859_",
  "_69860_",
  "_69863_",
  "_69864_",
  "_69865_",
  "_69866_",
  "_69867_",
  "_69868_",
  "_70272_",
  "_70273_",
  "load_slew15388",
  "load_slew19146",
  "rebuffer10045",
  "rebuffer10054",
  "rebuffer10140",
  "rebuffer10193",
  "rebuffer10194",
  "rebuffer10197",
  "rebuffer10198",
  "rebuffer10203",
  "rebuffer10210",
  "rebuffer10270",
  "rebuffer10274",
  "rebuffer10275",
  "rebuffer10276",
  "rebuffer10279",
  "rebuffer10280",
  "rebuffer10282",
  "rebuffer10286",
  "rebuffer10296",
  "rebuffer10299",
  "rebuffer10300",
  "rebuffer10301",
  "rebuffer10302",
  "rebuffer10304",
  "rebuffer10309",
  "rebuffer10310",
  "rebuffer10312",
  "rebuffer10313",
  "rebuffer10314",
  "rebuffer10315",
  "rebuffer10317",
  "rebuffer10325",
  "rebuffer10370",
  "rebuffer10371",
  "rebuffer10372",
  "rebuffer10373",
  "rebuffer10381",
  "rebuffer10569",
  "rebuffer106",
  "rebuffer10643",
  "rebuffer10663",
  "rebuffer10664",
  "rebuffer10713",
  "rebuffer10716",
  "rebuffer10722",
  "rebuffer10763",
  "rebuffer10764",
  "rebuffer10765",
  "rebuffer10766",
  "rebuffer10770",
  "rebuffer10901",
  "rebuffer10918",
  "rebuffer10970",
  "rebuffer110",
  "rebuffer12366",
  "rebuffer13840",
  "rebuffer13888",
  "rebuffer13951",
  "rebuffer14185",
  "rebuffer14396",
  "rebuffer14503",
  "rebuffer14777",
  "rebuffer14789",
  "rebuffer14790",
  "rebuffer14861",
  "rebuffer14930",
  "rebuffer14945",
  "rebuffer14986",
  "rebuffer15678",
  "rebuffer15679",
  "rebuffer15937",
  "rebuffer15938",
  "rebuffer16039",
  "rebuffer16051",
  "rebuffer16108",
  "rebuffer16109",
  "rebuffer16144",
  "rebuffer16400",
  "rebuffer16420",
  "rebuffer16642",
  "rebuffer16643",
  "rebuffer16645",
  "rebuffer16646",
  "rebuffer16746",
  "rebuffer16760",
  "rebuffer16842",
  "rebuffer16843",
  "rebuffer16844",
  "rebuffer16845",
  "rebuffer16846",
  "rebuffer16847",
  "rebuffer16849",
  "rebuffer16850",
  "rebuffer16851",
  "rebuffer16852",
  "rebuffer16853",
  "rebuffer16854",
  "rebuffer16855",
  "rebuffer16965",
  "rebuffer16966",
  "rebuffer17184",
  "rebuffer17189",
  "rebuffer17190",
  "rebuffer17191",
  "rebuffer17192",
  "rebuffer17193",
  "rebuffer17194",
  "rebuffer17195",
  "rebuffer17196",
  "rebuffer17212",
  "rebuffer17215",
  "rebuffer17224",
  "rebuffer17225",
  "rebuffer17255",
  "rebuffer17269",
  "rebuffer17285",
  "rebuffer1843",
  "rebuffer1850",
  "rebuffer18506",
  "rebuffer1852",
  "rebuffer1855",
  "rebuffer18563",
  "rebuffer1859",
  "rebuffer1860",
  "rebuffer1868",
  "rebuffer18799",
  "rebuffer1911",
  "rebuffer1912",
  "rebuffer1914",
  "rebuffer2058",
  "rebuffer2060",
  "rebuffer2061",
  "rebuffer258",
  "rebuffer259",
  "rebuffer262",
  "rebuffer263",
  "rebuffer264",
  "rebuffer265",
  "rebuffer282",
  "rebuffer283",
  "rebuffer284",
  "rebuffer285",
  "rebuffer286",
  "rebuffer287",
  "rebuffer288",
  "rebuffer320",
  "rebuffer321",
  "rebuffer4267",
  "rebuffer4276",
  "rebuffer4291",
  "rebuffer5970",
  "rebuffer5972",
  "rebuffer5974",
  "rebuffer5975",
  "rebuffer5977",
  "rebuffer5978",
  "rebuffer6012",
  "rebuffer6165",
  "rebuffer6166",
  "rebuffer6167",
  "rebuffer6168",
  "rebuffer6169",
  "rebuffer6170",
  "rebuffer6171",
  "rebuffer6172",
  "rebuffer6173",
  "rebuffer6174",
  "rebuffer6175",
  "rebuffer6178",
  "rebuffer6179",
  "rebuffer6181",
  "rebuffer6182",
  "rebuffer6183",
  "rebuffer6184",
  "rebuffer6185",
  "rebuffer6186",
  "rebuffer6329",
  "rebuffer6330",
  "rebuffer6331",
  "rebuffer6594",
  "rebuffer6678",
  "rebuffer6679",
  "rebuffer6680",
  "rebuffer6681",
  "rebuffer6682",
  "rebuffer6781",
  "rebuffer6782",
  "rebuffer7025",
  "rebuffer7026",
  "rebuffer7027",
  "rebuffer7028",
  "rebuffer7029",
  "rebuffer7030",
  "rebuffer7197",
  "rebuffer7198",
  "rebuffer7199",
  "rebuffer7764",
  "rebuffer7765",
  "rebuffer7767",
  "rebuffer7768",
  "rebuffer7769",
  "rebuffer7770",
  "rebuffer7771",
  "rebuffer7772",
  "rebuffer7822",
  "rebuffer7823",
  "rebuffer7824",
  "rebuffer7828",
  "rebuffer7830",
  "rebuffer7835",
  "rebuffer7836",
  "rebuffer7837",
  "rebuffer7838",
  "rebuffer7840",
  "rebuffer7841",
  "rebuffer7844",
  "rebuffer7847",
  "rebuffer7849",
  "rebuffer7850",
  "rebuffer7851",
  "rebuffer8290",
  "rebuffer8309",
  "rebuffer8384",
  "rebuffer8385",
  "rebuffer8862",
  "rebuffer8997",
  "rebuffer8998",
  "rebuffer8999",
  "rebuffer9210",
  "rebuffer9355",
  "rebuffer9454",
  "rebuffer9455",
  "rebuffer9626",
  "rebuffer9671",
  "rebuffer9672",
  "rebuffer9673",
  "rebuffer9674",
  "rebuffer9675",
  "rebuffer9676",
  "rebuffer9677",
  "rebuffer9693",
  "rebuffer9797",
  "rebuffer9798",
  "rebuffer9799",
  "rebuffer9922",
  "remap17687",
  "remap17688",
  "remap17963",
  "remap17964",
  "remap17965",
  "remap17968",
  "remap17971",
  "remap17984",
  "remap17985",
  "remap18151",
  "remap18152",
  "remap18153",
  "remap18154",
  "remap18165",
  "remap18593",
  "remap18594",
  "remap18616",
  "remap18617",
  "remap18618",
  "remap18661",
  "remap18662",
  "remap18663",
  "remap18669",
  "remap18670",
  "remap18671",
  "remap19455",
  "remap19501",
  "remap19502",
  "remap19611",
  "remap19612",
  "remap19739",
  "remap19740",
  "remap19741",
  "remap19784",
  "remap19785",
  "u_scheduler.sibling\\[7\\]\\[7\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[11\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[13\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[19\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[1\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[21\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[23\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[25\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[27\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[29\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[31\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[3\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[5\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[7\\]\\[0\\]$_DFFE_PP_",
  "u_scheduler.stamp\\[9\\]\\[0\\]$_DFFE_PP_",
]
