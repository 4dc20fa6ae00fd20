Runs
====

One row per run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 3% setup uncertainty unless a record says
otherwise. Placement figures use estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core / line (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - trial-place
     - 2537015
     - detailed placement
     - +1.165 / +4.139
     - 0
     - about -0.28 at the fast corner, before the tree
     - not routed; a trial global route congested over the macros
     - not run
     - 312,846 at floorplan (19,082 cells from synthesis)
     - :doc:`trial_place`
   * - global-route trial D
     - 23334e9 with density 0.45
     - global route
     - +0.431 / +4.178 (placed)
     - 0
     - not run
     - 0
     - not run
     - 2,494,346 design area with macros, 53%
     - :doc:`global_route_trials`
   * - back-end first pass
     - 2867393
     - clock tree; global route of the tree trial
     - +0.499 / +4.099 functional, after the tree
     - 0 functional
     - +0.079 core, +0.135 line, slow; +0.051, +0.053 fast
     - 10 after 10 iterations
     - not run
     - 419,377 standard cells after the tree
     - :doc:`back_end_first_pass`
   * - committed placement
     - d1e797f
     - detailed placement; global route of the tree trial
     - +1.212 / +4.202 (placed)
     - 0
     - not measured
     - 66 after 10 iterations, after the tree
     - not run
     - 2,494,000 design area with macros, 53%
     - :doc:`back_end_first_pass`
   * - anchors, 100 um gap
     - 39a0e74 with a 100 um gap
     - global route; stopped after 30 iterations and a restart
     - +0.108 / +4.353 after the tree
     - 0 after the tree
     - +0.078 core, +0.093 line, slow
     - 18,603 in a 3-iteration trial, mostly over the macro rows
     - not run
     - 424,203 after the tree
     - :doc:`back_end_second_pass`
   * - second pass, first repair stage
     - 0d1e2a1, finish before its supply fix
     - GDS; sign-off in every mode
     - -2.544 / met (sign-off)
     - -48.55 (65 endpoints)
     - -0.073 at the fast corner, 4 endpoints
     - 0
     - 0 router violations; deck not finished
     - 435,206 after routing
     - :doc:`back_end_second_pass`
   * - second pass, repair on SPEF
     - 5b02730
     - GDS; sign-off in every mode
     - -2.397 / met (sign-off)
     - -16.97 (31 endpoints)
     - -0.008 at the fast corner, 1 endpoint
     - 0
     - 0 router violations; decks: 1,076 Pad.fR and 1 M2.j in those that finished
     - 432,215 after routing
     - :doc:`back_end_second_pass`
   * - closure v7, four ways in channel 1
     - 529c45e to global route, 3786374 after, shares 1.2 : 1.05 : 0.75
     - GDS; sign-off without function and design-rule checks
     - +0.397 / met (sign-off)
     - 0
     - -0.020 at the fast corner, 3 endpoints
     - 0
     - 0 router violations; decks not run
     - 424,640
     - :doc:`closure`
   * - closure v8, committed shares
     - 529c45e
     - global route
     - +0.302 / +5.164 (global route)
     - 0
     - +0.059 core (global route)
     - 0
     - not routed
     - not recorded
     - :doc:`closure`
   * - closure A, make signoff on a clean checkout
     - af76dca (resumed after the route stage's go/no-go stop), 640e72b for the fill
     - GDS, views, sign-off with --record (design-rule decks unfinished at landing)
     - -0.504 / met (sign-off)
     - -0.504 (1 endpoint)
     - -0.198 at the fast corner, 41 endpoints
     - 0
     - 0 router violations; decks unfinished
     - 427,984 after the repair stage
     - :doc:`closure`
   * - closure Ap, repair stage on changed nets
     - b5a4a6c on A's routed database
     - GDS; sign-off without function and design-rule checks
     - -0.435 / met (sign-off)
     - -0.537 (2 endpoints)
     - +0.028
     - 0
     - 0 router violations; decks not run
     - 427,984
     - :doc:`closure`
   * - closure B, make signoff on a clean checkout
     - 459479a, restarted from the clock tree at 79e16ac and from the repair stage at 9f9fbe8
     - GDS, views, sign-off with --record, own checks
     - +0.211 / +4.243 (flow); setup met (sign-off)
     - 0
     - +0.053 (flow); hold met (sign-off)
     - 0
     - 0 router violations; main decks pass; 55 clock trunks open (sign-off routing and LVS)
     - 425,368 after the repair stage
     - :doc:`closure`
   * - closure C, B continued from the repair stage
     - be96c70
     - GDS, views, sign-off with --record, own checks, release run
     - +0.261 / +4.613 (flow and sign-off agree on core_clk); SIGNOFF PASS with --record and with --release
     - 0
     - +0.049 at the fast corner (sign-off)
     - 0
     - 0 router violations; main decks pass; LVS 25 of 25; no opens
     - 425,323 after the repair stage
     - :doc:`closure`
   * - release 1.0, signoff --release on C's database
     - be96c70
     - the release bars, every check
     - +0.261 (sign-off)
     - 0
     - +0.049 at the fast corner
     - 0
     - main decks pass (3,197 s); extra decks left out above 10,000 cells; LVS 25 of 25
     - 425,323
     - :doc:`release_1.0`
   * - 1.0.1 trial N, C's placement, flow without the setup targets ahead of routing
     - aff25c6 with both targets at 0
     - repair stage, stopped after round 1
     - -0.638 routed, -0.207 after round 1 (flow)
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
     - :doc:`closure_1.0.1`
   * - 1.0.1 trial M, C's placement, release flow
     - aff25c6
     - GDS
     - +0.271 / +4.766 (flow, repair stage round 2)
     - 0
     - +0.003 at the fast corner (flow; 188 hold buffers, 0.72%)
     - 0
     - 0 router violations; no opens
     - 424,925 after the repair stage
     - :doc:`closure_1.0.1`
   * - 1.0.1 D, make signoff on a clean checkout
     - 353f934
     - GDS, views, sign-off with --record, own checks, release run
     - +0.271 / +4.766 (flow and sign-off agree on core_clk); SIGNOFF PASS with --record
     - 0
     - +0.003 at the fast corner (sign-off)
     - 0
     - 0 router violations; main decks pass (4,404 s); LVS 25 of 25; no opens
     - 424,925 after the repair stage
     - :doc:`closure_1.0.1`
   * - release 1.0.1, signoff --release on D's database
     - 353f934
     - the release bars, every check
     - +0.271 (sign-off)
     - 0
     - +0.003 at the fast corner
     - 0
     - main decks pass (4,218 s); extra decks left out above 10,000 cells; make drc-extra: main and extra decks pass on the same GDS (15,055 s); LVS 25 of 25
     - 424,925
     - :doc:`release_1.0.1`
   * - spares trial S, spare cells on
     - 3f9baca
     - repaired global route
     - +1.100 / +5.066 (global route)
     - 0
     - +0.020 (slow, global route); 195 hold buffers, 0.74%
     - 0
     - not routed
     - 421,703 and 9,088 of spares at the repaired global route
     - :doc:`spares_trial`
   * - spares control S0, ``SPARE_CELLS=0``
     - 3f9baca from S's global placement
     - repaired global route
     - +1.086 / +5.461 (global route)
     - 0
     - +0.045 (fast, global route); 141 hold buffers, 0.55%
     - 0
     - not routed
     - 420,438 at the repaired global route
     - :doc:`spares_trial`
   * - spares trial S, carried on
     - 3f9baca from S's repaired global route
     - GDS, views and sign-off (fails on slack only)
     - -0.082 / +4.791
     - -0.082
     - +0.050 (sign-off); 264 hold buffers, 0.99%
     - 0
     - 0, LVS 25 of 25
     - 435,138 with 9,088 of spares
     - :doc:`spares_trial`
   * - spares trial S, repair without pin swaps
     - 3580bd3 from S's routed database
     - final database, no GDS
     - +0.471 / +4.793
     - 0
     - +0.019 (fast); 260 hold buffers, 0.98%
     - 0
     - not run
     - 434,634 with the spares
     - :doc:`spares_trial`
   * - release 1.1 build E, make signoff on a clean checkout
     - b40de0a
     - GDS, views, sign-off with --record (fails on electrical only), own checks
     - +0.410 / +4.778 (sign-off core_clk)
     - 0
     - +0.016 (sign-off); 241 hold buffers, 0.91%
     - 0
     - 0 router violations; main decks pass; LVS 25 of 25
     - 435,211 with 9,088 of spares
     - :doc:`closure_1.1`
   * - release 1.1 build F, make signoff on a clean checkout
     - 1978dca
     - repair stage, stopped after round 1 (one fast slew miss on a macro pin)
     - -0.159 routed before repair, as E
     - not run
     - +0.007 (fast, routed)
     - 0
     - not run
     - not run
     - :doc:`closure_1.1`
   * - repair stage T on E's routed database, 4 threads
     - 1978dca
     - repaired routed database, three rounds
     - +0.506 / +4.840
     - 0
     - +0.052; 246 hold buffers, 0.93%
     - 0
     - not run; one fast slew miss left (``A_ADDR[8]``, 0.39 ns for 0.38)
     - 435,826
     - :doc:`closure_1.1`
   * - repair stage T2 on E's routed database, 4 threads
     - a0a5ee6
     - repaired routed database, two rounds
     - +0.506 / +4.846
     - 0
     - +0.050; 246 hold buffers, 0.93%
     - 0
     - not run; no slew or capacitance miss on a core pin
     - 435,850
     - :doc:`closure_1.1`
   * - release 1.1 build G, make signoff carried on from F's routed database
     - a0a5ee6
     - GDS, views, sign-off with --record (SIGNOFF PASS); own checks run beside it pass
     - +0.506 / +4.846 (sign-off core_clk, flow line_clk)
     - 0
     - +0.050 at the fast corner (sign-off); 246 hold buffers, 0.93%
     - 0
     - main decks pass (4,342 s); LVS 25 of 25; SIGNOFF PASS
     - 435,850 with 9,088 of spares
     - :doc:`closure_1.1`
   * - trial t1, tree stage of ee15389 routed by the route stage
     - ee15389
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - not run; core_clk skew 0.767 ns with the SRAM pins, 0.564 over the registers (slow)
     - not kept
     - :doc:`closure_repairs`
   * - trial t2, the same placement with the tree stage of a1991e1
     - a1991e1
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - not run; core_clk skew 0.492 ns with the SRAM pins, 0.378 over the registers (slow), 0.288 (fast)
     - not kept
     - :doc:`closure_repairs`
   * - build H2, make signoff on a clean checkout of a1991e1, carried on through 54d0d65 and 336b4f8
     - a1991e1, 336b4f8
     - GDS and sign-off; the repair stage stopped twice (DPL-0033, RSZ-3006) before 336b4f8
     - not kept
     - not kept
     - not kept
     - not kept
     - sign-off failed a check that was not read before the machine was replaced
     - not kept
     - :doc:`closure_repairs`
   * - build I, make signoff on a clean checkout
     - 08845c2
     - GDS, views, sign-off with --record: SIGNOFF FAIL on electrical alone (two scan-enable buffers in capture); own checks pass
     - +0.508 / +3.803 (sign-off core_clk, flow line_clk)
     - 0
     - +0.047 at the fast corner (sign-off); 370 hold buffers, 1.37%
     - 0
     - main decks pass (1,858 s); LVS 25 of 25
     - 443,352 with spares
     - :doc:`closure_repairs`
   * - trial E1, repair stage of de4816d on I's routed database
     - de4816d
     - repaired routed database, three rounds
     - +0.509 / +4.375 (flow)
     - 0
     - +0.049 at the fast corner (flow); 374 hold buffers, 1.38%
     - 0
     - not run; no slew or capacitance miss on a core pin with the test-mode holds lifted
     - 443,508
     - :doc:`closure_repairs`
   * - build I2, make signoff on a clean checkout
     - de4816d
     - GDS, views, sign-off with --record: SIGNOFF PASS; own checks pass, exit status 0
     - +0.353 / +3.820 (sign-off core_clk, flow line_clk)
     - 0
     - +0.051 at the fast corner (sign-off); 367 hold buffers, 1.36%
     - 0
     - main decks pass (1,784 s); LVS 25 of 25
     - 443,646 with spares
     - :doc:`closure_repairs`
   * - build I4, make signoff on a clean checkout
     - 7c081fc
     - GDS, views, sign-off with --record: SIGNOFF PASS; own checks pass, exit status 0
     - +0.353 / +3.820 (sign-off core_clk, flow line_clk)
     - 0
     - +0.051 at the fast corner (sign-off); 367 hold buffers, 1.36%
     - 0
     - main decks pass (1,605 s); LVS 25 of 25
     - 443,646 with 9,163 of spares
     - :doc:`closure_repairs`
   * - build J0, make signoff on a clean checkout
     - 2a43e32
     - GDS and sign-off: SIGNOFF FAIL on crossings (stale chain tails) and slack (hold -0.073 ns in shift and capture at fast); make views and the skew check fail
     - +0.326 / +3.874 (flow, after the repair stage)
     - 0
     - -0.073 at the fast corner in shift and capture (sign-off); 423 hold buffers, 1.57%
     - 0
     - main decks pass (1,855 s); LVS 25 of 25
     - 441,048
     - :doc:`drain_repair`
   * - J0b, the repair stage of ef705ab rerun on J0's routed database
     - ef705ab
     - repair stage and final database; sign-off slack and electrical only
     - +0.328 (sign-off)
     - 0
     - +0.027 at the fast corner (sign-off)
     - 0
     - not run
     - not measured
     - :doc:`drain_repair`
   * - J0c, tree-stage trials on J0's placement
     - 2a43e32 with trial scripts, then 8a74f8f's tree stage
     - clock tree: balance rounds read on global routes
     - not measured
     - not measured
     - not measured
     - not routed
     - not run
     - not measured
     - :doc:`drain_repair`
   * - build J, make signoff on a clean checkout
     - ef705ab
     - GDS, views, sign-off: SIGNOFF PASS (29 passed); the own skew check fails (core_clk 0.688 ns at slow)
     - +0.328 / +3.821 (sign-off core_clk, flow line_clk)
     - 0
     - +0.027 at the fast corner (sign-off); 424 hold buffers, 1.58%
     - 0
     - main decks pass (1,698 s); LVS 25 of 25
     - 441,048
     - :doc:`drain_repair`
   * - build J2, make signoff on a clean checkout
     - 8a74f8f
     - GDS, views, sign-off: SIGNOFF PASS (29 passed); the own skew check fails (core_clk 0.614 ns at slow)
     - +0.380 / +4.757 (sign-off core_clk, flow line_clk)
     - 0
     - +0.015 at the fast corner (sign-off); 454 hold buffers, 1.69%
     - 0
     - main decks pass (1,740 s); LVS 25 of 25
     - 441,685
     - :doc:`drain_repair`
   * - build J3, make signoff on a clean checkout
     - 11e6142
     - GDS, views, sign-off with --record: SIGNOFF PASS; own checks pass, exit status 0
     - +0.491 (sign-off core_clk)
     - 0
     - +0.029 at the fast corner (sign-off); 431 hold buffers, 1.60%
     - 0
     - main decks pass (1,756 s); LVS 25 of 25
     - 441,621 with 8,201 of spares
     - :doc:`drain_repair`
   * - J3 release bars, signoff --release on J3's database
     - 11e6142
     - the release bars, every check: SIGNOFF PASS (30 passed)
     - +0.491 (sign-off)
     - 0
     - +0.029 at the fast corner
     - 0
     - main decks pass (2,074 s); extra decks left out above 10,000 cells; make drc-extra: main and extra decks, 863 rules, pass on the same GDS (6,896 s); LVS 25 of 25
     - 441,621
     - :doc:`drain_repair`
   * - J3 stricter antenna deck, make antenna-strict on J3's GDS
     - 11e6142 (GDS), with scripts/antenna_strict.sh
     - a report, no verdict
     - not timed
     - not timed
     - not timed
     - 0
     - 20 markers on 4 gate shapes inside two SRAMs, cumulative ratios 214.1 and 221.6 against 200; sign-off antenna passes
     - 441,621
     - :doc:`drain_repair`
   * - build K, make signoff on a clean checkout
     - 860e716
     - stopped in the ECO stage: its first diode reused a name of the route stage's
     - not reached
     - not reached
     - not reached
     - 0
     - not run; the route stage placed 6 diodes, 0 SRAM pins left within the margin
     - not reached
     - :doc:`antenna_diodes`
   * - K's ECO stage again from K's routed database (probes)
     - 51c181f, then ba69d28
     - stopped on an escaped SRAM name, then SIGNOFF FAIL on electrical alone (two A_BIST_ADDR[8] at 0.405 ns against 0.38 after three rounds)
     - +0.491 (sign-off core_clk)
     - 0
     - +0.053 at the fast corner
     - 0
     - main decks pass (1,741 s); LVS 25 of 25
     - 441,667
     - :doc:`antenna_diodes`
   * - build P, ECO stage onward from K's routed database
     - 6da478d
     - GDS, views, sign-off with --record: SIGNOFF PASS; own checks pass
     - +0.491 (sign-off core_clk)
     - 0
     - +0.053 at the fast corner
     - 0
     - main decks pass (1,585 s); LVS 25 of 25; make antenna-strict: 0 markers
     - 441,785
     - :doc:`antenna_diodes`
   * - build K3, make signoff on a clean checkout
     - 6da478d
     - GDS, views, sign-off with --record: SIGNOFF PASS; own checks pass, exit status 0
     - +0.491 (sign-off core_clk)
     - 0
     - +0.053 at the fast corner (sign-off); 432 hold buffers, 1.60%
     - 0
     - main decks pass (1,563 s); LVS 25 of 25
     - 441,785 with 8,201 of spares
     - :doc:`antenna_diodes`
   * - K3 release bars, signoff --release on K3's database
     - 6da478d
     - the release bars, every check: SIGNOFF PASS (30 passed)
     - +0.491 (sign-off)
     - 0
     - +0.053 at the fast corner
     - 0
     - main decks pass (1,729 s); extra decks left out above 10,000 cells; make drc-extra on P's GDS (K3's but for its dates): main and extra decks, 863 rules, pass (6,294 s); LVS 25 of 25
     - 441,785
     - :doc:`antenna_diodes`
   * - K3 stricter antenna deck, make antenna-strict on K3's GDS
     - 6da478d (GDS), with scripts/antenna_strict.sh
     - a report, no verdict
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers (J3: 20 on 4 gate shapes)
     - 441,785
     - :doc:`antenna_diodes`
   * - K3 rebuilt, make gds on a clean checkout, then make wide-spacing
     - de3c109
     - GDS with K3's digest (90b193a2...); spacing beside wide lines: FAIL, 2 markers
     - not timed
     - not timed
     - not timed
     - 0
     - TM2.bR between the 10 um core rings 3 um apart, south and north sides; the kit's deck with its recommended rules (TopMetal2 table) passes the same GDS
     - 441,785
     - :doc:`ring_spacing`
   * - build Q, make signoff on a clean checkout
     - 0f7ac4d
     - stopped in the route stage: after the SRAM-input diodes, A_WEN and A_MEN of the sustained-state SRAM broke the antenna rule (232.7 against 200)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - :doc:`ring_spacing`
   * - Q2, Q's route stage again with turns of antenna repair (probe)
     - 0f7ac4d with c158c7c's flow/detail_route.tcl
     - GDS; make wide-spacing passes; make antenna-strict: 0 markers
     - +0.390 (flow, after ECO)
     - 0
     - +0.055 at the fast corner (flow)
     - 0
     - not run by sign-off; GDS digest equal to R's
     - not counted
     - :doc:`ring_spacing`
   * - build R, make signoff on a clean checkout
     - c158c7c
     - GDS, views, sign-off with --record: SIGNOFF PASS; own checks pass, wide spacing among them, exit status 0
     - +0.390 (sign-off core_clk)
     - 0
     - +0.055 at the fast corner (sign-off); 429 hold buffers, 1.59%
     - 0
     - main decks pass (1,829 s); LVS 25 of 25; 0 markers of spacing beside wide lines
     - 441,645 with 8,201 of spares
     - :doc:`ring_spacing`
   * - R release bars, signoff --release on R's database
     - c158c7c
     - the release bars, every check: SIGNOFF PASS (30 passed)
     - +0.390 (sign-off)
     - 0
     - +0.055 at the fast corner
     - 0
     - main decks pass (2,352 s); extra decks left out above 10,000 cells; LVS 25 of 25
     - 441,645
     - :doc:`ring_spacing`
   * - R extra decks, make drc-extra on Q2's GDS (R's but for its dates)
     - c158c7c (GDS)
     - main and extra decks to the end: pass
     - not timed
     - not timed
     - not timed
     - 0
     - main and extra decks, 863 rules, pass (8,471 s); 1,076 Pad.fR markers inside the kit's pads not counted
     - 441,645
     - :doc:`ring_spacing`
