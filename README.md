# Tanigawa-LDE

Tanigawa-LDE is the acknowledgment loss detector of a 400G RDMA NIC. It tracks
every outstanding packet of 2,048 reliable connections, takes one send event a
cycle and one acknowledgment every four cycles, reports cumulative window
advances to the QP engine and requests a retransmission for each PSN that is
still unacknowledged when its connection's deadline has passed. It is built in
ASAP7 for a core clock of 850 MHz, with a second revision at 880 MHz made by
timing ECO. Four hardened slices (`lde_slice`, 512 connections and four
256x128 SRAMs each) sit in two rows on either side of the top's spine, which
holds the two 2048x39 context SRAMs, the dispatch, RTT, scan and merge logic,
the AHB-Lite register port and the two-stage MAC bus pipeline.

<img src="runs/top_layout.png" width="280" alt="lde_top, routed, commit 6e966b3">

*lde_top as routed in the working build of commit 6e966b3, drawn by `make top-picture`.*

**Status:** the design at the head of this repository mends two defects of
the last signed-off design (2b3577e). A scan with due PSNs that found its
slice's retransmit pick and the pick's waiting register both busy queued
nothing, so its connection lost the pass while the port had room, and each
register context read under the full context-port load took an ack frame.
Sign-off runs on a clean clone of commit 6e966b3 with `--record` end SIGNOFF
PASS for lde_slice, lde_slice_880 and lde_top. lde_top_880 failed only its
frozen check, whose table described the round of the earlier layouts; with
the table of commit 5083df2 a whole run of lde_top_880 on the same layout
ends SIGNOFF PASS. The project's own checks pass (`make -k own-checks` on the
layouts of 6e966b3 in the working build), as do the proofs of `make formal`
and a local CI run (`.ci/run` on a clean clone with an empty HOME, 19 groups,
at commits 4dbbd3b and 139cbdc). It is not released.

A slice now keeps up to 16 scans that find the pick and the waiting register
busy, and makes each again from its bank's words once the pick can take it,
so their due PSNs are requested in the pass (commits 78491bf, 57af13b and
6e966b3, `runs/deferred_scans.rst`). The runs `pick_pair_drop`,
`pick_third_drop` and `pick_mixed_drop`, outside the sign-off runs, fail on
the RTL of e9df1e5 and pass now, and `pick_defer_hazards` drives the
deferred scan's hazards. A register context read no longer takes an ack
frame. Under a load that gives every service cycle of the context port to
scan write-backs it completes with its connection's scan, at most 8,193
cycles after the core takes the command, and `reg_read_load` takes acks at
250 per 1,000 cycles in its pass of reads, against 241 on the RTL of e9df1e5
(commit 002e9f4). A review of the deferred scans from the documents
(*Tanigawa-LDE design review*, V1 to V4) changed the RTL twice (a base that
was due at the deferral stays due in the scan made again, and a lone scan is
taken while one entry of the store is free) and the documents otherwise.
The slice grew from 27,538 to 35,598 cells at synthesis, so it is drawn at
180.792 x 127.44 um and the top at 371.52 x 436.32 um, within the
specification's die areas of 23,800 and 166,000 um2. The routed slice reads
52.5% against the floorplan target of 52% +- 3.

Points left open are listed in `signoff/pending`. Under a load in which every
ack changes its context and every scan writes a retry count back, an open
still takes the cycle of one ack, so acks come to 250 per 1,000 cycles less
at most one for each open (247 with 41 to 43 opens in 16,384 cycles, run
`rescan` at 6e966b3). A scan still queues nothing while 16 scans already wait
deferred in its slice.

Earlier changes, each with its testbench steps, both levels laid out again
and the 880 MHz rounds taken again from the new frozen layouts: eight defects
that legal input showed at the ports of release 1.2 (`runs/port_defects.rst`),
two faults of the top's RTL that its first sign-off run showed (section Top
sign-off of that record), four defects of the retransmit pick's waiting
register and the register port (commits e0246b2 and 5720297,
`runs/pick_defects.rst`), a context port that let a waiting read or open take
an ack's cycle rather than skip a scan (commits 283afdd to 96d9267,
`runs/context_port_load.rst`, where only an open now does) and a waiting
register that pushes and refreshes its own scan (commit 2a9b2f0,
`runs/pick_wait_push.rst`). The design of 2b3577e, with all of these, signed
off in all four runs.

Release 1.2 has the databases of release 1.1. Its RTL changes are
assertions only: the slice checks its input contract at its ports (module
`lde_op_contract`, interface section Slice op port), and synthesis drops
them, so both synthesized netlists are byte-identical to release 1.1's and
every DEF of the release run equals release 1.1's (the GDS streams differ in
their write times only). What 1.2 adds is the contract and its proofs
(`make formal`): the top keeps the contract's frame, open-spacing, scan-order,
send and start rules (`runs/formal_op_issue.rst`), and under the contract a
stamp bank's op queue holds at most two of its four entries, so it never
overflows (`runs/formal_op_queue.rst`). Two rules of the contract, that an
open follows the results of its connection's acks and scans and the corrected
scan order, were added after the release commit (4a2e501, 1588f8f). They too
are assertions only, the synthesized netlists at the final commit are again
byte-identical to the release's, and the landing checks ran the testbench,
coverage and mutants with them. Later commits up to 021d1f9 extend the proofs only, with no
RTL change: the result merge never meets a bank-0 result while it holds one,
a slice returns each result within 10 cycles of its op, the top's
harness proves the stub slices' result timing, and the slice's result
spacing is proven and given to the stub slices (`runs/formal_op_queue.rst`,
`runs/formal_op_issue.rst`, `runs/formal_result_fifo.rst`). Commit 44983a5
gives `lde_op_contract` its list depth as a parameter (16 by default, as in
the slice) so that the top's stub slices can keep shorter lists; `make
slice-synth` at that commit and at the commit before it wrote byte-identical
slice netlists (SHA-256 1661dde6...).

The RTL was frozen at commit 0f4fe45. Five later changes each name their
reason. Commit 5cc2a6b lets the RTL assertions
judge only states that reset has set up, since gate-level simulation from all
ones failed on them before the reset synchroniser had acted; synthesis drops
them, and the slice netlist is unchanged. Merge 473a999 brings the fixes for
two counterexamples of the protocol models (a send still waiting in its bank
must keep its group fresh for a scan, and no connection closes at its retry
limit while the pick holds its request), each shown by a testbench test.
Commit 0765954 makes the reset synchronisers' test bypass the kit's AND-OR
cell, since the crossings check found the reset port reaching the clock-gate
enables through the multiplexer that synthesis had built
(`runs/top_reset_bypass.rst`). Commit 3d04b81 makes the top hold an open back
while an open to its stamp bank left in the current frame, since the
testbench had overflowed a bank's op queue; it changes the top only, and
the slice's sign-off figures in release 1.1 are those of release 1.0 except
for the testbench's. Both levels were laid out again with each change. The
contract's assertions (commits 5f94a65, 4a2e501 and 1588f8f) and the
parameter of their list depth (commit 44983a5) change no netlist. Commits
a49fb7a, f636a95, 87115e9 and 2df711f mend the port defects above, with the
slice's scan chains ending on lightly loaded flops (2df711f), since a heavily
loaded chain end had put the top's `scan_out[21]` 33 ps short at 1.136 ns;
both levels were laid out again. Commits e2428bd (each send-list key in a
register of its own entry, so that sign-off's RTL reader can map it) and
3956120 (the handshake gating takes the synchroniser's second stage, so that
no port reaches those outputs in test mode) change the top only. The slice's
synthesized netlist stayed the same, and only the top was laid out again.
Commits e0246b2 (the register port's flags at power-up) and 5720297 (exact
withdrawal and stamps in the retransmit pick's waiting register) mend the
pick and register port defects, and both levels were laid out again.
Commits 283afdd, 7794830 and 96d9267 change the context port's service order
and let a waiting context read or open take an ack's cycle, and commit 2a9b2f0
lets the pick's waiting register push and refresh its own scan; both levels
were laid out again. Commits 78491bf, 57af13b and 6e966b3 add the deferred
scans and commit 002e9f4 completes a waiting context read with its
connection's scan; both levels were laid out again on larger dies. No ECO
script or patch of an
earlier round is left unused by the new layouts: the rounds run the same
`flow/eco` scripts on the new frozen databases.

## Releases

| Release | Commit | Sign-off runs (`make release`, `--release`) | Own checks | Views |
|---|---|---|---|---|
| 1.0 | f63e30a | lde_slice, lde_top, lde_slice_880, lde_top_880: SIGNOFF PASS | pass, both revisions | `build/handoff/850`, `build/handoff/880` |
| 1.1 | e263b0d | lde_slice, lde_top, lde_slice_880, lde_top_880: SIGNOFF PASS, lock compared | pass, both revisions | `build/handoff/850`, `build/handoff/880` |
| 1.2 | 83e7106 | lde_slice, lde_top, lde_slice_880, lde_top_880: SIGNOFF PASS, lock compared | pass, both revisions | `build/handoff/850`, `build/handoff/880` |

Release 1.0 has an op-queue fault that the top's open spacing fixed in
release 1.1 (`runs/op_queue_spacing.rst`). Release 1.2 keeps 1.1's databases
and adds the slice's input contract and the proofs.

## Targets and results

### The deferred scans

Sign-off runs on a clean clone of commit 6e966b3, the slice runs first and
then the top runs, with `--record` (`runs/excerpts/deferred_signoff.txt`).
lde_slice, lde_slice_880 and lde_top end SIGNOFF PASS. lde_top_880 failed
its frozen check alone, because its [frozen] table still described the round
of the earlier layouts; commit 5083df2 states this round (30 cells resized,
12 of them moved by legalisation), and a whole run of lde_top_880 on the
same clone and layout with that table ends SIGNOFF PASS (29 checks). The runs
were made without
`--release`. Later commits add the steps of `pick_defer_hazards` to the
sign-off run `backpressure`, with checks of every field of a deferred entry,
and the mutant checks of both levels were run again with them (testbench of
139cbdc): 27 of 30 and 17 of 20 in the slice, 29 of 30 and 14 of 20 at the
top (section Known weaknesses). The own checks of both revisions (`make -k own-checks` on the
layouts of 6e966b3) pass: scan shift through every chain of both levels,
flat timing across the levels (setup +39.7 ps at 1.176 ns and +17.5 ps at
1.136 ns at the slow corner, hold +11.2 ps at the fast corner), the port
registers' clock arrivals, the floorplans of both levels and the four-state
checks.

| Target | Specification | `lde_slice` 850 | `lde_slice` 880 | `lde_top` 850 | `lde_top` 880 |
|---|---|---|---|---|---|
| Setup slack, `clk`, SS / TT / FF | 0 or more | +63.0 / +279.9 / +346.8 ps | +33.1 / +259.9 / +326.4 ps | +46.1 / +205.2 / +287.3 ps | +23.8 / +185.6 / +267.3 ps |
| Hold slack, `clk`, SS / TT / FF | 0 or more | +28.3 / +19.3 / +10.8 ps | same | +29.3 / +19.2 / +12.6 ps | same |
| Sends | 1 a cycle | 1,000 per 1,000 cycles | same | same | same |
| Acknowledgments | 1 every 4 cycles | 250 per 1,000 cycles | same | same | same |
| Acknowledgments, every ack changing its context and every scan writing back | 1 every 4 cycles | 250 per 1,000 cycles less at most one for each open: 247 with 41 to 43 opens in 16,384 cycles (`rescan`), 250 with context reads alone (`reg_read_load`), missed while opens run (`signoff/pending`) | same | same | same |
| Rescan of each connection, under the rated load | 8,192 cycles at most | 8,192 | same | same | same |
| Ack to advance | 12 cycles at most | 10 | same | same | same |
| Open's hold on the send stream | 40 cycles at most | 11 | same | same | same |
| Register context read | 16 cycles while no scan write-back waits, 8,193 cycles under the full load (interface) | 18 cycles beside the neighbours of `rescan`, 2,453 under the full load of `reg_read_load` | same | same | same |
| Cells at synthesis | slice 24,000, top 16,000 (1.5 times at most) | 35,598 | same | 20,037 | same |
| Die area | slice 23,800 um2, top 166,000 um2 at most | 23,040 um2 | same | 162,102 um2 | same |
| Utilisation | slice 52% +- 3 | 52.5% routed, 50.8% placed | same | | |
| Static IR drop | 0.8% slice, 1.2% top | 0.14% | 0.14% | 1.05% | 1.08% |
| Power, TT, workload | | 27.9 mW | 28.6 mW | 137.2 mW | 140.6 mW |
| Mutants caught | 26 of 30, 14 of 20 in control | 27, 16 | 27, 16 | 28, 14 | 28, 14 |
| ECO cells changed | 3% at most | | 4 resized, 1 of them moved (0.01%) | | 30 resized, 12 of them moved (0.08%) |

The testbench figures are those of the sign-off runs and the same at both
levels and in both revisions; the last two rows about acknowledgments and
context reads come from the runs `rescan` and `reg_read_load` of the working
build at 6e966b3. Every slack, power and IR figure rests on the SRAMs'
typical-only views and is an estimate. The smallest hold slack of these runs
is +10.8 ps (lde_slice and lde_slice_880, FF corner).

### The design of 2b3577e

Sign-off runs on a clean clone of commit 2b3577e, the slice runs first and
then the top runs, with `--record` (`runs/excerpts/mends_signoff.txt`). All
four end SIGNOFF PASS. The runs were made without `--release`, so they did
not compare the lock; they read the project's earlier copies of the locked
limits, which differ from the current lock (commit ccd61e6) in the die-area
goals alone, and `signoff lock` in the working copy passes. Later commits add
the testbench run `pick_pair_drop`, outside the sign-off runs, and change
documents and records only. The testbench
figures are the same at both levels and in both revisions. The own checks of
both revisions (`make -k own-checks` on the RTL and layouts of d8737ee, which
2b3577e keeps) pass but for the routed slice's utilisation: scan shift through
every chain of both levels, flat timing across the levels (setup +40.3 ps at
1.176 ns and +20.3 ps at 1.136 ns at the slow corner, hold +11.1 ps at the
fast corner), the port registers' clock arrivals, the floorplan of the top and
the four-state checks.

| Target | Specification | `lde_slice` 850 | `lde_slice` 880 | `lde_top` 850 | `lde_top` 880 |
|---|---|---|---|---|---|
| Setup slack, `clk`, SS / TT / FF | 0 or more | +55.1 / +273.5 / +345.1 ps | +24.5 / +253.5 / +326.1 ps | +66.4 / +210.4 / +289.9 ps | +46.4 / +190.4 / +269.9 ps |
| Hold slack, `clk`, SS / TT / FF | 0 or more | +33.7 / +21.2 / +10.7 ps | same | +41.2 / +24.2 / +12.7 ps | same |
| Sends | 1 a cycle | 1,000 per 1,000 cycles | same | same | same |
| Acknowledgments | 1 every 4 cycles | 250 per 1,000 cycles | same | same | same |
| Rescan of each connection, under the rated load | 8,192 cycles at most | 8,192 | same | same | same |
| Ack to advance | 12 cycles at most | 10 | same | same | same |
| Open's hold on the send stream | 40 cycles at most | 11 | same | same | same |
| Cells at synthesis | slice 24,000, top 16,000 (1.5 times at most) | 27,538 | same | 20,112 | same |
| Utilisation | slice 52% | 56.5% routed (33,823 cells), missed (`signoff/pending`) | same | | |
| Static IR drop | 0.8% slice, 1.2% top | 0.16% | 0.16% | 0.89% | 0.91% |
| Power, TT, workload | | 25.2 mW | 25.8 mW | 126.1 mW | 129.2 mW |
| Mutants caught | 26 of 30, 14 of 20 in control | 28, 20 | 28, 20 | 29, 18 | 29, 18 |
| ECO cells changed | 3% at most | | 40 resized, 7 of them moved (0.14%) | | none |

Every slack, power and IR figure rests on the SRAMs' typical-only views and is
an estimate. The smallest hold slack of these runs is +10.7 ps (lde_slice and
lde_slice_880, FF corner).

### Release 1.2

The rescan figure of release 1.2 was measured without load, and the RTL of
release 1.2 has the port defects above. Figures from the release run of 1.2 (commit 83e7106; runs lde_slice, lde_top,
lde_slice_880 and lde_top_880, `runs/excerpts/release_1.2.txt`). The 880 MHz
revision is the 850 MHz database after one timing ECO round a level
(`runs/eco_880mhz.rst`). Setup is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, hold at the worst corner, each at the revision's period (1.176 ns and
1.136 ns).

| Target | Specification | `lde_slice` 850 | `lde_top` 850 | `lde_slice` 880 | `lde_top` 880 |
|---|---|---|---|---|---|
| Setup slack, `clk` | 0 or more | +53.0 ps | +60.9 ps | +26.5 ps | +32.5 ps |
| Hold slack, `clk` | 0 or more | +10.3 ps | +10.4 ps | +10.4 ps | +10.4 ps |
| Flat timing across the levels (own check) | 0 or more | | setup +44.0 ps slow, hold +11.1 ps fast | | setup +16.1 ps slow, hold +11.1 ps fast |
| Sends | 1 a cycle | 1,000 per 1,000 cycles | same | same | same |
| Acknowledgments | 1 every 4 cycles | 250 per 1,000 cycles | same | same | same |
| Rescan of each connection | 8,192 cycles at most | 8,192 | same | same | same |
| Ack to advance | 12 cycles at most | 10 | same | same | same |
| Cells at synthesis, against the planned count (1.5 times at most) | 24,000 a slice, 16,000 in the top's own logic | 23,522 | 17,599 | 23,522 | 17,599 |
| Die area | 19,150 um2 slice, 140,300 um2 top | 19,148 um2 (164.16 x 116.64 um) | 140,281 um2 (338.256 x 414.72 um) | same | same |
| Utilisation | slice 52% | 53.6% routed (28,944 cells) | | 53.6% | |
| Channels between slices | 10 um at most | | 9.936 um | | 9.936 um |
| SLVT share | 25% at most | 0% | 0% | 0% | 0% |
| Static IR drop | 0.8% slice, 1.2% top | 0.17% | 0.86% | 0.17% | 0.88% |
| Port registers from the mean clock arrival | 30 ps at most | 15.7 ps | 13.6 ps | 15.7 ps | 13.6 ps |
| Register clock slew, typical corner | 60 ps at most | 26.2 ps | 32.7 ps | 26.2 ps | 32.7 ps |
| Scan chains (own check) | 8 a slice, 6 at the top | 8 of 607 or 608 flops | 6 of 933 or 934 and 69 flops | same | same |
| Coverage, lines and branches | 90% | 100%, 99.6% | 100%, 99.8% | 100%, 99.6% | 100%, 99.8% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28, 20 | 29, 17 | 28, 20 | 29, 17 |
| ECO cells changed | 3% at most | | | 53 (0.18%) | 3 (0.01%) |
| DRC | no error beyond a stock block's | none beyond stock | none beyond stock (286 windows) | none beyond stock | none beyond stock (286 windows) |
| LVS | clean | pass | pass | pass | pass |

Run folders are under `build/signoff/`, and `runs/runs.rst` lists every run
with its commit. The own checks ran in the same `make release`
(`build/own/850`, `build/own/880`). The hand-off views and their read-back
against the routed layouts are described in `doc/integration.rst` and
`runs/top_views.rst`. The release run's slice branch coverage misses one
branch (`lde_slice.sv` line 359, bank 0's result while the result merge holds
one). A later proof shows it unreachable under the slice's input contract, and
the coverage configuration now leaves it out with that proof as its reason.
Coverage runs at commit e8f448d (`signoff run --only coverage`, runs
so_cov_slice and so_cov_top) give 100% of lines and branches at both levels,
with two points left out at each.

Figures that rest on the SRAMs' typical-only timing views (every slack,
skew, power and IR figure here) are estimates.

## Known weaknesses

- A slice keeps up to 16 deferred scans. A scan with marks that finds the
  pick, the waiting register and a full store busy (15 entries when the
  other bank's scan is deferred in the same cycle) queues nothing, and its
  connection misses the pass, so a load that stacks more scans with marks in
  one slice behind busy picks misses the rescan bound with far fewer
  requests than the port takes in a pass. With `rtx_ready` high only
  `pick_defer_hazards` fills a store, where the seventeenth scan queues
  nothing as stated (`runs/deferred_scans.rst`).
- A deferred scan judges the group stamps when it is made again. A send
  into a group while the scan waits leaves that group's PSNs, other than a
  base that was due at the deferral, to a later pass, as a send just before
  the scan would.
- The context port has four cycles a frame, and a load in which every ack
  changes its context and every scan writes a retry count back needs all
  four. An open under that load takes the cycle of one ack, so acks are
  taken at 250 per 1,000 cycles less at most one for each open (247 with 41
  to 43 opens in 16,384 cycles, run `rescan` at 6e966b3). A register
  context read under that load takes no ack frame but waits for the scan of
  its connection, up to 8,193 cycles (2,453 cycles at most in
  `reg_read_load`, 5 reads in its pass against 72 on the RTL of e9df1e5), so
  software that polls `CTX_BASE[31]` must allow a pass.
- The top's bumps in its sign-off configuration were kept from the earlier
  die. On the larger die static IR drop reads 1.05% and 1.08% against the
  specification's 1.2% (lde_top and lde_top_880 at 6e966b3).
- With `rtx_ready` low, a connection's retry count rises once in each pass in
  which the pick, its waiting register or the deferred-scan store takes its
  base PSN, also while an earlier request of it waits in the slice queue, so a connection can reach its limit and close with no
  request taken; the same PSN is then queued more than once (review case T5).
- The proofs of `make formal` pass on the RTL of 6e966b3 (working build) and
  in the local CI run at 4dbbd3b. The slice's proofs cut the deferred-scan
  store's request and live flags to free values, so a scan made again may
  issue in any cycle that its bank allows, and they count only the top's ops
  in the pipeline. `make formal-top-proof_timing` (717 s, on the top's RTL of
  96d9267) and `make formal-slice-spacing` (821 s, at d8737ee) were not run
  again on this RTL. The undecided jobs below, `proof_flight` and
  `proof_fifo`, were last run before the port mend.
- Hold slack at the fast corner is 10.8 ps in the slice and 12.6 ps at the
  top at 850 MHz (runs lde_slice and lde_top at 6e966b3).
- The testbench's deadline check does not follow a write of `RTO_MIN` or
  `RTO_MAX` that raises the deadline while a scan is in flight, and it accepts
  every request of a connection with RTT samples whose deadline is below about
  21 ticks (`runs/pair_deadline_trace.rst`).
- The hand-off constraints give each port budget the reference pin that the
  mean-arrival helper picks over the slow, fast and typical corners together.
  The sign-off runs read the project's constraints one corner a session, where
  the helper picks another register for `clk` at each corner, so their port
  slacks differ from the hand-off constraints' by up to 1.07 ps at the top
  and 0.36 ps in the slice (`func` on release 1.1's layouts, which release 1.2
  keeps, largest at the 880 MHz top, `runs/top_views.rst`, section Release
  1.1, sessions of one corner). The `shift` mode and the typical corner alone
  were not measured. In a session of all three corners, the project's
  constraints and the hand-off ones give exactly the same port slacks.
- The slice's Liberty views carry the 5% derate and the top applies it again
  to the slices' arcs, which is pessimistic.
- The op-queue bound (at most two ops a bank), the result merge's hold and
  the slice's result latency of at most 10 cycles are proven under the
  slice's input contract (`runs/formal_op_queue.rst`). That the top keeps the
  contract's rule that an open follows the results of its connection's acks
  and scans is not proven: its job (`make formal-top-proof_flight`, outside
  `make formal`) was at frame 22 after 60 minutes at commit d3f6f75 and
  stopped undecided after 85 minutes, with stub slices at
  that latency bound, and it takes as given that the top's result FIFOs,
  which hold two results of a slice each, were never pushed when full in an
  earlier cycle; a lost result would leave its connection's opens waiting
  for good. That FIFO assertion is not decided either. The slice's result
  spacing is proven (`make formal-slice-spacing`,
  k-induction of depth 22, outside `make formal`: results at least 5 cycles
  after their ops, at most 4 in consecutive cycles and 5 in any 8, within 7
  cycles for an op alone in its bank, and none in the two cycles after two
  of one connection back to back). Stub slices bound by those facts push no
  full FIFO in a BMC run to step 42, the real slices with free RAM data none
  to step 45 (50 in a longer run). The unbounded job
  (`make formal-top-proof_fifo`) now runs on a model in which the pick's
  stall and the ops at the slices' ports are free inputs bound by the pick's
  links, which `proof_flight` proves, and by the contract. At commit
  44983a5 it was at frame 8 after 60 minutes and stopped undecided after 112
  minutes, its BMC run (`formal-top-fifo_cut`) found no overflow in depth
  24, and without the pick's stall link the same model fails at step 15
  (`formal-top-fifo_cut_nolink`). k-induction of the cut model with helpers
  that bound each result's wait in its FIFO by up to 8 cycles still fails
  from states of unknown reachability (`runs/formal_result_fifo.rst`,
  section Wait bound). The testbench runs the rule, the FIFO's
  assertion and the proofs' link assertions in all twelve runs, where the
  slices' results took 5 to 8 cycles (`runs/formal_op_issue.rst`, section
  Result FIFO).
- The slice's proofs cut the retransmit pick's refresh requests, the ack
  outcome, the address compares and the stall conditions to free values
  (which only widens what is proven), replace the SRAMs' read data by free
  values and the gated registers by registers with a load enable, and join
  their jobs by assumptions that each holds for one cycle
  (`runs/formal_op_queue.rst`, section Proof structure). The job with the open
  spacing removed does not fail within the depths searched (40 to 70 steps),
  while release 1.0's overflow took five scan frames, so that job stays
  outside `make formal`, and the bad input of the queue proof is the fill
  bound one below the proven one.
- Mutants that survive the testbench of 139cbdc (`make mutants-slice`,
  `make mutants-top` on the layouts of 6e966b3): slice 8, 22 and 28 and
  control 90, 95 and 96 (27 of 30, 17 of 20), top 7 and control 93, 95, 97,
  103, 106 and 109 (29 of 30, 14 of 20). Slice 8 and 22 (8 and 21 of the
  earlier runs) and top 97 are proven unreachable under the slice's input
  contract (an op queue filled to two entries at most, no op while a bank
  clears its RAMs, no bank-0 result while a slice's result merge holds one).
  Slice 28, 90, 95 and 96 and top 93, 103, 106 and 109 change the
  deferred-scan store's handling of a retransmission, a base move, the
  deadline, the retry count or an open in single entries or banks. The steps
  of `pick_defer_hazards`, which the sign-off run `backpressure` takes, catch
  each of those changes made to every entry (commit a4d5bc7), but they drive
  each hazard through one or two entries, so these mutants need steps that
  take every hazard through all 16 entries and both banks. Top 7 holds a bit
  of the retransmit pick's second compare at 0, as mutant 6 of the runs at
  2b3577e did; that analysis (by reading the RTL, a retransmission's second
  application never finds a mark left to withdraw, `runs/mutant_survivors.rst`)
  was not proven and not redone for the waiting register's push. Top 95 holds
  a bit of one bank's forwarding-table pointer at 1, so that bank uses two of
  the table's four entries, and it was not analysed.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the landing checks (CI runs it through `.ci/run`) |
| `make signoff` | both levels from RTL to GDS, the 880 MHz rounds, the whole sign-off of each level in both revisions (slice runs side by side, each top's run once its own slice's run has passed, logs in `build/signoff/NAME.log`), then the own checks of both revisions and the bad-input cases; open items are listed without failing, and `SIGNOFF_FLAGS=--record` records the figures |
| `make release` | the same with the release bars, under which an open item fails, then `make views` |
| `make eco` | the 880 MHz ECO round of each level on the frozen layouts, with its equivalence proof |
| `make views` | hand-off views of both revisions in `build/handoff/850` and `build/handoff/880`, for each level: GDS, DEF, LEF, netlist, Liberty and SPEF at the slow, fast and typical corners, SDC of both modes with the port budgets' reference pins written out, so that they stand alone; the stand-alone constraints must time every port path exactly as the project's in a session of the three corners, the top's views are read back against the routed netlists and the folder is checked (`make views-cases` shows the checks failing on bad inputs) |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal` | the proofs of the top's op issue against the slice's input contract and of the op queues under it, each job with its bad input (`formal/formal.mk`, about 5 minutes at `-j6` beside other runs at commit 44983a5); the longer or undecided jobs run outside it: `make formal-slice-spacing` (the slice's result spacing, about 25 minutes), `make formal-top-proof_timing`, `make formal-top-proof_flight` and `make formal-top-proof_fifo`, and the result FIFO's bounded searches and covers `make formal-top-fifo`, `formal-top-fifo_noalone`, `formal-top-fifo_real`, `formal-top-fifo_cut`, `formal-top-fifo_cut_nolink` and `formal-top-fifo_cut_cover` |
| `make -f tools/sim.mk tb-verilator` | the testbench's twelve runs in Verilator |
| `make -f tools/sim.mk tb-links` | the same runs with the proofs' link assertions bound into the design |
| `make -f tools/sim.mk tb-contract-case` | the hazards run on a copy of the top without the open spacing, which the slice's contract assertions must stop |

`make check` runs, side by side: the reference model's tests; the function
checks of both levels; the four-state checks, among them the register port
from 200 random power-up states; the slice's flow through placement with its floorplan
and flow checks, the equivalence proof of the placed netlist and early sign-off;
the top's synthesis and early sign-off; the mutants of both levels; the
contract case and the link assertions in the testbench; and `make formal`.

The project needs these tools on the path: the `signoff` command, which is the
project's sign-off and is not wrapped or copied here, OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Verilator, Yosys with SymbiYosys
(`sby`) and `yosys-abc`, Python 3 with pytest, KLayout, and Rumur for
`make model`. The tools that synthesise, place and
route, simulate and prove equivalence, with their versions and which step each
runs, are described in `tools/README.rst`. `.ci/run` installs Make, Python 3
with pip, Verilator, Yosys and KLayout from Debian's packages where their
commands are missing, and pytest with pip. It stops with a message where the
sign-off command, those tools, `sby`, `yosys-abc` or the flow are missing,
since no package provides them.

Each layout stage runs again only when the content of its inputs (files and
settings) changes or the stage before it ran again, never on dates alone. The
stamps name files from the tree, so a build folder can be carried to a
checkout at another path (`runs/flow_stamps.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, `lib/` wrappers (clock gate, synchronisers), `slice/`, `top/` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout scripts of each level and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and records, layout pictures, report excerpts |
| `formal/` | property proofs of the op issue and the op queues, with their harnesses and stubs |
| `tests/cases/` | bad inputs that each of the project's checks must fail on |
