{
 "generated_by": "flow/pochard_cde/base_digest.py from the release 1.2 build",
 "cells": {
  "grid": [10, 8],
  "tile_um": [19.872, 18.63],
  "tiles": {
   "x00_y00": {"count": 1455, "sha256": "ce4c075ca495fd6b3eded529bc58909ea1fd5927d4cdc4a55d2ab0b1becb849d"},
   "x00_y01": {"count": 2268, "sha256": "8bd82c939d83ca454ef8f94ea874e3eecb36c008284caac55e458dbc6b83272d"},
   "x00_y02": {"count": 3075, "sha256": "1ea06fc8b0e2feaf987f1fb468b23a9846737b681aa0a0014bcd1747c8c613cc"},
   "x00_y03": {"count": 2965, "sha256": "89fb45c087951e0f5266433d6b2544288066a6ce53641a6021a7e5ed4d3d6904"},
   "x00_y04": {"count": 3279, "sha256": "2a4f87cb2752bd7cb21988dd4b9092500dfee0f52afebbf8dad3bc781d54d26d"},
   "x00_y05": {"count": 3218, "sha256": "7483d203b02208f7f1d273ec196e75aaa7e49e3c750ffa962daabc4c4ec2de06"},
   "x00_y06": {"count": 2563, "sha256": "478544cc37c100e4e78b00946f90bb13a5b06900d3e1b0c9cd7324e3f76958b2"},
   "x00_y07": {"count": 1368, "sha256": "d2b2ec8b7fd68205e112f941878374070c8e4aaf5ae7da0c1f259fed9648bcb6"},
   "x01_y00": {"count": 1390, "sha256": "49c2e537b971ae2595a89dfa2808e18374def55e11e5cd66eb6c43019da02c2a"},
   "x01_y01": {"count": 3283, "sha256": "ea9ac224a633383b51f9dc6feedfbdb11f2613711973ddcf515a1eabcea1518a"},
   "x01_y02": {"count": 3095, "sha256": "5e3fa1eb9ffd6457cd04aaabec0f71b150e93443918dc476ee0018ec785d0435"},
   "x01_y03": {"count": 2986, "sha256": "20625c26a4742e5f19d40556fd6bf857216743c4523363fa27d29dad35128f8d"},
   "x01_y04": {"count": 2856, "sha256": "1beceb5dbb4c58ee8eabc46cf08dc8ec692c37025c88baee1bd7fb1e6eaadcf2"},
   "x01_y05": {"count": 3108, "sha256": "0feb22de961d9841ac6e83238f02660537a75675847471ed17c4cecab8554903"},
   "x01_y06": {"count": 3188, "sha256": "545cadfe3887764580dc6e43c141cd414ab03e33fcf2236ce132c3ac0f06a20f"},
   "x01_y07": {"count": 2517, "sha256": "08f0632914ddbf7031564abdac4d638d9e5f69fd22771b6766163b87e44a313f"},
   "x02_y00": {"count": 207, "sha256": "d8f0fac8ec92d7060ca9189a10993eabd7e210f5946dbfb0fecb64bd6afa7e5f"},
   "x02_y01": {"count": 240, "sha256": "67451e50c24431749ffdefe60c6f0894d3c5776acd0a29cd8388b39e580d8110"},
   "x02_y02": {"count": 1856, "sha256": "49aca5c4529cba5a4d650f214f5e053c0ad2942ec6c0e824d15f88a857c420ea"},
   "x02_y03": {"count": 2739, "sha256": "f3216f9a119ba3b9361fdf87eed70ea6d4b7acf653a379732cb7cc8ceb979ab5"},
   "x02_y04": {"count": 3012, "sha256": "54903466032a6ee49bb1008f2723a1cb25701cc7f60979ca9cca4dff0a3c2b7d"},
   "x02_y05": {"count": 1836, "sha256": "8fc85d01e93bf6bfc6c8bf79f42ec3c71795157728be8283c080c808b0d0fea1"},
   "x02_y06": {"count": 271, "sha256": "ebd6943778dbe9796254c90e7fa5e1eb4c15a3297c22f82045adca9a7d83e5bb"},
   "x02_y07": {"count": 248, "sha256": "487dbd788402f49f0d7a3e1cda3265a955763f87ae816ed163534033428c0310"},
   "x03_y00": {"count": 688, "sha256": "76b0d06822819612b5ae46e43e51f199daa3c0aba3c645c9a17ba70d21791216"},
   "x03_y01": {"count": 815, "sha256": "02618c45d994fa46301ccacf1384c964d6f8cbc9c51e5b42e1bfc3a237654c13"},
   "x03_y02": {"count": 2226, "sha256": "b023a2d0e5682a9ae9fb0db3afb8a7fb7372b196d4c5e1b24ae7c8672a71e76d"},
   "x03_y03": {"count": 3089, "sha256": "382b1f2eb891d2d4fc1147a4ac3faf8f1d08f01fb6794d4887ce7708cd3e4b93"},
   "x03_y04": {"count": 2679, "sha256": "24105df12548d22522b6b57ce8c0a85ef6ba6b4bbaba1a11035a532704af7236"},
   "x03_y05": {"count": 2509, "sha256": "db986c6d7170e5790ce501258f475867cb42f3998ba6d0d65aedf4d7441357ee"},
   "x03_y06": {"count": 794, "sha256": "100d972baff0d92950263e64420ea027233676c60f221761d26570b2571e4ab4"},
   "x03_y07": {"count": 699, "sha256": "9bd627633a7317c66e1d5ffe9bff2986980765c431388eced065dc96da7ed1fd"},
   "x04_y00": {"count": 349, "sha256": "183ab45dd13523a3d0e91ea65a8ffbe071bf1f946534802d11616c12a38c8c37"},
   "x04_y01": {"count": 378, "sha256": "83b990ef7954b329709cb0c2dc1b667ad2153101693d84a1279fe04648dfa9d3"},
   "x04_y02": {"count": 2089, "sha256": "8a48c6861cc7a411bcc53995fe77fe96344c77b0f356a81376c333f3755ebaf3"},
   "x04_y03": {"count": 2969, "sha256": "064cfcf7d9a0f5f8b3e59c23cbb06f768bb26cc62f9e4a421904364213a48ab3"},
   "x04_y04": {"count": 2925, "sha256": "e97a571605190a9d79b0c98840e464ae504a374b772aedc09f1e0015eb919d7b"},
   "x04_y05": {"count": 2064, "sha256": "169686fd7ab4cc79049741785dd7d11480099b84c675142b4d10cafa85ac5ed9"},
   "x04_y06": {"count": 363, "sha256": "d92345d4023d8d15da62d9c345cac9d3da214d1223ecd6a9ed1d56a704373809"},
   "x04_y07": {"count": 346, "sha256": "330d7de72b0f561abb2f95b870a42c2965b89a886f5f98a1058078d611c9a91a"},
   "x05_y00": {"count": 361, "sha256": "97e184cf2de1cb5a8f0f6d9c51fa53efd1545cfef2a00532995395bde39e80c9"},
   "x05_y01": {"count": 363, "sha256": "eafccedc12a3b118398b6ae6e48e1cdc7a542981c72d6d425b0557c6c1137a68"},
   "x05_y02": {"count": 2165, "sha256": "d41b17fe5bcf77133d4f6b4c58c97a1a3dcf0d270eaa5d71ead1b639c5030828"},
   "x05_y03": {"count": 3089, "sha256": "76c1339f39480cf579066f0b0a6a6cd3b1c93c42c26c64d798ac5770c75238c6"},
   "x05_y04": {"count": 3185, "sha256": "66eebb5bc512b21e6d4f10fc46b139b5232b81fe499b99baf1f937c8358c9a66"},
   "x05_y05": {"count": 1975, "sha256": "e90afd29f0aeaaca69d156ffcdf139526bf977aa28c6ebc808451bebef78afe5"},
   "x05_y06": {"count": 377, "sha256": "bde4482e7b6f3f98fa223eab6e62fb34994a6894abda44b6c21285d9c860f0f8"},
   "x05_y07": {"count": 360, "sha256": "3f0ae3e18812191dbd6cd272c78bc50a17f15d3bb99ca4fb0b38a5d64921024b"},
   "x06_y00": {"count": 698, "sha256": "66ef4825ab2cb3d621e8e947181669499bb4dd637e0f566e185330d1fcd3779a"},
   "x06_y01": {"count": 803, "sha256": "6d910c7f08493d0628d0dcd619997add7b554fe7703891d8dc3a0365610c141a"},
   "x06_y02": {"count": 2267, "sha256": "0a25ac07ca4ac3861f03629e1e2c096b65b921f9c3351a8178dd7f4888da3124"},
   "x06_y03": {"count": 3220, "sha256": "103754d52b0aa9eb001180fd445242b87257d11566d3c92fe340ed8febc68ebf"},
   "x06_y04": {"count": 2921, "sha256": "021615237f5a2e69b8f3e5da272e102b700c6d5488f7eb85f9343b3e7ff54b19"},
   "x06_y05": {"count": 2013, "sha256": "0dbec7fd50fb61530a7c7215b2ca138fd03a11dde5eeb5694e252afe9d9b0073"},
   "x06_y06": {"count": 808, "sha256": "ddeb6f5cb16f3ec9fc803688900360aaf1cee16e7da36668f436281568dee5e9"},
   "x06_y07": {"count": 708, "sha256": "7a282cfeb26b078b7c0727984ddc68e6829dcc1d1bb6cee6c399aefbe198e7fb"},
   "x07_y00": {"count": 202, "sha256": "9ab5e929b9d07bc4c8ee4a27fa0faa3dcfbe8f4ff628b44b92bc2ceccf6b5a82"},
   "x07_y01": {"count": 258, "sha256": "88f53b3ff498f470eb077ba888404e9f4167e2ef00d6782009b8b4bfdeb9b63a"},
   "x07_y02": {"count": 2028, "sha256": "7d34b34f084b5e6630dc047bc5c8c8531e91b7640a18d693e223b3e6a7d1aa6e"},
   "x07_y03": {"count": 3040, "sha256": "77e86ad273def790bcb92958c58e21504cb8e4cb98bfe048fce9cbd1a677c193"},
   "x07_y04": {"count": 2809, "sha256": "c02c71a0955049d0c94e0265c2e02f967cd2751527cbdf3a9936cacde783807c"},
   "x07_y05": {"count": 1916, "sha256": "d6b49ffcf996d6f4ab2b96c78418734acaacb06e6acdf6528a516b999cc2cef8"},
   "x07_y06": {"count": 124, "sha256": "7091dfaf4c870349ec04ab42c4fa9a4d4332616f6f79affa4a2490943a235cb4"},
   "x07_y07": {"count": 0, "sha256": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"},
   "x08_y00": {"count": 1318, "sha256": "edadf1266adb25436023120a036cab7210c2e586d30473d1c39be887c02535a9"},
   "x08_y01": {"count": 3160, "sha256": "73c0d5c36580fa424e459aac0d7d973e390186826b79dee7708fc556b6ba8eea"},
   "x08_y02": {"count": 2740, "sha256": "b957d36ae2c804b4bdeb8ac4c46eac681d5d59176c320ba8c1fd7fd60e0afa85"},
   "x08_y03": {"count": 2837, "sha256": "6834a73b39c3d529d5b0948ca1333a4744db1c356e37323c9cf4714efba36613"},
   "x08_y04": {"count": 3168, "sha256": "d2f7aa34ad7b0b46ca7fc07a38232837a843f8f137d6a91e9f88794b0d9ddd5a"},
   "x08_y05": {"count": 3046, "sha256": "10277a7f1a6f507a1dde7a3affc5f20d058f995498a9c75bc65ad15ce25e7cce"},
   "x08_y06": {"count": 2443, "sha256": "357aead0011f155e848a2b3ff59c3a7379af63a2819040979db91b48b3120bde"},
   "x08_y07": {"count": 1205, "sha256": "b7c83518a3753abe044c92c674be3283652f89cfa7fd539909e0cdee71123e4e"},
   "x09_y00": {"count": 1362, "sha256": "8705812b1e8cf543f9daec10fffa06a74bd5e13c7441f59cf6c51b3a33910409"},
   "x09_y01": {"count": 2562, "sha256": "eb8b1aba490acf9641669e060a64788b8b91288b272388ef56b99e0bccedc48b"},
   "x09_y02": {"count": 2936, "sha256": "26b3be84b492d0855cef6cf538a9f75a6c19484075e18f3fafca18dad0b2f49f"},
   "x09_y03": {"count": 2843, "sha256": "0dc289bb44dc610855cc2b52ec084e2784c8d9df6c434893a6ff0efafa23aefc"},
   "x09_y04": {"count": 2709, "sha256": "18e1bc5265d06761001912dca84371b1f8e008c4fa12d428877edb29046f2014"},
   "x09_y05": {"count": 2975, "sha256": "4a9df69ae5cf9e83de4a251c3d6516d76dc6ed53a137d2c9b0c3cf75bdc0c075"},
   "x09_y06": {"count": 3032, "sha256": "7e953c6dbaf108a528e5de87d0a9190d0ef8677a698d9335afdb27e1f474829c"},
   "x09_y07": {"count": 1618, "sha256": "9d099c62a178c21564329c56e156f579e1680396b32f9911266c925926a5a754"}
  },
  "total": {"count": 153649, "sha256": "8aa02f92811b30b479d0f5b0f1173c9b4be99360353cd83bf0baf5d614a14ed3"}
 },
 "die": {"area_um": [0.0, 0.0, 198.72, 149.04], "sha256": "141d9d9fb48e49ff765a8e1e38661bcb7f929c7d6d011577400c1dbe3b6fd221"},
 "gds": {
  "layers": {
   "1/0": {"base": true, "name": "well drawing", "placements": 153636, "sha256": "1a9d1bd09e0aee9b84e07900938e75711a635228e0114cbfc036d1c68eba0189", "shapes": 173},
   "1/251": {"base": true, "name": "well pin", "placements": 148852, "sha256": "3fe65088e47c56ddef05fa8479c4b28c4408ebb6c5f749654933908ab3c2ccf2", "shapes": 171},
   "10/0": {"base": true, "name": "GCut drawing", "placements": 153636, "sha256": "ed42a9ae29b0d42011d027d3773b121d38402de0b52c03421bb193b76531b128", "shapes": 722},
   "100/0": {"base": true, "name": "BOUNDARY", "placements": 153636, "sha256": "4254db04e2c6e4f7e306a82b372271af5493dd3f2173321b554cc3a275b39d00", "shapes": 173},
   "11/0": {"base": true, "name": "Active drawing", "placements": 118968, "sha256": "fc8b8ccc429f9704e376e010dfc6a0e17341216d3974a842fb20419ac8096023", "shapes": 478},
   "12/0": {"base": true, "name": "Nselect drawing", "placements": 153636, "sha256": "dc499da4946ee95b34261d5ddd54409c6806bd1390a8974b606e505026128f36", "shapes": 174},
   "13/0": {"base": true, "name": "Pselect drawing", "placements": 153636, "sha256": "1df57805a55d999da44206f474c737c36fa373be305396e70ba8210289b01a82", "shapes": 174},
   "16/0": {"base": true, "name": "LIG drawing", "placements": 153636, "sha256": "8a3d12be49ff0c603a5cd212357d7f55571c0baca5c5933aebfaae16fae8b990", "shapes": 1208},
   "17/0": {"base": true, "name": "LISD drawing", "placements": 118968, "sha256": "72e2ffa471e6a90c9f5e753bdc8400b3a2a4d3e75b5576096952d5a972659390", "shapes": 2680},
   "18/0": {"base": true, "name": "V0", "placements": 133725, "sha256": "820b426e8cc3cbd4ff673d66d5048fb7ecce503f6d64cf6f5d51534f68a3b327", "shapes": 5839},
   "19/0": {"base": true, "name": "M1", "placements": 370764, "sha256": "aa093dab05c0f5de78321776da4c3ee0e176f88aabc3258549581ee90acc87ba", "shapes": 3325},
   "19/251": {"base": true, "name": "M1.PIN", "placements": 153636, "sha256": "1951103889894f31b12e1e4a675e1bd2f08f0db072f0e31a885349540bf5a431", "shapes": 1002},
   "2/0": {"base": true, "name": "fin drawing", "placements": 153636, "sha256": "77d73963ad770626916348b65e4f0084904e15551df99456883a8447d4328fa7", "shapes": 1740},
   "20/0": {"base": false, "name": "M2", "placements": 539729, "sha256": "cb26b05a4a23a2d2e788186bae222374df421effcf77c6755b5a10e2ede6fb8c", "shapes": 274285},
   "20/251": {"base": true, "name": "M2.PIN", "placements": 20075, "sha256": "a42f8ff17234bafc74c9f0a524c6dc650cebdaa8be9078bac0328789880af1d5", "shapes": 23},
   "21/0": {"base": false, "name": "V1", "placements": 238851, "sha256": "4fef6df096038c75bb0721a94641a11088b041b662d0e6ed3837ea7a419310a7", "shapes": 9033},
   "235/0": {"base": true, "name": "DIEAREA", "placements": 0, "sha256": "451ed62ad08dd108b8eabb08e13bd7c73edbaa6aa21d2d39359240c68a24fb7e", "shapes": 1},
   "25/0": {"base": false, "name": "V2", "placements": 300878, "sha256": "d9c852b897c02759105301b3700e8d683aaf0975ad98810925604691cfeda470", "shapes": 4},
   "3/251": {"base": true, "name": "P_SUB pin", "placements": 148852, "sha256": "a5b0ba098a16dde1a66b0766f0e1fe6c901fa61498dd0d3936fa56fc9e1ff4fc", "shapes": 171},
   "30/0": {"base": false, "name": "M3", "placements": 399899, "sha256": "6bc741f5aa146a03820cefa9206e0530ffd94270bbc5fc0ab004062ed84ea094", "shapes": 234967},
   "31/0": {"base": true, "name": "", "placements": 0, "sha256": "0f8d2700c6a728bfb2705cb23711e3dd7fd5534a1986e6cfc435cc17388b1822", "shapes": 13},
   "35/0": {"base": false, "name": "V3", "placements": 99021, "sha256": "5c35596e0aefabc9213847bee7446d20f6b876c2a932bacf47b2bc4c746fafa5", "shapes": 3},
   "40/0": {"base": false, "name": "M4", "placements": 154235, "sha256": "58a8eeb9949dfe33362d26028c94eb93ce903971266736dfa72d8cf13fe54967", "shapes": 75982},
   "40/2": {"base": true, "name": "M4.LABEL", "placements": 0, "sha256": "ea6b736d46e1fd6b44b0a9218edffd3aac2801737588e60dd724835079911692", "shapes": 171},
   "40/251": {"base": true, "name": "M4.PIN", "placements": 0, "sha256": "c12a478d02220d201c18b8ce8e5d9a9384e83b2aa81051fd36d41346ddc895a6", "shapes": 171},
   "45/0": {"base": false, "name": "V4", "placements": 55214, "sha256": "ead5b866e81899b21598e94e12080f2014b814e379fa231bc28fae9521494dbf", "shapes": 3},
   "50/0": {"base": false, "name": "M5", "placements": 74508, "sha256": "0cdac37075f87943481729a81a3f1509d3d1ae195dd6a43c8d3697d603d4fe31", "shapes": 47393},
   "55/0": {"base": false, "name": "V5", "placements": 19294, "sha256": "1f6f2031714df8aeee810fe97aebd3bf8d6fbf0233b44dadcfb177166472aa92", "shapes": 9},
   "60/0": {"base": false, "name": "M6", "placements": 31148, "sha256": "d88206083319c4315db637774520f0112ecdd66763633ad429b44586c1af22a3", "shapes": 15710},
   "60/2": {"base": true, "name": "M6.LABEL", "placements": 0, "sha256": "fc5a51391348f3e37d56f5adb790500f49eba223bf48fe8d3d938b63ac73a208", "shapes": 168},
   "60/251": {"base": true, "name": "M6.PIN", "placements": 0, "sha256": "84fd0d7ca5f2420d5837439455032ece7971de1b7445021bf2e4c443a7d0c39e", "shapes": 168},
   "65/0": {"base": false, "name": "V6", "placements": 11854, "sha256": "096939546044ba221deaaa9b883b5e57b7cc83bd9ee082f96ab9c6efbd5a52cd", "shapes": 57},
   "7/0": {"base": true, "name": "GATE", "placements": 153636, "sha256": "4166039ac00f14bc1190ba74a0fc153585f425319346889e2344c1c0ff321d0d", "shapes": 1839},
   "70/0": {"base": false, "name": "M7", "placements": 11854, "sha256": "82ff2ca07fa33f127922cd7038de4e0ea4174e82319d06cc18ef7ef1dbeed96f", "shapes": 6167},
   "70/2": {"base": true, "name": "M7.LABEL", "placements": 0, "sha256": "7bee193a4e818f4f781aaa4a94a4d899627360d6bfc9ed09aa86dddfa3634f7b", "shapes": 1028},
   "70/251": {"base": true, "name": "M7.PIN", "placements": 0, "sha256": "8ac00636b4e3cad540f2602780247ea760627feadd13107054e39174149964c2", "shapes": 1266},
   "88/0": {"base": true, "name": "SDT drawing", "placements": 118968, "sha256": "58173cfc0f1de36617f61f41b868406350817419255cbc876cd4bd307237965d", "shapes": 2758},
   "97/0": {"base": true, "name": "SLVT drawing", "placements": 3480, "sha256": "f86fae2f336e18f801952d9806604a95e9b467709ab2d3d73a8537b7ee52ce2d", "shapes": 65},
   "98/0": {"base": true, "name": "LVT drawing", "placements": 148128, "sha256": "b660cbcd2ceb6cdc42dd05d3be392fef1802e0999255dddf113b5612f3f6328b", "shapes": 100}
  },
  "top": "pochard_cde"
 },
 "pins": {"count": 1367, "sha256": "4257f2c3f1e774093a8c1091b2e80f3152eb213d4bc0e227e14eec04fca5fa03"},
 "sources": {"def": "build/pnr/6_final.def", "gds": "build/handoff/pochard_cde.gds"}
}
