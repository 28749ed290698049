{
 "generated_by": "flow/pochard_cde/base_digest.py from the grade's final layout as make builds it",
 "cells": {
  "grid": [10, 8],
  "tile_um": [19.872, 18.63],
  "tiles": {
   "x00_y00": {"count": 1329, "sha256": "0668ca218814bc00e24a8adb431a4a34952f375f846332103753fb2acc9061a7"},
   "x00_y01": {"count": 2723, "sha256": "9be7512a0058634061fc5b163b5a2bf25a764cdf895c3e71e039d87338a0ff13"},
   "x00_y02": {"count": 2946, "sha256": "50781309fbf2b4edae3b9c1a9f34e9b4b3091a9c3d9c5e76ac22cf8e8bd5de49"},
   "x00_y03": {"count": 3159, "sha256": "7106b4a9a3257bf91e51e024cbe5c33899d51b8294b45457905e5d209fc85abe"},
   "x00_y04": {"count": 3067, "sha256": "755be9c363e1bb25d7338cfdcca1850caa9b9a4be515ebe631bb030cb9d0486e"},
   "x00_y05": {"count": 2943, "sha256": "53e524c628409dea5841743466aeed33a2a71a5ac3ecff0807674c50dbdbf608"},
   "x00_y06": {"count": 2446, "sha256": "eb109973b82cc131a815869d958acf0303c75d157ba6aa0956017e0bb7883716"},
   "x00_y07": {"count": 1662, "sha256": "485a22ef35f0d09dd70e4844de1ed678945fd5c3ea9b6a75e543980aa6996fff"},
   "x01_y00": {"count": 1948, "sha256": "938abd0a14287350345e5e4291fb94d8292b8ef638b0c4a2b4b7b97205d4b9ad"},
   "x01_y01": {"count": 2715, "sha256": "c69347a5a699596f7d7ef746aad1748e718cb2c779adcc6fbc8d0f4ca3f5983f"},
   "x01_y02": {"count": 2841, "sha256": "0b2b35df74325e77cd04043d4e58e1ac5e1f30b86d4f3f065ee085923b227b63"},
   "x01_y03": {"count": 3114, "sha256": "36352ca3c210a1b3c724348792b85aaebd4dfddc18ece2de8e3ab0d0a33f09f0"},
   "x01_y04": {"count": 2954, "sha256": "0a6b65382361d4ce7ca1304718cb2b0e0eca808aee0f541cda88a379a0631ebb"},
   "x01_y05": {"count": 3053, "sha256": "d813d16e82c66689ecd354bee6ef6b40c1fb37ef2155e727efbe1151c117667f"},
   "x01_y06": {"count": 2784, "sha256": "1c104a2f55d2fe9367bd900ceb636ee7413d6413eb8e0444bb792b7027970ef7"},
   "x01_y07": {"count": 2281, "sha256": "4021651cf1461caec6ea3ecdd557a1d33c29de6ee938cf78192714eca082127a"},
   "x02_y00": {"count": 271, "sha256": "3915d488664f368a542c39102ad46281549b3c5fad97f25772ec5fa753e4f74c"},
   "x02_y01": {"count": 299, "sha256": "9c4c0da8b97e0b4ed54f98a5b1ee0ab677f797a9836aa7e4ddeb20e18a8bf027"},
   "x02_y02": {"count": 2099, "sha256": "1118bbb1f10f79eee2c7538f55e16b9ddbe744eaa0006805e6dd71ee363be907"},
   "x02_y03": {"count": 2663, "sha256": "78032facbe18668d1987f1422c8c997e382d1a4965dc89f057a0cf6674ba3833"},
   "x02_y04": {"count": 2649, "sha256": "e09d676f8b12ce2a792b89905c9558bae607241ad8cac7db2e3922c19e0a5056"},
   "x02_y05": {"count": 2085, "sha256": "20784d21fb8b3a3488d381a4b0c77e8747fdae1654823a236d6095bb21d05e42"},
   "x02_y06": {"count": 264, "sha256": "36ed17850271ede431ce13ce919a289e69dfdfa31895981db84850fa97463d70"},
   "x02_y07": {"count": 275, "sha256": "77b82431cfdba7bea7abaae1e7ed15906e99a35a849edceae25f068b9c01dacb"},
   "x03_y00": {"count": 730, "sha256": "9ff133e7e5fe67bc12775da421d1107725b2d294d4af71a77e1f820a51298ef1"},
   "x03_y01": {"count": 865, "sha256": "5453fa4c050bddefb2bd8411693a55520df4da345e4077f71060f95bd6047b83"},
   "x03_y02": {"count": 2114, "sha256": "fde4c98766636acad85c3372d669f375bc872e146dff8c45dfee2ebabf38b123"},
   "x03_y03": {"count": 2758, "sha256": "4a256ffda7e3a0c0ffef164f40a5a8cbb8250860b49151de22560111162b9913"},
   "x03_y04": {"count": 2348, "sha256": "80a16bec7e7970c3363a9a7585a9189df10b4a9d8749370f3b2c33bc27efbac1"},
   "x03_y05": {"count": 2159, "sha256": "b690f60b772cd73a9d716d20fd682b60bd36952b6c6f18a997f2b67e7db965b5"},
   "x03_y06": {"count": 863, "sha256": "1dc54a880384b5cdffcf374ea2d3fa4d980295d4d699e1fb46a33963d022bcec"},
   "x03_y07": {"count": 715, "sha256": "a685966aa75c6b4c9b8c3f1e7df3d119db52e5ca7fc9b206de194c7d1f3cf408"},
   "x04_y00": {"count": 348, "sha256": "285f06d39efb421925b54bf0c73d6d2bd8011b09baf2cf3570d9bda157d48cba"},
   "x04_y01": {"count": 365, "sha256": "57198b3dff843166c7b9418be811436d7c3a2e51f1ad1625f4daa3460902c6e3"},
   "x04_y02": {"count": 1933, "sha256": "b6aa36e5da117494ff7360b6be02a68fa832fc297525080bcd58ec1f7857000b"},
   "x04_y03": {"count": 2832, "sha256": "9544594b3e71376d78bdbaa2451e65e344ed4e5e0fb030c132a77aeebfdb29a0"},
   "x04_y04": {"count": 2969, "sha256": "e5a57c25611ace984958d7e91504dc68fde1940de4fe85e3f0a3c6d8f84a68e2"},
   "x04_y05": {"count": 1877, "sha256": "1f0b643c053828562a301d971f2a7b2599af3bfc50a1acaa6304869b3d121ef4"},
   "x04_y06": {"count": 360, "sha256": "bcd8521963b8250c22cf99ae8af3a34d62c7b3694435db7f85715b7ec783131e"},
   "x04_y07": {"count": 345, "sha256": "ab9a02dc30031901eb5af394d9a951a57e0369835c23bab1990079c90d019242"},
   "x05_y00": {"count": 363, "sha256": "06e852a831bb6218207284893bca97a550530663b8b81f6d5ecd04e49110e0e8"},
   "x05_y01": {"count": 393, "sha256": "dd1e138462656154d4b1333421c2d4d02efe5ca3cef0acad43b5cebdaa03240d"},
   "x05_y02": {"count": 1956, "sha256": "9169fca1ac23ad8b1a31a86525b2ba24e2400a171fb8f908c945e7069d5aa986"},
   "x05_y03": {"count": 3097, "sha256": "a22e86dd6254e0248cbdf7f6a064c2a596b6366c10f0346b5862e79651ddcd64"},
   "x05_y04": {"count": 3078, "sha256": "498aa15db0c1a56745561e8f08530b35835a9e0d0c1cfe63a8db66812e3b62af"},
   "x05_y05": {"count": 1895, "sha256": "9e95196a7cd27b832bc3347cb0307cd3d53d8afa9d6e4781e873980c5cb8594c"},
   "x05_y06": {"count": 395, "sha256": "926840c26295f9dfdd7f2596f04f161dbc7db375356c65c9d98f7fffe2edb483"},
   "x05_y07": {"count": 367, "sha256": "eb0c35dabd6555872d9df385dc63f50a9e919db23360713de4a04919d6543d05"},
   "x06_y00": {"count": 721, "sha256": "c0ff7461e500db0ddbd3063c1248d7d638fcc1788928a4fcb4ec6ed8711b1220"},
   "x06_y01": {"count": 867, "sha256": "5727a92bac1708ecff7d989b78f495938dece9725a26a3fafff5ff41f519a4ac"},
   "x06_y02": {"count": 2296, "sha256": "51d8764875cca82aa3e9d532f644cf216d2a51ac99aa9168acffab81a55ec9f6"},
   "x06_y03": {"count": 3106, "sha256": "cacd22e62d7e54a1b6fd484fcc0a7cc7abf875b5b4d02fa4fa5c854fb8246435"},
   "x06_y04": {"count": 3015, "sha256": "568b1b8bb0461c1c4e3abd2e51e627394424dc9fe04fdd803bf8f0e852b0a492"},
   "x06_y05": {"count": 2139, "sha256": "f6167f7d3f72e7add6751efaac4ca569c347fe0d900b715b51db8e8acfa4e1cb"},
   "x06_y06": {"count": 878, "sha256": "0060e058dff42bb0dec784b59d55ad2255afe42228237cc2e404d3793528366d"},
   "x06_y07": {"count": 754, "sha256": "d9409ceb97ec31576686ef57f6e4f0fee6d98ae80755277419d0f63d11df1cf6"},
   "x07_y00": {"count": 248, "sha256": "63cce4c2dbcbc4fe82b1b5b6b4fbe797e5d19be231f9fafe25d0aa9e0e680d07"},
   "x07_y01": {"count": 276, "sha256": "0d2c81778a84e709880c8b1ec14340b6f5069d76061590d6e4f062259c6b518f"},
   "x07_y02": {"count": 1950, "sha256": "f2b79d910f06b4efebe2c5d288cc7133c2d4b023fd2de6a5ed5ec755d0423449"},
   "x07_y03": {"count": 2841, "sha256": "94dbbc072bd5395caf8edb7482b280fc52333795560c4a8b55086a44aa256efa"},
   "x07_y04": {"count": 2964, "sha256": "9f0b61898ca9d107966a110c5f97aa704f52571e5e984f564c4e74c3d2f5d4c0"},
   "x07_y05": {"count": 1316, "sha256": "30d80ac625df6eb5569de2f7e934ed53d18e19a7b2f1de1432fca5fc82fabca7"},
   "x07_y06": {"count": 119, "sha256": "fb06a3d28d6cc2fcd66148357f4cb35062d28af5e69da8f7046aeea8b99550e0"},
   "x07_y07": {"count": 0, "sha256": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"},
   "x08_y00": {"count": 1997, "sha256": "3402c905222f0920402925b303f79c90c27308f18bab056b23e61a6ecd2f6943"},
   "x08_y01": {"count": 2841, "sha256": "3cc26e7256b01ab743cba28eec068377ffb372b0fdf1321b8d442f96756fb8af"},
   "x08_y02": {"count": 3007, "sha256": "e3325e890cba77165f27db1d3342fbf58855eb7e3bc6b8cbe2f5cfb24907282b"},
   "x08_y03": {"count": 3165, "sha256": "6f45e26d84621fd3625350b596fe1c0f9fbf1548a893760279817a54226bdfb9"},
   "x08_y04": {"count": 3056, "sha256": "027af840448231d30d66eac9a66e142f0e41b58a552ccb0d1ebf615aa51a7e04"},
   "x08_y05": {"count": 2579, "sha256": "98634abfcb10c4cc910c308ee4c4b87722fc0036b407b791c31978e95f219144"},
   "x08_y06": {"count": 2465, "sha256": "9b225d945b8b37968893a719997f8d36019d5f3ed94f9c3d6ef83cf747be8a62"},
   "x08_y07": {"count": 1643, "sha256": "f224028d7a21debcdc36c219dfdbdbc63a24f9f7e6c8cd9fc5af0e0b6d7db272"},
   "x09_y00": {"count": 1630, "sha256": "7ee82564de876945bdde7dcb5658ffe24dd9c1e2dbcb59cfc936ccc711ebdf52"},
   "x09_y01": {"count": 2884, "sha256": "0c5e46356e64bf42680e5332ee6325eb0f5219873d360461280daa8caed93849"},
   "x09_y02": {"count": 2166, "sha256": "4fd51b9a988433954840b337e87ebceeeb541381c0351904b0a55d645e24f48b"},
   "x09_y03": {"count": 2448, "sha256": "8ee8ddc2a97df438b13f46c481554348864c333f8bcf8a23659daabad8d85f1e"},
   "x09_y04": {"count": 2529, "sha256": "e9fc4e1a32efc8e420daf9b01e7a6ff511eed3c7ca20effde1f146bc0e40d457"},
   "x09_y05": {"count": 2776, "sha256": "cada79f68ef7ef10b9acb310a2b8a7174fc7896853edcfc6ebf6b6dccd92e5ce"},
   "x09_y06": {"count": 2762, "sha256": "0675fb904c6f3370e8275231c27e17269adfec3cec6b608638ecfbf540133303"},
   "x09_y07": {"count": 1812, "sha256": "4e7b30a9b8ca82dfd7148c62bf74c0c6415d6e0d4bf5d2660f91fbc81c1fda0f"}
  },
  "total": {"count": 150945, "sha256": "7b3bd3b7a28d8e73fd68b32c153188092a5022197b26458c99715a02e780051a"}
 },
 "die": {"area_um": [0.0, 0.0, 198.72, 149.04], "sha256": "141d9d9fb48e49ff765a8e1e38661bcb7f929c7d6d011577400c1dbe3b6fd221"},
 "gds": {
  "layers": {
   "1/0": {"base": true, "name": "well drawing", "placements": 150932, "sha256": "f18b1234f4f5d6c64829a8a091c2bf378bab02ac51b9ead12e78e47334e3feaa", "shapes": 176},
   "1/251": {"base": true, "name": "well pin", "placements": 146148, "sha256": "f0172589ef0bd7e729c8f9d9c4ad6b4c50995a4d8d996a435463481148deaa01", "shapes": 173},
   "10/0": {"base": true, "name": "GCut drawing", "placements": 150932, "sha256": "5c22b1d181d1ee553778e290dac884e5f9a56f3c0227270dc4eb2c3e01f375fc", "shapes": 729},
   "100/0": {"base": true, "name": "BOUNDARY", "placements": 150932, "sha256": "002942c53b96ec847857e463ec49af040f612ce7aa031aab381c3924c7739250", "shapes": 176},
   "11/0": {"base": true, "name": "Active drawing", "placements": 117633, "sha256": "76c3dd55d43a611d38c19ba67e1bd7c82aa87a79dd4b829ba5156ee41a098d69", "shapes": 482},
   "12/0": {"base": true, "name": "Nselect drawing", "placements": 150932, "sha256": "03992e687849e3ee4cc39b62e2749d5e3bfdcbbf975c4f11724a30a3b88625f9", "shapes": 177},
   "13/0": {"base": true, "name": "Pselect drawing", "placements": 150932, "sha256": "7585861f32c5e9b64196e4962d323c57c9e7f226e9a7a86fb7d35ca91a4e8366", "shapes": 177},
   "16/0": {"base": true, "name": "LIG drawing", "placements": 150932, "sha256": "8a496b7043c8514af5c714cc23402b03bc75603a54f938620af172c1bfd63b6c", "shapes": 1214},
   "17/0": {"base": true, "name": "LISD drawing", "placements": 117633, "sha256": "38b55958660251bc14abcbb426dd0f33bc02ab85eaad9ba9a8dd1b694abe699e", "shapes": 2715},
   "18/0": {"base": true, "name": "V0", "placements": 131894, "sha256": "e45924569b112545be7358a0ac6481a6d187a72330386831d86f4822f88f9ab7", "shapes": 5908},
   "19/0": {"base": true, "name": "M1", "placements": 365192, "sha256": "7627f8fd3f6870ba59b6e237d54db5fa67fdf1661847afc84009e1df6d8b5dc4", "shapes": 3324},
   "19/251": {"base": true, "name": "M1.PIN", "placements": 150932, "sha256": "a84ecdffad1b1dabedc8b9d850463ae13625ad87984ebeba0398491089f7a138", "shapes": 1016},
   "2/0": {"base": true, "name": "fin drawing", "placements": 150932, "sha256": "582d4d99a4e09c449d8bdfd3e81f7904df8466e1db06a1fcf4e32a5b8d51bb77", "shapes": 1770},
   "20/0": {"base": false, "name": "M2", "placements": 531972, "sha256": "137e69d6b991e69b6179231e25797c75f56944857b13acb520aef5b054f47bd4", "shapes": 268657},
   "20/251": {"base": true, "name": "M2.PIN", "placements": 20471, "sha256": "1d871e92d25d618c3dad6c7361f530beb4098a8c69795a6b99af179df22a7416", "shapes": 24},
   "21/0": {"base": false, "name": "V1", "placements": 236124, "sha256": "77c0a80b5f04ed3eaebdcae957b680d5b7c79e7cf7eda0a38dc70386ad0655bf", "shapes": 9037},
   "235/0": {"base": true, "name": "DIEAREA", "placements": 0, "sha256": "451ed62ad08dd108b8eabb08e13bd7c73edbaa6aa21d2d39359240c68a24fb7e", "shapes": 1},
   "25/0": {"base": false, "name": "V2", "placements": 295848, "sha256": "b35e4b23708597e7117bdd26f6de4c130f82d6126166f4afaa6dd716a36339d8", "shapes": 4},
   "3/251": {"base": true, "name": "P_SUB pin", "placements": 146148, "sha256": "60e9ed27520f4081ea15eb0a789379180ca9950b7008c4904e39a51c3d55f1da", "shapes": 173},
   "30/0": {"base": false, "name": "M3", "placements": 395399, "sha256": "ce457d7ce30d3b9fd523eb96b8184d903c8748c6df4259a72f12ece9c64865df", "shapes": 233318},
   "31/0": {"base": true, "name": "", "placements": 0, "sha256": "0f8d2700c6a728bfb2705cb23711e3dd7fd5534a1986e6cfc435cc17388b1822", "shapes": 13},
   "35/0": {"base": false, "name": "V3", "placements": 99551, "sha256": "4da0ff3a04b3624d31a290b4ca0fa3e999f0a5831962110f7e28160146c5dda8", "shapes": 3},
   "40/0": {"base": false, "name": "M4", "placements": 155082, "sha256": "4884a0824af5e4df5f4c7a4411e54f7ee8ffe5c0d9e00b4c93ed898b40e044a8", "shapes": 76082},
   "40/2": {"base": true, "name": "M4.LABEL", "placements": 0, "sha256": "ea6b736d46e1fd6b44b0a9218edffd3aac2801737588e60dd724835079911692", "shapes": 171},
   "40/251": {"base": true, "name": "M4.PIN", "placements": 0, "sha256": "c12a478d02220d201c18b8ce8e5d9a9384e83b2aa81051fd36d41346ddc895a6", "shapes": 171},
   "45/0": {"base": false, "name": "V4", "placements": 55531, "sha256": "f8262a9785d85c4b5859a359b31296229680125abeb26c609efac26c9bcb9e3d", "shapes": 3},
   "50/0": {"base": false, "name": "M5", "placements": 74855, "sha256": "f2f598240058a94b7f9b13fb9d96730ee368d5a9ef290d51add93c41a994b720", "shapes": 47834},
   "55/0": {"base": false, "name": "V5", "placements": 19324, "sha256": "360748747287250700e74fd2d9088366b793a3c3faec16889d54fac791920134", "shapes": 9},
   "60/0": {"base": false, "name": "M6", "placements": 31242, "sha256": "4ee74f06c491f0584bfbc8357fa00698426d775bcc7dba7096ac6e8a2ce9c6fa", "shapes": 15551},
   "60/2": {"base": true, "name": "M6.LABEL", "placements": 0, "sha256": "fc5a51391348f3e37d56f5adb790500f49eba223bf48fe8d3d938b63ac73a208", "shapes": 168},
   "60/251": {"base": true, "name": "M6.PIN", "placements": 0, "sha256": "84fd0d7ca5f2420d5837439455032ece7971de1b7445021bf2e4c443a7d0c39e", "shapes": 168},
   "65/0": {"base": false, "name": "V6", "placements": 11918, "sha256": "a11d9ef08cfc5b667d41be24827892d36973d9a1907e349084b15c052bd00143", "shapes": 57},
   "7/0": {"base": true, "name": "GATE", "placements": 150932, "sha256": "d1b9b483a884d9bf5cd09c36fae5b7ecf53e5eb07150c3c052d77b29757b2ad0", "shapes": 1860},
   "70/0": {"base": false, "name": "M7", "placements": 11918, "sha256": "d7622bed5010159664b66349a0b510c00851ffe0762e8b7c1de5c644be37578d", "shapes": 6265},
   "70/2": {"base": true, "name": "M7.LABEL", "placements": 0, "sha256": "7bee193a4e818f4f781aaa4a94a4d899627360d6bfc9ed09aa86dddfa3634f7b", "shapes": 1028},
   "70/251": {"base": true, "name": "M7.PIN", "placements": 0, "sha256": "8ac00636b4e3cad540f2602780247ea760627feadd13107054e39174149964c2", "shapes": 1266},
   "88/0": {"base": true, "name": "SDT drawing", "placements": 117633, "sha256": "74718eb07903ae23c938aa0b0a52f50af6478e23a913d7124e1d5e4e49ab425f", "shapes": 2799},
   "97/0": {"base": true, "name": "SLVT drawing", "placements": 6257, "sha256": "c39b1a483ee3315e9707ee6fc0a3239279636f145f391939f2477e38296d4e02", "shapes": 71},
   "98/0": {"base": true, "name": "LVT drawing", "placements": 142332, "sha256": "d4d9457cb727e1136114d4c7f61226e1cf473108d8c6949dcef253ca42e01bd3", "shapes": 97}
  },
  "top": "pochard_cde"
 },
 "pins": {"count": 1367, "sha256": "4257f2c3f1e774093a8c1091b2e80f3152eb213d4bc0e227e14eec04fca5fa03"},
 "sources": {"def": "build/pnr/6_final.def", "gds": "build/handoff/pochard_cde.gds"}
}
