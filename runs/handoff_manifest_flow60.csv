# Hand-off of run flow-60: databases built at de2eb09, hand-off written at de2eb09-dirty
file,bytes,sha256,source,source_sha256,run,commit
gds/sfc_band.gds,59271738,383c2d41c5530802258c8afaef7d82ac45925c8f03b4446e4f9288b6cadaca1f,build/sfc_band/6_final.gds,383c2d41c5530802258c8afaef7d82ac45925c8f03b4446e4f9288b6cadaca1f,flow-60,de2eb09
verilog/sfc_band.v,6878611,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,build/sfc_band/6_final.v,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,flow-60,de2eb09
spef/sfc_band_slow.spef,51909006,58e8d208e2627fbcea9001a52ca12ff543979d50cb14dffd3d4cf49d76ac67e1,build/signoff/sfc_band/parasitics/slow_1p08V_125C.spef,58e8d208e2627fbcea9001a52ca12ff543979d50cb14dffd3d4cf49d76ac67e1,flow-60,de2eb09
spef/sfc_band_typ.spef,51909003,d7777e382b1144467f098f327716850ab12a31438d1172e6f1613cb16f7f52a2,build/signoff/sfc_band/parasitics/typ_1p20V_25C.spef,d7777e382b1144467f098f327716850ab12a31438d1172e6f1613cb16f7f52a2,flow-60,de2eb09
spef/sfc_band_fast.spef,51909006,38cbfeeacda2d94c680fafdec83677c31761076fff54198abf292a5d0401c077,build/signoff/sfc_band/parasitics/fast_1p32V_m40C.spef,38cbfeeacda2d94c680fafdec83677c31761076fff54198abf292a5d0401c077,flow-60,de2eb09
sdc/sfc_band.sdc,3451,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,constraints/sfc_band.sdc,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,flow-60,de2eb09-dirty
sdc/sfc_band_func_slow.sdc,67775,67f63d9fac92f820c369b25b02c8bf6ddfe4898cecc91ae1dc0485e4c2cf631d,build/signoff/sfc_band/timing/func/slow_1p08V_125C/effective.sdc,bbacdc17dbc11cbb816690f89cbfceffcc5fd0f07bb2621af5bbdcd0b377aa59,flow-60,de2eb09
sdc/sfc_band_func_typ.sdc,65106,f816d5f703b77fc0c75dad37f8f925361ea1d05798eb4dd9505e8f7b88f59ba8,build/signoff/sfc_band/timing/func/typ_1p20V_25C/effective.sdc,81328751c43a5b999a86246914ce13e7f127b53ffa50b8b3aa4fa7e7251dad90,flow-60,de2eb09
sdc/sfc_band_func_fast.sdc,64519,c26eb388892d18364c308748d682a1d50969e950850fc24cd52a0398a92b6291,build/signoff/sfc_band/timing/func/fast_1p32V_m40C/effective.sdc,f5102696a44970390b94be07708bc11d4603adfae7d4a265efe1fac97e13f01b,flow-60,de2eb09
sdc/sfc_band_shift_slow.sdc,67926,30f4f3dba7bd8a414bd774963440d4705060e4ca90205425f577f25df394cff7,build/signoff/sfc_band/timing/shift/slow_1p08V_125C/effective.sdc,e0c061f10cdc9bcf174db9907476f865a8d54debbbba62c0b53e3082f2ebeb02,flow-60,de2eb09
sdc/sfc_band_shift_typ.sdc,65257,306620398bc0c2ce77f3363e8f499502f765ff78a70271b338f02d62c29e9675,build/signoff/sfc_band/timing/shift/typ_1p20V_25C/effective.sdc,084d16d07b390d18b81c376ab2da05a124e173383a784fd9a361237e832f51b6,flow-60,de2eb09
sdc/sfc_band_shift_fast.sdc,64670,e61b4c263b06745ae639d63b3fb944843c249d423a1aa8c3b292bbf82fec3955,build/signoff/sfc_band/timing/shift/fast_1p32V_m40C/effective.sdc,a2cb044e70220cb700974647a3469c88ca1b8b368aa9df3315deecf735e1ec16,flow-60,de2eb09
ir/sfc_band_VDD.png,148699,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,build/measure/ir_sfc_band/VDD.png,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,flow-60,de2eb09
ir/sfc_band_VSS.png,148795,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,build/measure/ir_sfc_band/VSS.png,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,flow-60,de2eb09
ir/sfc_band_ir_maps.md,262,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,build/measure/ir_sfc_band/ir_maps.md,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,flow-60,de2eb09
gds/retezat_sfc.gds,115267552,aec76fa8b39cda628ae22f7b15f064aa432e5af8d9a33a63049bc366ee505a66,build/retezat_sfc/6_final.gds,aec76fa8b39cda628ae22f7b15f064aa432e5af8d9a33a63049bc366ee505a66,flow-60,de2eb09
verilog/retezat_sfc.v,5177377,3e682c21707524ac9a95ee24fe6d64065124404d3b096ed49e9f574faa6db0cf,build/retezat_sfc/6_final.v,3e682c21707524ac9a95ee24fe6d64065124404d3b096ed49e9f574faa6db0cf,flow-60,de2eb09
spef/retezat_sfc_slow.spef,44049340,06d8132af36aebd03dbde8e0e9ce45cb86e8553ddba24401069f3daee7c22100,build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef,06d8132af36aebd03dbde8e0e9ce45cb86e8553ddba24401069f3daee7c22100,flow-60,de2eb09
spef/retezat_sfc_typ.spef,44049337,e379ddd6fba8615e9107268f451376e76962938a65f792f78b101c4fde889943,build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef,e379ddd6fba8615e9107268f451376e76962938a65f792f78b101c4fde889943,flow-60,de2eb09
spef/retezat_sfc_fast.spef,44049340,45fc2355a3bc61eef98b28984d204a05a022e363df75a9b3783df1f880a5ccfa,build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef,45fc2355a3bc61eef98b28984d204a05a022e363df75a9b3783df1f880a5ccfa,flow-60,de2eb09
sdc/retezat_sfc.sdc,6761,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,constraints/retezat_sfc.sdc,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,flow-60,de2eb09-dirty
sdc/retezat_sfc_func_slow.sdc,164838,515dfbb71604a55452c984b2330589d5b0d5fe5c1bd919805a16930eefd849fb,build/signoff/retezat_sfc/timing/func/slow_1p08V_125C/effective.sdc,829e17621d64bf117f7acbd93e44a242b24e0ab3cc67a97a167259bed7dab5b4,flow-60,de2eb09
sdc/retezat_sfc_func_typ.sdc,160305,e36e4aef2f9603903e57b7eacbd9bec9716d909b5b1d708059d89f77ddd41d63,build/signoff/retezat_sfc/timing/func/typ_1p20V_25C/effective.sdc,61a6d676aed8a77a0a5ba4887687d2d74ee52b83349e70a3bc3d42510780a2ad,flow-60,de2eb09
sdc/retezat_sfc_func_fast.sdc,157376,f5e4e7060a3f6f669b9b348e877e136ec8b106f23440b59f2f5ddf579a81e62b,build/signoff/retezat_sfc/timing/func/fast_1p32V_m40C/effective.sdc,fe9f4a20aadaadac19f2db136c64256b15e009c0bc2d97c6e2de0615cfa851b4,flow-60,de2eb09
sdc/retezat_sfc_bandd_off_slow.sdc,161182,2af0c3555c841de499e5638144b10a1190212259dcae0d56aadc57b2bd5467bb,build/signoff/retezat_sfc/timing/bandd_off/slow_1p08V_125C/effective.sdc,593e619596fdeeac4b2851af056a9c729b624357362b874a332e64a949af79ec,flow-60,de2eb09
sdc/retezat_sfc_bandd_off_typ.sdc,171931,1f2a1eaecebe66eec57c0c239d384a290424caf8524f3fbda88d660d46846876,build/signoff/retezat_sfc/timing/bandd_off/typ_1p20V_25C/effective.sdc,c4a8619852c5f135b0625bf33d7ac679eedb50d2e3a4762d70af650942aa0368,flow-60,de2eb09
sdc/retezat_sfc_bandd_off_fast.sdc,165606,7571a30f36901138c549093bf93c1b6d6e21f5554203eaf566dca62117ce2497,build/signoff/retezat_sfc/timing/bandd_off/fast_1p32V_m40C/effective.sdc,919dc4c50be3fdcd263ab61d0b127efb8359823eb684616fa6a3adf84a3e60f8,flow-60,de2eb09
sdc/retezat_sfc_shift_slow.sdc,164886,d205481530e999bc90e3d04447c02a99f28948805d98c3ca6a34dd53571cbe46,build/signoff/retezat_sfc/timing/shift/slow_1p08V_125C/effective.sdc,1d369f0d93e59f7b6cfa5c7b6b421040c75dcb217edb33b0ef9d763754449b47,flow-60,de2eb09
sdc/retezat_sfc_shift_typ.sdc,160353,bb22b1c88bee36eae49da85dbe435c3a700d837d99d3038e19de6d52ed065c1b,build/signoff/retezat_sfc/timing/shift/typ_1p20V_25C/effective.sdc,dbe68dc87987d510de80a1dc5333d4d710c8c6eddee29634fc2b3e2664294476,flow-60,de2eb09
sdc/retezat_sfc_shift_fast.sdc,157424,12440684022e30365cc6c47b8e6e8f8254ed1875faf63120a42a5d1355c54d40,build/signoff/retezat_sfc/timing/shift/fast_1p32V_m40C/effective.sdc,58f7fef36967d0e7983e40532295944b5d830fed3f3a54d1f659cf898ec712be,flow-60,de2eb09
ir/retezat_sfc_VDD.png,94442,c61d4d0a921d4c5a88196f838aa5675442500c1ffc041156e6481aebc0a69030,build/measure/ir_retezat_sfc/VDD.png,c61d4d0a921d4c5a88196f838aa5675442500c1ffc041156e6481aebc0a69030,flow-60,de2eb09
ir/retezat_sfc_VDD_D.png,13212,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,build/measure/ir_retezat_sfc/VDD_D.png,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,flow-60,de2eb09
ir/retezat_sfc_VSS.png,100952,629487b1e02af3013dc35b63d7f73b3f1c7438bc640cdd739b65a4f38ac87887,build/measure/ir_retezat_sfc/VSS.png,629487b1e02af3013dc35b63d7f73b3f1c7438bc640cdd739b65a4f38ac87887,flow-60,de2eb09
ir/retezat_sfc_ir_maps.md,323,fbabf75dc71f4c7a8a8ab53706154441a3aa3d3a6767e459d8a5a49ba443cd7c,build/measure/ir_retezat_sfc/ir_maps.md,fbabf75dc71f4c7a8a8ab53706154441a3aa3d3a6767e459d8a5a49ba443cd7c,flow-60,de2eb09
lef/sfc_band.lef,30486,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,build/sfc_band/sfc_band.lef,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,flow-60,de2eb09
lib/sfc_band_slow.lib,111177,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,build/sfc_band/sfc_band_slow.lib,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,flow-60,de2eb09
lib/sfc_band_typ.lib,111175,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,build/sfc_band/sfc_band_typ.lib,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,flow-60,de2eb09
lib/sfc_band_fast.lib,111177,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,build/sfc_band/sfc_band_fast.lib,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,flow-60,de2eb09
lef/retezat_sfc.lef,78080,5ffc1bca2e492ef8f312ebeb55865dbf169b04f48a17d5b815210ec6b5212274,build/retezat_sfc/6_final.odb by scripts/handoff/top_views.tcl,ea708d55464190aec301f5fb3c3cc82fb68c6da73d661616e2bbbe7bda391e13,flow-60,de2eb09-dirty
lib/retezat_sfc_slow.lib,299071,7871728d0942c4c3b22272fa0d84b87605473e6f951000e7e266f5aad6a30d9c,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef by scripts/handoff/top_views.tcl,ea708d55464190aec301f5fb3c3cc82fb68c6da73d661616e2bbbe7bda391e13,flow-60,de2eb09-dirty
lib/retezat_sfc_typ.lib,299068,f9b8945509e714ef0aa46c90ba5e8257bdc7c70939affc7a868313f77a33f190,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef by scripts/handoff/top_views.tcl,ea708d55464190aec301f5fb3c3cc82fb68c6da73d661616e2bbbe7bda391e13,flow-60,de2eb09-dirty
lib/retezat_sfc_fast.lib,299051,fa76c4efafb88c865cffb96e86d2f3067c87f06d568b2f19beb3019bdfabf3af,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef by scripts/handoff/top_views.tcl,ea708d55464190aec301f5fb3c3cc82fb68c6da73d661616e2bbbe7bda391e13,flow-60,de2eb09-dirty
upf/retezat_sfc.upf,2821,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,upf/retezat_sfc.upf,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,flow-60,de2eb09-dirty
reports/domain_audit.txt,23561,ae178740d75e52ae6d9d4f34dda82d314b0ca55d77bb6dbd446ee25178a17bad,build/domain_audit/report.txt,ae178740d75e52ae6d9d4f34dda82d314b0ca55d77bb6dbd446ee25178a17bad,flow-60,de2eb09
