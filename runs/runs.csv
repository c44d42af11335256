run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,commit,note
001,2026-12-23,jrx_link,detailed placement,1.265,0.000,-0.573,not routed,not routed,498149,none,private stub of the partition: grid and input constraints decided
002,2026-12-23,jrx_link,detailed placement,0.084,0.000,-0.606,not routed,not routed,666788,9c32083,first placement of the partition RTL: func 0.084 mbist 0.084 shift 0.971; hold on SRAM inputs before the tree
003,2026-12-23,jrx_link,detailed placement,0.084,0.000,-0.606,not routed,not routed,666788,5bd367e,early sign-off: unused ring_clk to link_clk bound removed; lock constrained exceptions sdc pass
004,2026-12-23,jrx_link,detailed placement,0.084,0.000,-0.606,not routed,not routed,666788,246a98e,bad inputs: misspelt port and moved unfixed SRAM fail the checks; report counts ports without delay
005,2026-12-23,jrx_top,detailed placement,-5.127,-181.474,-0.450,not routed,not routed,450780,aa2a6ea,stand-in partition views: one fence a link in the west column and global placement by wire length decided
006,2026-12-23,jrx_top,detailed placement,-0.246,-0.246,-0.502,not routed,not routed,447317,471bbd4,first placement with the partition's views: func -0.246 mbist -0.246 shift 0.923; repaired buffers regrouped by place; early sdc needs two configuration entries
007,2026-12-23,jrx_link,final layout and GDS,1.136,0.000,0.048,0,0,677573,89ec931,routed to GDS: SRAMs tapped at the trunk's first split with one delay stage (lead 0.47 to 0.50 ns); repair in all six scenes; sign-off layout and timing pass
008,2026-12-23,jrx_link,final layout and GDS,1.136,0.000,0.121,0,0,678557,8b82d72,repair on extracted wires keeps 0.08 ns of hold: 130 hold buffers lift fast-corner hold from 0.048 to 0.121 ns; whole sign-off fails on the bench alone
009,2026-12-24,both,routed partition and placed top,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,944d228,first runs of the own sign-off scripts on development netlists: latency scan reset BIST pass; power 291.17 mW idle 8.6% one link 30.6% (estimates); flat timing not run for want of top parasitics
010,2026-12-24,jrx_top,final layout and GDS,0.224,0.000,0.101,19,not run,not recorded,38cfe11,top clock trees and route: SRAM feed chains; global route overflow from 25300 to 19 tracks; router 0 violations; sign-off timing before port buffers failed port_buffers only
011,2026-12-24,jrx_link,sign-off,1.689,0.000,0.119,0,0,675667,186b411,whole sign-off on the frozen RTL: SIGNOFF PASS with 28 checks passed; figures recorded
012,2026-12-24,jrx_top,sign-off,0.144,0.000,0.119,19,0,476490,0529c85,whole sign-off: all checks pass but IR drop on VSS 1.364% (limit 1.3%) and 4 slew pins at the slow corner; LVS passed on its own rerun
013,2026-12-24,both,final netlists,0.050,0.000,0.094,not applicable,not applicable,not applicable,93b24d2,own checks: flat timing after the tree and the shift reset bound; latency 8 and 9; power 5.2% idle and 27.9% one link; scan and BIST pass
014,2026-12-24,jrx_top,sign-off,0.328,0.000,0.127,35,0,494624,94e23c3,whole sign-off: SIGNOFF PASS with 30 checks passed; taps above the columns take VSS drop to 1.131%; scan_en slews repaired; channel repair strap taken out of TopMetal2
015,2026-12-24,both,final netlists,0.327,0.000,0.117,not applicable,not applicable,not applicable,609a2f8,own checks on the signed-off layouts: flat timing, latency, scan, reset, power 5.2% and 27.8%, BIST all pass
016,2026-12-24,both,function,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,0e99bc2,surviving mutants: top control 18/20 to 19/20 by a LANE_ALIGN read across a link reset; 4 equivalent and 2 kept with reasons; ILAS octets dropped at the phase step miss CODE_ERROR (weakness)
017,2026-12-24,both,hand-off views,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,ac43565,constraints of each mode in the views; top LEF supply pins on TopMetal2; hand-off check 8 of 50 missed on run 014 layout: SPEF slack rows from the router extraction and one plan pin side
018,2026-12-24,both,final netlists,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,4b8d4db,power on run 014 netlists: 296.77 mW zero delay and 303.41 mW with typical delays and glitches; idle 5.2%; one link 27.8%; idle clock-tree cells listed (estimates)
019,2026-12-24,both,sign-off,0.328,0.000,0.119,35,0,494624,574e1a0,one make signoff from a clean checkout in 56 min 55 s at 4 threads: SIGNOFF PASS at jrx_link (30) and jrx_top (31) and every own script; layouts of runs 011 and 014 rebuilt exactly
020,2026-12-24,jrx_top,final layout and GDS,0.349,0.000,0.131,1,not run,not recorded,8639576,global route 35 to 1 track over; SRAM leads 0.44-0.62 ns; IR VDD 1.040 VSS 1.174; hold cells on SRAM inputs 249 to 264; sign-off timing and IR only
021,2026-12-24,jrx_top,extra DRC rules,not applicable,not applicable,not applicable,not applicable,0,not applicable,bc5518e,kit's extra DRC rules on the top's GDS in their own configuration: 0 markers on the release GDS (48 min); run 014's GDS 0 counted and one M2.d marker inside a partition outline
022,2026-12-24,both,sign-off and release,0.349,0.000,0.119,1,0,488026,bc5518e,release make signoff from a clean checkout in 79 min 46 s: SIGNOFF PASS at jrx_link (30) and jrx_top (31) and every own script; signoff run --release passes at both levels; hand-off check 12 of 50 missed (SPEF slack and one plan pin side)
023,2026-12-24,jrx_link,functional ECO and sign-off,0.543,0.000,0.124,0,0,312760,6893766,ECO of release 1.0 for L6 and L7 (top 1.1: 30 passed and record failed on power +2.9%): 2541 cells added (8 registers) 13 removed none moved; repair on sign-off parasitics; SIGNOFF PASS jrx_link 30 with frozen; new tests fail on 1.0 and pass patched; top 1.1 sign-off and clean make signoff not finished
024,2026-12-24,both,ECO with scan step and sign-off,0.200,0.000,0.124,1,0,488026,c507eb1,release 1.1 sources committed and ECO start built from bc5518e by sha1; new flops swapped to scan and stitched (link_clk chains 2208); scan check fails on 32 off-chain flops before; bench merges; SIGNOFF PASS jrx_link and jrx_top with --record; hand-off check 50 of 50
025,2026-12-24,both,sign-off and release,0.200,0.000,0.124,1,0,488026,c507eb1,release 1.1 make signoff from a clean checkout in 62 min 32 s: SIGNOFF PASS at jrx_link (30) and jrx_top (30) and every own script; record passes at both levels; check-handoff 50 of 50
026,2026-12-24,both,spares and sign-off,0.349,0.000,0.116,1,0,497694,e0b3811,release 1.2 working build: partition rebuilt by the flow with 22 spare groups at 1.0's outline (frozen pins/outline pass; setup 1.107 to 1.559 over four builds); top 36 spare groups by ECO (648 cells added; frozen pass); SIGNOFF PASS jrx_link 30 and jrx_top 31 with --record; flat timing and delayed power failed on unconnected spare outputs and passed after the count fix at 9543097; check-handoff 50 of 50; release-1.1 rebuilt by sha1
027,2026-12-25,both,sign-off and release,0.349,0.000,0.116,1,0,497694,c9fc128,release 1.2 make signoff from a clean checkout in 65 min 5 s: SIGNOFF PASS at jrx_link (30) and jrx_top (31) and every own script (13 passed); record passes at both levels; signoff run --release passes at both levels; check-handoff 50 of 50; final DEF files equal run 026's; CI 5 passed
028,2026-12-25,jrx_top,metal-only change and sign-off,0.349,0.000,0.131,1,0,497694,dde144c,release 1.3 working build: 15 spare cells of 7 groups (NAND2 and inverters; one flop/NAND2/inverter a group keeps every kind free) joined on release 1.2's top; 51 nets routed with every other wire held; frozen base layers pass (0 cells added); masks only Metal1-5 and Via1-4; first patch failed spare reach (AND2 864 um) and first stage's scan hold 0.066; SIGNOFF PASS jrx_top 31 with --record; extra DRC 862 rules no marker; release-1.2 and release-1.1 rebuilt by sha1; CI 5 passed
029,2026-12-25,both,sign-off from a clean checkout,0.349,0.000,0.131,1,0,497694,dde144c,stopped: SIGNOFF PASS jrx_link 30; jrx_top FAIL on equiv size gatesim record for want of the top's 1.3 synthesis in the clean build folder (make signoff did not build it); fixed in d03bfa2
030,2026-12-25,both,sign-off and release,0.349,0.000,0.131,1,0,497694,d03bfa2,release 1.3 make signoff from a clean checkout in 56 min 49 s: SIGNOFF PASS at jrx_link (30) and jrx_top (31) and every own script (14 passed); record passes at both levels; final DEF files equal run 028's (partition f69d40ad as 1.2; top 14405c43); signoff run --release passes at both levels; check-handoff 50 of 50; extra DRC 862 rules no marker
031,2026-12-25,both,power breakdown of release 1.3,0.349,0.000,0.131,1,0,497694,d03bfa2,full-load power of run 030 by level unit clock branch and register bank: cells 168.20 mW (Sequential 86.38 Combinational 53.61 Clock 28.20); banks changing on under 1% of cycles 15.60 mW and 1-20% 5.92 mW; every release 1.3 gate open at full load; crossbar logic 20.16 mW
032,2026-12-25,both,clock gates and both levels laid out again (working build),0.157,0.000,0.116,0,0,489523,4c1ae3b,release 1.4 attempt 1: bank clock gates and aligner data held at zero; standard cells at full load 143.42 mW against 168.19 (-14.7%; target 151.4); total 281.59 mW; top setup +0.157 hold +0.139; partition +1.713/+0.116; flat +0.157/+0.107; top global route without overflow; frozen ports pins pin order outline against 1.3 at both levels; mutants top 26/30 with the SYSREF extra bench (25/30 locked bench alone)
033,2026-12-25,both,sign-off and release checks from a clean checkout,0.157,0.000,0.107,0,0,489523,09c6c20,release 1.4 make signoff from a clean checkout in 66 min 17 s: SIGNOFF PASS at jrx_link (30) and jrx_top (31) and every own script (11 passed); final DEF files equal run 032s; record passes at both levels; --release passes at jrx_link and fails at jrx_top on mutants alone (25/30 with the locked bench); check-handoff 44 of 50 (six partition slack rows at typ and fast); extra DRC no marker; release-1.3 release-1.2 release-1.1 release-1.0 rebuilt by sha1
034,2026-12-25,jrx_link,final layout and sign-off timing,1.661,0.000,0.119,0,0,341178,ef01b29,partition tree balanced: SRAM feeds and any register delay stage on the trunk above every clock gate; link_clk spread at slow 0.470 to 0.116 ns; SRAM leads trimmed to 0.508-0.525 ns; synchronizer stages at most 9.96 um apart (575.04); hold cells at SRAM inputs 191 to 351; eco hold margin 0.12; top not laid out again
035,2026-12-25,both,capture mode and hand-off constraints at every corner (run 033 layouts),0.157,0.000,0.116,0,0,489523,5055135,capture timed at both levels (partition +20.747/+0.117 top +1.010/+0.139 worst corner; removal +3.218 ns at the top); scan ports 40% of the chain clock period in SDC and configuration; mode constraints written a corner a session in OpenROAD; SIGNOFF PASS at jrx_link (30) and jrx_top (31) with --record; check-handoff 92 of 92
036,2026-12-25,both,leaves balanced synchronizers gathered flow vias and sign-off (working build),0.195,0.000,0.121,0,0,503481,4e33fec,top clock leaves and partition pins balanced after the tree and on the extracted wires (712 buffers); link_clk spread slow partition 0.164 top 0.159 ns; synchronizer stages 18.96 and 9.54 um; hold cells at SRAM inputs top 367 to 199 and partition 367; flow vias at the kit resistance (correlation -17 to +15 ps on run 033 layout and -63 to +53 ps on this one; repair guard 0.2 ns); capture repaired by the flow; make signoff with --record at e9aaec6 SIGNOFF PASS both levels; flat timing passes at 73cf126 (func +0.194/+0.118; gating checks of gates held open left out); standard cells 149.18 mW; total 287.34 mW
037,2026-12-25,both,sign-off from a clean checkout,0.195,0.000,0.118,0,0,503481,4e33fec,release 1.4 make signoff from a clean checkout in 77 min 32 s: SIGNOFF PASS at jrx_link (30) and jrx_top (31) and every own script (11 passed; flat timing passes); final DEF files equal run 036s; record passes at both levels; release-1.3 release-1.2 and release-1.0 rebuilt by sha1
038,2026-12-26,jrx_top,final layout (working build; trials a to g),0.209,0.000,0.135,0,0,503654,99ffd0e,"top laid out again: port buffers fixed after detailed placement (farthest 380.16 to 12.90 um; partition 15.24 um with its layout unchanged); crossing SRAM feeds trimmed by the masters of two trim cells and the feed buffer (leads 0.483 to 0.520 ns on the flow extraction; hold cells at the SRAM inputs 199 to 365); leaf buffers resized and new ones sized per leaf with routed chains ahead of the leaf buffer (522 balancing cells against 712; relative clock power 12.68 against 14.10 mW; link_clk spread 0.138 ns flow); routed repair 0.05 ns beyond its aim ended at +0.209 ns; setup and hold are the flow figures"
039,2026-12-26,both,sign-off of run 038 (working build) and routed repair of static test nets,0.259,0.000,0.134,0,0,503135,b221ece,"make signoff with --record at 99ffd0e: SIGNOFF PASS jrx_link; jrx_top failed electrical (slew 2.637 ns against 2.507 on an inverter driving 0.41 pF of clock gate test enables behind scan_en; the flow timer gave the constant net no slew); every project script passed (power 148.70 mW; flat +0.249/+0.136 ns); routed repair now repairs slews with the test constants lifted (5 violations to 0); slack electrical and clocks then pass (setup +0.259 hold +0.134 ns)"
040,2026-12-26,both,sign-off from a clean checkout and release checks,0.259,0.000,0.134,0,0,503135,43c1f25,"release 1.4.1 make signoff from a clean checkout in 81 min 41 s: SIGNOFF PASS at jrx_link (30) and jrx_top (31) and all 12 project scripts including port buffers; final DEF files equal the working build (31857779 and 69869eb9); --release PASS at both levels; extra DRC 862 rules no marker; check-handoff 92 of 92; release-1.4 release-1.3 and release-1.1 rebuilt by sha1; standard cells 148.66 mW; clock group 27.65 mW"
041,2026-12-26,both,sign-off of the working build,0.228,0.000,0.137,0,0,495422,b4493cb,"release 1.5 RTL (five port faults mended) laid out again at both levels; make signoff with --record: every check passed but the partition sdc (no input budget for link_sync_n; fixed in 38deb1d) and the top levels (the partition verdict); every project script passed including reset_domains (10797 violations on 1.4.1) and faults 4 of 4; partition setup +1.586 hold +0.148 ns; standard cells 148.11 mW; 7 gcell edges 1 track over adjusted capacity with free tracks"
042,2026-12-26,both,sign-off from a clean checkout and release checks,0.228,0.000,0.137,0,0,495422,f56b070,"release 1.5 (build inputs of b4493cb) make signoff from a clean checkout in 128 min 41 s: SIGNOFF PASS at jrx_link (30) and jrx_top (32, faults 4 of 4) and 13 project scripts including reset_domains (0 of 30792 paths); final DEF files equal run 041 (fe850187 and 6d57ca6d); --release PASS at both levels (31 and 33); check-handoff 92 of 92 after the plan's pin table was reworded (0e036df); extra DRC stopped after 3 h 56 min without a verdict; top IR VDD 1.13% VSS 1.09%"
043,2026-12-27,both,layout of both levels,0.295,0.000,0.140,0,0,498173,73520cb,"release 1.6 RTL (crossing-buffer copies cleared with each side's clear; aligner window one word earlier) laid out again by the flow at both levels in 31 min with views; flow figures at the routed repair: partition setup +1.525 hold +0.153 ns, top setup +0.295 hold +0.140 ns; top global route 1 gcell edge 1 track over its adjusted capacity with free tracks; final DEF files f839fb01 and e61518ec"
044,2026-12-27,both,sign-off from a clean checkout and release checks,0.199,0.000,0.141,0,0,498173,155b458,"release 1.6 make signoff from a clean checkout in 148 min 53 s: SIGNOFF PASS at jrx_link (30) and jrx_top (32, faults 5 of 5, record 23 of 23) and 13 project scripts (latency 8 on every bit's path); final DEF files equal run 043; record runs first (partition figures moved past 2%); --release PASS at both levels (31 and 33); extra DRC 862 rules no marker; check-handoff 92 of 92; standard cells 143.73 mW; top IR VDD 1.18% VSS 1.04%"
045,2026-12-27,jrx_top,layout of the top,0.657,0.000,0.132,0,0,496240,8995325,"release 1.7 RTL (fill span masked by the links of the release) laid out again by the flow at the top in 17 min; partition synthesis unchanged so its layout is release 1.6's (f839fb01); flow figures at the routed repair: top setup +0.657 hold +0.132 ns; 1 gcell edge 1 track over its adjusted capacity with free tracks; final DEF de3ef65b; top record: setup +0.655 hold +0.130 ns power 233.20 mW"
046,2026-12-27,both,sign-off from a clean checkout and release checks,0.655,0.000,0.130,0,0,496240,ba04398,"release 1.7 make signoff from a clean checkout in 133 min 51 s: SIGNOFF PASS at jrx_link (30) and jrx_top (32, faults 6 of 6, record 23 of 23) and 13 project scripts; final DEF files f839fb01 and de3ef65b (run 045); --release PASS at both levels (31 and 33); extra DRC 862 rules no marker; check-handoff 92 of 92; standard cells 143.97 mW; flat hold +0.109 ns; top IR VDD 1.18% VSS 1.03%; CI 5 passed"
