run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place-stock-synth,complete RTL with NUM_CARRIERS 6,placed,-3.06,-989.97,0.047,n/a,n/a,2285864,first_placement.rst
place-chosen-synth,complete RTL with NUM_CARRIERS 6,placed,0.15,0.00,0.03,n/a,n/a,2303522,first_placement.rst
place-4-carriers,RTL 15e9afc (NUM_CARRIERS 4),placed,0.10,0.00,0.04,n/a,n/a,2133559,placement_4_carriers.rst
trial-cts-g2,RTL 15e9afc (NUM_CARRIERS 4),trial clock tree without repair (g2),-0.01,-0.01,-0.70,n/a,n/a,2182007,trial_clock_tree.rst
trial-cts-g1,RTL 15e9afc (NUM_CARRIERS 4),trial clock tree without repair (g1),-0.01,-0.01,-0.36,n/a,n/a,2182007,trial_clock_tree.rst
backend-cts,RTL 15e9afc (NUM_CARRIERS 4),scan chains and clock trees with repair (g2 one corner at a time),0.18,0.00,-0.65,n/a,n/a,2186709,backend_clock_trees.rst
backend-grt-1,RTL 15e9afc (NUM_CARRIERS 4),global route with met1 0.45 and met2 0.35 (failed on overflow),n/a,n/a,n/a,461,n/a,2186709,backend_global_route.rst
backend-grt-2,RTL 15e9afc (NUM_CARRIERS 4),global route with met1 0.35 and met2 0.25 (failed on overflow),n/a,n/a,n/a,180,n/a,2186709,backend_global_route.rst
place-fence,RTL 15e9afc (NUM_CARRIERS 4),placement with an exclusive eastern fence (failed: GPL-0305),n/a,n/a,n/a,n/a,n/a,n/a,backend_keepouts.rst
place-keepouts,RTL 15e9afc (NUM_CARRIERS 4),placed with keep-outs,0.12,0.00,0.04,n/a,n/a,2137722,backend_keepouts.rst
cts-keepouts,RTL 15e9afc (NUM_CARRIERS 4),clock trees with repair and shift hold repair,0.08,0.00,0.00,n/a,n/a,2194638,backend_keepouts.rst
grt-keepouts,RTL 15e9afc (NUM_CARRIERS 4),global route and antenna repair (stopped: SRAM read registers far from their macros),-1.30,-3.83,0.07,0,n/a,2217922,backend_keepouts.rst
grt-readregs-moved,RTL 15e9afc (NUM_CARRIERS 4),global route and antenna repair with read registers moved after global placement,-0.78,-4.89,0.05,0,n/a,n/a,backend_keepouts.rst
grt-readregs-firm,RTL 15e9afc (NUM_CARRIERS 4),global route and antenna repair with read registers fixed through global placement (flow 962f9dd; detailed routing stopped for time),0.03,0.00,0.05,0,n/a,2216910,backend_routed.rst
routed,RTL 15e9afc (NUM_CARRIERS 4),detailed route with three antenna rounds (read registers moved after global placement),n/a,n/a,n/a,0,0,2222239,backend_routed.rst
eco-final,RTL 15e9afc (NUM_CARRIERS 4),ECO (78 delay cells) fill and GDS; sign-off timing with extracted parasitics,-0.764,-2.11,0.042,0,1,2224847,backend_routed.rst
cts-e3,RTL 15e9afc (NUM_CARRIERS 4),clock trees without the latency balancer (-no_insertion_delay) on the grt-readregs-firm placement,n/a,n/a,n/a,n/a,n/a,n/a,clock_tree_attempts.rst
cts-e4,RTL 15e9afc (NUM_CARRIERS 4),as cts-e3 with balanced levels and clusters of 20 within 60 um,n/a,n/a,n/a,n/a,n/a,n/a,clock_tree_attempts.rst
cts-t1,RTL 15e9afc (NUM_CARRIERS 4),own trunk with taps of 300 registers and the clock gates on the top buffer,n/a,n/a,n/a,n/a,n/a,n/a,clock_tree_attempts.rst
cts-t3,RTL 15e9afc (NUM_CARRIERS 4),own trunk with taps of 400 registers and a trunk fanout of 3,n/a,n/a,n/a,n/a,n/a,n/a,clock_tree_attempts.rst
cts-t4,RTL 15e9afc (NUM_CARRIERS 4),stock clock trees with SRAM clock pins on their own drivers,n/a,n/a,n/a,n/a,n/a,n/a,clock_tree_attempts.rst
cts-t5,RTL 15e9afc (NUM_CARRIERS 4),cts-t4 with the balancer's delay cells removed,n/a,n/a,n/a,n/a,n/a,n/a,clock_tree_attempts.rst
cts-t6,RTL 15e9afc (NUM_CARRIERS 4),clock gates moved to their registers' centre (one gate lost its clock net),n/a,n/a,n/a,n/a,n/a,n/a,clock_tree_attempts.rst
pass2-cts,RTL 8ea418c (registered scoreboard result and NAND link clock),clock trees with SRAM clock drivers and port and shift balance (flow 3236783),0.16,0.00,0.04,n/a,n/a,2191877,closure_pass2.rst
pass2-grt-1,RTL 8ea418c,global route with met1 0.35 and met3 0.1 (failed on overflow),n/a,n/a,n/a,68,n/a,n/a,closure_pass2.rst
pass2-grt-2,RTL 8ea418c,global route with met3 and met4 0.05 (failed on overflow),n/a,n/a,n/a,46,n/a,n/a,closure_pass2.rst
pass2-grt-3,RTL 8ea418c,global route with met1 0.3; design repair after the diodes without setup repair,-1.34,-7.13,0.03,0,n/a,2221686,closure_pass2.rst
pass2-grt,RTL 8ea418c,global route and repair with setup repair after the post-diode design repair (flow 89b2cf6),-0.895,-4.69,0.03,0,n/a,2221674,closure_pass2.rst
pass2-routed,RTL 8ea418c,detailed route with three antenna rounds,n/a,n/a,n/a,0,0,n/a,closure_pass2.rst
pass2-eco,RTL 8ea418c,ECO on extracted wires: design and setup repair and 152 hold delay cells (nominal RC),0.052,0.00,n/a,0,0,n/a,closure_pass2.rst
pass2-signoff,RTL 8ea418c,sign-off of the final layout (flow 78e2848) with extracted parasitics at ss tt and ff,-0.119,-0.13,met,0,not read,n/a,closure_pass2.rst
pass3-halo-cts,RTL 8ea418c,clock trees with the 2 um pin-edge halo and the read registers in the first row (flow ba04cf2),0.123,0.00,0.025,n/a,n/a,2201658,closure_pass3.rst
pass3-halo-grt,RTL 8ea418c,global route with the 2 um pin-edge halo; repair after it stopped after 30 minutes,-0.656,-9.04,-0.103,122,n/a,n/a,closure_pass3.rst
pass3-halo-grt-origin,RTL 8ea418c,global route alone with the grid origin 0.8 um up,-0.66,n/a,n/a,156,n/a,n/a,closure_pass3.rst
release-1.0-grt,RTL 8ea418c,global route and repair of the release run (flow 9762c46),-0.515,-0.96,0.051,0,n/a,2221803,release_1.0.rst
release-1.0-eco,RTL 8ea418c,two ECO rounds on extracted wires: 197 hold delay cells and design repair on the first round's routing (nominal RC),0.089,0.00,n/a,0,0,n/a,release_1.0.rst
release-1.0,RTL 8ea418c,make signoff from a clean checkout of 9762c46: SIGNOFF FAIL with 25 groups passed,0.137,0.00,0.016,0,0,661811,release_1.0.rst
pass4-eco-repair-test,RTL 8ea418c,scratch: second ECO round with design repair on placement estimates after legalization on release 1.0's first-round database; own extraction in g2 at ss: no data slew pin over and 7 dout1 pins over capacitance,n/a,n/a,n/a,n/a,0,n/a,closure_pass4.rst
pass4-readnet-test,RTL 8ea418c,scratch: read-net step on that database (14 buffers over pins and 35 nets on straight guides); own extraction in g2 at ss: no capacitance or slew pin over,0.11,n/a,n/a,n/a,0,n/a,closure_pass4.rst
pass4-cts,RTL 8ea418c,clock trees with registers far from their leaf on a clkbuf_4 of their own (flow e766999),0.31,0.00,0.04,n/a,n/a,2192136,closure_pass4.rst
pass4-grt,RTL 8ea418c,global route and repair (flow e766999),-0.892,-3.04,0.05,0,n/a,2221478,closure_pass4.rst
pass4-eco,RTL 8ea418c,read-net step and two ECO rounds (flow 0e0c8d5); own extraction of the first round at nominal RC in g2,-0.110,n/a,n/a,0,0,n/a,closure_pass4.rst
pass4-signoff,RTL 8ea418c,make signoff from a clean checkout of 447f0f9: SIGNOFF FAIL with 27 groups passed (electrical: 5 slew pins on a tie net; record: excepted endpoints; slack open),-0.119,n/a,0.004,0,0,660527,closure_pass4.rst
pass5-readnet-test,RTL 8ea418c,scratch: read-net step with buffer chains removed (661 buffers on 64 outputs) and the tie net split on the fourth pass's routed database; own extraction in g2 at ss before the ECO rounds: worst setup of the clock groups +0.48 ns (clk_link),n/a,n/a,n/a,n/a,0,n/a,closure_pass5.rst
pass5-eco-a,RTL 8ea418c,ECO stage (flow ef5bb44): stopped in the first round's antenna repair (segfault: a new diode's name was in use after the read-net step removed diodes),n/a,n/a,n/a,n/a,0,n/a,closure_pass5.rst
pass5-eco-b,RTL 8ea418c,ECO stage (flow c84c683): first round routed with 0 DRC; own extraction of it: setup met (worst +0.19 ns at the clk_link gate) and shift hold -0.20 ns at ff behind a repair buffer on the scan clock's net; stopped in the second round,0.19,0.00,-0.20,n/a,0,n/a,closure_pass5.rst
pass5-eco,RTL 8ea418c,read-net step (buffer chains removed and tie net split) and two ECO rounds with the scan clock nets kept from repair (flow 0d955c6); own extraction of the final database at nominal RC: setup +0.20 ns in g2 and hold +0.02 ns in shift at ff,0.20,0.00,0.02,0,0,n/a,closure_pass5.rst
pass5-record,RTL 8ea418c,signoff run --only size placement routing power slack constrained exceptions --record on the fifth pass's layout (checkout of 0d955c6 whose signoff/pending still held the setup row: slack failed on that row alone),0.082,n/a,0.003,0,n/a,656093,closure_pass5.rst
pass5-signoff,RTL 8ea418c,make signoff from a clean checkout of cd01580: SIGNOFF PASS with 30 groups passed; own checks pass except make clock-report (clk_core and hclk insertion and clk_core and clk_rx skew),0.082,n/a,0.003,0,0,656093,closure_pass5.rst
cts-rebuild-1.1,RTL 8ea418c,clock trees of the release 1.1 flow rebuilt from synthesis; make clock-report on estimated wires in g2: clk_core 5.57/1.15 ns and clk_rx 4.34/0.92 ns (insertion/skew) missed,n/a,n/a,n/a,n/a,n/a,n/a,designed_clock_trees.rst
tree-d0,RTL 8ea418c,designed clock distribution on the stitched database with trunk buffers at their groups' centroids; no repair; clk_core 5.21/1.30 ns,n/a,n/a,n/a,n/a,n/a,n/a,designed_clock_trees.rst
tree-d1,RTL 8ea418c,as tree-d0 with trunk buffers at the group corner nearest the root; clk_core 4.26/1.13 ns,n/a,n/a,n/a,n/a,n/a,n/a,designed_clock_trees.rst
tree-d2,RTL 8ea418c,leaf buffers under the gate clones and a branch level; clk_core 4.16/1.45 ns,n/a,n/a,n/a,n/a,n/a,n/a,designed_clock_trees.rst
tree-d3,RTL 8ea418c,the specification's levels (taps of 24 and 400 fF; trunks of 8 and 500 fF); clk_core 3.83/1.17 ns,n/a,n/a,n/a,n/a,n/a,n/a,designed_clock_trees.rst
tree-d3b,RTL 8ea418c,tree-d3 with the early taps delayed (make tree-trial); clk_core 3.80/0.55 and clk_link 3.99/0.64 ns missed; hclk 2.97/0.52 and clk_rx 3.74/0.43 ns met,n/a,n/a,n/a,n/a,n/a,n/a,designed_clock_trees.rst
pass6-cts,RTL 8ea418c,designed clock trees and repair (flow 9c91f32); make clock-report on placed wires PASS in g2 and g1 (clk_core 3.481 ns),0.60,0.00,0.055,n/a,n/a,2184116,closure_pass6.rst
pass6-grt,RTL 8ea418c,global routing and repair; worst setup on the RX lane FIFO read registers behind the detour that the ECO removes,-0.77,-5.14,0.06,0,n/a,2213954,closure_pass6.rst
pass6-signoff,RTL 8ea418c,ECO (flow 825cf10) and signoff run --record: SIGNOFF FAIL with 28 groups passed; electrical failed on 6 slew pins (clk_rx root net 1.218 ns and scan_mode tree 1.098 ns); clock report on extracted wires: clk_core 3.523 ns and clk_rx skew 0.977 ns missed,0.146,n/a,0.030,0,0,648011,closure_pass6.rst
tree-7e34bd0,RTL 8ea418c,trees stage with clk_rx's root fanned out and scan_mode's port buffer a buf_16; make clock-report on placed wires PASS in g2 (clk_core 3.498 ns); not routed,n/a,n/a,n/a,n/a,n/a,n/a,closure_pass6.rst
7e34bd0-cts,RTL 8ea418c,clock trees of 7e34bd0 and repair: make clock-report on placed wires PASS in g2 and g1 (clk_core 3.481 ns; clk_rx 3.521 ns and 0.505 ns); routing not finished,0.60,0.00,0.06,n/a,n/a,n/a,closure_pass6.rst
pass7-signoff,RTL 8ea418c,make gds of c3344f8 from synthesis and signoff run --record: SIGNOFF FAIL with 28 groups passed; electrical failed on one pin (u_ctl_fifo din0[11] 1.026 ns at ss),0.186,n/a,0.006,0,0,648363,closure_pass7.rst
39dc54d-grt,RTL 7631cbf,clean clone of 39dc54d: global routing stopped with GRT-0232 in repair_design after a first route with 49 overflows on five RX lane 0 read nets,n/a,n/a,n/a,49,n/a,n/a,closure_pass7.rst
05f5e53-grt,RTL 7631cbf,global routing with the 192 top-edge read nets kept out of the router and given straight guides: no overflow,0.208,0.00,0.038,0,n/a,n/a,closure_pass7.rst
pass8-signoff,RTL 7631cbf,make signoff --release from a clean clone of 05f5e53: SIGNOFF FAIL with 28 groups passed; antenna (one net; ratio 452 of 400) and record (excepted endpoints 4.5% over the seventh pass) failed; clock report missed clk_core 3.993/0.827 and clk_link 4.121/0.794 ns,0.224,n/a,0.002,0,0,652640,closure_pass8.rst
pass9-1a44d1f,RTL 7631cbf,stages after clock tree synthesis of 1a44d1f on the eighth pass's build and signoff run: SIGNOFF FAIL with 28 groups passed; antenna passed; hold -0.001 ns at ff at u_rsp_fifo/write_data[20]/SCD (every mode) and record (excepted endpoints) failed,0.233,n/a,-0.001,0,0,652480,closure_pass9.rst
pass9-record,RTL 7631cbf,ECO stage of 9981632 on the same build and signoff run --record: SIGNOFF PASS with 29 groups passed (record not compared); figures written to runs/signoff.csv,0.233,n/a,0.031,0,0,652505,closure_pass9.rst
release-1.2,RTL 7631cbf,make signoff --release from a clean clone of 2fd4bf3 with an empty build folder: SIGNOFF PASS with 30 groups passed; clock report missed clk_core 3.991/0.825 and clk_link 4.117/0.790 ns; rate switch 8.000 ns at ss,0.233,n/a,0.031,0,0,652505,release_1.2.rst
pass10-fb527a0,RTL 7631cbf,flow of fb527a0 from synthesis to the hand-off SPEF and make clock-report; no sign-off run: clk_link 3.839/0.503 ns and clk_core 3.861/0.613 ns at ss; rate switch 7.997 ns at ss (missed),n/a,n/a,n/a,0,n/a,n/a,closure_pass10.rst
pass10-record,RTL 33a638f,flow of 33a638f to detailed routing (a release run stopped in the ECO) then the ECO of 06fc6d8 and make signoff --record: SIGNOFF PASS with 29 groups passed (record not compared); clock report met but clk_core insertion 3.906 ns; rate switch 8.001 ns at ff from a script that zeroed the output NAND clock arc (8.007 ns at ss with 5f4b97c),0.118,n/a,0.043,0,0,653862,closure_pass10.rst
pass11-6c8bc06,RTL 33a638f,make signoff --release from a clean clone of 6c8bc06 with an empty build folder (the layout of release 1.3; rate-switch check faulty): SIGNOFF PASS with 30 groups passed; clock report met but clk_core insertion 3.906 ns; rate switch 8.001 ns from a script that zeroed the output NAND clock arc,0.118,n/a,0.043,0,0,653862,release_1.3.rst
pass11-5258b6c,RTL 5258b6c,make signoff --release from a clean clone of 5258b6c on a copy of the flow stages of pass11-6c8bc06: SIGNOFF PASS with 30 groups passed; clock report met but clk_core insertion 3.906 ns; rate switch 8.007/8.010/8.013 ns at ss/tt/ff,0.118,n/a,0.043,0,0,653862,release_1.3.rst
release-1.3,RTL 5258b6c,make signoff --release from a clean clone of 5258b6c with an empty build folder (1 h 55 min): SIGNOFF PASS with 30 groups passed; clock report met but clk_core insertion 3.906 ns; rate switch 8.007/8.010/8.013 ns at ss/tt/ff,0.118,n/a,0.043,0,0,653862,release_1.3.rst
