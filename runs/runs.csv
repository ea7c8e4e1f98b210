run,commit,stage_reached,wns_func_ps,tns_func_ps,hold_ps,overflow,drc,std_cell_area_um2,l_utilization,record
place-a17c414,a17c414,3_place (clean clone by .ci/run),-17.1,-17.5,not timed (ideal clocks),0,not run,9963,0.513,runs/place-a17c414.rst
cts-4360a25,4360a25,4_cts (placed database of place-a17c414; flow/cts.tcl of the working tree),-111.5,-72848.5,-10.0 (FF),not run,not run,,0.513,runs/cts-4360a25.rst
place-3c439e4,3c439e4,3_place (clean clone by .ci/run),+11.9,0,not timed (ideal clocks),0,not run,10042,0.515,runs/place-3c439e4.rst
cts-ad89f58,ad89f58,4_cts (placement of the 50% outline),+8.8,0,+8.2 (FF),not run,not run,,0.511,runs/cts-ad89f58.rst
route-9fc415d,9fc415d,signoff (whole run on 6_final),-51.4,-59.2,-7.9 (FF),0,0 (signoff drc passes),11194,0.545,runs/route-9fc415d.rst
route-76ee65a,76ee65a,signoff (whole run on 6_final),-86.1,-305.3,-10.3 (FF),0,1 marker (V1.S.2),11364,0.549,runs/route-76ee65a.rst
grt-1b812d8,1b812d8,5_grt (development build on the synthesis and floorplan of 76ee65a),-6.4,-51.9,-0.5 (FF),0,not run,,,runs/closure-89da59d.rst
grt-89da59d,89da59d,5_grt (development build on the synthesis and floorplan of 76ee65a),+10.8,0,+1.1 (FF),0,not run,,,runs/closure-89da59d.rst
rebuild-0c2a12d,0c2a12d,signoff (whole run on 6_final with the pending list and views of 0c2a12d; stages built from an empty folder by 7b2ca7c up to the detailed route and by 0c2a12d from the ECO on),+0.3,0,+3.1 (FF),0,0 (signoff drc passes),11249,0.546,runs/rebuild-0c2a12d.rst
clearance-a764309,a764309,signoff (whole run on 6_final; every stage built from an empty folder by a764309),+2.9,0,+3.0 (FF),0,0 (signoff drc passes; routing fails on 2 M4 corner-spacing markers),11274,0.547,runs/clearance-a764309.rst
release-1.0,2068bf8,signoff (whole run on 6_final; every stage built from an empty folder by 2068bf8; sign-off of ccc31c4 with its views),+5.9,0,+1.5 (FF),0,0 (signoff drc passes),11244,0.546,runs/release-1.0.rst
repeat-81bdbcb,81bdbcb,5_grt (probes on the builds of 2068bf8 and a764309: placement logs and DEFs compared; global route twice from one tree database),-38.0 (global route),-63.7 (global route),+0.5 (FF; global route),0,not run,,,runs/repeat-81bdbcb.rst
builds-eeee0fe,eeee0fe,6_drt (two builds side by side from empty folders; stopped in the main route after the trunk rounds left clock_trunk_3_19_output off M6/M7),+9.2 (global route),0,+0.5 (FF; global route),0,not run,,,runs/release-1.1.rst
trunk-07e8e21,07e8e21,6_drt (trunk rounds on the global route of builds-eeee0fe; stopped after round 2 with 45 trunk nets off M6/M7),,,,0,not run,,,runs/release-1.1.rst
builds-bfba19d,bfba19d,6_eco (two builds from copies of builds-eeee0fe's first five stages; detailed route equal and clean; stopped in the ECO after its cut repair left clock_trunk_3_6_output off M6/M7),-11.7 (detailed route),-66.5 (detailed route),-11.0 (FF; detailed route),0,0 router violations,,,runs/release-1.1.rst
release-1.1,5a6ae30,signoff (whole run of b4503b8 on build B3; B3 and B4 equal in all 39 stage outputs; first five stages copied from builds-eeee0fe),+7.6,0,+9.0 (FF),0,0 (signoff drc passes),11240,0.546,runs/release-1.1.rst
dev-339ed69,339ed69,5_grt (development builds: D3 and D4 of 339ed69's RTL, D1 and D2 of earlier uncommitted forms of it; D3's global route stopped),-11.9 (tree; D3),-39.6 (tree; D3),+5.3 (FF; tree; D3),not run,not run,,0.515,runs/release-1.2.rst
builds-aaac93a,aaac93a,6_eco (two builds side by side from empty folders; equal up to the ECO; the ECO stopped on a slew miss of 321.1 ps left),-16.4 (ECO),-181.0 (ECO),+8.5 (FF; ECO),0,0 router violations,,,runs/release-1.2.rst
release-1.2,9c577b2,signoff (whole run of 2bf2eb7 on build R1; R1 and R2 from empty folders equal in all 42 stage outputs; ECO and later stages at 9c577b2),+5.7,0,+8.2 (FF),0,0 (signoff drc passes),11316,0.548,runs/release-1.2.rst
candidates-a9f9f59,a9f9f59,2_floorplan (ten floorplan candidates c1 to c11 with the drop stand-in; c11 is a9f9f59),not run,not run,not run,not run,not run,,,runs/release-1.3.rst
dev-packer-pull,a120966 (place.tcl change not committed; the stages it ran are those of 9c577b2),5_grt (two development runs from release 1.2's floorplan; the packer pull; taken out),-124.3 (grt; run 2),-4998.8 (grt; run 2),+6.0 (FF; grt; run 2),0,not run,,,runs/release-1.3.rst
build-S1-a9f9f59,a9f9f59,6_eco (build S1 from an empty folder; the ECO stopped on 2 clock-trunk nets off M6/M7; sign-off --only power and ir on its ECO database: 78.5 mW; drop 1.33% VDD and 1.85% VSS),+10.4 (ECO; flow timing),0,+9.0 (FF; ECO; flow timing),0,0 router violations,,,runs/release-1.3.rst
dev-trunk-d1-d3,d6d1d73 (working tree; d3's flow is d6d1d73's),6_drt (development builds from build S1's databases: d1 all windows cut (stopped in round 1); d2 round 4 with other windows open (rule FAIL 1 net); d3 as released: trunk rule PASS on 6_trunk.odb and 6_drt.odb),-20.5 (d3 drt),-376.3 (d3 drt),-2.9 (FF; d3 drt),0,0 router violations (d3),,,runs/release-1.3.rst
build-A-6f395fa,d6d1d73 to check-views; views again at 6f395fa,views (from an empty folder; whole sign-off --record SIGNOFF PASS: 78.5 mW; drop 1.28% VDD and 1.81% VSS; --release SIGNOFF PASS),+16.4 (sign-off SS),0,+8.8 (FF; sign-off; every mode),0,pass (sign-off DRC and LVS),11247.0,0.546,runs/release-1.3.rst
build-B-6f395fa,d6d1d73 to check-views; views again at 6f395fa,views (from an empty folder beside A; 46 of 46 stage outputs equal to A's; sign-off not run),+16.4 (equal to A),0,+8.8 (equal to A),0,not run (equal to A's GDS),11247.0,0.546,runs/release-1.3.rst
build-R14-8942f18,3a02680 to views (stage inputs equal to 8942f18's); make -j2 signoff at 8942f18,views (from an empty folder; 39 of 39 stage outputs equal to build A of 6f395fa; signoff/moc.toml SIGNOFF PASS: 78.5 mW; drop 1.28% VDD and 1.81% VSS),+16.4 (sign-off SS),0,+8.8 (FF; sign-off; every mode),0,pass (sign-off DRC and LVS),11247.0,0.546,runs/release-1.4.rst
eco-E1-8942f18,8942f18,views of the ECO (release 1.4 on build R14's 6_eco.odb; make -j2 signoff; signoff/moc_eco.toml --record SIGNOFF PASS; --release SIGNOFF PASS at a110558),+16.4 (sign-off SS),0,+9.0 (FF; sign-off; every mode),0 (incremental),pass (sign-off DRC and LVS),11268.4,0.547,runs/release-1.4.rst
eco-E2-81dafd2,81dafd2 (views/release-1.4 as committed in 8942f18),views of the ECO (release 1.4 on build A's 6_eco.odb; 28 of 32 ECO outputs byte-equal to E1's and the 3 mode SDCs equal once sorted; signoff/moc_eco.toml --record SIGNOFF PASS in its clone),+16.4 (sign-off SS),0,+9.0 (FF; sign-off; every mode),0 (incremental),pass (sign-off DRC and LVS),11268.4,0.547,runs/release-1.4.rst
build-A-release-1.5,c87d198 from an empty folder (ECO stage again at 6b560d5); make signoff SIGNOFF_FLAGS=--record then --release,views (signoff/moc.toml --record SIGNOFF PASS and --release SIGNOFF PASS: 77.7 mW; drop 1.33% VDD and 1.79% VSS; 50 spare groups; trunk-windows pass),+13.7 (sign-off SS),0,+8.0 (FF; sign-off; every mode),0,pass (sign-off DRC and LVS),11238.6,0.546,runs/release-1.5.rst
build-B-release-1.5,c87d198 from an empty folder beside A (ECO stage again at 6b560d5),views (50 of 50 stage outputs equal to A's; routed report and trunk-windows pass; no sign-off run),+12.4 (ECO stage SS),0,+9.0 (ECO stage FF),0,0 router violations,11238.6,0.546,runs/release-1.5.rst
build-A-release-1.5.1,69cf2fd from an empty folder; make signoff SIGNOFF_FLAGS=--record then --release,views (signoff/moc.toml --record SIGNOFF PASS: 77.6 mW; drop 1.36% VDD and 1.80% VSS; trunk-windows pass),+6.2 (sign-off SS),0,+9.0 (FF; sign-off; every mode),0,pass (sign-off DRC and LVS),11265.2,0.547,runs/release-1.5.1.rst
build-B-release-1.5.1,69cf2fd from an empty folder beside A,views (49 of 50 stage outputs equal to A's; routed report passes; no sign-off run),+11.3 (ECO stage SS),0,+8.7 (ECO stage FF),0,0 router violations,11265.2,0.547,runs/release-1.5.1.rst
