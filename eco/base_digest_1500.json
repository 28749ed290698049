{
 "generated_by": "flow/pochard_cde/base_digest.py from the release 1.2 build",
 "cells": {
  "grid": [10, 8],
  "tile_um": [19.872, 18.63],
  "tiles": {
   "x00_y00": {"count": 1381, "sha256": "4fe403190979cbafa689552e9db1ae93e3fa4ddcdc292b3a6502b04e6ff3280b"},
   "x00_y01": {"count": 2303, "sha256": "25cf596b5637904e205c5ee21dd4ba765d698e637f7d5c563d12239c964ecf05"},
   "x00_y02": {"count": 3167, "sha256": "4db8081e57a7e5f314a86da8757d1a61c5c2c913f3aa3edcfeafd216eb6e16db"},
   "x00_y03": {"count": 2528, "sha256": "094e9923a4ed523bcddbcad11c7f4e3bbe48011089bfc8e90a744c0dfac1b802"},
   "x00_y04": {"count": 2261, "sha256": "46a280466bec2983aa483a3594b146b99d7a6cb80808ec5fe4a635f14e082009"},
   "x00_y05": {"count": 3458, "sha256": "475d33eadb09e14283ffdec20581a1dc4d44394e0a874bb9589c9becebbc679c"},
   "x00_y06": {"count": 3041, "sha256": "a287eb10508672761b535cdb12b1099902363c1e32401d47593a3238502aa4bd"},
   "x00_y07": {"count": 2213, "sha256": "f3e6eba8ed27c8bc74894c004af0a9b3ae585bd5a751b25fa60d099f38292a53"},
   "x01_y00": {"count": 2265, "sha256": "066cb7652f9c6f7a4c45b6ca118e3ca283227b5d4a5918bd7caf47b3271e0060"},
   "x01_y01": {"count": 3029, "sha256": "af2a4b5a5f82397aed39341441c3f7e1f28f1cd8c8b3199cf2891e4ca593a449"},
   "x01_y02": {"count": 3164, "sha256": "a91fb2bd4ea64b3335a2d05d96b882d7025fb2985c0f42a57dedec79efc01ede"},
   "x01_y03": {"count": 3227, "sha256": "6d064dcac963093919d7f303f3187394f1c254935febc0ee687533b36071d337"},
   "x01_y04": {"count": 2718, "sha256": "a63f7ee3ece84bf279eca883f6b871c9e9282946414ce00123a03286d768aefc"},
   "x01_y05": {"count": 3155, "sha256": "cddfec7eb1e18cfde75199614fab54b06e0d7c7a093a7bcc268d38b0863e3630"},
   "x01_y06": {"count": 3131, "sha256": "86f07e7bfd2e625829a3dbddd57a3cca6291c1b4617705942c9549173050a655"},
   "x01_y07": {"count": 2236, "sha256": "8f3f0eab7424fbe14dc8f11aa55f4dd701d5e72e1349cb28fec2944f9a173349"},
   "x02_y00": {"count": 259, "sha256": "1fff1979db715da7bfa8ca4c06c1c6c69a35887f5d4cc10146473416c8bc257f"},
   "x02_y01": {"count": 276, "sha256": "3c62e9fc4055320b34b5eb147d1d794d30d6d93e02d22eb5038952471b54f79b"},
   "x02_y02": {"count": 1971, "sha256": "438d32539024f551c7ee6338a2a2db0a08719bae5c30c06cc886c8faa1a67f85"},
   "x02_y03": {"count": 3070, "sha256": "6be7a0ef301666b08ad0aaf9a281cfbb448fcced1c39b30a9b307bac1c29cf52"},
   "x02_y04": {"count": 2584, "sha256": "8f0733b087d075425f81586635417e5419bf6110bfeaffd72abf04100ac9c67e"},
   "x02_y05": {"count": 1800, "sha256": "d7fbb175666ed85462c02cb8a604f594c88c16d58af68cc7472a7bc85e63a4f7"},
   "x02_y06": {"count": 221, "sha256": "5255dc7812e2cff7983c17400e14e497fc1e80918d956832cc5fd8a166795b0f"},
   "x02_y07": {"count": 227, "sha256": "094d4c65bed7eb273a24bda9e0b076c244b628fd198370da8898e95bba14ad07"},
   "x03_y00": {"count": 689, "sha256": "e2dc9753eac4f1e78cc5d24eae80e77492a8c1f2e1ebbbbbd18adce7a20977ff"},
   "x03_y01": {"count": 815, "sha256": "6f587b92ae35c4d47c07dff0a195374a90c1eed771faf3b3cb563545a1d049f7"},
   "x03_y02": {"count": 2332, "sha256": "400ffed0d6882e44384c810c632efb7f9d299ba376bf93ba06f4b3b3a17e3c94"},
   "x03_y03": {"count": 3093, "sha256": "92e1b5cbbd29337148443239bd4f11459f5f367b1ba8a13e391c79c9b338e4ee"},
   "x03_y04": {"count": 3204, "sha256": "3ffd7342b6915353a9f9a27f8964f54f7ec8d988a5f812897ffa8a09b9b7b60e"},
   "x03_y05": {"count": 2319, "sha256": "0b1b22de2865f9bcf95ba4a288b76d635d04016466f12bee596cefd78f9d70fe"},
   "x03_y06": {"count": 812, "sha256": "c82fd4b5a66789485cac0cf00e829054d5313ff2e83bf249290e20a074d864c4"},
   "x03_y07": {"count": 700, "sha256": "ebc64f105f4f9c5c53bfac236f618227fd3a0538307f1ac0ac5b3a6c3323d4db"},
   "x04_y00": {"count": 347, "sha256": "37d0728ded97eb61e9a998bc5c0225b9ee2ab9409a2743adf1c4499f6f42414a"},
   "x04_y01": {"count": 365, "sha256": "bf98bd27cbbc07295a3c39909012b7e59635c9f15533e3da4000d7003aa42ba0"},
   "x04_y02": {"count": 2017, "sha256": "1b99084fa0b51985d7eab8e86a5a2b0875077080d3b1f69168cd6f6f49ebfa05"},
   "x04_y03": {"count": 2923, "sha256": "8eb365e4c73d5842226bc3ede31b1824c2f09a7e30fde69d7bd26c176ab6b916"},
   "x04_y04": {"count": 2990, "sha256": "4bd23022d1f9345dff0c6f75929fd0bfe836fa2edd08d894d204c97f7cc456df"},
   "x04_y05": {"count": 1552, "sha256": "140b64bbc91679337a84fc99996bb8afb2820b891edc14fc570cea87021ba28a"},
   "x04_y06": {"count": 364, "sha256": "6324c5810028aa17e83c858c1fa71c4fe0767ee25d239db486f6113717fadbad"},
   "x04_y07": {"count": 342, "sha256": "fb3f333e60aaa4e93f73ac2ec8ce3809564349163e3b59ce7a6f06a675f5c776"},
   "x05_y00": {"count": 349, "sha256": "17f53d5917c1c100afeeda24b82fd55547586dd232c71460799abfcd74f08f42"},
   "x05_y01": {"count": 374, "sha256": "d2a17c97ec5bce54e4ebba846b084a6f3eb1899383ad523e77e6b8a0f55f4882"},
   "x05_y02": {"count": 2137, "sha256": "c05856dab1486b095520fd87ee92827c151b42e5aac57a66755d9f314a68afa5"},
   "x05_y03": {"count": 3181, "sha256": "507995572bcfb6dd652eca466291409f0d79f558f94ad832cfa860b8b9aa6fe6"},
   "x05_y04": {"count": 3181, "sha256": "60c89f88d6b44368e10d10036b99912a4acd0aa980f79893beda82da454034b6"},
   "x05_y05": {"count": 2337, "sha256": "4b4de2af710d6d2398ecbd14054623be00c65b7cfb14d257b0eecd73ba59a0d1"},
   "x05_y06": {"count": 391, "sha256": "3188f8974975000e9a0b6d533b7916915be6db51ad710c621973abdd24135d84"},
   "x05_y07": {"count": 358, "sha256": "5a9cf9a051b1ad4cc7778febfcf1a22b551f807ac7c95c8dced22d5f957aac80"},
   "x06_y00": {"count": 706, "sha256": "89cff7f61872e0313bcb5f71054788d39fc36025ee0782aad1ed3d56c386c761"},
   "x06_y01": {"count": 814, "sha256": "390802bca971c0bed684d2d12c2a181f8e1b749fd931fea62e213771851c7f02"},
   "x06_y02": {"count": 2172, "sha256": "e22d8db27f6be2a349463adab84bb1a5366b7db114072667a6252cc988a501ea"},
   "x06_y03": {"count": 3309, "sha256": "0e4db6c3b7c2d6acef0d9838dfe3175d23822013cc3e2167f17bd89f281c0f42"},
   "x06_y04": {"count": 3041, "sha256": "2f69bf0b4aa78a75da5a31e5cbd7bba101ee9128662f8a89ac776d9f9ce8d65b"},
   "x06_y05": {"count": 2121, "sha256": "1cec17ca68f9ee3125217a0b12e85ab29eca61ff3ea07d522311ea34bc0e6273"},
   "x06_y06": {"count": 806, "sha256": "694c8640dcc7e15adcf203f2c431797168c82d2ef9e91729e13c93ccc523e6f7"},
   "x06_y07": {"count": 725, "sha256": "0dcd9f9729847ec57d3f351bc8ca4c90d4a58c79e8e91cd586c9f2d17eb33835"},
   "x07_y00": {"count": 224, "sha256": "2442bc7078fc081a617e09480c33ba96a6bf96d9d454d58976e60d0465627315"},
   "x07_y01": {"count": 282, "sha256": "b030707c0f402bfc3e9f1d820c2d549a7d68e62ec9db7b2c364d06d2a695025a"},
   "x07_y02": {"count": 2105, "sha256": "f2767c8ef497e0dcd827a0c5a1503931ca94ed53f7c510463671652c7551b022"},
   "x07_y03": {"count": 2891, "sha256": "57bc34ad061d68d20a1621e995b7a6db3eb9cb08b1bb4cb01e236aecac74ca2f"},
   "x07_y04": {"count": 2749, "sha256": "3775839fb599f30c5b05639f1007858cb793179228c3d45879c4bb02f194951e"},
   "x07_y05": {"count": 1846, "sha256": "2117ee9792d3647976b1d1c17f7f8c0923c966fa70d8278ad5f909b83c7b9308"},
   "x07_y06": {"count": 138, "sha256": "61e9dcc8ecca9e08f2ab94f09524c8771354216bfa74b7bc037d510a4d841561"},
   "x07_y07": {"count": 0, "sha256": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"},
   "x08_y00": {"count": 1900, "sha256": "7b7ef55bb00a91df751d0804d5eddd7aa2f8c9a6ab7eae8390b43a901f34b2bd"},
   "x08_y01": {"count": 3120, "sha256": "18cafeff89f8f3a755fb75eabd67aaa2087a10f97f2c8a5bb7410d81546982f3"},
   "x08_y02": {"count": 3163, "sha256": "c0126aec625d81dfcb805d6c2c1165ac12202ef70ea59485f19318e8e0fa3a6d"},
   "x08_y03": {"count": 2927, "sha256": "adde3fd43691f6687b38069705b9da030dee9742070e84ef5994f0904b3dc453"},
   "x08_y04": {"count": 3080, "sha256": "514f6349c932afcb46cc6832997c22dc92c6b121dd5e75cb9ae4b926e3ca0bf1"},
   "x08_y05": {"count": 2959, "sha256": "133ef0cb8a0e82a2d5e31d72c2076e2e9223b83bfc7b9960097d57a7ace1ddcb"},
   "x08_y06": {"count": 2308, "sha256": "74643296a91569157218ccedac27b6d80ddc32e9ca275c40698c0974de1fb331"},
   "x08_y07": {"count": 1634, "sha256": "88c38e9dd0ff681f7872dd3636825362c2556ea10e3ed92da1ec1d6e5ade91f3"},
   "x09_y00": {"count": 1365, "sha256": "01dede77bbf08566a2ea6b15341495217ab49a8a034259f521fcf8e73b5b8736"},
   "x09_y01": {"count": 2325, "sha256": "51b171f5d9907e6d9de2a4d174253cee186024850809c80cfc9e4d5c4f6e067d"},
   "x09_y02": {"count": 3016, "sha256": "15c3aded8c12ae0b91e645d82971be95020f8064ec4cac2233abcc9684d2125c"},
   "x09_y03": {"count": 2559, "sha256": "4edb6e6841db81d6018bec8082599a164227ed5b0b5ceed48bac8a489185c878"},
   "x09_y04": {"count": 2971, "sha256": "1ab7f6d81adc6ad8154a9d0b9646b8fb243a4048d52b8689c376645453be9635"},
   "x09_y05": {"count": 2856, "sha256": "0f0525f5ea6aa54df9ca55b3af774e53934074a420ba94a5f38b1e1fd890b0c9"},
   "x09_y06": {"count": 2958, "sha256": "b0e4b2538caa36e4f908e50d583bd8ed1198d32f6bfc9cfe21b31beec50f9bd8"},
   "x09_y07": {"count": 2014, "sha256": "3d4195e82bb63a06493933946d21746c1511757ecc8b280ddbf1c80fc37e11f7"}
  },
  "total": {"count": 155941, "sha256": "8083b71b61a7e09277be17ab6ca19e070ef57bb089f38b1a2ccaafbe2d02d3a0"}
 },
 "die": {"area_um": [0.0, 0.0, 198.72, 149.04], "sha256": "141d9d9fb48e49ff765a8e1e38661bcb7f929c7d6d011577400c1dbe3b6fd221"},
 "gds": {
  "layers": {
   "1/0": {"base": true, "name": "well drawing", "placements": 155928, "sha256": "893f722c059cb46f5d8583d0be72e3396dec49b4778605d4360d292527d29eab", "shapes": 185},
   "1/251": {"base": true, "name": "well pin", "placements": 151144, "sha256": "d63e2a8954be0d47d2e3f3ae203739673182c7318c1bea65d57e03569b210aa1", "shapes": 183},
   "10/0": {"base": true, "name": "GCut drawing", "placements": 155928, "sha256": "27dc37fb69967b9a41252c8a7d16fb4cfc13ba7240c25201390aac21d37b6199", "shapes": 776},
   "100/0": {"base": true, "name": "BOUNDARY", "placements": 155928, "sha256": "0eba74e135fd526489567d0bd5fa572b99064369e8d364c974e965b97cd46ff2", "shapes": 185},
   "11/0": {"base": true, "name": "Active drawing", "placements": 119718, "sha256": "275877e5664a0f7036d2bc87883d0300d30df9da3b93f15fe3f1c793b3d5526a", "shapes": 524},
   "12/0": {"base": true, "name": "Nselect drawing", "placements": 155928, "sha256": "240ab369669be6d334e58189abc95852fa2487a545addb7745957e3dfb1226db", "shapes": 187},
   "13/0": {"base": true, "name": "Pselect drawing", "placements": 155928, "sha256": "dc357468cdb5dd9e003788fa9e08df5463478a13771cb1281edfe041310350c9", "shapes": 187},
   "16/0": {"base": true, "name": "LIG drawing", "placements": 155928, "sha256": "a254c703da2c6b7ade4625963cea75d8b0a9b33b74d726eddb6af45bbd7c06a5", "shapes": 1288},
   "17/0": {"base": true, "name": "LISD drawing", "placements": 119718, "sha256": "a7fda70815383f4d2dabb5c82a499acaf5f1aefdbcf341f600efaa49017bcf89", "shapes": 2948},
   "18/0": {"base": true, "name": "V0", "placements": 135339, "sha256": "dc2156e5cfbef86f82227739c7070decb46a1a3a360a699bf2fad6bd9b1eacbd", "shapes": 6378},
   "19/0": {"base": true, "name": "M1", "placements": 376124, "sha256": "b25bc49ea8fe4a50e6576499d9c7407e6efd1abb6b72556d910589855c98d352", "shapes": 3419},
   "19/251": {"base": true, "name": "M1.PIN", "placements": 155928, "sha256": "040586dffa568be22548f914d8578af44d2d73db2cc55f8aa8c1bdf9ede1902e", "shapes": 1078},
   "2/0": {"base": true, "name": "fin drawing", "placements": 155928, "sha256": "b6f62bbfceaa3b0f42e8f2836c160d1c5057f778f582861f1716bec00845a154", "shapes": 1870},
   "20/0": {"base": false, "name": "M2", "placements": 544626, "sha256": "915918233097872db618c00733a5be628ba3738b5ce46d6864b14e3c05bcb5bd", "shapes": 276684},
   "20/251": {"base": true, "name": "M2.PIN", "placements": 19449, "sha256": "f4e5fe082c6d7896f5a8badc4ff73d2d32743f1f63fe06a4cdeba63afe62495c", "shapes": 25},
   "21/0": {"base": false, "name": "V1", "placements": 241920, "sha256": "858e2129f39b851d91c4a6752e2aa00db5e2fd91f4567d2aab8090d20774dda5", "shapes": 9041},
   "235/0": {"base": true, "name": "DIEAREA", "placements": 0, "sha256": "451ed62ad08dd108b8eabb08e13bd7c73edbaa6aa21d2d39359240c68a24fb7e", "shapes": 1},
   "25/0": {"base": false, "name": "V2", "placements": 302706, "sha256": "530e8bd7a08d020b691eb15cfa6430cfdc09d50090798fd3e2b7db0e775fed4d", "shapes": 4},
   "3/251": {"base": true, "name": "P_SUB pin", "placements": 151144, "sha256": "8d3798ee57be429fd1d83b62d2d4fcdab6dcd6d67c1eafeb720c185f1366beca", "shapes": 183},
   "30/0": {"base": false, "name": "M3", "placements": 402860, "sha256": "a7ba26d31631fb23e7b0234d9cbf3bec88e4329d50dc6f3ac3ea524ca52c7c5b", "shapes": 236758},
   "31/0": {"base": true, "name": "", "placements": 0, "sha256": "0f8d2700c6a728bfb2705cb23711e3dd7fd5534a1986e6cfc435cc17388b1822", "shapes": 13},
   "35/0": {"base": false, "name": "V3", "placements": 100154, "sha256": "dbafec3e982e48e6f868df80da13a85d79bc0a8591e885bb4b36dbee3e3d21ac", "shapes": 3},
   "40/0": {"base": false, "name": "M4", "placements": 156683, "sha256": "be19fc9f1ad1f31808ce7ba3b407d2ec642d39bf21f731f71414c88a891cc322", "shapes": 77647},
   "40/2": {"base": true, "name": "M4.LABEL", "placements": 0, "sha256": "ea6b736d46e1fd6b44b0a9218edffd3aac2801737588e60dd724835079911692", "shapes": 171},
   "40/251": {"base": true, "name": "M4.PIN", "placements": 0, "sha256": "c12a478d02220d201c18b8ce8e5d9a9384e83b2aa81051fd36d41346ddc895a6", "shapes": 171},
   "45/0": {"base": false, "name": "V4", "placements": 56529, "sha256": "a8a461bd5cfb35927e06752a8afd3c5032420843a5e2d958c3d5fe535fed4c69", "shapes": 3},
   "50/0": {"base": false, "name": "M5", "placements": 77260, "sha256": "df6f187eb78329767320de07192b53c2c5b72508c7e2cc653b44ffad4e3df6a3", "shapes": 50342},
   "55/0": {"base": false, "name": "V5", "placements": 20731, "sha256": "5f720dc297556b2148710e52c7b861178e9a8ca94964321bd8dac3fa9b51a4ed", "shapes": 9},
   "60/0": {"base": false, "name": "M6", "placements": 32850, "sha256": "242f4d728c5316eecf0af51b28c5dbb10e0972f376ba4f548c1ef98435490aa7", "shapes": 16741},
   "60/2": {"base": true, "name": "M6.LABEL", "placements": 0, "sha256": "fc5a51391348f3e37d56f5adb790500f49eba223bf48fe8d3d938b63ac73a208", "shapes": 168},
   "60/251": {"base": true, "name": "M6.PIN", "placements": 0, "sha256": "84fd0d7ca5f2420d5837439455032ece7971de1b7445021bf2e4c443a7d0c39e", "shapes": 168},
   "65/0": {"base": false, "name": "V6", "placements": 12119, "sha256": "563a39b853f1b065aab13b90dbccf33748a60f300250ae47e4ddaaa05768ea8f", "shapes": 57},
   "7/0": {"base": true, "name": "GATE", "placements": 155928, "sha256": "8b5900752cb7c11446697f9092659f0a8833ad50fc374e002cf7f932c32ecc45", "shapes": 2010},
   "70/0": {"base": false, "name": "M7", "placements": 12119, "sha256": "4349e70228666fdfec76e3bd051f705a762ab960a2756495bf81d1caee0560dd", "shapes": 6328},
   "70/2": {"base": true, "name": "M7.LABEL", "placements": 0, "sha256": "7bee193a4e818f4f781aaa4a94a4d899627360d6bfc9ed09aa86dddfa3634f7b", "shapes": 1028},
   "70/251": {"base": true, "name": "M7.PIN", "placements": 0, "sha256": "8ac00636b4e3cad540f2602780247ea760627feadd13107054e39174149964c2", "shapes": 1266},
   "88/0": {"base": true, "name": "SDT drawing", "placements": 119718, "sha256": "ce8f9a708bade9d210c6cb530e2b404e2edb0e9358d1996eca736d48dcf03c61", "shapes": 3030},
   "97/0": {"base": true, "name": "SLVT drawing", "placements": 11852, "sha256": "44181780075dda6583e79ea67b15fe0212b636fb7c220f41210ba01185ee2839", "shapes": 80},
   "98/0": {"base": true, "name": "LVT drawing", "placements": 141905, "sha256": "e839c16df0934ed9a597eacac2e6c8c1604b45b71cbb339dfcf9eae4b3157427", "shapes": 97}
  },
  "top": "pochard_cde"
 },
 "pins": {"count": 1367, "sha256": "4257f2c3f1e774093a8c1091b2e80f3152eb213d4bc0e227e14eec04fca5fa03"},
 "sources": {"def": "build/pnr_1500/6_final.def", "gds": "build/handoff_1500/pochard_cde_1500.gds"}
}
