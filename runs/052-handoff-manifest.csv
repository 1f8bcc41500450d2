file,level,view,corner_or_mode,bytes,sha256,commit,work_tree,signoff,signoff_report,signoff_report_sha256,signoff_report_time,signoff_note
pia_tile.gds,pia_tile,GDS,,42217898,c918f69f0a8ed55e2d679772c0b5ab7b244e4c460e0ea102ddb0a4a15f71d17b,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile.lef,pia_tile,LEF,,126520,b7b47bc0e3d8dbf03503eee17b563cd79c8032eac9390671df460440b91b6300,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile.v,pia_tile,netlist,,3561108,d884d5bf430adf372ab5f90ccbd39aec12bd8ad7bf8ea2380dcf5c9c55cfa0db,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_SS.lib,pia_tile,Liberty,SS,2027315,ab661c3929f3b32f7c90791fad9046f63aafdb161a60070c9ea56113fd9ca724,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_SS.spef,pia_tile,SPEF,SS,27944574,d20d0cb5a804b0a1d234548e27979245a1130124a7bce7a7e1e8316a0c20c7e8,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_TT.lib,pia_tile,Liberty,TT,2027030,d910cac2cf48557a29c41ec324be2405aeb6a520bbc52359758cb91f8442430c,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_TT.spef,pia_tile,SPEF,TT,27944553,757efcd5c0c2b5f92a6f2a1dd2063e437f656aefc58f19911fb2d8fbb2b4995b,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_FF.lib,pia_tile,Liberty,FF,2044851,467850364b054e41d6b79e56065cc368a12ea26e460d28af140f8fa568e6af0a,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_FF.spef,pia_tile,SPEF,FF,27944562,629fe7badc17bbe0bc408f489b96e84117a0813ccf1617618a0641c49998ee0f,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_func.sdc,pia_tile,SDC,func,356047,143fd1d6783deff2bc0cd1899ed3cafcbab6dd5bb382d0606228fe1f9cabc8b6,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_shift.sdc,pia_tile,SDC,shift,356910,2ccab6c99f1f83eba082d9bbd588d2f98300230d81f9481f1875868c92cb1cf7,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_tile/report.json,0db6bf1cc2dd38ba514de0f8dde934faaeacd732cc748ed15bfdd67a16b2612d,2026-12-21T05:28:57+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_top.gds,pia_top,GDS,,153522544,d49966afbaadd45fb8b465c92ee47d63554870ca80e36b87f52e6e8c4893480f,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top.lef,pia_top,LEF,,7083255,8a72fed2418bd65e63e99fefeaac6fac57306cc252cec1eef73b5be2b053d662,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top.v,pia_top,netlist,,7489944,05d3508a2e5451426f95ee5ea5be555f6d319bc7586dbbdb3eb4a2c94ca8c3ed,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_SS.lib,pia_top,Liberty,SS,1537645,b505001f1a19d35ba3f0f020eb4cd1e4e67730e386ae6593940f23a2e106bcfd,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_SS.spef,pia_top,SPEF,SS,67023326,d1b9cc56ff3448c7d1c3e578a14dae9c65146407c7e540c3adcab8b370870474,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_TT.lib,pia_top,Liberty,TT,1514910,d3dcb8393d2573812480cfeeb5ccab1971ca810a75f9810f87912e8834a547e5,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_TT.spef,pia_top,SPEF,TT,67023381,91c52edd1aa5c63bceae28ec7086714904f9bd810eb88962e823bfdf5e1a8a0f,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_FF.lib,pia_top,Liberty,FF,1494114,bcdb1ee8fec1cbe71385f312c8220f716e3b4474311f2f6cc96d0279e2a5bd73,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_FF.spef,pia_top,SPEF,FF,67023426,56fe9c5039bb9177126b806e9fe6fca88a4d35323ee941b2cbc464da9aa10a99,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_func.sdc,pia_top,SDC,func,277931,4dcff281bc5a0c9930d8d2488eb965e0d1032a8e296a9f74a08670501d9ba0be,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_shift.sdc,pia_top,SDC,shift,277696,c1f5cbca96bbc69fdbdb116e670ad2b7c42ab55643d8dc3b15a679065bb38064,93115d6eb67082a9dc349335accd275d96826be4,clean,PASS,build/signoff/pia_top/report.json,2e3f9d9c5b82492a6c66c439737c60f686b41d30eaa739c38a1865d2c11964b1,2026-12-21T06:48:23+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
