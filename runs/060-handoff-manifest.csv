file,level,view,corner_or_mode,bytes,sha256,commit,work_tree,signoff,signoff_report,signoff_report_sha256,signoff_report_time,signoff_note
pia_tile.gds,pia_tile,GDS,,42217898,14163fbecd2227cde105c2cf1b5ee3a3afd6ca495771cd4f4643cd324d208d78,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile.lef,pia_tile,LEF,,126520,b7b47bc0e3d8dbf03503eee17b563cd79c8032eac9390671df460440b91b6300,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile.v,pia_tile,netlist,,3561108,d884d5bf430adf372ab5f90ccbd39aec12bd8ad7bf8ea2380dcf5c9c55cfa0db,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_SS.lib,pia_tile,Liberty,SS,2027315,ab661c3929f3b32f7c90791fad9046f63aafdb161a60070c9ea56113fd9ca724,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_SS.spef,pia_tile,SPEF,SS,27944574,d20d0cb5a804b0a1d234548e27979245a1130124a7bce7a7e1e8316a0c20c7e8,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_TT.lib,pia_tile,Liberty,TT,2027030,d910cac2cf48557a29c41ec324be2405aeb6a520bbc52359758cb91f8442430c,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_TT.spef,pia_tile,SPEF,TT,27944553,757efcd5c0c2b5f92a6f2a1dd2063e437f656aefc58f19911fb2d8fbb2b4995b,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_FF.lib,pia_tile,Liberty,FF,2044851,467850364b054e41d6b79e56065cc368a12ea26e460d28af140f8fa568e6af0a,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_FF.spef,pia_tile,SPEF,FF,27944562,629fe7badc17bbe0bc408f489b96e84117a0813ccf1617618a0641c49998ee0f,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_func.sdc,pia_tile,SDC,func,356047,143fd1d6783deff2bc0cd1899ed3cafcbab6dd5bb382d0606228fe1f9cabc8b6,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_shift.sdc,pia_tile,SDC,shift,356910,2ccab6c99f1f83eba082d9bbd588d2f98300230d81f9481f1875868c92cb1cf7,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_tile/report.json,e23f122d978ccf8b119603721bb835d924eb21dcb268fb07d6c5fbe7c3306aa9,2026-12-21T17:18:37+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_top.gds,pia_top,GDS,,154011432,35aa784e908b84aa4e1f08f34f5ae5d055c0fa269578be6058b9fb3b80d7cafb,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top.lef,pia_top,LEF,,7083255,8a72fed2418bd65e63e99fefeaac6fac57306cc252cec1eef73b5be2b053d662,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top.v,pia_top,netlist,,7504302,1b15a303373dc5ef6e6da31b0dfe6ee5bfcc0898cba09e20c0a37da95ed0e97a,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_SS.lib,pia_top,Liberty,SS,1499546,53f93465a3a329aa81b0bcd13e8edced11a4d6df767293f793a1a9b644a39f18,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_SS.spef,pia_top,SPEF,SS,67204034,664e22f98bde89117922a3cbb23f44eb1a05373826683567c3adff85caef3470,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_TT.lib,pia_top,Liberty,TT,1500563,b295614f363812491361d8b3480c3f40dc5f2e20c678b1cd269505011e3a67d5,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_TT.spef,pia_top,SPEF,TT,67204080,ab0e8443d70b8931b4df27cd8cde16c603e1adaa4965d014da79a8ea6d38cd5d,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_FF.lib,pia_top,Liberty,FF,1490878,52883560e4850308e4d336c535de4cbdb10bcc9642214141d813906d98da2399,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_FF.spef,pia_top,SPEF,FF,67204083,70bc8b11b497f4427317bcc1006d609f05223867253aceff8ba5fef229d35fda,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_func.sdc,pia_top,SDC,func,276811,e54e58c9e85c0f854c59a1f1f08d35f024430caa9a31e9ec93ae92829cde3a9a,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_shift.sdc,pia_top,SDC,shift,276576,357a24c6ee35e301403529b7fd646a55fe3117051e1f6182f2c22f46ca3693de,5ef13575ab56fddd6536d6b685572ee3aa3de141,clean,PASS,build/signoff/pia_top/report.json,5b7a1d8a13ffa5140f300373c346c6501f04f15691c526a099cfb59669b4e650,2026-12-21T18:10:21+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
