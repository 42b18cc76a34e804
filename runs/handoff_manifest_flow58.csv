# Hand-off of run flow-58: databases built at 165a4cf, hand-off written at 165a4cf-dirty
file,bytes,sha256,source,source_sha256,run,commit
gds/sfc_band.gds,59271738,245f5562d8dab119de31c257e6bd8555da997d79deceb74cdcb9a43622188069,build/sfc_band/6_final.gds,245f5562d8dab119de31c257e6bd8555da997d79deceb74cdcb9a43622188069,flow-58,165a4cf
verilog/sfc_band.v,6878611,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,build/sfc_band/6_final.v,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,flow-58,165a4cf
spef/sfc_band_slow.spef,51909006,abccf60a6b504458d45e46f8fd420ad0b64d0c5748ef61b69e463c519a682765,build/signoff/sfc_band/parasitics/slow_1p08V_125C.spef,abccf60a6b504458d45e46f8fd420ad0b64d0c5748ef61b69e463c519a682765,flow-58,165a4cf
spef/sfc_band_typ.spef,51909003,67d543b4fe465cb7490fd8b47b8440e0672a9df3a96b0023d76863cbc986af4b,build/signoff/sfc_band/parasitics/typ_1p20V_25C.spef,67d543b4fe465cb7490fd8b47b8440e0672a9df3a96b0023d76863cbc986af4b,flow-58,165a4cf
spef/sfc_band_fast.spef,51909006,4a16a712e47b88f903ef1112e04fddb4f77714c6179832e5901897d94931208f,build/signoff/sfc_band/parasitics/fast_1p32V_m40C.spef,4a16a712e47b88f903ef1112e04fddb4f77714c6179832e5901897d94931208f,flow-58,165a4cf
sdc/sfc_band.sdc,3451,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,constraints/sfc_band.sdc,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,flow-58,165a4cf-dirty
sdc/sfc_band_func_slow.sdc,67775,67f63d9fac92f820c369b25b02c8bf6ddfe4898cecc91ae1dc0485e4c2cf631d,build/signoff/sfc_band/timing/func/slow_1p08V_125C/effective.sdc,bbacdc17dbc11cbb816690f89cbfceffcc5fd0f07bb2621af5bbdcd0b377aa59,flow-58,165a4cf
sdc/sfc_band_func_typ.sdc,65106,f816d5f703b77fc0c75dad37f8f925361ea1d05798eb4dd9505e8f7b88f59ba8,build/signoff/sfc_band/timing/func/typ_1p20V_25C/effective.sdc,81328751c43a5b999a86246914ce13e7f127b53ffa50b8b3aa4fa7e7251dad90,flow-58,165a4cf
sdc/sfc_band_func_fast.sdc,64519,c26eb388892d18364c308748d682a1d50969e950850fc24cd52a0398a92b6291,build/signoff/sfc_band/timing/func/fast_1p32V_m40C/effective.sdc,f5102696a44970390b94be07708bc11d4603adfae7d4a265efe1fac97e13f01b,flow-58,165a4cf
sdc/sfc_band_shift_slow.sdc,67926,30f4f3dba7bd8a414bd774963440d4705060e4ca90205425f577f25df394cff7,build/signoff/sfc_band/timing/shift/slow_1p08V_125C/effective.sdc,e0c061f10cdc9bcf174db9907476f865a8d54debbbba62c0b53e3082f2ebeb02,flow-58,165a4cf
sdc/sfc_band_shift_typ.sdc,65257,306620398bc0c2ce77f3363e8f499502f765ff78a70271b338f02d62c29e9675,build/signoff/sfc_band/timing/shift/typ_1p20V_25C/effective.sdc,084d16d07b390d18b81c376ab2da05a124e173383a784fd9a361237e832f51b6,flow-58,165a4cf
sdc/sfc_band_shift_fast.sdc,64670,e61b4c263b06745ae639d63b3fb944843c249d423a1aa8c3b292bbf82fec3955,build/signoff/sfc_band/timing/shift/fast_1p32V_m40C/effective.sdc,a2cb044e70220cb700974647a3469c88ca1b8b368aa9df3315deecf735e1ec16,flow-58,165a4cf
ir/sfc_band_VDD.png,148699,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,build/measure/ir_sfc_band/VDD.png,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,flow-58,165a4cf
ir/sfc_band_VSS.png,148795,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,build/measure/ir_sfc_band/VSS.png,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,flow-58,165a4cf
ir/sfc_band_ir_maps.md,262,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,build/measure/ir_sfc_band/ir_maps.md,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,flow-58,165a4cf
gds/retezat_sfc.gds,115389130,8c854a2917e2ecff9cabae5e377bc145766618f1ea1555d0f2df992a3744070a,build/retezat_sfc/6_final.gds,8c854a2917e2ecff9cabae5e377bc145766618f1ea1555d0f2df992a3744070a,flow-58,165a4cf
verilog/retezat_sfc.v,5178013,e542a6db7f4926a03049c99e48babd81f5640bf7287f4cb4680a276c4e1da212,build/retezat_sfc/6_final.v,e542a6db7f4926a03049c99e48babd81f5640bf7287f4cb4680a276c4e1da212,flow-58,165a4cf
spef/retezat_sfc_slow.spef,44132039,217d2ad91fcdf6dc9319b853746b955ac2d8bb294c1bcccfbc91f0ce5d17b465,build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef,217d2ad91fcdf6dc9319b853746b955ac2d8bb294c1bcccfbc91f0ce5d17b465,flow-58,165a4cf
spef/retezat_sfc_typ.spef,44132036,89f5600ac0ff585cd5db6bed8f3b9872eb81bb50c27ffc444c55b0aec0a3f472,build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef,89f5600ac0ff585cd5db6bed8f3b9872eb81bb50c27ffc444c55b0aec0a3f472,flow-58,165a4cf
spef/retezat_sfc_fast.spef,44132039,375751dfc3654fef200f2b75738e1cc38742934e8fe92a92c7c3c50a2c2a2ed6,build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef,375751dfc3654fef200f2b75738e1cc38742934e8fe92a92c7c3c50a2c2a2ed6,flow-58,165a4cf
sdc/retezat_sfc.sdc,6761,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,constraints/retezat_sfc.sdc,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,flow-58,165a4cf-dirty
sdc/retezat_sfc_func_slow.sdc,164272,5223e1d9b18915796a783442cc89aa309693c81afd42e717211a755ac9df2834,build/signoff/retezat_sfc/timing/func/slow_1p08V_125C/effective.sdc,85e4d69b7c6dcd76eee9a575c961035800e0f60805bf0f0de9315802ece6a443,flow-58,165a4cf
sdc/retezat_sfc_func_typ.sdc,164267,5e3aa7ca6847552943d9f30379da094fef2ad5554cac731fa88c0fe79b2034b2,build/signoff/retezat_sfc/timing/func/typ_1p20V_25C/effective.sdc,995990ddb29854869bd08d5817b2a37c533291148d8876997474a6327b8a58c7,flow-58,165a4cf
sdc/retezat_sfc_func_fast.sdc,164734,f46006d373b6a40a00eb425a6b4cccd46c9a6a0a6c4943f5e86975c065bdd572,build/signoff/retezat_sfc/timing/func/fast_1p32V_m40C/effective.sdc,147f5256859442a9bde99029d1be63ce80f78df65589559759e0c6bf37378c9a,flow-58,165a4cf
sdc/retezat_sfc_bandd_off_slow.sdc,164578,c43c1c1377a1f9bdf14473d6a65d5aa39ca34c2b6688f91df703987ae4232d10,build/signoff/retezat_sfc/timing/bandd_off/slow_1p08V_125C/effective.sdc,23cb4dd24d8a5e704a29db36684326c948236848831b78ae656dd89aec95f9aa,flow-58,165a4cf
sdc/retezat_sfc_bandd_off_typ.sdc,164573,60b22fbfd818ad25b9929a633d7f9e5d1298af65d9a33a77383e10cdd35810ec,build/signoff/retezat_sfc/timing/bandd_off/typ_1p20V_25C/effective.sdc,7669208c702fb1de6841c5b233875fed936f6f95562e773bbffa2e833ae088bd,flow-58,165a4cf
sdc/retezat_sfc_bandd_off_fast.sdc,165606,4d5d0c6319873722b57831e56f8f3cd86edf1209b92f990d135249940e64e64d,build/signoff/retezat_sfc/timing/bandd_off/fast_1p32V_m40C/effective.sdc,ed664a08e706ffc7d1feb50bc90d6943c31796bf8d454bbf59c945e7d88c8105,flow-58,165a4cf
sdc/retezat_sfc_shift_slow.sdc,164320,b3cb425ee01b3d49da21a3d210c507f8512775102d491cd8387508300b327a14,build/signoff/retezat_sfc/timing/shift/slow_1p08V_125C/effective.sdc,d6ae3b7da042725c605781d826fdb99a0f5b59c79dbbfc6fca3156a9c2325047,flow-58,165a4cf
sdc/retezat_sfc_shift_typ.sdc,164315,0cccc0e4fcb3495e9297f7c88f2875d92282103514d25ec3a6e2198a07ea37a2,build/signoff/retezat_sfc/timing/shift/typ_1p20V_25C/effective.sdc,332c6a3d16e2bcf05dbc357ee90d21c166ccb4137070b45f18ffa3bb95a79d05,flow-58,165a4cf
sdc/retezat_sfc_shift_fast.sdc,164782,d5362e55f06d8492419f8566a0d3fa9f925faa0fe04806b8dd2b51527350f6a2,build/signoff/retezat_sfc/timing/shift/fast_1p32V_m40C/effective.sdc,94152333643da724abe28b22b759a6bbdb1ec090ef1ea443e4a77849bbcbd19e,flow-58,165a4cf
ir/retezat_sfc_VDD.png,94615,ec97ea6d12c43b4c023ab909939decc3d18091e2537189c4ec2101e94c508915,build/measure/ir_retezat_sfc/VDD.png,ec97ea6d12c43b4c023ab909939decc3d18091e2537189c4ec2101e94c508915,flow-58,165a4cf
ir/retezat_sfc_VDD_D.png,13212,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,build/measure/ir_retezat_sfc/VDD_D.png,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,flow-58,165a4cf
ir/retezat_sfc_VSS.png,100922,38a42c141bcd1f43c3550bdbf0941c5eba12d456573882c5d6c333d935bad15a,build/measure/ir_retezat_sfc/VSS.png,38a42c141bcd1f43c3550bdbf0941c5eba12d456573882c5d6c333d935bad15a,flow-58,165a4cf
ir/retezat_sfc_ir_maps.md,323,8e603ac48fc8853388e2d48d368bea81ca8c480e0878d2126b4d105c5140e81c,build/measure/ir_retezat_sfc/ir_maps.md,8e603ac48fc8853388e2d48d368bea81ca8c480e0878d2126b4d105c5140e81c,flow-58,165a4cf
lef/sfc_band.lef,30486,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,build/sfc_band/sfc_band.lef,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,flow-58,165a4cf
lib/sfc_band_slow.lib,111177,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,build/sfc_band/sfc_band_slow.lib,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,flow-58,165a4cf
lib/sfc_band_typ.lib,111175,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,build/sfc_band/sfc_band_typ.lib,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,flow-58,165a4cf
lib/sfc_band_fast.lib,111177,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,build/sfc_band/sfc_band_fast.lib,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,flow-58,165a4cf
lef/retezat_sfc.lef,78244,aa4ee366822e4bc177c6a8d2a9cab2631207f23e5b9fc45452a7d7d03fbb8fc8,build/retezat_sfc/6_final.odb by scripts/handoff/top_views.tcl,689931b6adbfcdf544c7c4c55447ed720375c64eb68875a6ab04c933d3365f96,flow-58,165a4cf-dirty
lib/retezat_sfc_slow.lib,299071,36bc789f02f5b3fd988675ee379d66b0da1c517d4891521fcf8a86148e1b97af,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef by scripts/handoff/top_views.tcl,689931b6adbfcdf544c7c4c55447ed720375c64eb68875a6ab04c933d3365f96,flow-58,165a4cf-dirty
lib/retezat_sfc_typ.lib,299067,aef29d7f397722d2c494ea68af77415a3612db6a6ee526a6c594ad2aff8e34c3,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef by scripts/handoff/top_views.tcl,689931b6adbfcdf544c7c4c55447ed720375c64eb68875a6ab04c933d3365f96,flow-58,165a4cf-dirty
lib/retezat_sfc_fast.lib,299050,7d590aa472d373ceeca71dcb6a5e393993e73d09f12359131d2f519c48b0e3ac,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef by scripts/handoff/top_views.tcl,689931b6adbfcdf544c7c4c55447ed720375c64eb68875a6ab04c933d3365f96,flow-58,165a4cf-dirty
upf/retezat_sfc.upf,2821,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,upf/retezat_sfc.upf,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,flow-58,165a4cf-dirty
reports/domain_audit.txt,23561,40e11a9fd5c7850386cb668f9feec70b1a0093dc7c373df3b36939abae742790,build/domain_audit/report.txt,40e11a9fd5c7850386cb668f9feec70b1a0093dc7c373df3b36939abae742790,flow-58,165a4cf
