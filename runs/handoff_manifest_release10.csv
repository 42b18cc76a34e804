# Hand-off of run release-1.0: databases built at fedb986, hand-off written at fedb986-dirty
file,bytes,sha256,source,source_sha256,run,commit
gds/sfc_band.gds,59271738,81125f234e0b3327aa598e1a7de10ed95dec48a5a665b3c3ebf5251950cfb54e,build/sfc_band/6_final.gds,81125f234e0b3327aa598e1a7de10ed95dec48a5a665b3c3ebf5251950cfb54e,release-1.0,fedb986
verilog/sfc_band.v,6878611,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,build/sfc_band/6_final.v,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,release-1.0,fedb986
spef/sfc_band_slow.spef,51909007,7f5afe544ca51089c274c3de5739201f2737ddd5eaf3a1f8e11b9c5625b6c9b1,build/signoff/sfc_band/parasitics/slow_1p08V_125C.spef,7f5afe544ca51089c274c3de5739201f2737ddd5eaf3a1f8e11b9c5625b6c9b1,release-1.0,fedb986
spef/sfc_band_typ.spef,51909004,225f5c5a74768a6062563e39a8b114c42a75317178583d63e59f8ae739df8430,build/signoff/sfc_band/parasitics/typ_1p20V_25C.spef,225f5c5a74768a6062563e39a8b114c42a75317178583d63e59f8ae739df8430,release-1.0,fedb986
spef/sfc_band_fast.spef,51909007,3a127af131060ea28fad32121f0838a5ce7ff945994cb132d462694923a3164f,build/signoff/sfc_band/parasitics/fast_1p32V_m40C.spef,3a127af131060ea28fad32121f0838a5ce7ff945994cb132d462694923a3164f,release-1.0,fedb986
sdc/sfc_band.sdc,3451,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,constraints/sfc_band.sdc,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,release-1.0,fedb986-dirty
sdc/sfc_band_func_slow.sdc,67775,67f63d9fac92f820c369b25b02c8bf6ddfe4898cecc91ae1dc0485e4c2cf631d,build/signoff/sfc_band/timing/func/slow_1p08V_125C/effective.sdc,bbacdc17dbc11cbb816690f89cbfceffcc5fd0f07bb2621af5bbdcd0b377aa59,release-1.0,fedb986
sdc/sfc_band_func_typ.sdc,65106,f816d5f703b77fc0c75dad37f8f925361ea1d05798eb4dd9505e8f7b88f59ba8,build/signoff/sfc_band/timing/func/typ_1p20V_25C/effective.sdc,81328751c43a5b999a86246914ce13e7f127b53ffa50b8b3aa4fa7e7251dad90,release-1.0,fedb986
sdc/sfc_band_func_fast.sdc,64519,c26eb388892d18364c308748d682a1d50969e950850fc24cd52a0398a92b6291,build/signoff/sfc_band/timing/func/fast_1p32V_m40C/effective.sdc,f5102696a44970390b94be07708bc11d4603adfae7d4a265efe1fac97e13f01b,release-1.0,fedb986
sdc/sfc_band_shift_slow.sdc,67926,30f4f3dba7bd8a414bd774963440d4705060e4ca90205425f577f25df394cff7,build/signoff/sfc_band/timing/shift/slow_1p08V_125C/effective.sdc,e0c061f10cdc9bcf174db9907476f865a8d54debbbba62c0b53e3082f2ebeb02,release-1.0,fedb986
sdc/sfc_band_shift_typ.sdc,65257,306620398bc0c2ce77f3363e8f499502f765ff78a70271b338f02d62c29e9675,build/signoff/sfc_band/timing/shift/typ_1p20V_25C/effective.sdc,084d16d07b390d18b81c376ab2da05a124e173383a784fd9a361237e832f51b6,release-1.0,fedb986
sdc/sfc_band_shift_fast.sdc,64670,e61b4c263b06745ae639d63b3fb944843c249d423a1aa8c3b292bbf82fec3955,build/signoff/sfc_band/timing/shift/fast_1p32V_m40C/effective.sdc,a2cb044e70220cb700974647a3469c88ca1b8b368aa9df3315deecf735e1ec16,release-1.0,fedb986
ir/sfc_band_VDD.png,148699,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,build/measure/ir_sfc_band/VDD.png,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,release-1.0,fedb986
ir/sfc_band_VSS.png,148795,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,build/measure/ir_sfc_band/VSS.png,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,release-1.0,fedb986
ir/sfc_band_ir_maps.md,262,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,build/measure/ir_sfc_band/ir_maps.md,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,release-1.0,fedb986
gds/retezat_sfc.gds,114657884,d8f41ed39b8d697b7a246290ae2f2e8246ba58bd143c848d60c119baa3431b29,build/retezat_sfc/6_final.gds,d8f41ed39b8d697b7a246290ae2f2e8246ba58bd143c848d60c119baa3431b29,release-1.0,fedb986
verilog/retezat_sfc.v,5125393,238b43039c2193537fa54de5e27b70ad53298921e7294ca2a115cfd6db40b78a,build/retezat_sfc/6_final.v,238b43039c2193537fa54de5e27b70ad53298921e7294ca2a115cfd6db40b78a,release-1.0,fedb986
spef/retezat_sfc_slow.spef,43579205,644f139c29c76122d64df51a899d57e931038bb654e352d51cccd8ee0d7d7bab,build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef,644f139c29c76122d64df51a899d57e931038bb654e352d51cccd8ee0d7d7bab,release-1.0,fedb986
spef/retezat_sfc_typ.spef,43579202,0773978817fd40cec9a285609e1e30e92411c364485e2dfd3f533fea464df306,build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef,0773978817fd40cec9a285609e1e30e92411c364485e2dfd3f533fea464df306,release-1.0,fedb986
spef/retezat_sfc_fast.spef,43579205,8f70b35d0378e7193ba736f8e0239c12dcae0c3bd3a5dc4f51e3324e359f238e,build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef,8f70b35d0378e7193ba736f8e0239c12dcae0c3bd3a5dc4f51e3324e359f238e,release-1.0,fedb986
sdc/retezat_sfc.sdc,6761,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,constraints/retezat_sfc.sdc,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,release-1.0,fedb986-dirty
sdc/retezat_sfc_func_slow.sdc,164014,ae83ded5d2704bfbe340d186fae8f263eb2501fbe215a6702e8cecc6452834e2,build/signoff/retezat_sfc/timing/func/slow_1p08V_125C/effective.sdc,e1f6902052d77d220af744279bedad90c018ab529308048a10423cef8e8d78b3,release-1.0,fedb986
sdc/retezat_sfc_func_typ.sdc,165295,f32a31312730b203fe84b5fe5e6106bc660cb213f3db857013a1c7b33d84fb45,build/signoff/retezat_sfc/timing/func/typ_1p20V_25C/effective.sdc,e6ce075f51da834f76beeb4fd46264875c2f77338f9c5825e917a615e1d3b832,release-1.0,fedb986
sdc/retezat_sfc_func_fast.sdc,157376,c7561b443ece27268bc095710118828715b16821baf5018166099d3ea48e9697,build/signoff/retezat_sfc/timing/func/fast_1p32V_m40C/effective.sdc,b4a98ac808d73f82b2d526729848aa621b6e224c5975a9502047659d22e76f57,release-1.0,fedb986
sdc/retezat_sfc_bandd_off_slow.sdc,164320,57c33882c4643fe30154f62b99d5ae355c258d231a1278b25a823b0156d6b081,build/signoff/retezat_sfc/timing/bandd_off/slow_1p08V_125C/effective.sdc,8f6afc0cfb072d27b880c18e017fe232ccf3a88cc53f6bcef04b5776cd2b591a,release-1.0,fedb986
sdc/retezat_sfc_bandd_off_typ.sdc,164469,e5139ec0f484eafb7174a0c6d4273154c8a06ed16ea4066c2c978461e7d82b44,build/signoff/retezat_sfc/timing/bandd_off/typ_1p20V_25C/effective.sdc,ac9376f1f5ea26ad71010e0a5ae50f8f1506f450701416b8f80a87efdefd1142,release-1.0,fedb986
sdc/retezat_sfc_bandd_off_fast.sdc,157682,6735cace00fc6837c62233490a2207dd3c881443f5804593119c54ac4e4ca83d,build/signoff/retezat_sfc/timing/bandd_off/fast_1p32V_m40C/effective.sdc,73e18da6f889595a2d57e105c53a5b56dd55f4a83f99a7bc4d316b086fde6776,release-1.0,fedb986
sdc/retezat_sfc_shift_slow.sdc,164062,dfedef7f942da81cdac8b795f753a211abace4b6ebf3fce7ad3c14f01f605c5f,build/signoff/retezat_sfc/timing/shift/slow_1p08V_125C/effective.sdc,6714bf6916e66de054e4b4298eba870d89a268183ca16d5de20660e21afb42cb,release-1.0,fedb986
sdc/retezat_sfc_shift_typ.sdc,165343,5f8a3a73a9163365cbe3cd0d448e8eb98c4adb224ac34043c5b4f9bfa62ddd6b,build/signoff/retezat_sfc/timing/shift/typ_1p20V_25C/effective.sdc,932e721f452bbb43627454498e08e9e91dbc1094ab7c71b070079e90a9d3be37,release-1.0,fedb986
sdc/retezat_sfc_shift_fast.sdc,157424,6d6488b11db9623a4a7b0b723c6929b64a2c6870c2a3e0ce9b6deed34a179df2,build/signoff/retezat_sfc/timing/shift/fast_1p32V_m40C/effective.sdc,7edee8a95bb491935359fba7a6ac111914d179c231ff03432006d8d0a1440cd2,release-1.0,fedb986
ir/retezat_sfc_VDD.png,96470,bbdf2fb4ec03310a8381449e1bb0807c6b14d3e697de7a8f74ddd9b10b0c6a9d,build/measure/ir_retezat_sfc/VDD.png,bbdf2fb4ec03310a8381449e1bb0807c6b14d3e697de7a8f74ddd9b10b0c6a9d,release-1.0,fedb986
ir/retezat_sfc_VDD_D.png,13212,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,build/measure/ir_retezat_sfc/VDD_D.png,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,release-1.0,fedb986
ir/retezat_sfc_VSS.png,103398,25d903fe79bd97555387b906802ef96bfdb4e1766e647c8beb3057a82c27345b,build/measure/ir_retezat_sfc/VSS.png,25d903fe79bd97555387b906802ef96bfdb4e1766e647c8beb3057a82c27345b,release-1.0,fedb986
ir/retezat_sfc_ir_maps.md,323,84431fcb2e9ff62538aefecd7302a1b379efa12c18eaf8023faa669cdc14733e,build/measure/ir_retezat_sfc/ir_maps.md,84431fcb2e9ff62538aefecd7302a1b379efa12c18eaf8023faa669cdc14733e,release-1.0,fedb986
lef/sfc_band.lef,30486,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,build/sfc_band/sfc_band.lef,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,release-1.0,fedb986
lib/sfc_band_slow.lib,111177,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,build/sfc_band/sfc_band_slow.lib,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,release-1.0,fedb986
lib/sfc_band_typ.lib,111175,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,build/sfc_band/sfc_band_typ.lib,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,release-1.0,fedb986
lib/sfc_band_fast.lib,111177,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,build/sfc_band/sfc_band_fast.lib,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,release-1.0,fedb986
lef/retezat_sfc.lef,78244,aa4ee366822e4bc177c6a8d2a9cab2631207f23e5b9fc45452a7d7d03fbb8fc8,build/retezat_sfc/6_final.odb by scripts/handoff/top_views.tcl,c97b3d20159b9d808f02bc744a45077ef10eff12a9a5b4eaf375910adf4f20ad,release-1.0,fedb986-dirty
lib/retezat_sfc_slow.lib,298905,1f1172e55e341dce7fe67f29340c3537fc0d2253eb86ee0c16b7494696a6d551,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef by scripts/handoff/top_views.tcl,c97b3d20159b9d808f02bc744a45077ef10eff12a9a5b4eaf375910adf4f20ad,release-1.0,fedb986-dirty
lib/retezat_sfc_typ.lib,298899,b1f8f08898e708cda868e33a5faedf38c9df784d7c709d72af2181c11f17818f,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef by scripts/handoff/top_views.tcl,c97b3d20159b9d808f02bc744a45077ef10eff12a9a5b4eaf375910adf4f20ad,release-1.0,fedb986-dirty
lib/retezat_sfc_fast.lib,298885,dced34c1754fa6b4ad568caad81eabd3841cb593fe0db88d2a757c7dc5f34bb1,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef by scripts/handoff/top_views.tcl,c97b3d20159b9d808f02bc744a45077ef10eff12a9a5b4eaf375910adf4f20ad,release-1.0,fedb986-dirty
upf/retezat_sfc.upf,2821,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,upf/retezat_sfc.upf,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,release-1.0,fedb986-dirty
reports/domain_audit.txt,23245,06b626051fd1c9f101e8f745b4a665ccbd58e99459a8c0129fde2748444b2559,build/domain_audit/report.txt,06b626051fd1c9f101e8f745b4a665ccbd58e99459a8c0129fde2748444b2559,release-1.0,fedb986
