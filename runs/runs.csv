run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct
001,2026-12-20,place (checks failed),0.561,0.000,-0.547,,,,,
002,2026-12-20,place (checks failed),0.306,0.000,-0.537,,,535077,31089,49.0
003,2026-12-20,place,0.702,0.000,-0.556,748,,542232,32486,49.2
004,2026-12-20,place,0.645,0.000,-0.540,1586,,553457,33223,49.5
005,2026-12-20,place,-0.044,-0.093,-0.495,3,,635390,37441,51.6
006,2026-12-20,place,-0.264,-47.333,-0.468,,,638417,37416,51.7
007,2026-12-20,place,0.190,0.000,0.004,,,652500,38224,49.0
008,2026-12-20,place,0.190,0.000,-0.491,0,,637477,37304,48.6
009,2026-12-20,place,0.096,0.000,-0.374,,,763304,38966,51.6
010,2026-12-20,signoff (whole run),-1.092,-22.310,-1.020,0,1041,896208,45942,54.8
011,2026-12-20,route (sign-off extraction read in own STA),-1.752,,-0.260,0,0,,,
012,2026-12-20,signoff (whole run),-1.513,-135.300,-0.157,0,0,900740,,54.9
013,2026-12-20,signoff (whole run from a clean checkout),-1.513,-135.300,-0.157,0,0,900740,,54.9
014,2026-12-21,signoff (whole run),-0.158,-0.158,-0.024,0,1,919490,,55.4
015,2026-12-21,signoff (whole run; eco's slow session only),0.391,0.000,-0.046,0,0,928710,,52.9
016,2026-12-21,eco (stalled in the antenna session; no sign-off run),,,,,,,,
017,2026-12-21,signoff (whole run from a clean checkout; release),0.028,0.000,0.085,0,2,943472,,53.3
018,2026-12-21,signoff (clean clone in three make steps; release),-0.066,-0.066,0.068,0,0,943624,,53.3
019,2026-12-22,signoff (clean clone; make signoff at two commits; release),0.298,0.000,0.066,0,0,943651,,53.3
020,2026-12-22,signoff (one make signoff in a fresh clone; release),0.298,0.000,0.066,0,0,943651,,53.3
021,2026-12-22,signoff (one make signoff in a fresh clone on a replaced machine; rebuild of run 020),0.298,0.000,0.066,0,0,943651,,53.3
022,2026-12-23,eco 1 on release 1.0 (release 1.1; sign-off FAIL: frozen exception unused, nets_rerouted goal),0.306,0.000,0.042,0,0,944036,,53.3
023,2026-12-23,eco 1 on release 1.0 with the release's other nets held (release 1.1; sign-off OPEN: top-layer tool row only),0.305,0.000,0.042,0,0,944036,,53.3
024,2026-12-23,signoff (one make signoff in a fresh clone through release 1.0 and eco 1; both OPEN: top-layer tool row only; figures of eco 1),0.305,0.000,0.042,0,0,944036,,53.3
025,2026-12-23,eco 2 on release 1.1 (release 1.2; first session routed with 0 markers after two rounds but 4 released clock nets open in extraction; not finished),0.084,,,,0,,,
026,2026-12-24,eco 2 on release 1.1 with three RTL mends and a proved patch (release 1.2; sign-off FAIL: setup -0.131 ns; 80 start cells moved; slew and load; Metal5 coverage; final database lost before the own checks),-0.131,-8.737,0.001,0,2,961182,30283,
027,2026-12-24,eco 2 on release 1.1 in three sessions (release 1.2; sign-off FAIL: setup -2.500 ns from start-cell resizes taken back for want of room; 14 pins over slew or load; frozen placement and goals and DRC and LVS pass; own scan balance and EM fail),-2.500,-1367,0.061,0,0,961138,30283,53.7
028,2026-12-24,eco 2 on release 1.1 (release 1.2; repair session in passes crashed in odb's wire reader while it read the held nets; not finished),,,,,,,,
029,2026-12-24,eco 2 on release 1.1 (release 1.2; on run 028's insert; repair session read +0.110 ns and its extraction -1.601 ns; close session crashed on a net that lost its wire in the incremental global route; not finished),-1.601,-668.042,,,,,,
030,2026-12-24,eco 2 on release 1.1 (release 1.2; parasitics rebuilt between repair passes; sign-off FAIL: one antenna net and nets rerouted 13736 against 13450; setup hold slew load DRC LVS pass; own scan EM pass),0.017,,0.053,0,0,964032,30283,53.7
031,2026-12-24,eco 2 on release 1.1 (release 1.2; close session again with the antenna nets of its input routed anew; sign-off FAIL: nets rerouted 13736 against 13450 alone; antenna setup hold slew load DRC LVS pass; own checks pass),0.015,,0.053,0,0,964038,30283,53.7
032,2026-12-25,release 1.0 and eco 1 rebuilt on a replaced machine (ring TopMetal2 sides 5.0 um apart; macro pin antenna stage; both sign-off runs OPEN: top-layer tool row only; eco 1 setup 0.311 and 99 nets rerouted; kit-rule check FAIL on Pad.fR alone; figures of release 1.0),0.298,0.000,0.066,0,0,943662,,53.3
033,2026-12-25,eco 2 on run 032's release 1.1 (release 1.2; run 032's eco 2 layout signed off FAIL: setup -0.130 and nets rerouted 13773; new cells and diodes off held Metal2 and taken-back cells' wires kept; first session released 475 held nets against 1298; close sessions again on the extraction; sign-off OPEN: tool row and pairs lost only; nets rerouted 12873; own EM check FAIL at 100.03%; kit-rule check FAIL on Pad.fR alone),0.038,,0.039,0,0,964005,30283,53.7
