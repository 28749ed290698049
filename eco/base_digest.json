{
 "generated_by": "flow/pochard_cde/base_digest.py from the grade's final layout as make builds it",
 "cells": {
  "grid": [10, 8],
  "tile_um": [19.872, 18.63],
  "tiles": {
   "x00_y00": {"count": 1333, "sha256": "2bbacd5219a610cb1598fa11d3f7833ace8d969fad838c93e14df8d4cf87f593"},
   "x00_y01": {"count": 2772, "sha256": "1c997a3039ede4fff8a85baee854955617309621940a6c9ed4c33bb5c92bde45"},
   "x00_y02": {"count": 2966, "sha256": "a404dd8c04121b5918daff45773d4ccb68efd020ed49892323118f377a409fef"},
   "x00_y03": {"count": 3178, "sha256": "52ec2c04d307eb3a7f469632c329af9f83c14b1923da120765941052eda42adf"},
   "x00_y04": {"count": 3081, "sha256": "0345284498be33909fcaf7dc734292449f7cc2fd30ad6c8723147f6739bbe57a"},
   "x00_y05": {"count": 2961, "sha256": "4eb775743656d4c7fd5d388b50954aad7ea6e0c3d4bfe0208d225d526e8d9bf2"},
   "x00_y06": {"count": 2471, "sha256": "f2d80c193e67db1a8c8744f6e3838fbf966eb3528eed3c4cdd5e5af819f7dc94"},
   "x00_y07": {"count": 1647, "sha256": "72420d54b2e07f2fce516631adfd97f935d4fd7a264be57e7619c7357ef8ce29"},
   "x01_y00": {"count": 1982, "sha256": "ccaade47fa879de3b2f04bc88e02a9b91dcea6696eb985c356abb782d299df50"},
   "x01_y01": {"count": 2762, "sha256": "4165a922789358d717990d27ac3438f11dacb931b847bc9dbd32114feec615e7"},
   "x01_y02": {"count": 2805, "sha256": "7a66c993b39b9086babeed97c4053033d4909b3932de5406c9c8b52d06f0b36f"},
   "x01_y03": {"count": 3105, "sha256": "9ac81239d90d46d8774fb66ccf3cbad10d3f71ae84ebacc38293a6ce4f3a7aab"},
   "x01_y04": {"count": 2979, "sha256": "b2958870435e252a5a7c6c315af10f463e76da9c9ddd424a4405083f00da84c6"},
   "x01_y05": {"count": 3037, "sha256": "6d66abb930a429b9ce2321dae435fe940452fc740e2167b768f50195fb93ed99"},
   "x01_y06": {"count": 2751, "sha256": "9dbab4621d396a8cb7bd6bdcd9720d7f8c771c3b5397c41ffe386b810bf79d9b"},
   "x01_y07": {"count": 2283, "sha256": "5c3c6eb36030221d8ad3425f122af8a78129df71e8edf0f35e2bbd67661a70b7"},
   "x02_y00": {"count": 282, "sha256": "15f51ab1a8c5432bb2d9f7068ba086ea8a384471c770ad0f19a527e0a84eb929"},
   "x02_y01": {"count": 294, "sha256": "70b592fd751b3bbc13d49a36216dbbf34a6b4d79248b2726c4c1d1998f88bc0a"},
   "x02_y02": {"count": 2143, "sha256": "d7f2ce2217ba897d93a79b9d90faf1d0ce4383836b52b544ab3730257c7f1240"},
   "x02_y03": {"count": 2677, "sha256": "0907fd2a4ea0e520b1c418a1347db115b0d6c9292999f95e910439babc6cd85a"},
   "x02_y04": {"count": 2612, "sha256": "38ea5686d0d91ebf2aef58ebb31d378a51cdab99eb398e506238d73fd6a40dac"},
   "x02_y05": {"count": 2148, "sha256": "e23e0b4e62cf16d3b8b12b0eb120284659b701540ca59b9132ac5328a1627c1a"},
   "x02_y06": {"count": 284, "sha256": "3e629e88ac8f15a6bf0e6b0777b9d4949ec96a552205a4107d6a33a4ffaa4641"},
   "x02_y07": {"count": 277, "sha256": "1866fad35c886b93ad20cf1f2d00897d3b6c476c12a6af4686defa7344841458"},
   "x03_y00": {"count": 740, "sha256": "7546db843d6acee0dd83f6dee0c03c971e374d361a5cb8105ca6d69de7ef73e8"},
   "x03_y01": {"count": 872, "sha256": "bd012596fe2d4553101d325672835fb966a342a8c5f9f6197e450be2bb8b543e"},
   "x03_y02": {"count": 1983, "sha256": "b641f023638d7adde87d747f301d8f9fe3e69bc817f4505a13b431406d28d098"},
   "x03_y03": {"count": 2764, "sha256": "4eb0e5eb30dbc7c3488d837cef74c88b2561ef1c1f5091e9da8e3cd7c21304ad"},
   "x03_y04": {"count": 2359, "sha256": "dd1f524d8ee2ac642857e5bd2e61ae95bda9c6d405e1fc11ffea616ca2c441df"},
   "x03_y05": {"count": 2196, "sha256": "b83835a3a5a92592f1c5b65864b322c245cda280b5a4174dc3d3ffb93129bb3a"},
   "x03_y06": {"count": 852, "sha256": "9f673d9546a6e898fd2dd999cc686c894bba0f9ff27bbefeb5bdeeca46e95d20"},
   "x03_y07": {"count": 719, "sha256": "dbf00061a362b9e8c22f6b2021993525e8e553d814aa37f5c2c32a4b552ba0d2"},
   "x04_y00": {"count": 349, "sha256": "26d2c109f1ba908b39a8d910bb604088ad54eed8e8ac0b466d09e15281d861b0"},
   "x04_y01": {"count": 370, "sha256": "ef1bb15cd17d82ca6b66cef92263bf3cd06a7274778499ff9dff57c68d41778d"},
   "x04_y02": {"count": 1908, "sha256": "15c89c962e98e4eae08d4427efc7c434e09a56bf7850851e10c2a1188ee229fd"},
   "x04_y03": {"count": 2860, "sha256": "e80c02a00142474386a782e7a3dc0c0122a3d44c1f9086449a9c9d1daa47e974"},
   "x04_y04": {"count": 2953, "sha256": "c40ea21d2b05746c8ca21659a9834be1f9a06f259508438a38f78197f6ccfbd7"},
   "x04_y05": {"count": 1882, "sha256": "d1266f5721574cfe9203f2e1b62b7ea748d0c7a495497b15a22352f70c8ae529"},
   "x04_y06": {"count": 366, "sha256": "ef68558062c4a77b3135c2ac137d5076d6a9ef901649b1e12159d978728302d1"},
   "x04_y07": {"count": 342, "sha256": "3a0ec56e786ef8c4d2224e3ceae26595e20eb3746edfe6f52342204727466b7d"},
   "x05_y00": {"count": 362, "sha256": "2ef4a948ef9f1111447e4a4c1be5d9ad2bcf742eac41b4624b9379b48cbd93a2"},
   "x05_y01": {"count": 416, "sha256": "2a33ac8468d96de82afbfea3f0b251c96f35ca5cb0a926df24ea0d5e6514314e"},
   "x05_y02": {"count": 2014, "sha256": "214b27137f256794c263f340f5f487d2e706d0f208643ab24d0e703bfa3aaaaf"},
   "x05_y03": {"count": 3078, "sha256": "2635a0f78681ba0e443fee6d14a1506f866add1501848eea7021f5b19a7d1577"},
   "x05_y04": {"count": 3040, "sha256": "8a4999d9fdc25c793073f336bc3f28438027e02ea99dc8f613aff4d6dfc978bc"},
   "x05_y05": {"count": 1834, "sha256": "03d03cf14e26d2af082b1e2a9f2e7144be8bc8a183a66b572fe775ae329c42cb"},
   "x05_y06": {"count": 399, "sha256": "418c991c97769bd9adbb6b8454d7ddc051e861c397f296325daea3c1b63b7af2"},
   "x05_y07": {"count": 372, "sha256": "84983af293657aff7ad09e1a4c865b1d973a6c461d04e92f174a0333bd94dd37"},
   "x06_y00": {"count": 725, "sha256": "dffca2db64a753615365fd641784fe6a18d9cf0b58ba648318c4ad17e69b4c84"},
   "x06_y01": {"count": 848, "sha256": "5ca60786b943effb3068e218b74dc49c37effc9c410610afd9c850ad035cf674"},
   "x06_y02": {"count": 2341, "sha256": "4d60cc7f8d6b786d45119f4b6b74eafdeb115fb93203477b9f485cd6ca8ca74d"},
   "x06_y03": {"count": 3101, "sha256": "c9189fc7736f49ee558417940bf108c6fdc3b04b38ad499bd639dd59e8beda5d"},
   "x06_y04": {"count": 3005, "sha256": "7d98ffd090f093cc6c05cb8b3404081c3b454c39d6f56c92935430a2f6285034"},
   "x06_y05": {"count": 2116, "sha256": "5993c78ade325c84985fc3dab1b449f2590cca818fbaa59456e114b3a4b6244f"},
   "x06_y06": {"count": 883, "sha256": "c5499ccca2753cacad0c7dd29903d16ed0d0efff4b4a086fd1c065de3d32e78a"},
   "x06_y07": {"count": 735, "sha256": "2fcf29a6a7259c4ceee11a4df6a362e9e39beb650380f95c5c5c3e35d56e0192"},
   "x07_y00": {"count": 254, "sha256": "bb7590aa9d7d7dfdf3e9a8bdc234b9304cee74664dee9b09415ffa11c9a4d00f"},
   "x07_y01": {"count": 263, "sha256": "d192185b59dcbe152a4ca4af3e0d2ba046bfab68bb11b48edb0030e3cddf4ef0"},
   "x07_y02": {"count": 1969, "sha256": "f1d75a2874cbb3d28bb274144ba04b5d5527771cbb2990438fc9bc2d6ebab7bf"},
   "x07_y03": {"count": 2863, "sha256": "d45c1e7493fc8f4c5216b37e24de1b0abd00afa0b533d97173d8b34679f9bde9"},
   "x07_y04": {"count": 2926, "sha256": "168fab503d04bb1e42fe55ab447aaf615c6930d1474c062233e9cfdf832802c5"},
   "x07_y05": {"count": 1329, "sha256": "c48be1062437102a69323c59255dcfd7300001d19d1160d1cafa8615bbe14fc9"},
   "x07_y06": {"count": 98, "sha256": "bc5d0fa02a2e76c0906516d3f1858703eb106e6f4de234a5a479c8ab7eafaa32"},
   "x07_y07": {"count": 0, "sha256": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"},
   "x08_y00": {"count": 1990, "sha256": "e414e947bbaeec15e47edbce38f6192e2791af85869bbf14106fa090415a8c5d"},
   "x08_y01": {"count": 2795, "sha256": "75168ef74077ae411d50d54d950444edeb25110faa793ec82bf7b152ccc68293"},
   "x08_y02": {"count": 3054, "sha256": "3c24c56a7934d61db95f5372a8e42454a1a7c39785a8450ccf91c4d8defd4b95"},
   "x08_y03": {"count": 3104, "sha256": "0a9dcb3bff43587f2802f413acc0388fd97e20844ed77528571ec8a6425552d1"},
   "x08_y04": {"count": 3010, "sha256": "06960d7506ad6d3d6ea5d69ab8d8895a4392406f4597d5a1fc84756de8aa723f"},
   "x08_y05": {"count": 2533, "sha256": "752015261468b8abc595e8343c77568b8ce919bab14726bcb594ff79f5511819"},
   "x08_y06": {"count": 2475, "sha256": "fb9f0e0fcbcd20ab6d4ba3afdb0ad18c7ee2e7be2522d48ef98929e97787c9b0"},
   "x08_y07": {"count": 1661, "sha256": "8512e52b0b8a7bb0cc611f7673903e7430bc04e30e840f02f9425f34ff5f8c9d"},
   "x09_y00": {"count": 1624, "sha256": "877f857ed17173faa4a78f581b67835970c92d7dc2b82e59ae83e041b8d16841"},
   "x09_y01": {"count": 2919, "sha256": "397017fd47de2cd886c364daadfff3c10502b96d99d510ae5767cf414b3377cc"},
   "x09_y02": {"count": 2152, "sha256": "65e9c9ecf17321eef53783fe9f5abba28b650b05c3a7ba275d9709b9ca34bbaa"},
   "x09_y03": {"count": 2420, "sha256": "45ef126da3b7ee3215511c4e4c58ec1be9242fc5266bbece9c71abe0cbc4539b"},
   "x09_y04": {"count": 2484, "sha256": "10cb3afd0c31ed4f26f17524990c584ada1423a2bd5c3eae2489f6e2d5545553"},
   "x09_y05": {"count": 2807, "sha256": "6d44908024c6ac071340e5151c73e7f1f8b46668dcf2b235e9142157c56540fa"},
   "x09_y06": {"count": 2733, "sha256": "07f3bf5c60d9a8baaf8d89ac73f7d85f3c048d6f102f9984436b00a165c01776"},
   "x09_y07": {"count": 1813, "sha256": "7af5422dd888117bb53e85fbf316979309e0717d0a0de9bdc002f887248d39aa"}
  },
  "total": {"count": 150890, "sha256": "40de4b78a1c136319abaf53c80702c6a05ae645aca0c77422f2c0a1af9744812"}
 },
 "die": {"area_um": [0.0, 0.0, 198.72, 149.04], "sha256": "141d9d9fb48e49ff765a8e1e38661bcb7f929c7d6d011577400c1dbe3b6fd221"},
 "gds": {
  "layers": {
   "1/0": {"base": true, "name": "well drawing", "placements": 150877, "sha256": "b81f5d131e1ecf6f5f72758a13da7b272e87422861a9170f83cb2e71319000af", "shapes": 174},
   "1/251": {"base": true, "name": "well pin", "placements": 146093, "sha256": "6afafab106d9330e3ae3f9a960e256f4dcb1661fc314b8672c06b6c54e6336d4", "shapes": 171},
   "10/0": {"base": true, "name": "GCut drawing", "placements": 150877, "sha256": "349ef8a11a77546948163a88c2cd231979ab3a548a9afd52246c3fb22d37de92", "shapes": 721},
   "100/0": {"base": true, "name": "BOUNDARY", "placements": 150877, "sha256": "a59d8d9b4767bba73d3cdb1bb2c6f0bea8c6bf0c2432376bd2aad83560702791", "shapes": 174},
   "11/0": {"base": true, "name": "Active drawing", "placements": 117748, "sha256": "5f0a5605980073a0c65c0275cca2de56e7a9dacf5c9dcd235171e933ab122551", "shapes": 478},
   "12/0": {"base": true, "name": "Nselect drawing", "placements": 150877, "sha256": "bbcb9dc491e77b89d4c1559fa5272e0c78732d0db7cd3ef5eccc2edab46d4d29", "shapes": 176},
   "13/0": {"base": true, "name": "Pselect drawing", "placements": 150877, "sha256": "0ee71c3528eb09c91236be3c8b4f5e8444f4459cd0136832b1e14fd3ded7d0f9", "shapes": 176},
   "16/0": {"base": true, "name": "LIG drawing", "placements": 150877, "sha256": "e425916926368e9453023da1a3161bbf4d7b8426896a10c2a8e5a6c4fe9e1d6c", "shapes": 1205},
   "17/0": {"base": true, "name": "LISD drawing", "placements": 117748, "sha256": "d451c7502e7104b3a82b3f64574cf339257ad342898d092fef2c17c46b049326", "shapes": 2700},
   "18/0": {"base": true, "name": "V0", "placements": 131966, "sha256": "2213d360185d03a5c9be9655af06267b95b24f06e954ed28c0404637b2d8698d", "shapes": 5863},
   "19/0": {"base": true, "name": "M1", "placements": 365571, "sha256": "7fdef17132da46b442ca9a69b0b4d3e58e8f4c7663d93773e9c66b53758f14b1", "shapes": 3308},
   "19/251": {"base": true, "name": "M1.PIN", "placements": 150877, "sha256": "a23a09c7db0c167617631f2ae8e166dca55b2e1dd337f4024388a79e6720ecb0", "shapes": 997},
   "2/0": {"base": true, "name": "fin drawing", "placements": 150877, "sha256": "753187618f469733447a9de7c6d62c8462d262f5c2f42fe09ea922b02f356e2a", "shapes": 1760},
   "20/0": {"base": false, "name": "M2", "placements": 532900, "sha256": "0f9bd7c99c7105a6829d2e166457a94edce2fd98324fa3ce9f78391b0e2475bf", "shapes": 269077},
   "20/251": {"base": true, "name": "M2.PIN", "placements": 20367, "sha256": "154c11f7a3a9539b6132ac5c8aacc82824c6e39073b7158db822760e336e3fc9", "shapes": 25},
   "21/0": {"base": false, "name": "V1", "placements": 236570, "sha256": "eb0e186da9449bebdc7d5ff9a57043f9ff0dc898295fa84a3501b1b0ca35fa83", "shapes": 9041},
   "235/0": {"base": true, "name": "DIEAREA", "placements": 0, "sha256": "451ed62ad08dd108b8eabb08e13bd7c73edbaa6aa21d2d39359240c68a24fb7e", "shapes": 1},
   "25/0": {"base": false, "name": "V2", "placements": 296330, "sha256": "1d6cbad7a96f46a934148fd27cfbc063e927bb286d0c40dacd89f906d1be9fa5", "shapes": 4},
   "3/251": {"base": true, "name": "P_SUB pin", "placements": 146093, "sha256": "5dadeb97181320d4df5e3b58d5a408fde91d807574871ab4d906dddbf4a20de3", "shapes": 171},
   "30/0": {"base": false, "name": "M3", "placements": 397670, "sha256": "2a6d3114494bda8fa6f509a77cfa71aa616f0b34e5afcd69d17c8d28dbe0714a", "shapes": 234396},
   "31/0": {"base": true, "name": "", "placements": 0, "sha256": "0f8d2700c6a728bfb2705cb23711e3dd7fd5534a1986e6cfc435cc17388b1822", "shapes": 13},
   "35/0": {"base": false, "name": "V3", "placements": 101340, "sha256": "8c369851893183886b46bacf9e334af590f2cb6df24e485127473c0f86f368b9", "shapes": 3},
   "40/0": {"base": false, "name": "M4", "placements": 158672, "sha256": "fed434cd16d6c0ae7b5446c648201372fbe6fd83a3561e2e05c046815a6a0fd8", "shapes": 78782},
   "40/2": {"base": true, "name": "M4.LABEL", "placements": 0, "sha256": "ea6b736d46e1fd6b44b0a9218edffd3aac2801737588e60dd724835079911692", "shapes": 171},
   "40/251": {"base": true, "name": "M4.PIN", "placements": 0, "sha256": "c12a478d02220d201c18b8ce8e5d9a9384e83b2aa81051fd36d41346ddc895a6", "shapes": 171},
   "45/0": {"base": false, "name": "V4", "placements": 57332, "sha256": "3c295cad21b6ba54eab12e920631611c67036b75ea033d6ff284fffb80e8512d", "shapes": 3},
   "50/0": {"base": false, "name": "M5", "placements": 77453, "sha256": "0825eee2b41f9cbfa85b9f8486c41033d7d463f47cd816d1900a5596f33efa47", "shapes": 50136},
   "55/0": {"base": false, "name": "V5", "placements": 20121, "sha256": "3f808b140cf3761639f21adfdb77eeeadc2fa3e2095963b2d279234673db8e00", "shapes": 9},
   "60/0": {"base": false, "name": "M6", "placements": 32564, "sha256": "00997851ce2b2da1741c6c03e5e561dda79d5ef08ff7800ee60d2613d9e4001a", "shapes": 16447},
   "60/2": {"base": true, "name": "M6.LABEL", "placements": 0, "sha256": "fc5a51391348f3e37d56f5adb790500f49eba223bf48fe8d3d938b63ac73a208", "shapes": 168},
   "60/251": {"base": true, "name": "M6.PIN", "placements": 0, "sha256": "84fd0d7ca5f2420d5837439455032ece7971de1b7445021bf2e4c443a7d0c39e", "shapes": 168},
   "65/0": {"base": false, "name": "V6", "placements": 12443, "sha256": "5119a7faa23926cffe4f6094db2e7f57b8e0947d096875eab19480f863da3568", "shapes": 57},
   "7/0": {"base": true, "name": "GATE", "placements": 150877, "sha256": "966208884d92ca005bf99fc5bf41c96054a7ee914d3fb35efcb337c6526cb253", "shapes": 1848},
   "70/0": {"base": false, "name": "M7", "placements": 12443, "sha256": "d634ace0b675228fd4d77666135784fe25871a93e5f823ae34cb9e713eab9598", "shapes": 6618},
   "70/2": {"base": true, "name": "M7.LABEL", "placements": 0, "sha256": "7bee193a4e818f4f781aaa4a94a4d899627360d6bfc9ed09aa86dddfa3634f7b", "shapes": 1028},
   "70/251": {"base": true, "name": "M7.PIN", "placements": 0, "sha256": "8ac00636b4e3cad540f2602780247ea760627feadd13107054e39174149964c2", "shapes": 1266},
   "88/0": {"base": true, "name": "SDT drawing", "placements": 117748, "sha256": "dcf76093d23f16742bf255d4fa268fa0dac41619a1d26760adc3cb14d553193f", "shapes": 2782},
   "97/0": {"base": true, "name": "SLVT drawing", "placements": 4343, "sha256": "76a91a195561b52d33a8da601daf4b433dc683479f53f11fae13c6ff872dee9f", "shapes": 66},
   "98/0": {"base": true, "name": "LVT drawing", "placements": 144132, "sha256": "0a2f63dca3cf337744c5c43587ed9820957e40f7b8df95de4202f7186931fe55", "shapes": 100}
  },
  "top": "pochard_cde"
 },
 "pins": {"count": 1367, "sha256": "4257f2c3f1e774093a8c1091b2e80f3152eb213d4bc0e227e14eec04fca5fa03"},
 "sources": {"def": "build/pnr/6_final.def", "gds": "build/handoff/pochard_cde.gds"}
}
