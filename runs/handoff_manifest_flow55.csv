# Hand-off of run flow-55: databases built at ab49794, hand-off written at 94960e6-dirty
file,bytes,sha256,source,source_sha256,run,commit
gds/sfc_band.gds,59271738,83dace67b65b9a5d16793b74704606e829dddbdb75b3660ad8fedb57ea79e22a,build/sfc_band/6_final.gds,83dace67b65b9a5d16793b74704606e829dddbdb75b3660ad8fedb57ea79e22a,flow-55,ab49794
verilog/sfc_band.v,6878611,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,build/sfc_band/6_final.v,bc83496b99b8065b87ba2cc701cfd958fe45b78da3890ee06380df8238c40475,flow-55,ab49794
spef/sfc_band_slow.spef,51909006,b51b01f536245ce8589a07a7fd08e1fc3fc0eeee2153e4d640567f43db87bd9a,build/signoff/sfc_band/parasitics/slow_1p08V_125C.spef,b51b01f536245ce8589a07a7fd08e1fc3fc0eeee2153e4d640567f43db87bd9a,flow-55,ab49794
spef/sfc_band_typ.spef,51909003,0ee31207f8a3fbd1ac3afcc813f23417b3f7fc16bdd8ae9bd00fa3b54ebeb74a,build/signoff/sfc_band/parasitics/typ_1p20V_25C.spef,0ee31207f8a3fbd1ac3afcc813f23417b3f7fc16bdd8ae9bd00fa3b54ebeb74a,flow-55,ab49794
spef/sfc_band_fast.spef,51909006,87b22feab3c7338caf29565ce692ecd67686b7bbbe0709ea12aaaf1f8e928ee9,build/signoff/sfc_band/parasitics/fast_1p32V_m40C.spef,87b22feab3c7338caf29565ce692ecd67686b7bbbe0709ea12aaaf1f8e928ee9,flow-55,ab49794
sdc/sfc_band.sdc,3451,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,constraints/sfc_band.sdc,5d3945dd0353dc0fa39c0f3a9f3f8a4dda4eb678a42289816924694a77a80f8e,flow-55,94960e6-dirty
sdc/sfc_band_func_slow.sdc,67775,67f63d9fac92f820c369b25b02c8bf6ddfe4898cecc91ae1dc0485e4c2cf631d,build/signoff/sfc_band/timing/func/slow_1p08V_125C/effective.sdc,bbacdc17dbc11cbb816690f89cbfceffcc5fd0f07bb2621af5bbdcd0b377aa59,flow-55,ab49794
sdc/sfc_band_func_typ.sdc,65106,f816d5f703b77fc0c75dad37f8f925361ea1d05798eb4dd9505e8f7b88f59ba8,build/signoff/sfc_band/timing/func/typ_1p20V_25C/effective.sdc,81328751c43a5b999a86246914ce13e7f127b53ffa50b8b3aa4fa7e7251dad90,flow-55,ab49794
sdc/sfc_band_func_fast.sdc,64519,c26eb388892d18364c308748d682a1d50969e950850fc24cd52a0398a92b6291,build/signoff/sfc_band/timing/func/fast_1p32V_m40C/effective.sdc,f5102696a44970390b94be07708bc11d4603adfae7d4a265efe1fac97e13f01b,flow-55,ab49794
sdc/sfc_band_shift_slow.sdc,67926,30f4f3dba7bd8a414bd774963440d4705060e4ca90205425f577f25df394cff7,build/signoff/sfc_band/timing/shift/slow_1p08V_125C/effective.sdc,e0c061f10cdc9bcf174db9907476f865a8d54debbbba62c0b53e3082f2ebeb02,flow-55,ab49794
sdc/sfc_band_shift_typ.sdc,65257,306620398bc0c2ce77f3363e8f499502f765ff78a70271b338f02d62c29e9675,build/signoff/sfc_band/timing/shift/typ_1p20V_25C/effective.sdc,084d16d07b390d18b81c376ab2da05a124e173383a784fd9a361237e832f51b6,flow-55,ab49794
sdc/sfc_band_shift_fast.sdc,64670,e61b4c263b06745ae639d63b3fb944843c249d423a1aa8c3b292bbf82fec3955,build/signoff/sfc_band/timing/shift/fast_1p32V_m40C/effective.sdc,a2cb044e70220cb700974647a3469c88ca1b8b368aa9df3315deecf735e1ec16,flow-55,ab49794
ir/sfc_band_VDD.png,148699,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,build/measure/ir_sfc_band/VDD.png,2be19f98ab94eab58a22218fd9d496bb3d443da49076198f80a5915fbfdc6bea,flow-55,ab49794
ir/sfc_band_VSS.png,148795,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,build/measure/ir_sfc_band/VSS.png,8ea00919c9a6fce5365c755aec5a738300be3760372bb994a93521c9cc22707d,flow-55,ab49794
ir/sfc_band_ir_maps.md,262,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,build/measure/ir_sfc_band/ir_maps.md,9bd3dddf722661534ab38bb4c38fc21edb578a9e602d6460492bd28ca2e78e6d,flow-55,ab49794
gds/retezat_sfc.gds,115403710,48577a4362524eab57c542a9e35ed0f4ebc210fca3fed0d491e8e7baac7d5001,build/retezat_sfc/6_final.gds,48577a4362524eab57c542a9e35ed0f4ebc210fca3fed0d491e8e7baac7d5001,flow-55,ab49794
verilog/retezat_sfc.v,5156866,77c27d2374dcbcd31d4b141a9e61392b2f4ec3885564957f32a1d359fd76ed38,build/retezat_sfc/6_final.v,77c27d2374dcbcd31d4b141a9e61392b2f4ec3885564957f32a1d359fd76ed38,flow-55,ab49794
spef/retezat_sfc_slow.spef,44185999,25ec20223081f4d0044c51542e12383b010ba9f73865d8ed8afb805e3e00c556,build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef,25ec20223081f4d0044c51542e12383b010ba9f73865d8ed8afb805e3e00c556,flow-55,ab49794
spef/retezat_sfc_typ.spef,44185996,bcd8f00cc3389334e67c6cc9b322b4532bb7901ab51eb6c282beeadd67175977,build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef,bcd8f00cc3389334e67c6cc9b322b4532bb7901ab51eb6c282beeadd67175977,flow-55,ab49794
spef/retezat_sfc_fast.spef,44185999,b176ff29bcf69710d0c227effe030a1b0d52996e775845bd8d153e7f0e7ea0a7,build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef,b176ff29bcf69710d0c227effe030a1b0d52996e775845bd8d153e7f0e7ea0a7,flow-55,ab49794
sdc/retezat_sfc.sdc,6761,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,constraints/retezat_sfc.sdc,450db31a0f857d0619aaf674434c7bf3ae7b3a4afcab3de2ddbc2cc2577ec76c,flow-55,94960e6-dirty
sdc/retezat_sfc_func_slow.sdc,164992,ac12621a70b4b8d9dcd4ee0d4d6e4bf72d1a119e754622c44fc6a0dec66a85ee,build/signoff/retezat_sfc/timing/func/slow_1p08V_125C/effective.sdc,51fddc27f3e9e9f909fdb731de93d2d4ce28c25429198c5f899a839209e94483,flow-55,ab49794
sdc/retezat_sfc_func_typ.sdc,157629,7872d2cea3a86c1b4f1317612c5f73ccff6988b119b6aab4c002bd96a99bb86c,build/signoff/retezat_sfc/timing/func/typ_1p20V_25C/effective.sdc,57d5579b93eb65a0d23369dbba398bbc834e021fe4d5a989731c0e68f358a850,flow-55,ab49794
sdc/retezat_sfc_func_fast.sdc,165146,d5b1b0343d23960cd4781bc39dd4f0b97c1968a1cbf1754e2df432150544af40,build/signoff/retezat_sfc/timing/func/fast_1p32V_m40C/effective.sdc,e7e3344878f7e5a41e34089876c9f9f467d2abaee757faf6271677b5d84b4ef0,flow-55,ab49794
sdc/retezat_sfc_bandd_off_slow.sdc,160770,8f5fc2fb90e474d1228888390ffe598700e55a60be928392e09f77a06b4bdc6f,build/signoff/retezat_sfc/timing/bandd_off/slow_1p08V_125C/effective.sdc,33d6ae1f97f99588c7ac0dc1bf7856fea40646dd99d9f43489e557089db71953,flow-55,ab49794
sdc/retezat_sfc_bandd_off_typ.sdc,157935,01a036b344f52a471d9804beab3e4db3adeae6c6e04aab098d0ea5a31089bc29,build/signoff/retezat_sfc/timing/bandd_off/typ_1p20V_25C/effective.sdc,54a5745eb5d899f3330e08efa171fc08d9d30f443b2925f6333ff08319957444,flow-55,ab49794
sdc/retezat_sfc_bandd_off_fast.sdc,165452,7d3456ebcdb351710216823e2f23f0e8b87ea51fd7ddaf3ecf772c718b483fec,build/signoff/retezat_sfc/timing/bandd_off/fast_1p32V_m40C/effective.sdc,4d08ad094e4bbb4dc2b50efd450fc3aaf2131f93c6275035c826506d97461a8e,flow-55,ab49794
sdc/retezat_sfc_shift_slow.sdc,165040,fc3aab6a0acc25c37e5b0f1735bf7a7d8bf660e4739045babe9a6ce0a49db482,build/signoff/retezat_sfc/timing/shift/slow_1p08V_125C/effective.sdc,058ca5b4e9c6e52e1032c6e4cc3869fb941c2491e10abc267912ef7118d63140,flow-55,ab49794
sdc/retezat_sfc_shift_typ.sdc,157677,cbe7f608422038160b2f4ca4743389a37310148c5047b36db13f2b8c9f024597,build/signoff/retezat_sfc/timing/shift/typ_1p20V_25C/effective.sdc,b1d0a0b630d8fa52682ab037bf712a92e6ea70b7792a60bdf33fbc9b6408d00b,flow-55,ab49794
sdc/retezat_sfc_shift_fast.sdc,165194,8c023a656307b40ed3cd79ded53e232be7e76dcaebf61f7e063e2b59c5ec1da4,build/signoff/retezat_sfc/timing/shift/fast_1p32V_m40C/effective.sdc,d3d5472590c9f6f0d7799767052d252b90eb4104481d7b29583824f4da9cd43c,flow-55,ab49794
ir/retezat_sfc_VDD.png,95840,2fbbd45ab9b5d66637bbb7f85a1906cb3bf6b844e3c3343681a1ca184e0a87b1,build/measure/ir_retezat_sfc/VDD.png,2fbbd45ab9b5d66637bbb7f85a1906cb3bf6b844e3c3343681a1ca184e0a87b1,flow-55,ab49794
ir/retezat_sfc_VDD_D.png,13212,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,build/measure/ir_retezat_sfc/VDD_D.png,5b44ef47913660aaebc7bcc48caeeb5616a76e899e553cda57004f2ee528424b,flow-55,ab49794
ir/retezat_sfc_VSS.png,109450,fa8e907b9fff0eaae130f0095f307b7dc41e83403a0927e6cd4bc5db46ba0849,build/measure/ir_retezat_sfc/VSS.png,fa8e907b9fff0eaae130f0095f307b7dc41e83403a0927e6cd4bc5db46ba0849,flow-55,ab49794
ir/retezat_sfc_ir_maps.md,323,6566c8a0e1fa339eeb7dcbceb3e841fba54016aef242bb11a15fa0757e2530f1,build/measure/ir_retezat_sfc/ir_maps.md,6566c8a0e1fa339eeb7dcbceb3e841fba54016aef242bb11a15fa0757e2530f1,flow-55,ab49794
lef/sfc_band.lef,30486,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,build/sfc_band/sfc_band.lef,475af62eb5d757d13ef3cd5810b6963ae53030dbe9ec7e7930907ddc7a5f8201,flow-55,ab49794
lib/sfc_band_slow.lib,111177,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,build/sfc_band/sfc_band_slow.lib,6f12385a77aab5f5e0517963657be22227807368a4fb549d0882e450fd90b1c7,flow-55,ab49794
lib/sfc_band_typ.lib,111175,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,build/sfc_band/sfc_band_typ.lib,b1a2babf1be8530fe44a023ce42a1d840a699903aaa2f745f5ba684637f9c093,flow-55,ab49794
lib/sfc_band_fast.lib,111177,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,build/sfc_band/sfc_band_fast.lib,56fb0fe70a67b0a084ba5f13f187bf1f899ffb638a5cc5181bd4b703a56d75dc,flow-55,ab49794
lef/retezat_sfc.lef,78244,aa4ee366822e4bc177c6a8d2a9cab2631207f23e5b9fc45452a7d7d03fbb8fc8,build/retezat_sfc/6_final.odb by scripts/handoff/top_views.tcl,2cc2b4735739ef97664c2a5e989551e75b1051830ae2331998252b2e183b040c,flow-55,94960e6-dirty
lib/retezat_sfc_slow.lib,299053,c8519e2c70831fc83150e210f07bc2e38495b02802a20382039f9f2af667473a,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/slow_1p08V_125C.spef by scripts/handoff/top_views.tcl,2cc2b4735739ef97664c2a5e989551e75b1051830ae2331998252b2e183b040c,flow-55,94960e6-dirty
lib/retezat_sfc_typ.lib,299044,2e994c9d0f1f1746def706066aa8783a409c546b3a7693f5768da915fabf4f00,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/typ_1p20V_25C.spef by scripts/handoff/top_views.tcl,2cc2b4735739ef97664c2a5e989551e75b1051830ae2331998252b2e183b040c,flow-55,94960e6-dirty
lib/retezat_sfc_fast.lib,299040,3d44b1af9ce7564d04126ef639646fafe7147876ce78e40aef1b3298eff96cdf,build/retezat_sfc/6_final.odb + build/signoff/retezat_sfc/parasitics/fast_1p32V_m40C.spef by scripts/handoff/top_views.tcl,2cc2b4735739ef97664c2a5e989551e75b1051830ae2331998252b2e183b040c,flow-55,94960e6-dirty
upf/retezat_sfc.upf,2821,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,upf/retezat_sfc.upf,7ccb909a32d84f4115fe8368169cd8e7c4094847928e3ea8225bb2f46635a8a8,flow-55,94960e6-dirty
reports/domain_audit.txt,23155,7a3612b11ea2105e10296952ee99a36a97a699028f1342249f737020e40da80f,build/domain_audit/report.txt,7a3612b11ea2105e10296952ee99a36a97a699028f1342249f737020e40da80f,flow-55,ab49794
