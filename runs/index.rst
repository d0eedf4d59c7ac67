Runs
====

One row for each run that decided something. Slack is at SS with 5% derates
(setup) and at the worst corner (hold), in ps. Records of the runs are
beside this file, and ``signoff.csv`` holds the recorded sign-off figures.

RTL freeze: commit 1ee114f, after the reset bypass was removed for the top's
crossing check (run 005). Both benches then covered 100% of lines and
branches. A later RTL change needs a reason from a report, a review or a
failing test.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um^2)
     - cells
   * - 001
     - 5cda46a
     - dds_tile
     - synthesis, depths 128, 256, 512
     - +4 (est.)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,535 at 256
     - 10,358 / 11,243 / 12,642
   * - 002
     - db75d1e
     - dds_tile
     - global route
     - +45.4
     - 0
     - not run
     - 0
     - not run
     - 1,666 (synth)
     - 13,103
   * - 002
     - db75d1e
     - dds_top
     - global route
     - +49.6
     - 0
     - not run
     - 50 tracks
     - not run
     - 2,492 (synth)
     - 21,138
   * - 003
     - e30d7e8
     - dds_tile
     - sign-off (run 5)
     - +32.1
     - 0
     - +13.2
     - 0
     - 0
     - 1,920 (cells)
     - 15,278 with taps
   * - 004
     - 1ee114f
     - dds_tile
     - SIGNOFF PASS
     - +32.1
     - 0
     - +13.2
     - 0
     - 0
     - 1,920 (cells)
     - 15,278 with taps
   * - 005
     - 61bc627
     - dds_top
     - SIGNOFF PASS
     - +84.0
     - 0
     - +7.9
     - 2 tracks (global route)
     - 0
     - 4,300 (cells)
     - 30,944
   * - 006
     - 4c29831
     - dds_tile
     - SIGNOFF PASS at the 62% outline
     - +42.9
     - 0
     - +13.6
     - 0
     - 0
     - 1,922 (cells), die 3,211
     - 15,277 with taps
   * - 007
     - b1c8d08
     - dds_top
     - detailed route, 11 floorplan trials
     - +48.9 (global route)
     - 0
     - +5.7 (global route)
     - 3 edges, then 0
     - 0
     - die 79,379
     - not counted
   * - 008
     - 89d8718
     - dds_top
     - bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 mutant survives
   * - 009
     - fc08b80
     - both
     - flat timing of run 005 in two timers
     - +596 (flat)
     - 0
     - +53 (flat)
     - n/a
     - n/a
     - n/a
     - n/a
   * - 010
     - 89d8718
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - tile +42.9, top +84.1
     - 0
     - tile +13.6, top +4.0
     - 0
     - 0
     - die 3,211 and 79,379
     - 15,277 and 28,381
   * - 011
     - 72fee30
     - both
     - signoff run --release, SIGNOFF PASS at both levels (release 1.0)
     - tile +42.9, top +84.1
     - 0
     - tile +13.6, top +4.0
     - 0
     - 0
     - die 3,211 and 79,379
     - 15,277 and 28,381
   * - 012
     - 277718d
     - dds_top
     - ECO hold margin of 10 ps, sign-off of the top
     - +84.5
     - 0
     - +9.3
     - 0
     - 0
     - die 79,379
     - 29,294
   * - 013
     - cd17888
     - dds_top
     - unit benches of the broadcast pipeline and the ramp counters
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - survivor caught by a unit bench
   * - 014
     - 277718d
     - dds_top
     - 24 DRC draws on the layout of run 012
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 668 of 876 windows
   * - 015
     - 5c8eef7
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - tile +42.9, top +84.5
     - 0
     - tile +13.6, top +9.3
     - 0
     - 0
     - die 3,211 and 79,379
     - 15,277 and 29,294
   * - 016
     - 5c8eef7
     - both
     - signoff run --release, SIGNOFF PASS at both levels (release 1.0.1)
     - tile +42.9, top +84.5
     - 0
     - tile +13.6, top +9.3
     - 0
     - 0
     - die 3,211 and 79,379
     - 15,277 and 29,294
   * - 017
     - 31b1714
     - both, 1,250 MHz
     - first placement at 0.8 ns, endpoints by cause; route-stage faults
     - tile +34.5, top +54.6 (placement, ideal clocks)
     - 0
     - n/a
     - 1 to 9 edges over adjusted capacity, all with free tracks
     - n/a
     - cell area 1,763.7 and 2,485.9 (synthesis)
     - 13,890 and 15,068 (synthesis)
   * - 018
     - 2f1010c
     - dds_top
     - core reset order at 0.8 ns, reset-order check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 of 1,000 reads wrong with 16 cycles, 0 with 20
   * - 019
     - f38a4ff
     - both, both grades
     - make signoff from a clean checkout, SIGNOFF PASS on all four configurations
     - 1,000 MHz tile +42.9, top +80.8; 1,250 MHz tile +37.2, top +21.9
     - 0
     - 1,000 MHz tile +13.6, top +10.3; 1,250 MHz tile +12.4, top +9.9
     - 1 and 2 edges over adjusted capacity, routability check clean
     - 0
     - die 3,211 and 79,379 at both grades
     - tile 14,546 and 15,460, top 27,704 and 31,710
   * - 020
     - 0403618
     - both, both grades
     - signoff run --release on all four configurations, SIGNOFF PASS (release 1.1); hand-off of both grades
     - as run 019
     - 0
     - as run 019
     - as run 019
     - 0
     - as run 019
     - as run 019
   * - 021
     - 0403618
     - both, both grades
     - DRC draws on the layouts new in 1.1; router against sign-off timer at the output ports
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers in 28 further draws; top windows 498 and 470 of 876, tile 40 of 40
     - n/a
     - n/a
   * - 022
     - 53e2000, 22cddfd
     - both, both grades
     - make signoff of release 1.2 (spares, REVISION): three configurations SIGNOFF PASS, the 1,250 MHz top's bench failed race at 0.8 ns; after the bench fix its sign-off passed
     - 1,000 MHz tile +38.0, top +102.8; 1,250 MHz tile +36.0, top +38.0
     - 0
     - 1,000 MHz tile +13.4, top +9.6; 1,250 MHz tile +12.3, top +9.2
     - 1,000 MHz top 0, 1,250 MHz top 2 edges over adjusted capacity, routability check clean
     - 0
     - die 3,211 and 79,379 at both grades
     - tile 14,792 and 15,770, top 28,700 and 29,170, spares included
   * - 023
     - e175a0f to fe22349
     - dds_top, both grades
     - spare ties and DRC, the trial at the strip's centre, ECO 1 on the layouts of 1.2 with a partial sign-off of dds_top_eco1
     - ECO's new paths +190.5 (1,000 MHz) and +140.5 (1,250 MHz)
     - 0
     - ECO's new paths +28.5 and +55.3
     - n/a
     - 10 V0.M1.AUX.3 before the ties' fix, then 0
     - n/a
     - 12 spare gates and 1 spare flop at each grade
   * - 024
     - cd0628f
     - all four of 1.2
     - signoff run --release of release 1.2, stopped after two minutes to leave the machine to run 025
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 025
     - 9d0a977
     - both, both grades, ECO 1
     - make signoff from a clean checkout, releases 1.2 and 1.2.1: SIGNOFF PASS on all six configurations, 102 passed, 0 failed
     - 1,000 MHz tile +38.0, top +102.8, ECO top +103.2; 1,250 MHz tile +36.0, top +38.0, ECO top +37.5
     - 0
     - 1,000 MHz tile +13.4, top +9.6, ECO top +9.6; 1,250 MHz tile +12.3, top +9.2, ECO top +9.2
     - as run 022
     - 0
     - die 3,211 and 79,379 at both grades
     - as run 022; ECO: 0 cells added, removed, moved or resized
   * - 026
     - 022bd77
     - all six
     - signoff run --release on all six configurations, SIGNOFF PASS (releases 1.2 and 1.2.1)
     - as run 025
     - 0
     - as run 025
     - as run 025
     - 0
     - as run 025
     - as run 025
   * - 027
     - db0068e
     - both, both grades
     - make signoff from a clean checkout, release 1.3: SIGNOFF PASS on all four configurations, 98 passed, 0 failed; tile DEFs equal to release 1.2's; top RTL proved equal to 1.2.1's apart from REVISION; the skew trace and tap balance in 027-traces.rst
     - 1,000 MHz tile +38.0, top +119.1; 1,250 MHz tile +36.0, top +26.1
     - 0
     - 1,000 MHz tile +13.4, top +10.0; 1,250 MHz tile +12.3, top +9.3
     - 0 at 1,000 MHz; the 1,250 MHz top 1 gcell edge over, routability check passed
     - 0
     - die 3,211 and 79,379 at both grades
     - tile 14,792 and 15,770, top 29,574 and 29,942 placed
   * - 028
     - 656eb33
     - all four
     - signoff run --release on all four configurations, SIGNOFF PASS (release 1.3)
     - as run 027
     - 0
     - as run 027
     - as run 027
     - 0
     - as run 027
     - as run 027
   * - 029
     - 546e082
     - dds_top, both grades
     - top benches ready to be frozen on release 1.3: REVISION from each run, four gating tests; signoff run --only lock, design, bench, gatesim, coverage, mutants passed at both grades; the six stale patches caught (029-gating-benches.rst)
     - as run 027 (layouts rebuilt equal to run 027's)
     - 0
     - as run 027
     - as run 027
     - not run
     - as run 027
     - as run 027
   * - 030
     - 3780527, reruns on 281f571
     - both, both grades
     - release 1.4 (clock gating): make signoff from a clean checkout, SIGNOFF PASS on all four configurations, 106 passed and 6 failed (two stale own checks at both grades, fixed and rerun on the same layouts); power 117.3 and 154.26 mW against 118.0 and 154.3; RTL proved equal to 1.3's; the layout's path from 1.3's flow (030-make-signoff.rst)
     - 1,000 MHz tile +44.6, top +99.8; 1,250 MHz tile +34.6, top +2.3
     - 0
     - 1,000 MHz tile +13.8, top +8.9; 1,250 MHz tile +12.9, top +8.0
     - the tops 3 and 18 gcell edges over, routability checks passed, detailed routing clean
     - 0
     - die 3,211 and 79,379 at both grades
     - tile 15,531 and 17,031, top 29,567 and 29,268 placed
   * - 031
     - b863f4f (checkout at 281f571)
     - both, both grades
     - signoff run --release on the layouts of run 030: SIGNOFF PASS on all four configurations (28, 30, 28, 30 passed, record checks passed), so release 1.4 is b863f4f; CI 36 passed (031-release.rst)
     - as run 030
     - 0
     - as run 030
     - as run 030
     - 0
     - as run 030
     - as run 030
   * - 032
     - 158b17a
     - both, both grades
     - first make signoff of release 1.5 from a clean checkout: 1,000 MHz SIGNOFF PASS; at 1,250 MHz two V0.M1.AUX.3 markers on the top (router wires on M1, the top now routes from M2), a start-up race of the sign-off's mutant run on the tile, and a broken pipe in the tile bit bench's fault target; 112 passed, 3 failed, last step stopped (032-make-signoff.rst)
     - 1,000 MHz tile +40.5, top +101.8
     - 0
     - 1,000 MHz tile +6.6, top +7.0
     - not recorded
     - 2 at the 1,250 MHz top
     - die 3,211 and 79,379
     - not recorded
   * - 033
     - 997ae37
     - both, both grades
     - release 1.5 (port margin, tap chains, hold margins by class): make signoff from a clean checkout, SIGNOFF PASS on all four configurations, 116 passed, 0 failed; power 114.58 and 151.97 mW against 117.3 and 154.26; RTL proved equal to 1.4's (033-make-signoff.rst)
     - 1,000 MHz tile +40.5, top +113.8; 1,250 MHz tile +33.7, top +23.0
     - 0
     - 1,000 MHz tile +6.6, top +7.9; 1,250 MHz tile +7.4, top +7.7
     - the 1,250 MHz top 3 gcell edges over, routability check passed, detailed routing clean
     - 0
     - die 3,211 and 79,379 at both grades
     - tile 14,814 and 16,405, top 27,729 and 28,589 placed
   * - 034
     - 6fb6b18 (layouts of run 033)
     - both, both grades
     - signoff run --release on the layouts of run 033: SIGNOFF PASS on all four configurations (28, 30, 28, 30 passed, record checks passed), so release 1.5 is 6fb6b18; CI 39 passed (034-release.rst)
     - as run 033
     - 0
     - as run 033
     - as run 033
     - 0
     - as run 033
     - as run 033
   * - 035
     - 3561063
     - dds_tile, RTL
     - proofs of the tile's stage 2 compare mutants: the t*R invariant by k-induction for the design and both mutants, three facts of the stage 3 term, and each mutant's tile base equal to the design's from reset, all proved on smtbmc z3 in 0 to 50 s; four faults end in counterexamples (035-stage2-proofs.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 036
     - ed6fccc
     - both, both grades
     - release 1.5.1: make signoff from a clean checkout, 117 passed, 1 failed (the 1,250 MHz top's mutant check stopped on the sign-off's own "Text file busy"), then SIGNOFF PASS on that step's second attempt; all 87 recorded figures, DEF, netlists and SPEF equal to run 033's; CI 39 passed (036-make-signoff.rst)
     - as run 033
     - 0
     - as run 033
     - as run 033
     - 0
     - as run 033
     - as run 033
   * - 037
     - ed6fccc (layouts of run 036)
     - both, both grades
     - signoff run --release on the layouts of run 036: SIGNOFF PASS on all four configurations (28, 30, 28, 30 passed, record checks passed), so release 1.5.1 is ed6fccc (037-release.rst)
     - as run 033
     - 0
     - as run 033
     - as run 033
     - 0
     - as run 033
     - as run 033
   * - 038
     - 1674065
     - both, both grades
     - release 1.6 (a disarming ARM write keeps the armed index, REVISION 0x00000500): make signoff from a clean checkout, SIGNOFF PASS on all four configurations at the first attempt, 118 passed, 0 failed; the tile's recorded figures equal run 033's; power 114.81 and 151.76 mW; RTL proved equal to 1.5.1's with the fix (038-make-signoff.rst)
     - 1,000 MHz tile +40.5, top +99.7; 1,250 MHz tile +33.7, top +33.2
     - 0
     - 1,000 MHz tile +6.6, top +7.8; 1,250 MHz tile +7.4, top +8.4
     - the tops 1 and 8 gcell edges over, routability check passed, detailed routing clean
     - 0
     - die 3,211 and 79,379 at both grades
     - tile 14,814 and 16,405, top 28,610 and 28,116 placed
   * - 039
     - e91b21c (layouts of run 038)
     - both, both grades
     - signoff run --release on the layouts of run 038: SIGNOFF PASS on all four configurations (28, 30, 28, 30 passed, record checks passed), so release 1.6 is e91b21c; CI 39 passed (039-release.rst)
     - as run 038
     - 0
     - as run 038
     - as run 038
     - 0
     - as run 038
     - as run 038
