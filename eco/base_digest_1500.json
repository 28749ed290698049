{
 "generated_by": "flow/pochard_cde/base_digest.py from the grade's final layout as make builds it",
 "cells": {
  "grid": [10, 8],
  "tile_um": [19.872, 18.63],
  "tiles": {
   "x00_y00": {"count": 1382, "sha256": "c4a0afc97baa97e1fc10332c52e6eada54e12ee01d30c7863f111ee8798da24e"},
   "x00_y01": {"count": 2454, "sha256": "8084f1c55c964c5236e1349c14a0161b17bb9ac7b155476ab34f77a389e82c02"},
   "x00_y02": {"count": 3042, "sha256": "5fc4e5e7d27a92bfb3c6b79fb3b9081248dbc45e9e1320696d33aed27171043a"},
   "x00_y03": {"count": 2452, "sha256": "2bac34430cf102126aaf84230b0820ea89b669785b215d6f0042c35e24888f58"},
   "x00_y04": {"count": 2454, "sha256": "adeac23f36ce916318c980497ae49bf5ae49617da5a19be6a1d323346f8ff3de"},
   "x00_y05": {"count": 3318, "sha256": "5f0fde08117f5c17d5f686953148ebc50d59e9e0c0b282dbb832a989cae76de4"},
   "x00_y06": {"count": 3121, "sha256": "5ac14240e042d8c2ce1c6da9f69f4f058ce46c7e594c14d6e978933d8e276d8e"},
   "x00_y07": {"count": 1921, "sha256": "8d2ad4f80f8f1bd49a4ce17165316b5580d60a69a599d6fda42890aa65a809fd"},
   "x01_y00": {"count": 2189, "sha256": "b618f6a8417b741491af3c2b7f9ea1f5f6aeefcfc3b8e595b7ccba95c8f3897e"},
   "x01_y01": {"count": 3054, "sha256": "ef17722d8361dfff3e8597e5aeb268290a216a18422a12d04956ac719b8094a4"},
   "x01_y02": {"count": 3248, "sha256": "cf170bee346654151861f45d9035d6bfdcb1cf1b0ec808f394bd6ca60493d40b"},
   "x01_y03": {"count": 2833, "sha256": "18918c6f6dc7c1f669692a09f2ff27d7dd6c2fac12d1d3a12ff81be9b41a6ec1"},
   "x01_y04": {"count": 2844, "sha256": "6437fa84c68d4143635e8e17e69b70419e320b692a5fcb48e598b86e27a9ee2d"},
   "x01_y05": {"count": 3010, "sha256": "3343cad21201bca6ddccfd1e1fcf412c22e7377d6e59b925fa7f58776567840e"},
   "x01_y06": {"count": 3105, "sha256": "679c018ad559a2f3d39cce76e20305e4ad0416dbe23939ebda80d3fa6ac52f46"},
   "x01_y07": {"count": 1989, "sha256": "ad7283255b126545292926d4ff4452e66a1ca9b0c130afca1160824cf15462f9"},
   "x02_y00": {"count": 312, "sha256": "931d93d590bbd444d375658d289df18a9412c090b913928ed198c60a06356344"},
   "x02_y01": {"count": 250, "sha256": "b5add5587f84c58ac14a4168c46125fd29f44ece6c92b37738726e3d6150af4f"},
   "x02_y02": {"count": 1834, "sha256": "327f678a0ee17b596e7b748685a487257b85c8fe4067e74beae5ac9c37f5944a"},
   "x02_y03": {"count": 2798, "sha256": "a7b93da70b32a3b72102531929c533b9f2a0e4083a65dbac0066759057311835"},
   "x02_y04": {"count": 3229, "sha256": "6cfcc9146caeca69577fcc62c0a3e42cb085c7bad6c1574a9dc290d01736af6b"},
   "x02_y05": {"count": 1693, "sha256": "18c7907b11391b239c6a46e47d52540a310dbcaf953f1984452011a9c7eb547e"},
   "x02_y06": {"count": 261, "sha256": "d637f6e11045c9593da884655c4880754c4219ae55dd9b563d51dd48bd6fc6c1"},
   "x02_y07": {"count": 240, "sha256": "a9f1b413c2dcf108ed1f3a68ddc10e3738a2fd05eced17a8c1a4eeae7be1d592"},
   "x03_y00": {"count": 690, "sha256": "996fa2dc134a1b0ce8ef38a856a22e89de3426b5b129b569b0fbdcf0b7adaf68"},
   "x03_y01": {"count": 824, "sha256": "d068ff311f51096b71a132a41c0a06adf184c534f16cdb511ffaf2b6e4894da7"},
   "x03_y02": {"count": 2520, "sha256": "6a364fef7cfa3560e634346c9b41697e3878543263c10b409c0989dbec2278ac"},
   "x03_y03": {"count": 3068, "sha256": "2c124b2216cc6a0b8f61498de5161876aa21603862bc74984638624a00ab9537"},
   "x03_y04": {"count": 2946, "sha256": "1e370ed1e79099a5c290d322fe0d6a5121042261d3573b4576baddaba7b6e758"},
   "x03_y05": {"count": 2398, "sha256": "56ea446d4accb3fdcebc70499ccc926873fdba830185a92d7e981a123514dbef"},
   "x03_y06": {"count": 828, "sha256": "9b139bf234f64e3b515b9e42653b8068347be438c708fbda6827fa3c243767e3"},
   "x03_y07": {"count": 702, "sha256": "a7ecef341d4472f788e9ed7bfcb936438d7276ca3760e00b048e2e7af104b20a"},
   "x04_y00": {"count": 357, "sha256": "5abd0c57af4b32e29ff423cdbccbe922ca04dc3b2f34f2ce948ba17f52f1e4ca"},
   "x04_y01": {"count": 364, "sha256": "19e87a441dfee540e3fddf89b0a542ca4424f24afe7ea103e3f1da8e0f8adda0"},
   "x04_y02": {"count": 1900, "sha256": "0c743be3f11668cef2a7a6b2f13c64c18ed0a8b252006ff054cde0f06a4c1fe5"},
   "x04_y03": {"count": 3162, "sha256": "acc66a969e3fe12aaa9d48808c637af6a96ebe36701dc3891408dad2868f40f9"},
   "x04_y04": {"count": 2924, "sha256": "569b353d0ff834f2b8b871ddb2e4285d437c4e3c14b19b58b68c9411d2568369"},
   "x04_y05": {"count": 2274, "sha256": "c84fc7279fc4102470891d37b071c9c1c397ebfd46411859c3dabe306ca0cafe"},
   "x04_y06": {"count": 363, "sha256": "93900f954bf4a019e691823a4889ce4069f8e4585e73a3e008517cbad151ba9e"},
   "x04_y07": {"count": 339, "sha256": "adb07c05e8c3f1db5e10532c4d506c7c159bcab0339b7994c6c2514a31c2c37b"},
   "x05_y00": {"count": 358, "sha256": "d16b19527e48598b310798de60969b8405a56c59180bf630fbae36e4ba59590c"},
   "x05_y01": {"count": 373, "sha256": "149cad23c8c897565f9bd66174a777031371f4938d032e3e76dac0061442a85c"},
   "x05_y02": {"count": 1799, "sha256": "d1c196e853a59272a64ee9729ab7ca353e1ad83b6968b466fd0ea3c879190991"},
   "x05_y03": {"count": 3068, "sha256": "5d569bf692300e3a3fbccf452a2d4a9975d4fd31e27a081c884b7b5fa843fa86"},
   "x05_y04": {"count": 2945, "sha256": "c91ebd93c680855e4b14df00810b391a0f676467d12a916ae254988e8103976e"},
   "x05_y05": {"count": 1707, "sha256": "d28611a00f8f2294718daec0ac8e705d7aeb5c4fa3cacefb1f542782914fbb36"},
   "x05_y06": {"count": 383, "sha256": "76a08af32b11f0d7383f1c1bc79532e9820c6f167f21181520d3f25bc967f55e"},
   "x05_y07": {"count": 358, "sha256": "dd42565e2106ed47bbacbbadcbe3c1f43decab927c3a9f64cc0a5b451e1b8721"},
   "x06_y00": {"count": 716, "sha256": "b95d5330bcb27dab6a60b0766165d4393fdc585b0edd0a695e79e0906d5c8180"},
   "x06_y01": {"count": 833, "sha256": "1b99a8bfa26aa95d5e96a3e718a9439135dfaeafc0557e43e26983ab856363c9"},
   "x06_y02": {"count": 2528, "sha256": "3f868ceaa58db06b79df153e7a9d8f735ef5d86cce70f6a1837a9eeb7e501f55"},
   "x06_y03": {"count": 2656, "sha256": "5f1333cccfe4b91d4e0ef48f0a04868b31cb29e289f5b89ec16973b592451867"},
   "x06_y04": {"count": 2980, "sha256": "1a881d0fb18df8755002356dc9923e75473e340d406bb10ee2d8488b1d0d86c7"},
   "x06_y05": {"count": 2418, "sha256": "f064b5bf485fbc1452923084a8a985ace968bf8e66f97768c3df37b350bca3c1"},
   "x06_y06": {"count": 816, "sha256": "f5d7c3d00dbafe0f130d08d554dbd9f921d9daa7aa9eee3cac0b4c7dbff6553d"},
   "x06_y07": {"count": 725, "sha256": "888bffb710f1da6eddba2eda3a32f59cde02b9df328deae5f82bb86e9fc383b0"},
   "x07_y00": {"count": 293, "sha256": "b6e73e7ec2838cb5f53596088e6dec22cfe01b20891ffeccda5b1dcfd5dc9719"},
   "x07_y01": {"count": 281, "sha256": "c2561768610cc11b2495b42fd697bf9ed7db175d7a2b62a0bffbc39801af9238"},
   "x07_y02": {"count": 2030, "sha256": "a25d6b87d075d944e92aeddb239dfb7e4ddf6f464f5078f9cdda8eb315f10cda"},
   "x07_y03": {"count": 3096, "sha256": "d9449cc42d93010392438c762d9aac2927899310fdfc8864bc31e375c349f9ae"},
   "x07_y04": {"count": 3092, "sha256": "b4864ab5f5c726c4597edb0740f0d6c732235f84ab01283f06deb268c6753b34"},
   "x07_y05": {"count": 1992, "sha256": "fe3369973c391d751415d0b7ace44781617dc16bb10a2e3ba82f8c7ca7bbed01"},
   "x07_y06": {"count": 127, "sha256": "c5af6b108ec3289c526d51f7ccfe2b4c6b8cd2a1596fd668c1f47513598aa57e"},
   "x07_y07": {"count": 0, "sha256": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"},
   "x08_y00": {"count": 2112, "sha256": "ea80eb16a250038db5ace87bde1af21fb02c7d0b51ba00e684fa1d181622202e"},
   "x08_y01": {"count": 3073, "sha256": "20c085af9c147197eba8bf4a7e87f5fabb442b712e6ee0fa9c92b3cc9716be0f"},
   "x08_y02": {"count": 2872, "sha256": "708dfb7b7fc09a978d7ad4b9c5d7eb365aede5675dfdaa09e47f24d8f7cb1943"},
   "x08_y03": {"count": 3071, "sha256": "0056f8d9ab535cceb26345c429520abe6542fc8f6d975b71d51c633eab01b502"},
   "x08_y04": {"count": 3205, "sha256": "b51d5a21b12ebbf585f32c6b08b527e4d21b669821d8b9749e816898668e061b"},
   "x08_y05": {"count": 2930, "sha256": "488704ea83fbb714ccc5ed30e64bf4ae330e7171dcff36b2e81713bc78db7916"},
   "x08_y06": {"count": 2311, "sha256": "c153465a4938dca1be31d119f6e82cd60469d77d42f2e643fb0bc379a74d2f9a"},
   "x08_y07": {"count": 1565, "sha256": "ed5bd1671ee33f12259cf3fb1247fe9caf11d8b4468cd3620ff7420d0cc6a01d"},
   "x09_y00": {"count": 1486, "sha256": "6930c7fe75b88701e15e2d33c4cef3de9dd2a5fdf9352ca19a6d8de3fc089705"},
   "x09_y01": {"count": 2564, "sha256": "841ed41942da7403af09b005e5cea491fd0803edd8f7d3c953c63754cda017e9"},
   "x09_y02": {"count": 2994, "sha256": "1bdd52da94f068827fa3a80e29a7bba478bc4bdafe2e6bb057b254bc8eee0b77"},
   "x09_y03": {"count": 2767, "sha256": "93e699002c4b1e163cd915cf737a98583635fb99a6aebca1e9d68c7761fbb77b"},
   "x09_y04": {"count": 2331, "sha256": "22570a9c72fa462a5732b3b51b0551cacdfd5f68b0174a9c5b70f9b9bb98acea"},
   "x09_y05": {"count": 3013, "sha256": "f07a48de85bcd581dcb4b046a37ea4e96aaaa9a4c5c4b81ee2bbac2972434633"},
   "x09_y06": {"count": 2914, "sha256": "b0142c36f0687fe07e95a0142913f0fde05a9daf369b84c45baf4fee6aac5964"},
   "x09_y07": {"count": 1662, "sha256": "dff20c96fbbf88e0c665c687c9af6cbf9010d5542f2b161a8e6c5eed50b92495"}
  },
  "total": {"count": 155136, "sha256": "8f63b83ce6fe7d333b4c16d48f4352be1837c8a85d620b3d6b2bba8d206f2415"}
 },
 "die": {"area_um": [0.0, 0.0, 198.72, 149.04], "sha256": "141d9d9fb48e49ff765a8e1e38661bcb7f929c7d6d011577400c1dbe3b6fd221"},
 "gds": {
  "layers": {
   "1/0": {"base": true, "name": "well drawing", "placements": 155123, "sha256": "a0b481afb4ab3890fa550d716ddf1b66bd3497087ffe38be78d58d33c2d04338", "shapes": 192},
   "1/251": {"base": true, "name": "well pin", "placements": 150339, "sha256": "8a0292c1feed001dea03185dfcc70b395553b8bf2869fd366b5eef5807921671", "shapes": 190},
   "10/0": {"base": true, "name": "GCut drawing", "placements": 155123, "sha256": "f8e9ce6f5f3d82b4febf254188648c3732a1e7c9a0fe858a39dbd145c999f8eb", "shapes": 806},
   "100/0": {"base": true, "name": "BOUNDARY", "placements": 155123, "sha256": "c4896aff4b3cd55395028c1d7610743740c4104f4f8156ed9ce1ffb64e62acb4", "shapes": 192},
   "11/0": {"base": true, "name": "Active drawing", "placements": 120164, "sha256": "a00327fea284961c7d73aaa3493b87c2eb05964987bec6128cf2b2498cc70b54", "shapes": 542},
   "12/0": {"base": true, "name": "Nselect drawing", "placements": 155123, "sha256": "dfa7af7401f29608ff8aee183f92d2454fe0223dcd635c2571ed1282c3e2abdf", "shapes": 194},
   "13/0": {"base": true, "name": "Pselect drawing", "placements": 155123, "sha256": "9ef76b545ee002ab3d3aa24ab516b30017b1508ea3751e209ac5765293951ca6", "shapes": 194},
   "16/0": {"base": true, "name": "LIG drawing", "placements": 155123, "sha256": "550fb4bf7f6e4d7cb535422621e17773e8edabb0d17df07ff245f2ed6fa5ff2e", "shapes": 1325},
   "17/0": {"base": true, "name": "LISD drawing", "placements": 120164, "sha256": "454c7394b7f1d49ec98f401b0d3b76a12e90f726e04bf8c43ba2b48d8eb4bef6", "shapes": 3068},
   "18/0": {"base": true, "name": "V0", "placements": 134983, "sha256": "155d7f8e5cfd329afe954a0300b42ca28c23756be46f2e9ee6afedf8ccee7a9d", "shapes": 6617},
   "19/0": {"base": true, "name": "M1", "placements": 378574, "sha256": "3261249d32842f3bff49807ad22f3c7968eeac6d1412c8f9e274d4f00f120c97", "shapes": 3470},
   "19/251": {"base": true, "name": "M1.PIN", "placements": 155123, "sha256": "18ed36d90b24150fd361caa31f24ecf4ba5791f7968431cea228d1921cea6bf1", "shapes": 1122},
   "2/0": {"base": true, "name": "fin drawing", "placements": 155123, "sha256": "4f07e44d3c39ded984389cd8ea1bcc574594721cf0d96b641aafcf3a685cd728", "shapes": 1940},
   "20/0": {"base": false, "name": "M2", "placements": 549992, "sha256": "63f688dea659bdec2ac2416a66c7aad880006eeab276c9b99d18109b888491de", "shapes": 279849},
   "20/251": {"base": true, "name": "M2.PIN", "placements": 19281, "sha256": "9e4f37f5c234e6da6df80372c6a2a858471556580427247130a344aa8019adda", "shapes": 25},
   "21/0": {"base": false, "name": "V1", "placements": 245253, "sha256": "ae0f72cda455c446baf261055e77beb517e6570af82041299800de4027e77a33", "shapes": 9041},
   "235/0": {"base": true, "name": "DIEAREA", "placements": 0, "sha256": "451ed62ad08dd108b8eabb08e13bd7c73edbaa6aa21d2d39359240c68a24fb7e", "shapes": 1},
   "25/0": {"base": false, "name": "V2", "placements": 304739, "sha256": "fe222c7cacb97e9e41feb9e6bdd81b89b38bc95155d1424070a097e611cc35db", "shapes": 4},
   "3/251": {"base": true, "name": "P_SUB pin", "placements": 150339, "sha256": "6dece7dd1d633e38e975f6e9e74b0970c27bcc4d6f131f75b6082e4d68fe6ab0", "shapes": 190},
   "30/0": {"base": false, "name": "M3", "placements": 407269, "sha256": "1705638b2617a7fb90053de13b427196355620209ecfb7bd52953f41f19e9efb", "shapes": 238579},
   "31/0": {"base": true, "name": "", "placements": 0, "sha256": "0f8d2700c6a728bfb2705cb23711e3dd7fd5534a1986e6cfc435cc17388b1822", "shapes": 13},
   "35/0": {"base": false, "name": "V3", "placements": 102530, "sha256": "b5697ae364a0cb819416443a7dc362798b7b027c896f116c9b397773e867976c", "shapes": 3},
   "40/0": {"base": false, "name": "M4", "placements": 161788, "sha256": "2d1b7b8b1e49629c9c0aa4414a28f9d6938cfff7d23c81063ece46f414fb3d2f", "shapes": 81506},
   "40/2": {"base": true, "name": "M4.LABEL", "placements": 0, "sha256": "ea6b736d46e1fd6b44b0a9218edffd3aac2801737588e60dd724835079911692", "shapes": 171},
   "40/251": {"base": true, "name": "M4.PIN", "placements": 0, "sha256": "c12a478d02220d201c18b8ce8e5d9a9384e83b2aa81051fd36d41346ddc895a6", "shapes": 171},
   "45/0": {"base": false, "name": "V4", "placements": 59258, "sha256": "87b70a1288bde9bb89b4e5292ac95432b6760eb76df801b9d91dd54f84e83638", "shapes": 3},
   "50/0": {"base": false, "name": "M5", "placements": 82462, "sha256": "67ca7aecc936f1ce0149bbdfbf5106f7b809f9aa049055e48f747326708f4be7", "shapes": 55758},
   "55/0": {"base": false, "name": "V5", "placements": 23204, "sha256": "110dc4d6af4bf050e932fd26ddb320a235e5dfadc1da67a48138aa74df83f5ac", "shapes": 9},
   "60/0": {"base": false, "name": "M6", "placements": 37336, "sha256": "356b162c7f6bc412d1598ae501ab32d414e100ce1931d72e7ae6b1947c861b45", "shapes": 19598},
   "60/2": {"base": true, "name": "M6.LABEL", "placements": 0, "sha256": "fc5a51391348f3e37d56f5adb790500f49eba223bf48fe8d3d938b63ac73a208", "shapes": 168},
   "60/251": {"base": true, "name": "M6.PIN", "placements": 0, "sha256": "84fd0d7ca5f2420d5837439455032ece7971de1b7445021bf2e4c443a7d0c39e", "shapes": 168},
   "65/0": {"base": false, "name": "V6", "placements": 14132, "sha256": "dfd79ecbc2358b2849c51eb67a97eea3cd29b93281baf5f9b838fe108257b636", "shapes": 57},
   "7/0": {"base": true, "name": "GATE", "placements": 155123, "sha256": "02f02521f945acfbe51eac935831c8b7ddeff7b633ade893dfae944e6e326320", "shapes": 2086},
   "70/0": {"base": false, "name": "M7", "placements": 14132, "sha256": "560419fd2e9c16307f8cf0f6caedadee8d29e5a9d60ff3dbb80d39d7ecc866b7", "shapes": 7462},
   "70/2": {"base": true, "name": "M7.LABEL", "placements": 0, "sha256": "7bee193a4e818f4f781aaa4a94a4d899627360d6bfc9ed09aa86dddfa3634f7b", "shapes": 1028},
   "70/251": {"base": true, "name": "M7.PIN", "placements": 0, "sha256": "8ac00636b4e3cad540f2602780247ea760627feadd13107054e39174149964c2", "shapes": 1266},
   "88/0": {"base": true, "name": "SDT drawing", "placements": 120164, "sha256": "33912e2023483814aa44de62864314c613a75e765c48050257dafce159baef55", "shapes": 3149},
   "97/0": {"base": true, "name": "SLVT drawing", "placements": 11799, "sha256": "ba761386a402d53ca5296a0b44e0db891436a49f31ab6a245a4cdbb1160f47d8", "shapes": 87},
   "98/0": {"base": true, "name": "LVT drawing", "placements": 141172, "sha256": "e22f7c36b54c53bf27ba4f896e0e6d5b922033e0f9b007db48693082339427c0", "shapes": 97}
  },
  "top": "pochard_cde"
 },
 "pins": {"count": 1367, "sha256": "4257f2c3f1e774093a8c1091b2e80f3152eb213d4bc0e227e14eec04fca5fa03"},
 "sources": {"def": "build/pnr_1500/6_final.def", "gds": "build/handoff_1500/pochard_cde_1500.gds"}
}
