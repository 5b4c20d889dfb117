run,commit,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
first-synthesis-l2,64572ab,azc_part,synthesis,,,,,,306358,,L = 2; 23150 cells
first-synthesis-l1,64572ab,azc_part,synthesis,,,,,,208329,,L = 1; 14903 cells
placement-1,d76af89,azc_part,placement and repair,0.524,0.000,0.025,,,267459,60.8,slow corner func; fast hold 0.029
placement-1,d76af89,azc_top,placement and repair,-0.635,-20.733,0.031,,,850691,58.5,slow corner func; solver u_cmac paths
backend-1,c6f5534,azc_part,sign-off,-0.680,-15.530,-0.019,0,0,284932,81.6,drc 0; lvs pass; ir 0.243%; power 25.3 mW
backend-1,c6f5534,azc_top,clock tree,-2.005,-925.8,0.031,,,,62.5,scan_en paths; skew 1.82 ns; global route not converged
placement-2,29eddc9,azc_part,placement and repair,0.591,0.000,0.031,,,275907,61.1,slow corner func; fast hold 0.031; 141 rows
placement-2,29eddc9,azc_top,placement and repair,-0.002,-0.002,0.033,,,824257,47.0,slow corner func; solver u_cmac swap copy
backend-2,43fb92b,azc_part,sign-off,0.180,0.000,0.066,0,0,303919,67.3,SIGNOFF PASS with 28 checks; ir 0.26%; power 25.86 mW
backend-2,96c393a,azc_top,sign-off,-0.275,-0.767,0.076,0,282,,,hold from the flow's extraction; 55 router violations after route and 282 after ECO; ir VDD 1.08% VSS 7.74%
backend-3,7019086,azc_top,sign-off,-0.526,,-0.012,0,427,,,setup in the complex unit's multipliers; 427 router violations after the ECO; rtl gatesim crossings ir pass
backend-3,7019086,azc_part,sign-off,0.180,0.000,0.066,0,0,303919,67.3,SIGNOFF PASS with 29 checks on the layout of 43fb92b
backend-4,0ece009,azc_top,placement and repair,-0.473,-7.483,0.032,,,,47.1,table SRAM in the southeast corner; 25 buffers of packed chains removed
backend-4,0ece009,azc_top,global route,-1.165,-125.913,0.000,0,,917332,,333 unloaded cells removed; ports and long wires buffered before the route
backend-4,0ece009,azc_top,detailed route,,,,,10,,,Metal2 spacing in the solver (backend-3: 72 beside the table SRAM)
backend-4,47210f6,azc_top,sign-off,-0.163,-1.186,-0.004,0,0,919556,,first ECO: three buf_1 of skew; clock slew 186 ps over 150; routing LVS DRC clean
backend-4,ab0400f,azc_top,sign-off slack and clocks,-0.225,-2.685,0.062,,,,,second ECO: buf_2 next to the registers and buffering after sizing; clocks pass
backend-4,25943a2,azc_top,ECO,-0.177,-0.714,0.069,,7,,,third ECO: skew with buf_2 next to the registers; swap and busy registers a tree level earlier; sizing alone
backend-4,25943a2,azc_top,sign-off,-0.177,-0.714,0.062,0,0,921947,84.0,SIGNOFF OPEN with 29 checks; only slack fails; routing LVS DRC clocks IR pass
backend-5,5c1779f,azc_part,sign-off,0.382,0.000,0.056,0,0,302268,,SIGNOFF PASS with 29 checks on the current flow; scan_en cut to scan_out in the flow; 132 unloaded cells removed at the floorplan
backend-5,73d927b,azc_top,placement and repair,0.006,0.000,0.032,,,851081,47.0,operation register and radix-4 multipliers; placed on the partition's earlier placed views
backend-5,539e5f8,azc_top,global route,-0.713,-117.549,0.037,0,,930978,,serial unit path into z_i
backend-5,539e5f8,azc_top,ECO,0.133,0.000,0.088,,1,,,no useful skew needed
backend-5,539e5f8,azc_top,sign-off,0.133,,0.068,0,0,932645,,preview on the working build: every check but the stale pending row; record and levels
release-1,539e5f8,azc_part,placement and repair,0.359,0.000,0.031,,,274715,60.8,clean clone and empty build
release-1,539e5f8,azc_part,ECO,0.191,0.000,0.065,,0,,,the same layout as backend-5
release-1,4a9424b,azc_part,sign-off,0.382,0.000,0.056,0,0,302268,,SIGNOFF PASS with 29 checks; release run PASS with 30
release-1,539e5f8,azc_top,placement and repair,-0.462,-8.171,0.031,,,851411,47.0,k2 multiplier paths; misses the 5% bar by 0.032 ns
release-1,539e5f8,azc_top,clock tree,-0.018,-0.018,0.030,,,898380,49.6,skew 0.387 ns over both levels in the flow's estimate
release-1,539e5f8,azc_top,global route,-0.733,-123.710,0.042,0,,930784,,
release-1,539e5f8,azc_top,ECO,0.127,0.000,0.098,,2,,,no useful skew needed; 873 nets routed again
release-1,4a9424b,azc_top,sign-off,0.115,,0.058,0,0,933179,,release run SIGNOFF PASS with 31 checks; the side-by-side run of the make failed LVS and levels and lost DRC to memory
eco-1,e5cf627,azc_top,functional ECO,0.127,0.000,0.098,,0,,,release 1.1 on the release-1 top: 17 cells added; 46 nets routed again (10 beside the patch); 0 moved
eco-1,e5cf627,azc_top,sign-off,0.115,,0.058,0,0,933378,,azc_top-eco SIGNOFF PASS with 31 checks; frozen to release-1 outside the patch
release-1.1,c77ef49,azc_part,sign-off,0.382,,0.056,0,0,,,clean make signoff; release run SIGNOFF PASS with 30 checks; the partition of release-1 bit for bit but the GDS date stamps
release-1.1,52c0f5c,azc_top,sign-off,0.115,,0.058,0,0,933378,,clean make signoff; azc_top-eco release run SIGNOFF PASS with 32 checks; rebuilt 1.0 top equal to release-1; 17 cells added by the ECO
release-1.2,ccf9105,azc_part,antenna ECO,0.216,0.000,0.065,,0,,,8 diodes at 7 nets above 90% of the antenna limit (two rounds); 17 nets routed again (10 beside the repair); 0 moved
release-1.2,ccf9105,azc_part,sign-off,0.382,,0.056,0,0,302312,,clean make signoff at one commit; azc_part-eco release run SIGNOFF PASS with 31 checks; 1.0 partition rebuilt bit for bit
release-1.2,ccf9105,azc_top,functional and antenna ECO,0.127,0.000,0.098,,0,,,release 1.1's 17 cells and 12 diodes on the rebuilt 1.0 top; 65 nets routed again (18 beside); 0 moved
release-1.2,ccf9105,azc_top,sign-off,0.115,,0.058,0,0,933443,,clean make signoff at one commit; azc_top-eco release run SIGNOFF PASS with 32 checks; 1.0 top rebuilt bit for bit
build-2.0,0dfef21,azc_part,placement,0.443,0.000,0.029,,,,62.1,33 spare groups held through global placement; setup before repair (1.2: 0.359)
build-2.0,0dfef21,azc_part,sign-off,0.470,,0.063,0,0,308488,,clean make signoff at one commit; signoff run --record SIGNOFF PASS with 29 checks; 29 diodes on 29 nets; utilization 68.3%
build-2.0,0dfef21,azc_top,placement,-0.002,-0.002,0.029,,,,50.7,114 spare groups and the port stage's flops held through global placement; 200 um wire split
build-2.0,0dfef21,azc_top,sign-off,-0.142,,0.060,0,0,971865,,signoff run --record SIGNOFF FAIL on slack only: scan_in[6] to u_part3/scan_in[0] in func and func_off
build-2.0b,f004f36,azc_top,placement,-0.030,-0.124,0.029,,,,50.1,scan ports at their half-period budgets in the flow; 114 spare groups; port stage beside the out_ pins
build-2.0b,f004f36,azc_top,sign-off,0.190,,0.022,0,0,962069,,top rebuilt on build-2.0's partition; signoff run --record SIGNOFF PASS with 30 checks; flat port groups at +0.353 ns or more; strict antenna deck 10 markers in the partition
build-2.0c-first,1f3ac88,azc_part,sign-off,,,,,,,,stopped in DRC after electrical failed: u_weight0/u_macro/A_DOUT[21] 66.49 fF against 64 fF at the slow corner; 26 other checks passed, DRC not finished; strict antenna deck no marker (diode on A_ADDR[7] from the router's own 196.7)
build-2.0c,8749e5d,azc_part,placement,0.443,0.000,0.029,,,280666,62.1,partition placement of 1f3ac88 (sources and flow unchanged to 8749e5d before the ECO)
build-2.0c,8749e5d,azc_part,sign-off,0.374,,0.069,0,0,308502,68.3,signoff run --record SIGNOFF PASS 29 checks; ECO_CAP_MARGIN 45; 15 antenna diodes with the SRAM pin ratios; flow's own slow timing +0.37 ns from registers
build-2.0c,8749e5d,azc_top,placement,-0.034,-0.090,0.031,,,910401,50.3,table SRAM registers without reset
build-2.0c,8749e5d,azc_top,sign-off,0.170,,0.057,0,0,966502,,signoff run --record SIGNOFF PASS 30 checks; flat hold fast +0.082 func and +0.057 shift; clk skew 0.445 ns; project checks 19 early and 18 late pass
release-2.0,8749e5d,azc_part,sign-off,0.374,,0.069,0,0,308502,68.3,make signoff SIGNOFF_ARGS=--release from a clean clone; SIGNOFF PASS 30 checks with the record compared; final.odb equal to build-2.0c's
release-2.0,8749e5d,azc_top,sign-off,0.170,,0.057,0,0,966502,,SIGNOFF PASS 31 checks with the record compared; 11_eco.odb equal to build-2.0c's; project checks 19 and 18 pass; make handoff 76 files
build-2.1,1fc6e02,azc_part,sign-off,0.374,,0.069,0,0,308502,68.3,partition databases of build-2.0c (stages not redone); signoff run --record SIGNOFF PASS 29 checks
build-2.1,1fc6e02,azc_top,placement,-0.028,-0.113,0.032,,,910439,50.3,table handshake cleared at clk edges; engine read held a cycle
build-2.1,1fc6e02,azc_top,sign-off,0.270,,0.075,0,0,962849,,signoff run --record SIGNOFF PASS 30 checks; ECO 0 router violations; flat hold fast +0.084 func and +0.075 shift; clk skew 0.372 ns; project checks 19 early and 18 late pass
release-2.1,bc7ef7c,azc_part,sign-off,0.374,,0.069,0,0,308502,68.3,make signoff SIGNOFF_ARGS=--release from a clean clone; SIGNOFF PASS 30 checks with the record compared; final.odb equal to build-2.1's (and build-2.0c's)
release-2.1,bc7ef7c,azc_top,sign-off,0.270,,0.075,0,0,962849,,SIGNOFF PASS 31 checks with the record compared; 11_eco.odb and final.odb equal to build-2.1's; project checks 19 and 18 pass
release-2.2,e80c62b,azc_part,sign-off,0.374,,0.069,0,0,308502,68.3,make signoff SIGNOFF_ARGS=--release from a clean clone; SIGNOFF PASS 30 checks with the record compared; final.odb equal to a rebuild of 02b3764
release-2.2,e80c62b,azc_top,sign-off,0.270,,0.075,0,0,962849,,tap straps 5 um apart; SIGNOFF PASS 31 checks with the record compared; DEF differs from 2.1's only in the tap straps; project checks 21 and 18 pass; wide-space check (e61d5b1) 0 at both levels (4 TM2.bR on 2.1)
