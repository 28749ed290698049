{
 "generated_by": "flow/pochard_cde/base_digest.py from the grade's final layout as make builds it",
 "cells": {
  "grid": [10, 8],
  "tile_um": [19.872, 18.63],
  "tiles": {
   "x00_y00": {"count": 1360, "sha256": "54e21ca1702d90e6a0baef996855cef72c1ab4823ffcf238f7a52509a4b340a0"},
   "x00_y01": {"count": 2331, "sha256": "e604a1456ac4d46b88cd51062f959ccd9f4d632a14a9da1ed65eaa9a7aa5b543"},
   "x00_y02": {"count": 2937, "sha256": "2b892a396b714935feca8117408fb399b56d6f3e91960f51b9bd8ad6f9dba4fe"},
   "x00_y03": {"count": 2402, "sha256": "e0cdce0ad716c4f426ca2142b480ec7fac637676e22bd07e61af8698ebcf9fd7"},
   "x00_y04": {"count": 2464, "sha256": "2b4405437eff2a3da255c7a0499af2b47d683e061d71f14377ee20f9230a2ab9"},
   "x00_y05": {"count": 3195, "sha256": "cc258e3ee29130a9dda9807bee86ebb9a252837411f2cae61c036ddb004cb275"},
   "x00_y06": {"count": 2963, "sha256": "5d13ba4f82f632c5016080cd323e3c81271484349f6b8e6d4e2acc8932ea3d1e"},
   "x00_y07": {"count": 1859, "sha256": "c06f1593c9515e0db1e11629586a9a2b5b65dbd64ea6f7aa2f2829f759fc6806"},
   "x01_y00": {"count": 2112, "sha256": "7190e6e1968646cfd04725f4804d1581cc9a0d1cab77f8182ac7d4e3984aadf9"},
   "x01_y01": {"count": 2921, "sha256": "4f9eb649fc3e039b12ccd75b2a6c9307e93ab74c5a8a9e2dea1a3607dfd81ef3"},
   "x01_y02": {"count": 3071, "sha256": "d7f6d7bdaa8f9a7476a9f970185c4701da579bf549556dd29c51cb8e9e4ace41"},
   "x01_y03": {"count": 2777, "sha256": "a5f2ee442e091fe1f5513c4440173503d711d9127258d54cd6cc2951026fc068"},
   "x01_y04": {"count": 2829, "sha256": "13c98435b820908d09bc50bcbe3bdf06bd3c332a8a7187aefe0c7222cbf1af5a"},
   "x01_y05": {"count": 2900, "sha256": "e58db15db45132c995cd1afd3bfd45f249176974d33aa61c0a4c549ced7eb1fd"},
   "x01_y06": {"count": 2985, "sha256": "e1fff9095c94f792dca81d42395920c7d5913c59cb90df76f9f029c5b0b75f61"},
   "x01_y07": {"count": 1926, "sha256": "4cf0e542df390fe3d5b022ebd0e905a0e57b26a4b458da63f4c1b9964a3f6c22"},
   "x02_y00": {"count": 283, "sha256": "f45bf303739aaf990a15957964931b56adb5b57ed514c5e65ed4dad6a55c941f"},
   "x02_y01": {"count": 236, "sha256": "a553e8fcef2fb6c536de4bc1ac7ac19c4c68f135cdbefd57ad9a0403491ed2b4"},
   "x02_y02": {"count": 1837, "sha256": "cf7ddaf0dda716fca53c7d3edcff0364601476d5f85b4928fc63f3d18c739279"},
   "x02_y03": {"count": 2780, "sha256": "114bf4f73c47c6d4e708832baaf508e483712832b4b5dfe9a4583601b4f480a2"},
   "x02_y04": {"count": 3070, "sha256": "ecb98b1e3fdcc8ce0554500ca7a653ed7a1f9f9c826bbb92fa4ff0fc68b30155"},
   "x02_y05": {"count": 1705, "sha256": "89d3e7fa2a00fbe1713db8eb9d04ab7e2d11150196774ca19588add11ca87bd7"},
   "x02_y06": {"count": 263, "sha256": "fb84abfa4aa412e85ba2a4cf2f01c0a07044d7fd44ad5ac5d9b4b6fd43f29fda"},
   "x02_y07": {"count": 244, "sha256": "cf8058cde43d31b78887a32b491677ea804a54b6d5fd8481292d9608c8515c14"},
   "x03_y00": {"count": 690, "sha256": "454e10492790d5b44f92710ca0d124b3a00a631cbd5544be436f1d366b06cd1f"},
   "x03_y01": {"count": 826, "sha256": "a99e0599243340a5d561a7803c7ac52103064bfc01643cb954546091648b7455"},
   "x03_y02": {"count": 2508, "sha256": "5cdb81b71f0e49d28020b75864a9743ef8e08d4400118651048ddeeb4f38507e"},
   "x03_y03": {"count": 3051, "sha256": "2535f44896d1a699d260a957b9308001abaa5dfa1ffabb36397a4f564527e138"},
   "x03_y04": {"count": 2882, "sha256": "d11a221fbfae3fbe439414e79eb17a9b3310fd56719a213eceb048f72121ec40"},
   "x03_y05": {"count": 2308, "sha256": "e8cdbfa9cad7ca9280607290958b986a7d8f78ba732e3515939dc2dea8683db8"},
   "x03_y06": {"count": 825, "sha256": "61a0a162e154b569c33ca3678b2a8cdcd984bb5567edda0d0bf4bf76258573f7"},
   "x03_y07": {"count": 699, "sha256": "71f2f42cffe496ad32e6ff23fab98f81637c5b6c6b950b2b9a4977e8562f9235"},
   "x04_y00": {"count": 358, "sha256": "782bbcefa11b84d53490e320c998a16ddae26244215d89d084a71fe7075f3940"},
   "x04_y01": {"count": 361, "sha256": "0414fcbb98982d96da8a75c02f8e6eefae01cb992f36bd3d35e95ddfb0718ccc"},
   "x04_y02": {"count": 1909, "sha256": "a3420b39da14e091d7e3d2f5d446e740f7fff9c5b0e01c6979f8804cb5295c5a"},
   "x04_y03": {"count": 3154, "sha256": "efd82ff2d49f9d308db06fe31f1ed4a6e78a03b10d0b5b8703d8efbc73375716"},
   "x04_y04": {"count": 2918, "sha256": "ef08010bb594e5a1e673b7a888f47a9b7f7c94cf035bdc47a18a36ac5b7fd5bd"},
   "x04_y05": {"count": 2201, "sha256": "280f9b5fa4be6308e711c6abe1d75be81bf8c6413f6b94860e0de2d67c9e61ef"},
   "x04_y06": {"count": 363, "sha256": "fad3e4daf421acc654024b1b72d77b7a1fa6e3e0d55000613ba2da26476c07c4"},
   "x04_y07": {"count": 339, "sha256": "754674b215b2f846b6a0dfd1abdc527a05c589d709432e448404d080d3bf6faf"},
   "x05_y00": {"count": 353, "sha256": "13db37fb94305adb1878bcb30ef249a8163400f89c653fa3915053c35c17ff01"},
   "x05_y01": {"count": 372, "sha256": "7ce1a5f43f78d57d28d642c1721c8598dcb8b95ae374b75d6e0c38977bd7edc6"},
   "x05_y02": {"count": 1785, "sha256": "cc7514e77de3896014c0681c4d60d8f061f81570c920c71c84afede013f28aac"},
   "x05_y03": {"count": 3050, "sha256": "bd79b6b19c56c21c975c49ddc0ca2dd7f1dc48c76d248203e2c0a753ef1506af"},
   "x05_y04": {"count": 2942, "sha256": "a4e10daaeffd9d9b361af6d7cb2c5947b88b661d946f78eb66f7f1dc5a88d560"},
   "x05_y05": {"count": 1715, "sha256": "1ae269bd6572e1b9aa5c72f1e405140077cb685921db0b20e6fd53bc02731313"},
   "x05_y06": {"count": 382, "sha256": "208c3ce2d671404077ff86e144f8d911e38bab258505c62e19947e9c17a186b4"},
   "x05_y07": {"count": 359, "sha256": "de8c7a74834df16c13ef9837266dab0604469ca8e09a171956b78c8ddc7565b8"},
   "x06_y00": {"count": 711, "sha256": "c6807d72d1eef3dcebf843396ce22269fe5aa8d63b2ab7b82782c504b25c3007"},
   "x06_y01": {"count": 829, "sha256": "6202ef9430b063a63c3aca5bd8a2fc32c6753396771a0510a0c90aa8e31e6a05"},
   "x06_y02": {"count": 2435, "sha256": "27b9980d5a9461dcef0f19f8bd4e35892d5625099bdc509d88ad66240cfbcd65"},
   "x06_y03": {"count": 2632, "sha256": "1a5603cb75f04afe922ba33b83bb591cd7f32d09436f1dddc2be99f595ee11ab"},
   "x06_y04": {"count": 2984, "sha256": "6de2be6197d9481c0566201ff04da2acdc2874108b9815958524b3193ea5d508"},
   "x06_y05": {"count": 2366, "sha256": "b7059865c6936e80be2da1bcd111b76711b90e3a22764c2b98b1fe77de6b4f6c"},
   "x06_y06": {"count": 819, "sha256": "3b88a031293619278fb91b1bffc392a71a62bf0c97aa88025062bc2c9b8fc2f6"},
   "x06_y07": {"count": 712, "sha256": "d38edba3df3002cd4662eb84cde0500a08ad0ff6e88852a0959a95a20f23a937"},
   "x07_y00": {"count": 264, "sha256": "46e0a2dc02fc7c223e2a5f5f95b1fdba30064d84d3b95cdf6038edf3969c0561"},
   "x07_y01": {"count": 287, "sha256": "e0ba177c33be7ed7beea84fc3c30f3d250f464ec7b0ce74f4a3f28f3b8e62f53"},
   "x07_y02": {"count": 1940, "sha256": "5bde41b6618da17f8fcfbfef2ba94e6b420918c91d9a70dc6d24a2298aa0b673"},
   "x07_y03": {"count": 2969, "sha256": "a4b120635890251c3578c8812e201c305e2b35646b2dc900ac4ba8ec66c93720"},
   "x07_y04": {"count": 3013, "sha256": "daafd7d42f5536f15cd5b02c3b0941759072e755b4066c270bd904208a27a213"},
   "x07_y05": {"count": 1950, "sha256": "db4acf4ea93b8852cbfd93dfcbeaef369dfb5cdfc348516d5306ce58bf55a21d"},
   "x07_y06": {"count": 125, "sha256": "78c1a93368ef3175f3b8600daac88141bbb75f3092df7d32597d53ad46529b46"},
   "x07_y07": {"count": 0, "sha256": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"},
   "x08_y00": {"count": 2074, "sha256": "cc26b24a18e80e5f1918dcb1b1129093da87769f018b8254e099539da1badaf6"},
   "x08_y01": {"count": 3001, "sha256": "73dfb95a63f724a22c667e5d1cd257699ec7ed530206c1e489f5e4a7b9e00b50"},
   "x08_y02": {"count": 2812, "sha256": "cce083df895cb38d5f8345a616ddb1b081928246ede1254393f2dedc6a87a370"},
   "x08_y03": {"count": 2992, "sha256": "0e88440310159dd12cd9b3aaa23f80ceba17535390167b0bcdf46e2d3fc40e2c"},
   "x08_y04": {"count": 3223, "sha256": "5ab049c4e139724d27c42e7cc6007f45eff20023b64f8016aa2eae634a840a2b"},
   "x08_y05": {"count": 2894, "sha256": "51c14d0c34253d1a391d9f6c9ffdb4410dd6866d0dac92e2dc35607b9072b63e"},
   "x08_y06": {"count": 2280, "sha256": "cf7cba758b9e9f83d43973ba25812f1d669cac32bc95b93c3b699b90a1e55476"},
   "x08_y07": {"count": 1521, "sha256": "41b749b9e9818fe412a53883238dc47ce504956778028a1036a9d58f72a70baa"},
   "x09_y00": {"count": 1470, "sha256": "f79c53f9b564e17840d37d6e3da7513a603fe4d04d0b98892ef8029f8191f5d2"},
   "x09_y01": {"count": 2513, "sha256": "dffcb4a6b07cfaa66c1f593b6376d3ea0a2dd4ca34256f5531cb98ae9ec4f9e9"},
   "x09_y02": {"count": 2908, "sha256": "77cb76573646d5b8a5c1c81ba73a5f84b33eba281552ede6a945e8f796b17c76"},
   "x09_y03": {"count": 2663, "sha256": "4aa849566fdaf82cd1363e9a41c6b52bbf9571e6ff1f4de223a19c564be49e4f"},
   "x09_y04": {"count": 2286, "sha256": "94c52dff8701ffcc211199b7d2c086d4262e07b9dddd697d11e32b65accf9742"},
   "x09_y05": {"count": 2942, "sha256": "0711f17673c4bf7c62ec90478bd87ea4aadedc13bbb4775d6b4ec166a2fce19c"},
   "x09_y06": {"count": 2828, "sha256": "de5b56f1ab4b6138770decda9b689e3741dce42b9d8318c6701a796329809415"},
   "x09_y07": {"count": 1622, "sha256": "30d46a0d93c5ef748445a4aea65c9b8b0f4a5a7ede69a46d91951ee6375ec5a4"}
  },
  "total": {"count": 151865, "sha256": "9ab08098c49a344846ab50464bc361b6fb606c52d76b34f3c261236d16108c80"}
 },
 "die": {"area_um": [0.0, 0.0, 198.72, 149.04], "sha256": "141d9d9fb48e49ff765a8e1e38661bcb7f929c7d6d011577400c1dbe3b6fd221"},
 "gds": {
  "layers": {
   "1/0": {"base": true, "name": "well drawing", "placements": 151852, "sha256": "2674bc712229fb29ee8b6445d6d696471010698afb9b533053c4e8d881e3bd62", "shapes": 184},
   "1/251": {"base": true, "name": "well pin", "placements": 147068, "sha256": "d0727b6afa7f39e1b28a75f7831e89598bf46c825b4dc8d4f828feeee86752e4", "shapes": 182},
   "10/0": {"base": true, "name": "GCut drawing", "placements": 151852, "sha256": "53aaacffef3fe0e890718979f4fc5c8e2de318901b68f2b754e1b9f4f1da0f33", "shapes": 771},
   "100/0": {"base": true, "name": "BOUNDARY", "placements": 151852, "sha256": "53eee917d4568e15e4d79ffb33d073501e26e3107ded8c7f0ac0d31e76714903", "shapes": 184},
   "11/0": {"base": true, "name": "Active drawing", "placements": 119078, "sha256": "c14980f1de11986f136dda9dbd1b50e9ce50ba5fce5687cc5b0b99ba967c03bb", "shapes": 517},
   "12/0": {"base": true, "name": "Nselect drawing", "placements": 151852, "sha256": "fdede5984c57dae7c00c6a437e546c491d9d2038ca57e406d1f6a1d2a101a529", "shapes": 186},
   "13/0": {"base": true, "name": "Pselect drawing", "placements": 151852, "sha256": "c6afe0ecb0fddc412f40dcdcc1541e5b1d7ff08e60331ba5aa00f78db173c445", "shapes": 186},
   "16/0": {"base": true, "name": "LIG drawing", "placements": 151852, "sha256": "f6801e9a543805df0c5fbf4023af26bb751657a0edb73a0360ea6702495887f8", "shapes": 1273},
   "17/0": {"base": true, "name": "LISD drawing", "placements": 119078, "sha256": "3f602d70a6e1f2a3f1c8afbaea3e80913fb11bc400b561872ce279470b1df691", "shapes": 2913},
   "18/0": {"base": true, "name": "V0", "placements": 132994, "sha256": "5fdc6889f902d069bbffb066b4cc16631c0e40d9c280f91a26a62e6b6304d907", "shapes": 6316},
   "19/0": {"base": true, "name": "M1", "placements": 373134, "sha256": "2771bcf4fbf4c0e73dc11dbc85543d116e05c5f3f8b88ced2b09fb66c5b9e730", "shapes": 3405},
   "19/251": {"base": true, "name": "M1.PIN", "placements": 151852, "sha256": "f2d97e3dac292247c092bdff6236fcb813e46fab19fd39d34d0a024b0975206d", "shapes": 1071},
   "2/0": {"base": true, "name": "fin drawing", "placements": 151852, "sha256": "0ebfbf0556030832a4ceafdd4410e9d604c4b2a4d62bdac9d8e53c641c469378", "shapes": 1860},
   "20/0": {"base": false, "name": "M2", "placements": 542656, "sha256": "8fb6cc78d0d5ef957926d6ace9f5b34c4c467b2fa3a4f8f9941106874d9fb989", "shapes": 274717},
   "20/251": {"base": true, "name": "M2.PIN", "placements": 20215, "sha256": "f18f11d47dd39f98e4d77323e6de6e0009973cfe091292b73dec2f5834cc6272", "shapes": 25},
   "21/0": {"base": false, "name": "V1", "placements": 243028, "sha256": "b8ef898d2b6dd475cf7cd21433f1abf45a5ba062ada0ebeca010a3afbe34d795", "shapes": 9041},
   "235/0": {"base": true, "name": "DIEAREA", "placements": 0, "sha256": "451ed62ad08dd108b8eabb08e13bd7c73edbaa6aa21d2d39359240c68a24fb7e", "shapes": 1},
   "25/0": {"base": false, "name": "V2", "placements": 299628, "sha256": "71a5c009b3b9959cf2032fcf3066773e63676ffc21a7a4e31c133e98134e7e93", "shapes": 4},
   "3/251": {"base": true, "name": "P_SUB pin", "placements": 147068, "sha256": "37a6da6cb56398855a0bee54f5a5c76a5ccb0d52b87fab25913d6a7217427221", "shapes": 182},
   "30/0": {"base": false, "name": "M3", "placements": 403328, "sha256": "5eb89483841a48b084fdc3c0c798f48d8c1bfa171665644d85cb4e3cf9475105", "shapes": 236820},
   "31/0": {"base": true, "name": "", "placements": 0, "sha256": "0f8d2700c6a728bfb2705cb23711e3dd7fd5534a1986e6cfc435cc17388b1822", "shapes": 13},
   "35/0": {"base": false, "name": "V3", "placements": 103700, "sha256": "8ee099e3da7dcb8a7824af612690037ff3decfa80b5c77f5d00e8cb61491e7ed", "shapes": 3},
   "40/0": {"base": false, "name": "M4", "placements": 162210, "sha256": "c905b314cd80ae0974d98808646d4fc38dccc7dc7854a325e14d561031e0bbeb", "shapes": 81421},
   "40/2": {"base": true, "name": "M4.LABEL", "placements": 0, "sha256": "ea6b736d46e1fd6b44b0a9218edffd3aac2801737588e60dd724835079911692", "shapes": 171},
   "40/251": {"base": true, "name": "M4.PIN", "placements": 0, "sha256": "c12a478d02220d201c18b8ce8e5d9a9384e83b2aa81051fd36d41346ddc895a6", "shapes": 171},
   "45/0": {"base": false, "name": "V4", "placements": 58510, "sha256": "9b8ae6ae5864795fbfeb00fbac384033f6350867c410416f6792b22306ad7599", "shapes": 3},
   "50/0": {"base": false, "name": "M5", "placements": 81587, "sha256": "7d4944e0ec6af9a0b3259026b30f55a437b27987c9f48f5f7fc7f6ac0b17f257", "shapes": 55045},
   "55/0": {"base": false, "name": "V5", "placements": 23077, "sha256": "4f1655e4b38a61ce443bc8486343bda1d028afe31ec4abfe61deae27a6e34f7f", "shapes": 9},
   "60/0": {"base": false, "name": "M6", "placements": 37171, "sha256": "03a686a65f249ce6b8bae15f82095a63c77f4a68d54e530d774d94b922cdf715", "shapes": 19423},
   "60/2": {"base": true, "name": "M6.LABEL", "placements": 0, "sha256": "fc5a51391348f3e37d56f5adb790500f49eba223bf48fe8d3d938b63ac73a208", "shapes": 168},
   "60/251": {"base": true, "name": "M6.PIN", "placements": 0, "sha256": "84fd0d7ca5f2420d5837439455032ece7971de1b7445021bf2e4c443a7d0c39e", "shapes": 168},
   "65/0": {"base": false, "name": "V6", "placements": 14094, "sha256": "5accbe808ea6c24c14be62fae4b0feaadffd39b85a21f48b80ea1ad12beb2d5b", "shapes": 57},
   "7/0": {"base": true, "name": "GATE", "placements": 151852, "sha256": "19868208011efa3746bd0f9810e2310c90d111275e73221c4446b2731333d224", "shapes": 1988},
   "70/0": {"base": false, "name": "M7", "placements": 14094, "sha256": "0deea8242592120dae73567eb8de5b40e66f1f9a1908db468ff66a5dcf3723a9", "shapes": 7403},
   "70/2": {"base": true, "name": "M7.LABEL", "placements": 0, "sha256": "7bee193a4e818f4f781aaa4a94a4d899627360d6bfc9ed09aa86dddfa3634f7b", "shapes": 1028},
   "70/251": {"base": true, "name": "M7.PIN", "placements": 0, "sha256": "8ac00636b4e3cad540f2602780247ea760627feadd13107054e39174149964c2", "shapes": 1266},
   "88/0": {"base": true, "name": "SDT drawing", "placements": 119078, "sha256": "604d060305a3a2c5e9f8a131bb473a858bec22576d2e7c54944b41c8c1f32131", "shapes": 2992},
   "97/0": {"base": true, "name": "SLVT drawing", "placements": 11516, "sha256": "cc183dda29d7a58b46c4a734f3f58098bd21b33fed7f5916c038ad599f069cbd", "shapes": 84},
   "98/0": {"base": true, "name": "LVT drawing", "placements": 138224, "sha256": "0434ebf8526dfdfa348a411d3f9a0a7b3c631c28d7eb7b006babeacf26e49b01", "shapes": 92}
  },
  "top": "pochard_cde"
 },
 "pins": {"count": 1367, "sha256": "4257f2c3f1e774093a8c1091b2e80f3152eb213d4bc0e227e14eec04fca5fa03"},
 "sources": {"def": "build/pnr_1500/6_final.def", "gds": "build/handoff_1500/pochard_cde_1500.gds"}
}
