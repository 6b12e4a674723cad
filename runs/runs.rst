Runs
====

Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of
uncertainty, hold at the fast corner with 8 ps, both at 1.176 ns. Until the
clock tree is built, slack is with an ideal clock. Overflow is the global
router's. Area is the design area (cells, taps and macros) and its share of
the core. Commits are given as flow / RTL where they differ. Folders are under
build/. Every slack rests on the SRAMs' typical-only views, so all are
estimates.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - window trial (sizing_window.rst)
     - 98684ec
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,763 cells at WINDOW 96
   * - facing macro pairs, density 0.60
     - ad0794c / dc0179e
     - placed
     - -13.2
     - -64.1
     - n/a
     - 3 edges short (estimate)
     - n/a
     - 9,689 (52%)
   * - same
     - same
     - clock tree
     - +22.8
     - 0
     - +11.9
     - n/a
     - n/a
     - 10,082 (54%)
   * - same (slice_floorplan.rst)
     - same
     - global route
     - failed
     - n/a
     - n/a
     - 8,253
     - n/a
     - n/a
   * - facing pairs, density 0.35
     - working copy / 41a2769
     - global route
     - failed
     - n/a
     - n/a
     - 6,456
     - n/a
     - n/a
   * - stamp macros facing the middle (slice_full)
     - 6572629 / 85855f9
     - final, extracted
     - +54.7
     - 0
     - +11.0
     - 0
     - 0
     - 10,040 (54%)
   * - same, whole sign-off (slice_clock_slew.rst)
     - same
     - sign-off
     - +63.2
     - 0
     - +11.0
     - n/a
     - pass
     - FAIL: clock slew, gate-level simulation, mutants, record
   * - bank macros on their own clock buffers
     - 65cc819 / 0f4fe45
     - placed
     - +75.3
     - 0
     - n/a
     - n/a
     - n/a
     - 9,562 (52%)
   * - same
     - same
     - clock tree
     - +42.1
     - 0
     - +12.0
     - n/a
     - n/a
     - n/a
   * - same
     - same
     - global route
     - +38.6
     - 0
     - +12.4
     - 0
     - n/a
     - n/a
   * - same
     - same
     - final, extracted
     - +55.8
     - 0
     - +12.1
     - 0
     - 0
     - 9,895 (53%)
   * - same, whole sign-off with --record (slice_signoff.rst)
     - same
     - sign-off
     - +61.8
     - 0
     - +11.6
     - 0
     - 0 beyond the stock markers
     - 28,784 cells (53.4%); FAIL: gate-level simulation only
   * - rebuilt on the protocol model fixes
     - 473a999
     - placed
     - +67.0
     - 0
     - n/a
     - n/a
     - n/a
     - 23,522 cells at synthesis
   * - same
     - same
     - clock tree
     - +42.0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - same
     - same
     - global route
     - +32.1
     - 0
     - n/a
     - 0
     - n/a
     - n/a
   * - same
     - same
     - final, extracted
     - +48.4
     - 0
     - +9.1
     - 0
     - 0
     - n/a
   * - same, whole sign-off with --record (lde_slice_whole)
     - same
     - sign-off
     - +58.6
     - 0
     - +9.6
     - n/a
     - 0 beyond the stock markers
     - 28,856 cells (53.6%); SIGNOFF PASS
   * - straps 0.1 um west of the bank macros' pin edge (slice_strap_pin_spacing.rst)
     - cfbec9c / 0765954
     - placed
     - +62.6
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - same
     - same
     - clock tree
     - +15.3
     - n/a
     - n/a
     - n/a
     - n/a
     - port registers 15.2 ps off the mean
   * - same
     - same
     - final, extracted
     - +44.0
     - 0
     - n/a
     - 41 edges one track over after repair
     - 0
     - n/a
   * - same, whole sign-off with --record (lde_slice_r3)
     - same
     - sign-off
     - +53.0
     - 0
     - +10.3
     - n/a
     - 0 beyond the stock markers; a second draw of 41 windows (slice_drc_seed2) also 0
     - SIGNOFF PASS; IR 0.17%
   * - 880 MHz ECO round on that layout (eco_880mhz.rst), 53 cells resized
     - 0c0b259 / 0765954
     - sign-off at 1.136 ns, --record (lde_slice_880)
     - +26.5
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers
     - FAIL on gatesim alone, a testbench race since mended
   * - same, testbench of 16cec62 (lde_slice_880_r2)
     - same
     - sign-off at 1.136 ns, --record
     - +26.5
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS; IR 0.17%
   * - release 1.0, make release on a clean clone (lde_slice)
     - f63e30a
     - sign-off, --release
     - +53.0
     - 0
     - +10.3
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS under the release bars; IR 0.17%; layout byte for byte that of lde_slice_r3
   * - release 1.0, 880 MHz round (lde_slice_880)
     - f63e30a
     - sign-off at 1.136 ns, --release
     - +26.5
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS under the release bars; IR 0.17%
   * - release 1.1, first try: make release in a clone of 2e9b3fd, after the top's open spacing (lde_slice and lde_slice_880)
     - 2e9b3fd
     - sign-off, --release
     - +53.0 and +26.5
     - 0
     - +10.3 and +10.4
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF FAIL on record alone: the bench's open wait was 10 cycles against 13 recorded; the top runs did not start
   * - figures recorded again on that build, --only bench --record (rec_lde_slice, rec_lde_slice_880)
     - 2e9b3fd
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PARTIAL as asked; 8 figures written to runs/signoff.csv each (commit e263b0d)
   * - release 1.1, make release on a clean clone beside the locked limits (lde_slice)
     - e263b0d
     - sign-off, --release
     - +53.0
     - 0
     - +10.3
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS under the release bars, lock compared; IR 0.17%; branches 99.56% (lde_slice.sv line 359); mutants 28 of 30, 20 of 20
   * - release 1.1, 880 MHz round (lde_slice_880)
     - e263b0d
     - sign-off at 1.136 ns, --release
     - +26.5
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS under the release bars, lock compared; IR 0.17%
   * - release 1.2, make release on a clean clone beside the locked limits (lde_slice)
     - 83e7106
     - sign-off, --release
     - +53.0
     - 0
     - +10.3
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS under the release bars, lock compared; the databases of 1.1 (same netlist and DEF); IR 0.17%; branches 99.60% (lde_slice.sv line 359); mutants 28 of 30, 20 of 20
   * - release 1.2, 880 MHz round (lde_slice_880)
     - 83e7106
     - sign-off at 1.136 ns, --release
     - +26.5
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS under the release bars, lock compared; IR 0.17%
   * - pick and register port mends, slice laid out again, then its 880 MHz round
     - 8ed4fe6
     - routed, flow reports
     - +51.5 (1.176 ns), +20.0 (1.136 ns)
     - 0
     - +9.9 (fast corner), +10.8 after the round
     - 0
     - n/a
     - 27,289 cells at synthesis, 54.6% placed; round resized 10 cells, 1 moved by 0.38 um (pick_defects.rst)
   * - trial slice run and frozen checks on the mend's first layout, before the testbench steps (lde_slice, --only frozen of lde_slice_880 and lde_top_880)
     - a5412bc
     - sign-off
     - +63.4
     - 0
     - +10.8
     - n/a
     - 0 beyond the stock markers
     - every check passed but record (figures not yet recorded); the top's frozen check failed on the last layout's three excepted cells until the seven moved cells were listed
   * - whole slice runs on that layout, --record (lde_slice, lde_slice_880)
     - 8ed4fe6
     - sign-off
     - +63.4 and +23.4
     - 0
     - +10.8 and +10.2
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS, 27 and 28 checks; IR 0.16%; utilisation 56.3% routed (own floorplan check fails); mutants 28 of 30 and 20 of 20
   * - waiting register pushes and refreshes its own scan, slice laid out again, then its 880 MHz round
     - 29a6b64 / 2a9b2f0
     - routed, flow reports
     - +59.9 (1.176 ns), +19.9 (1.136 ns)
     - 0
     - +9.6 (fast corner), +10.3 after the round
     - 0
     - n/a
     - 27,615 cells at synthesis, 55.0% placed, 10,479 um2 routed; round added 2 hold buffers (pick_wait_push.rst)
   * - a waiting mark held back only by its own withdrawal, with the refresh readiness gated by it too (not committed)
     - 1ac0093 and a working copy
     - routed, flow reports
     - -45.8 (1.176 ns), -85.8 (1.136 ns)
     - -8,967 before the round, -5,245 after
     - +4.3 (1.136 ns)
     - 0
     - n/a
     - 56.2% placed; the round could not repair it (worst endpoint the waiting register's refresh expectation); the readiness was taken off that path
   * - a waiting mark held back only by its own withdrawal, slice laid out again, then its 880 MHz round
     - d8737ee
     - routed, flow reports
     - +43.0 (1.176 ns), +3.0 before and +20.1 after the round (1.136 ns)
     - 0
     - n/a
     - 0
     - n/a
     - 27,542 cells at synthesis, 55.0% placed, 10,487 um2 routed; round resized 40 cells and moved 7 up to 0.87 um
   * - whole slice runs on that layout, --record (lde_slice, lde_slice_880)
     - 2b3577e / d8737ee
     - sign-off
     - +55.1 and +24.5
     - 0
     - +10.7 and +10.7
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS, 27 and 28 checks; IR 0.16%; utilisation 56.5% routed (own floorplan check fails, placed 54.9%); mutants 28 of 30 and 20 of 20 (survivors 8 and 21)
   * - larger outline, 173.232 x 123.12 um (slice_outline.rst)
     - 5dbd95b / d8737ee
     - routed, flow reports
     - +58.2
     - 0
     - +7.5 (fast corner)
     - 223 edges over the adjusted capacity, none short
     - 0
     - 49.2% placed, 10,494 um2 routed (50.7%)
   * - deferred-scan store on the larger outline (deferred_scans.rst)
     - 5dbd95b / 78491bf
     - routed, flow reports
     - +56.6
     - 0
     - +10.5 (fast corner)
     - 119 congested gcell edges after repair
     - 0
     - 55.2% routed, own floorplan check fails; chain 1 ends on in_op_addr[1], scan_out[1] at 591 ps in the slow view
   * - 177.552 x 125.28 um, chains end on the least loaded of their last 64 flops
     - 98fd8ef / ad0031c
     - routed, flow reports
     - +52.8
     - 0
     - +11.0 (fast corner)
     - n/a
     - 0
     - 53.0% routed
   * - base flag and room rule, three retransmission events a flag
     - 98fd8ef / 57af13b
     - routed, flow reports
     - +41.8
     - 0
     - +10.6 (fast corner)
     - n/a
     - 0
     - 55.2% routed, own floorplan check fails
   * - 180.792 x 127.44 um, the flag watches arrivals only
     - 6e966b3
     - routed, flow reports
     - +53.7
     - 0
     - +11.2 (fast corner)
     - 136 congested gcell edges after repair
     - 0
     - 35,598 cells at synthesis, 50.8% placed, 52.5% routed; 880 MHz round resized 4 cells and moved 1
   * - whole slice runs on that layout, --record (lde_slice, lde_slice_880)
     - 6e966b3
     - sign-off
     - +63.0 and +33.1
     - 0
     - +10.8 and +10.8
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS, 27 and 28 checks; IR 0.14% and 0.14%; utilisation 52.5%; mutants 27 of 30 and 16 of 20 (survivors 8, 22, 28; 90, 95, 96, 101)

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or note
   * - placed slice view, first tree (top_clock_tree.rst)
     - 71de3ae
     - clock tree
     - -69.7
     - -464
     - +15.0
     - n/a
     - n/a
     - placed slice view: 25 tree levels, 1.6 ns slews
   * - slice view after its own tree
     - 71de3ae / 8017d34
     - global route
     - +44.3
     - 0
     - n/a
     - 81 tracks, 35 edges by one track after repair
     - n/a
     - n/a
   * - same
     - same
     - sign-off slack, electrical
     - +55.8
     - 0
     - +12.3
     - n/a
     - n/a
     - slices timed by scratch views
   * - routed slice views, macros on leaf nets
     - 373e4d8 / e19b9ad
     - final, extracted
     - +25.7
     - 0
     - n/a
     - 11 edges after repair
     - 0
     - 37,779 top cells
   * - same
     - same
     - sign-off slack, electrical
     - +41.8
     - 0
     - +1.3
     - n/a
     - n/a
     - n/a
   * - context macros on their own clock buffers
     - d0fe25e
     - final, extracted
     - +74.1
     - 0
     - n/a
     - 18 edges after repair
     - 0
     - n/a
   * - same (top_power_grid.rst)
     - same
     - sign-off power, ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: IR 1.55% VDD with the slices at 0 mW
   * - stronger grid (top_power_grid.rst)
     - 8e4d9fc
     - sign-off power, ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - IR 0.55% VDD with the slices at 0 mW; 2.19% with them at 24.24 mW each
   * - same
     - same
     - sign-off placement to lvs, drc left out
     - n/a
     - n/a
     - n/a
     - n/a
     - routing pass
     - FAIL: crossings (reset bypass), structure (scan_out tied low)
   * - final (final 4)
     - 8e4d9fc / 0f4fe45
     - synthesis
     - -73.4 (estimate)
     - -13,128 (estimate)
     - n/a
     - n/a
     - n/a
     - 17,375 top cells
   * - same
     - same
     - placed
     - +3.0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - same
     - same
     - clock tree
     - -27.3
     - -130
     - +14.9
     - n/a
     - n/a
     - 3,097 hold buffers
   * - same
     - same
     - global route
     - +45.6
     - 0
     - n/a
     - 70 tracks, 31 edges by one track after repair
     - n/a
     - n/a
   * - same
     - same
     - final, extracted
     - +64.2
     - 0
     - n/a
     - n/a
     - 0
     - 36,272 top cells
   * - same (top_slack_final4)
     - same
     - sign-off slack, electrical, clocks
     - +76.7
     - 0
     - +14.4
     - n/a
     - n/a
     - clock slew 28.1 ps, port skew 13.8 ps
   * - same (top_ir_final4)
     - same
     - sign-off power, ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: IR 2.19% VDD at the slices' load nodes, top's own cells 0.44%
   * - same, whole sign-off without drc, with --record (lde_top_nodrc)
     - 8e4d9fc / fb10b0f
     - sign-off
     - +76.7
     - 0
     - +14.4
     - n/a
     - left out
     - FAIL: crossings (reset bypass), ir 2.195%; other checks below
   * - rebuilt on the protocol model fixes and the rebuilt slice's views
     - 473a999
     - placed
     - +59.6
     - 0
     - n/a
     - n/a
     - n/a
     - 17,783 top cells at synthesis
   * - same
     - same
     - clock tree
     - +3.9
     - 0
     - n/a
     - n/a
     - n/a
     - port registers 8.8 ps off the mean
   * - same
     - same
     - global route
     - +61.9
     - 0
     - n/a
     - 11 after repair
     - n/a
     - n/a
   * - same
     - same
     - final, extracted
     - +68.2
     - 0
     - n/a
     - n/a
     - 0
     - n/a
   * - same (lde_top_slack)
     - same
     - sign-off slack, electrical, clocks, rtl, structure
     - +83.2
     - 0
     - +2.1
     - n/a
     - n/a
     - PASS: slack, electrical, clocks, structure (rtl failed only on a stale pending row, since removed)

   * - reset bypass as the kit's AO22 cell, straps every 2.7 um over the slices, slice views of cfbec9c (top_reset_bypass.rst, top_power_grid.rst)
     - 73f56cf / 0765954
     - placed
     - +15.4
     - 0
     - n/a
     - n/a
     - n/a
     - 17,650 top cells at synthesis
   * - same
     - same
     - clock tree
     - -51.1
     - n/a
     - n/a
     - n/a
     - n/a
     - port registers 3.6 ps off the mean
   * - same
     - same
     - final, extracted
     - +58.5
     - 0
     - n/a
     - 28 edges one track over after repair
     - 0
     - n/a
   * - same, whole sign-off with --record (lde_top_r3)
     - same
     - sign-off
     - +71.9
     - 0
     - +12.8
     - n/a
     - 0 beyond the stock markers (286 windows)
     - FAIL on levels only: the run had started before the slice's run of the same GDS ended, so it also counted the slices as drawing no power (IR 0.42%, the top's own cells)
   * - same, whole sign-off again with --record (lde_top_r4)
     - same
     - sign-off
     - +71.9
     - 0
     - +12.8
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS; IR 0.86% at a slice's load node
   * - 880 MHz ECO round on that layout (eco_880mhz.rst), 1 cell to LVT, whole sign-off at 1.136 ns with --record (lde_top_880_e1)
     - ff212fd / 0765954
     - sign-off at 1.136 ns
     - +31.9
     - 0
     - +12.8
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS; IR 0.88% at a slice's load node, on the slice run lde_slice_880_r2
   * - release 1.0, make release on a clean clone (lde_top)
     - f63e30a
     - sign-off, --release
     - +71.9
     - 0
     - +12.8
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS under the release bars; IR 0.86%, levels on the release's lde_slice
   * - release 1.0, 880 MHz round (lde_top_880)
     - f63e30a
     - sign-off at 1.136 ns, --release
     - +31.9
     - 0
     - +12.8
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS under the release bars; IR 0.88%, levels on the release's lde_slice_880
   * - release 1.1, first try at 2e9b3fd, with the open spacing (lde_top and lde_top_880)
     - 2e9b3fd
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not started, since the slice runs failed on the record check; the layout's own round gave +17.9 to +21.2 ps at 1.136 ns (eco_880mhz.rst)
   * - figures recorded again on that build, --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc --record (rec_lde_top, rec_lde_top_880)
     - 2e9b3fd
     - sign-off checks named, at 1.176 and 1.136 ns
     - +60.9 and +32.5
     - 0
     - +10.4 and +10.4
     - n/a
     - n/a
     - PARTIAL as asked, 9 checks passed each; 21 figures written to runs/signoff.csv each (commit e263b0d)
   * - release 1.1, make release on a clean clone beside the locked limits (lde_top)
     - e263b0d
     - sign-off, --release
     - +60.9
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS under the release bars, 30 checks, lock compared; IR 0.86%; branches 99.82%; mutants 29 of 30, 17 of 20
   * - release 1.1, 880 MHz round (lde_top_880)
     - e263b0d
     - sign-off at 1.136 ns, --release
     - +32.5
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS under the release bars, 31 checks, lock compared; IR 0.88%, levels on the release's lde_slice_880
   * - release 1.2, make release on a clean clone beside the locked limits (lde_top)
     - 83e7106
     - sign-off, --release
     - +60.9
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS under the release bars, 30 checks, lock compared; the databases of 1.1 (same netlist and DEF); IR 0.86%; branches 99.83%; mutants 29 of 30, 17 of 20
   * - release 1.2, 880 MHz round (lde_top_880)
     - 83e7106
     - sign-off at 1.136 ns, --release
     - +32.5
     - 0
     - +10.4
     - n/a
     - 0 beyond the stock markers (286 windows)
     - SIGNOFF PASS under the release bars, 31 checks, lock compared; IR 0.88%, levels on the release's lde_slice_880

   * - mended ports, make signoff --release on a clean clone (lde_slice)
     - 0ddd3dc
     - sign-off, --release
     - +70.8
     - 0
     - +7.2
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF FAIL on record only (figures of release 1.2), 27 checks passed; 55.3% utilisation, IR 0.16%, mutants 28 of 30 and 20 of 20; figures then recorded (rec_lde_slice); top runs not started (runs/port_defects.rst)
   * - same, 880 MHz round (lde_slice_880)
     - 0ddd3dc
     - sign-off at 1.136 ns, --release
     - +30.9
     - 0
     - +9.5
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF FAIL on record only, 28 checks passed; 8 cells resized, none moved (eco_880mhz.rst)
   * - mended ports, whole slice runs again on that layout with the recorded figures (lde_slice, lde_slice_880)
     - 0ddd3dc / 3956120
     - sign-off
     - +70.8 and +30.9
     - 0
     - +7.2 and +9.5
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS, 28 and 29 checks; mutants 28 of 30 and 20 of 20
   * - mended ports, first top run on the layout of 0ddd3dc (lde_top), stopped
     - 0ddd3dc / 01c02d5
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - ERROR rtl (send-list keys read as an unmappable memory), FAIL slack in shift mode (rst_n to rtx_valid -507 ps at SS); mended in e2428bd and 3956120 (port_defects.rst)
   * - top laid out again on those mends, then its 880 MHz round
     - 3956120
     - routed, flow reports
     - +51.9 (1.176 ns), +24.9 (1.136 ns)
     - 0
     - +8.1 and +10.6 (fast corner)
     - 0
     - n/a
     - 20,852 cells at synthesis; round resized 9 cells, 3 of them moved up to 0.92 um (frozen exceptions)
   * - whole top runs on that layout, --record (lde_top, lde_top_880)
     - 0a6a722
     - sign-off
     - +56.5 and +36.5
     - 0
     - +3.2 and +5.6
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF OPEN on goals:bench_rescan_cycles alone, 27 and 28 checks passed; IR 0.88% and 0.90%; mutants 29 of 30 and 18 of 20 (survivor 12, a send-list clock gate, then caught by dcfb404)
   * - all four runs again with the new testbench steps, started together at -j 4 (lde_slice, lde_slice_880, lde_top, lde_top_880)
     - 0bb2d81
     - sign-off
     - slices +70.8 and +30.9, tops +56.5 and +36.5
     - 0
     - +7.2, +9.5, +3.2, +5.6
     - n/a
     - 0 beyond the stock markers
     - slices SIGNOFF PASS; tops SIGNOFF FAIL on levels and record only, since they read the slice runs' folders while those ran again (power without the slices), goals open on rescan; mutants 28/30 and 20/20 in the slices, 30/30 and 18/20 at the tops
   * - levels, power, ir, record and goals of each top after the slice runs had ended (chk2_lde_top, chk2_lde_top_880)
     - 0bb2d81
     - sign-off, --only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - levels, power (124.6 and 127.6 mW), ir and record pass; goals ERROR, the testbench's figures not being in that run
   * - pick and register port mends, top laid out again, then its 880 MHz round
     - 8ed4fe6
     - routed, flow reports
     - +30.2 (1.176 ns), +19.7 (1.136 ns)
     - 0
     - +11.8 after the round (fast corner)
     - 0
     - n/a
     - 20,104 cells at synthesis; round resized 16 cells, 7 moved up to 0.32 um (frozen exceptions)
   * - whole top runs on that layout after the slice runs, --record (lde_top, lde_top_880)
     - 8ed4fe6
     - sign-off
     - +26.1 and +20.8
     - 0
     - +11.8 and +11.8
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF OPEN on goals:bench_rescan_cycles alone, 27 and 28 checks passed; IR 0.89% and 0.91%; mutants 29 of 30 and 18 of 20 (survivor 6, a bit of the pick's second compare)
   * - context port, a read or open that waits takes an ack's cycle, top laid out again, then its 880 MHz round
     - 283afdd
     - routed, flow reports
     - +21.2 (1.176 ns), -18.8 before and +20.3 after the round (1.136 ns)
     - 0
     - +4.7 before the round's hold repair (1.136 ns)
     - 0
     - n/a
     - round resized 33 cells, added a hold buffer and moved 2; superseded before any sign-off run
   * - the same with the ack given up only after a scan write-back, then the round
     - 7794830
     - routed, flow reports
     - +41.3 (1.176 ns), +14.8 (1.136 ns)
     - 0
     - n/a
     - 0
     - n/a
     - round changed no cell (scan_out[18] within the 20 ps margin); frozen check passes with no exception
   * - the same with the read or open kept ahead until served, then the round
     - 96d9267
     - routed, flow reports
     - +33.0 (1.176 ns), +13.9 before and +16.2 after the round (1.136 ns)
     - 0
     - n/a
     - 0
     - n/a
     - round resized 3 cells, added a hold buffer, moved 1 by 0.27 um; frozen check passes (context_port_load.rst)
   * - both mends (waiting register's pushes), top laid out again, then its round
     - 29a6b64
     - routed, flow reports
     - +52.7 (1.176 ns), +12.7 before and +21.1 after the round (1.136 ns)
     - 0
     - n/a
     - 0
     - n/a
     - round resized 14 cells, added a hold buffer, moved 3 up to 0.63 um; frozen check passes
   * - final mends (a waiting mark held back only by its own withdrawal), top laid out again, then its round
     - d8737ee
     - routed, flow reports
     - +79.2 (1.176 ns)
     - 0
     - n/a
     - 0
     - n/a
     - round found no violation within its margins and changed nothing; frozen check passes with no exception
   * - whole top runs on that layout after the slice runs, --record (lde_top, lde_top_880)
     - 2b3577e / d8737ee
     - sign-off
     - +66.4 and +46.4
     - 0
     - +12.7 and +12.7
     - n/a
     - 0 beyond the stock markers
     - SIGNOFF PASS, 28 and 29 checks, rescan_cycles 8,192; IR 0.89% and 0.91%; mutants 29 of 30 and 18 of 20 (survivors 6, 94, 96); flat timing +40.3 and +20.3 setup, +11.1 hold (own checks)
   * - larger outline, 356.4 x 427.68 um, top straps clear of the slice edges (slice_outline.rst)
     - 5dbd95b / d8737ee
     - routed, flow reports
     - +27.6
     - 0
     - +9.5 (fast corner)
     - 5 edges one track over, none short
     - 0 (484 before the strap change)
     - flat timing +27.6 setup, +10.3 hold (own check)

   * - deferred-scan store, register reads with their scan, larger slices (deferred_scans.rst)
     - 5dbd95b / 64ae41c
     - routed, flow reports
     - -30.9
     - -44.5
     - n/a
     - n/a
     - 0
     - scan_out[7] after the slice's chain 1 tail on in_op_addr[1]; 880 MHz round -41.4 before and after
   * - 365.04 x 432 um, chains end on the least loaded of their last 64 flops
     - 98fd8ef / ad0031c
     - routed, flow reports
     - met
     - 0
     - n/a
     - n/a
     - 0
     - 880 MHz round from +12.6 to +19.0
   * - 371.52 x 436.32 um
     - 6e966b3
     - routed, flow reports
     - +39.7
     - 0
     - +11.2 (flat, fast corner)
     - n/a
     - 0
     - 20,037 cells at synthesis; 880 MHz round from -0.3 to +17.5, resized 30 cells and moved 12; flat timing +39.7 and +17.5 setup, +11.2 hold (own checks)
   * - whole top runs on that layout after the slice runs, --record (lde_top, lde_top_880)
     - 6e966b3
     - sign-off
     - +46.1 and +23.8
     - 0
     - +12.6 and +12.6
     - n/a
     - 0 beyond the stock markers
     - lde_top SIGNOFF PASS, 28 checks; lde_top_880 SIGNOFF FAIL on frozen alone (its table described the earlier round), then SIGNOFF PASS, 29 checks, in a whole run with the table of 5083df2; rescan_cycles 8,192; IR 1.05% and 1.08%; mutants 28 of 30 and 14 of 20

The top's own cells exclude the slices, the context macros, taps and fill.
A whole top run takes about 85 minutes at eight jobs, most of it in drc.
