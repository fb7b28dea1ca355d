run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place-01,2026-12-21,338bc71-dirty,global_place,195.9,0.0,-16.4,0.193,n/a,12797.2,102457
place-01,2026-12-21,338bc71-dirty,place,154.2,0.0,-12.6,n/a,n/a,12317.7,90215
place-02,2026-12-21,f7cfcd9-dirty,global_place,115.7,0.0,-18.1,0.195,n/a,12104.6,90508
place-02,2026-12-21,f7cfcd9-dirty,place,100.6,0.0,-13.6,n/a,n/a,11572.3,77128
place-03,2026-12-22,97f991b,global_place,122.5,0.0,-18.0,0.195,n/a,12098.1,90436
place-03,2026-12-22,97f991b,place,110.7,0.0,-14.0,n/a,n/a,11567.3,77058
place-04,2026-12-22,9d4f3cc,global_place,107.9,0.0,-18.4,0.193,n/a,12097.7,90443
place-04,2026-12-22,9d4f3cc,place,95.8,0.0,-14.4,0,n/a,11565.0,77058
place-05,2026-12-22,9d4f3cc,global_place,107.9,0.0,-18.4,0.193,n/a,12097.7,90443
place-05,2026-12-22,9d4f3cc,place,97.6,0.0,-14.4,0,n/a,11705.2,77379
route-01,2026-12-22,9d4f3cc,cts,10.4,0.0,-3.9,n/a,n/a,13040.7,91140
route-01,2026-12-22,9d4f3cc,global_route,5.5,0.0,7.0,0,n/a,13095.4,91881
route-01,2026-12-22,9d4f3cc,detailed_route (stopped after pass 0),n/a,n/a,n/a,0,32992,13095.4,91881
route-02,2026-12-22,6fb1993,cts,11.4,0.0,-4.5,n/a,n/a,13167.5,91333
route-02,2026-12-22,6fb1993,global_route,5.9,0.0,8.4,0,n/a,13215.2,91981
route-02,2026-12-22,6fb1993,detailed_route,n/a,n/a,n/a,0,4,13215.2,91981
route-02,2026-12-22,6fb1993,final,23.2,0.0,1.8,0,4,13215.2,91981
eco-01,2026-12-22,5c8f120,eco (stopped by DRT-1231),n/a,n/a,n/a,n/a,n/a,n/a,n/a
route-03,2026-12-22,e8c2965,place,134.2,n/a,-12.7,n/a,n/a,n/a,77315
route-03,2026-12-22,e8c2965,cts,9.2,n/a,-0.8,n/a,n/a,n/a,91266
route-03,2026-12-22,e8c2965,global_route,15.0,n/a,8.6,0,n/a,13254.2,92335
route-03,2026-12-22,e8c2965,detailed_route,n/a,n/a,n/a,0,0,13254.2,92335
route-03,2026-12-22,e8c2965,eco (stopped by DRT-1231),n/a,n/a,n/a,n/a,n/a,n/a,n/a
route-04,2026-12-22,9aabad9,global_place,139.6,0.0,-16.4,n/a,n/a,12095.1,90373
route-04,2026-12-22,9aabad9,place,134.2,0.0,-12.7,n/a,n/a,11704.6,77315
route-04,2026-12-22,9aabad9,cts,9.2,0.0,-0.8,n/a,n/a,13166.5,91266
route-04,2026-12-22,9aabad9,global_route,15.0,0.0,9.4,0,n/a,13268.2,92448
route-04,2026-12-22,9aabad9,detailed_route,n/a,n/a,n/a,0,0,13268.2,92448
route-04,2026-12-22,9aabad9,eco,n/a,n/a,n/a,0,0,13268.6,92452
route-04,2026-12-22,dad70c1,final,59.5,0.0,4.8,0,0,13268.6,92452
signoff-03,2026-12-22,a9b6c66,whole sign-off on route-04,59.5,0.0,4.8,n/a,0,13269,92452
route-05,2026-12-22,e21a78c,place,98.7,0.0,-13.5,n/a,n/a,11703.1,77202
route-05,2026-12-22,e21a78c,cts,6.5,0.0,9.3,n/a,n/a,12434.4,81291
route-05,2026-12-22,e21a78c,global_route,6.0,0.0,-4.9,0,n/a,12546.9,82329
route-05,2026-12-22,e21a78c,final,50.4,0.0,2.1,0,0,12550.2,82349
signoff-04,2026-12-23,e21a78c,whole sign-off on route-05,50.35,0.0,2.10,n/a,0,12550,82349
route-06,2026-12-23,fea9b4b,global_route,17.6,0.0,10.0,0,n/a,12515.5,81941
route-06,2026-12-23,fea9b4b,final,53.6,0.0,7.3,0,0,12517.4,81967
signoff-05,2026-12-23,fea9b4b,whole sign-off and release run on route-06,53.61,0.0,7.29,n/a,0,12517,81967
eco-03,2026-12-23,b63baf6,eco_route,54.0,0.0,7.3,n/a,0,12517.6,81969
eco-03,2026-12-23,5e39644,final,54.0,0.0,7.3,n/a,0,12517.6,81969
signoff-06,2026-12-23,5e39644,whole sign-off runs of 1.0 (rebuilt) and 1.1 (ECO),54.02,0.0,7.28,n/a,0,12518,81969
signoff-07,2026-12-24,34ec24e,release 1.1 record: make signoff from an empty build folder (1.0 part),53.61,0.0,7.29,n/a,0,12517,81967
signoff-07,2026-12-24,34ec24e,release 1.1 record: make signoff from an empty build folder (1.1 part),54.02,0.0,7.28,n/a,0,12518,81969
route-07,2026-12-24,83a7698,global_route,12.1,0.0,6.1,0,n/a,12566.7,82315
route-07,2026-12-24,83a7698,eco_vt (flow timing; not signed off),33.91,0.0,5.01,n/a,0,n/a,n/a
route-07,2026-12-25,20db963,final,33.9,0.0,5.0,n/a,0,12568.3,82332
signoff-08,2026-12-25,20db963,whole sign-off run of release 1.2 (route-07),33.91,0.0,5.01,n/a,0,12568,82332
signoff-08,2026-12-25,20db963,release run of release 1.2 (route-07),33.91,0.0,5.01,n/a,0,12568,82332
