file,level,view,corner_or_mode,bytes,sha256,commit,work_tree,signoff,signoff_report,signoff_report_sha256,signoff_report_time,signoff_note
pia_tile.gds,pia_tile,GDS,,42217898,c0f9fe8bfee74c73f40a4bad4893311066f88c21a2630671a9e6fa5049fd8476,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile.lef,pia_tile,LEF,,126520,b7b47bc0e3d8dbf03503eee17b563cd79c8032eac9390671df460440b91b6300,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile.v,pia_tile,netlist,,3561108,d884d5bf430adf372ab5f90ccbd39aec12bd8ad7bf8ea2380dcf5c9c55cfa0db,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_SS.lib,pia_tile,Liberty,SS,2027315,ab661c3929f3b32f7c90791fad9046f63aafdb161a60070c9ea56113fd9ca724,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_SS.spef,pia_tile,SPEF,SS,27944574,d20d0cb5a804b0a1d234548e27979245a1130124a7bce7a7e1e8316a0c20c7e8,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_TT.lib,pia_tile,Liberty,TT,2027030,d910cac2cf48557a29c41ec324be2405aeb6a520bbc52359758cb91f8442430c,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_TT.spef,pia_tile,SPEF,TT,27944553,757efcd5c0c2b5f92a6f2a1dd2063e437f656aefc58f19911fb2d8fbb2b4995b,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_FF.lib,pia_tile,Liberty,FF,2044851,467850364b054e41d6b79e56065cc368a12ea26e460d28af140f8fa568e6af0a,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_FF.spef,pia_tile,SPEF,FF,27944562,629fe7badc17bbe0bc408f489b96e84117a0813ccf1617618a0641c49998ee0f,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_func.sdc,pia_tile,SDC,func,356047,143fd1d6783deff2bc0cd1899ed3cafcbab6dd5bb382d0606228fe1f9cabc8b6,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_tile_shift.sdc,pia_tile,SDC,shift,356910,2ccab6c99f1f83eba082d9bbd588d2f98300230d81f9481f1875868c92cb1cf7,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_tile/report.json,6f069659c3fa438d6e0c25b65ae2487c53d0be31f241b90dd59d47ce465dc80d,2026-12-22T03:11:28+00:00,read build/pia_tile/11_eco.def and build/pia_tile/pia_tile.gds as they are now
pia_top.gds,pia_top,GDS,,153862400,769522ac9f785c46e7a1bdb93c57abacb9cdeb76c709a4949183721453f56576,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top.lef,pia_top,LEF,,7083309,e2dd1f46ff33965b23879d6abcbefd04f4663bdccef128c35b08f73f50eb1a2d,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top.v,pia_top,netlist,,7510124,16ba6697122ad9592430d7e7af88f20165255f847048fb5e36889825af6d61b2,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_SS.lib,pia_top,Liberty,SS,1524119,7697c94d6b8bd3ca6c48d73a01c8215242d5a8e9b579f3f2be2df131e214ec1c,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_SS.spef,pia_top,SPEF,SS,66109962,946857d5ebb8d33ea8e57886cffa0630dd7a4438886eded27f7563b61db48a2d,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_TT.lib,pia_top,Liberty,TT,1497657,2fc2f56431da25e7dbaeac54cf7858cbd7d9c2c6d9fe5452c909f3e09c89aa82,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_TT.spef,pia_top,SPEF,TT,66110018,16d1740976289237c7fb7b5c8dc52b95c3ab863e27c4dcc843ab6c0c0153480c,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_FF.lib,pia_top,Liberty,FF,1489242,3848c9ef75e88a9c7947784de22f333a38ac8850a45a88ba9036a747c70b39e8,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_FF.spef,pia_top,SPEF,FF,66110206,0706f077afb8ebc1b4792038b4a318c642f14f232cfaf770ff8d629e0ff8d71e,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_func.sdc,pia_top,SDC,func,247691,65487c50412b66642f09bef45ade2107dd9e4fd631e999e2348a56ea61c48d9e,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
pia_top_shift.sdc,pia_top,SDC,shift,247456,f360590519dc91fbc3196534296fb48d544785066f051b82304dc98d0155628a,db17a5ecf4ec821b15efa9673ab17c9d3e3b9849,clean,PASS,build/signoff/pia_top/report.json,896cf754340eb784a8d54b78bf4417f9a8c953932e99352e91ee31aee6b94736,2026-12-22T04:05:52+00:00,read build/pia_top/10_detail_route.def and build/pia_top/pia_top.gds as they are now
