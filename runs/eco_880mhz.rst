880 MHz timing ECO
==================

The 880 MHz revision is made by one scripted round at each level on the frozen
850 MHz layouts, slice first, since the top times the slices by their views.
The frozen layouts were built from the committed scripts of 73f56cf. The
constraints of the round differ from the frozen ones only in the core period,
1,136 ps in place of 1,176 ps (``eco/constraints_880.patch``, applied to
copies in build/eco/constraints). ``make eco`` runs both rounds, their final
reports, the slice's views and the equivalence proofs, in about four minutes on
four threads.

A round repairs setup to a margin of 20 ps at the slow corner on the frozen
layout's extracted parasitics, then hold to 10 ps at the ends that miss it. It
may only resize cells, swap their threshold voltage between LVT and RVT, and
add buffers. Every cell on a clock net is held, so the tree, its wires and the
registers stay as built. Only the resized and added cells are legalised, with
all other cells locked, and only the nets on them are routed again. The round
stops if it changes more than 3% of the level's cells, removes a cell or adds
a register.

Flow figures are the round's own reports (build/eco/LEVEL/reports, before.txt
on the frozen layout and after.txt on the new extraction), and sign-off figures
are from the runs named below. Every figure rests on the SRAMs' typical-only
views, so all are estimates.

Rounds
------

Each level took one round that was kept. The limit is 3% of the level's cells
as the round counts them (fill, tap and other physical cells left out).

.. list-table::
   :header-rows: 1

   * - Round
     - Cells
     - Resized
     - Added
     - Share
     - Limit
     - Equivalence
     - Sign-off after
   * - slice, ``make slice-eco`` (build/eco/slice)
     - 28,948
     - 53
     - 0
     - 0.18%
     - 868
     - proved (build/eco/slice/equiv)
     - lde_slice_880_r2, SIGNOFF PASS
   * - top, ``make top-eco`` (build/eco/top)
     - 34,970
     - 1
     - 0
     - under 0.01%
     - 1,049
     - proved (build/eco/top/equiv)
     - lde_top_880_e1, SIGNOFF PASS
   * - slice, first try, hold margin 12 ps
     - 28,948
     - 239
     - 740
     - 3.39%
     - 868
     - not run, the round stopped
     - none
   * - slice, second try, clock nets free
     - 28,948
     - 46
     - 0
     - 0.16%
     - 868
     - not judged, the round was not kept
     - none

The two failed tries are described under *Failures and what was left out*.
Their work folders were not kept, so their figures are those that the rounds
printed then.

Slice
-----

At 1,136 ps the frozen slice had 4.0 ps of setup slack at the slow corner, and
58 ends stood under the 20 ps margin. The worst paths run from the stamp
pipeline's queue count to the count of dropped sends (``drop_pending``), from
a bank's result register into the retransmit pick (``u_pick.kill_q``), from
the retransmit queue's entries through its output multiplexer
(``u_queue.out_req``), and into the bank pipeline's merge and hole-scan stages
(``m_group_off``, ``h_below``, ``h_expired``)::

  Startpoint: g_bank[0].u_bank.u_stamp_pipe.queue_count[1]$_DFF_P_
  Endpoint: drop_pending[1]$_DFFE_PP_
                                    4.03   slack (MET)

The round resized 53 of the 28,948 cells (0.18%, against a limit of 868
cells) and added none. Of these, 34 kept their size and changed threshold
voltage (33 from RVT to LVT), and 19 changed size, 5 of them with a new
threshold voltage too. No SLVT cell is used. The repair's progress, from
build/eco/slice/round/round.log:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells resized
     - Worst slack
     - Ends under the 20 ps margin
   * - before
     - 0
     - +4.0 ps
     - 58
   * - first pass
     - 51
     - +16.1 ps
     - 11
   * - end of the repair
     - 53
     - +16.1 ps
     - 0 counted by the repair

The round's summary line::

  cells 28948 resized 53 added 0 removed 0 moved 0 touched 0.18% nets_rerouted 193

The 58 ends before the round missed the margin, not the period. The round's count of moved cells takes in
only cells that kept their size. Two resized cells stand on new sites, one row
(0.54 um) from where they were: ``_26057_`` (AND3x2 to AND3x4) and
``remap6654`` (NOR2x1 to NOR2x2), found by comparing the components of the
frozen and the round's DEF. Sign-off counts them as moved (``cells_moved`` 2),
so the slice's configuration holds no placement. The router rewired the
touched nets with no violation left (44 after the first pass, 0 after the
last) and no antenna fault.

The worst ends afterwards are the retransmit queue's output registers, whose
paths end in the queue's multiplexer and which the round may not resize. The
frozen layout already met 1.136 ns at sign-off, by 13.0 ps, and sign-off read
about 10 ps more setup slack than the flow's extraction both before and after
the round. The round doubled that slack. The frozen layout's sign-off figures
come from ``--only slack`` with ``-D layout=build/slice/final/lde_slice``, in
build/signoff/slice_880_before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, flow
     - Frozen layout, sign-off
     - After the round, flow
     - After the round, sign-off
   * - Setup slack, slow corner
     - +4.0 ps
     - +13.0 ps
     - +16.1 ps
     - +26.5 ps
   * - Hold slack, slow corner
     - +35.9 ps
     - +35.8 ps
     - +35.9 ps
     - +35.8 ps
   * - Setup slack, fast corner
     - +277.5 ps
     - +301.0 ps
     - +277.6 ps
     - +300.9 ps
   * - Hold slack, fast corner
     - +11.1 ps
     - +10.3 ps
     - +11.3 ps
     - +10.4 ps

The round's netlist was proved equal to the frozen netlist register by
register, with ``scan_en`` held at 0 (``make slice-eco-equiv``,
build/eco/slice/equiv.log). The proof ended equivalent with exit code 0, with
every register paired by name and the four bank macros compared at their pins.

Sign-off of the frozen layout at 1.136 ns, ``--only slack`` in
build/signoff/slice_880_before::

  PASS  slack        36 of 36 items passed, 388 s
  figures: period_ns=1.136 setup_slack_ns=0.012953 hold_slack_ns=0.010315
  SIGNOFF PARTIAL lde_slice_880 (not signed off): 1 passed

The slice's slow, fast and typical timing views were written at 1.136 ns, one
corner a session, and its LEF is identical to the frozen one.

Sign-off, ``--only slack,electrical,clocks,frozen`` in
build/signoff/slice_880_slack::

  PASS  frozen       5 of 5 items passed, 131 s
  PASS  electrical   13 of 13 items passed, 385 s
  PASS  slack        36 of 36 items passed, 386 s
  PASS  clocks       10 of 10 items passed, 714 s
  figures: period_ns=1.136 setup_slack_ns=0.026538 hold_slack_ns=0.010356
  SIGNOFF PARTIAL lde_slice_880 (not signed off): 4 passed

It counted 53 cells resized, 2 moved, none added or removed, and 228 nets
rerouted. The port registers lie within 15.7 ps of the mean arrival, against
the specification's 30 ps.

One whole sign-off of the slice at 880 MHz ran in build/signoff/lde_slice_880
(``-j 4``, 53 minutes). Every check of the layout, timing, function and
decks passed, and the run ended::

  FAIL  power        2 of 3 items passed, 1995 s
        fail period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1.136 ns; pass the bench that period in power.workload
  ERROR ir           0 of 1 items passed, 1995 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for lde_slice_880: run once with --record, and commit it
  SIGNOFF FAIL lde_slice_880 (not signed off): 26 passed; failed: power, ir, record

The testbench runs ``clk`` at the period it is given, and sign-off gave it the
design's 1.176 ns. Both 880 MHz configurations now name the workload with
``+period_ns=1.136``, and ``--only power,ir`` then passed on the slice, in
build/signoff/slice_880_power: 24.94 mW at the workload, of which 18.0 mW is
the four macros' allowance, and a static drop of 0.17% against the
specification's 0.8%. The record check needs a run with ``--record`` and the
row that it writes to runs/signoff.csv. The mutants check passed with three
survivors among its draws. The ECO changes neither the RTL nor the testbench.

Top
---

With the slice's new views, the frozen top had 18.5 ps of setup slack at the
slow corner, and 5 ends stood under the margin. All five are bits of the
context controller's words (``u_ctx_ctrl.g_entry[*].word[57]`` and
``u_ctx_ctrl.r_word[45]``), at the end of the RTT update's adder chain,
which starts at the result register ``u_ctx_ctrl.r_res``.

The round changed one of the 34,970 cells (under 0.01%, against a limit of
1,049 cells). A full adder in that chain (``_21490_``) went from RVT to LVT at
the same size, so no cell moved, and five nets were routed again. The worst
slack went from +18.5 ps to +20.1 ps, and the five ends under the margin to
none. The round's summary line, from build/eco/top/round/round.log::

  cells 34970 resized 1 added 0 removed 0 moved 0 touched 0.00% nets_rerouted 5

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, flow
     - Frozen layout, sign-off
     - After the round, flow
     - After the round, sign-off
   * - Setup slack, slow corner
     - +18.5 ps
     - +31.9 ps
     - +20.1 ps
     - +31.9 ps
   * - Hold slack, slow corner
     - +37.5 ps
     - +36.5 ps
     - +37.5 ps
     - +36.5 ps
   * - Setup slack, fast corner
     - +257.1 ps
     - +255.4 ps
     - +257.1 ps
     - +255.4 ps
   * - Hold slack, fast corner
     - +12.9 ps
     - +12.8 ps
     - +12.9 ps
     - +12.8 ps

The swap gained 1.6 ps on the flow's worst path and nothing at sign-off. On
sign-off's extraction the same ends are 35 ps clear, and their worst paths
run through other cells of the chain. Sign-off's worst end is
``u_ctx_ctrl.r_word[45]``, from the result FIFO's read pointer, at +31.9 ps
before and after. The frozen layout's sign-off figures come from
``--only slack`` with ``-D layout=build/top/final/lde_top`` and the slice's
880 MHz views, in build/signoff/top_880_before.

The round's netlist was proved equal to the frozen netlist register by
register with ``scan_en`` held at 0, the slices and context macros compared at
their pins (``make top-eco-equiv``, build/eco/top/equiv.log). It ended
equivalent with exit code 0, the four slices and two context macros compared
at their pins. With two clocks the proof leaves out glitches on clocks and
resets, which both netlists share.

Sign-off of the frozen layout at 1.136 ns with the slice's 880 MHz views,
``--only slack`` in build/signoff/top_880_before::

  PASS  slack        36 of 36 items passed, 412 s
  figures: period_ns=1.136 setup_slack_ns=0.031872 hold_slack_ns=0.012816
  SIGNOFF PARTIAL lde_top_880 (not signed off): 1 passed


Sign-off, ``--only slack,electrical,clocks,frozen`` in
build/signoff/top_880_slack::

  PASS  frozen       5 of 5 items passed, 193 s
  PASS  electrical   13 of 13 items passed, 399 s
  PASS  slack        36 of 36 items passed, 400 s
  PASS  clocks       16 of 16 items passed, 1019 s
  figures: period_ns=1.136 setup_slack_ns=0.031872 hold_slack_ns=0.012816
  SIGNOFF PARTIAL lde_top_880 (not signed off): 4 passed

It counted one cell resized, none moved, added or removed, and 5 nets
rerouted. Since no cell moved, the top's configuration then also held
placement, and ``--only frozen`` passed with it (6 of 6 items, in
build/signoff/top_880_frozen). The port registers lie within 12.7 ps of the
mean arrival. The top is timed by the slices' views, not flat, so paths inside
the slices are the slice run's.

With the workload at 1.136 ns, ``--only power`` passed at the top, in
build/signoff/top_880_power: 25.41 mW, in which the slices count only as their
Liberty views and the specification's macro allowances state.

Failures and what was left out
------------------------------

The first slice round held hold to a margin of 12 ps and let the repair keep
slack in hand at ends that already met it. It added 740 hold buffers and
resized 239 cells, 3.39% of the slice, and the round stopped at its 3% limit.
The frozen slice misses no hold end at 10 ps, so the margin was set to 10 ps
and hold repair to ends that miss it. The next try resized 46 cells, nine of
them scan flip-flops, and so rewired the flip-flops' clock nets. Since then
every cell on a clock net is held, and the round resizes 53 other cells.

The kept bad inputs of ``make eco-cases`` fail as they must: the slice's
netlist with one AND gate made an OR is not proved equal, and a slice round held
to 0.05% of the cells stops.

A second ``make eco`` gave the same DEF, LEF and Liberty files byte for byte;
the layout streams differ only where the writer stamps the date. After the
round script and the constraints patch gained their comments, ``make eco`` ran
again and gave the same DEF, netlists, parasitics and slice views byte for
byte, and both proofs passed.

Whole slice run with the record
-------------------------------

With the workload at 1.136 ns, the slice's whole run with ``--record``
(build/signoff/lde_slice_880) passed 27 checks, power, IR drop and frozen
among them, and failed gatesim alone:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 2299 s
           fail synth/test=pair: fails from seed2: BENCH FAIL cycle 35019: pair: conn 32 never presented its advance to 81736e
   SIGNOFF FAIL lde_slice_880 (not signed off): 27 passed; failed: gatesim

The same run of the RTL with ``+verilator+seed+2`` fails alike, so the fault
was the testbench's, which had gained new pair phases after the 850 MHz runs:
its last pair phase checked the bases while retransmissions of lost PSNs, which
the design requests after their deadline, still had acks in flight. The check
now waits for an idle stretch with no send or ack taken (commit 16cec62), and
the pair run passes with seeds 1 to 9. The gate-level simulation of the slice
at 880 MHz was run again alone on that testbench (slice_880_gatesim, 24 of
24 items), and then the whole run with the record again
(build/signoff/lde_slice_880_r2):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lde_slice_880: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Its figures: setup +26.5 ps at the slow corner and hold +10.4 ps at the fast
one at 1.136 ns, IR drop 0.17%, 24.94 mW, port registers within 15.7 ps of the
mean arrival.

Flat timing at 1.136 ns
-----------------------

The project's flat timing script, run on the ECO netlists and parasitics of
both levels with the patched top constraints (build/own/flat_880), gives:

.. code-block:: text

   PASS slow setup on clk: WNS 16.1 ps, TNS 0.0 ps, 0 of 49603 endpoints failing, worst at u_slice3/u_queue.out_req[5]$_DFFE_PP_/D
   PASS fast hold on clk: WNS 11.3 ps, TNS 0.0 ps, 0 of 49580 endpoints failing, worst at u_slice3/g_bank[1].u_bank.u_stamp_pipe.g_entry[1].u_entry.q[102]$_DFF_P_/SI

Whole top run at 880 MHz
------------------------

``signoff run signoff/lde_top_880.toml -j 6 --record`` (run lde_top_880_e1, at
commit ff212fd, on the round's layout and the slice run lde_slice_880_r2)
gives SIGNOFF PASS with 30 checks passed. The excerpt is in
runs/excerpts/top_880_signoff.txt.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 473 s
   PASS  ir           2 of 2 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 5923 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lde_top_880: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lde_top_r4 (1.176 ns)
     - lde_top_880_e1 (1.136 ns)
   * - setup, slow / typical / fast
     - +71.9 / +203.3 / +275.4 ps
     - +31.9 / +183.3 / +255.4 ps
   * - hold, slow / typical / fast
     - +36.5 / +22.3 / +12.8 ps
     - +36.5 / +22.3 / +12.8 ps
   * - IR drop, VDD / VSS
     - 0.86% / 0.47%
     - 0.88% / 0.48%
   * - power
     - 122.3 mW
     - 125.2 mW
   * - port-register skew, clock slew
     - 12.7 ps, 32.0 ps
     - 12.7 ps, 32.0 ps

Every figure that touches the SRAMs rests on their typical-only views and is
an estimate.

Own checks on the 880 MHz layouts
---------------------------------

``make own-checks-880`` (build/own/880) passes on the round's layouts of both
levels. Scan shift passes through all 38 chains (8 of 607 or 608 flops in each
slice, five of 933 and one of 69 at the top). The SLVT share is 0 at both
levels, and the port registers lie within 18.2 ps of the mean arrival at the
slow corner. Flat timing at 1.136 ns gives setup +16.1 ps at the slow corner
and hold +11.3 ps at the fast one.

Top round after the open spacing
--------------------------------

Commit 3d04b81 changed the top's RTL (``runs/op_queue_spacing.rst``), so the
frozen 850 MHz top was laid out again from the same scripts and the round ran
again on it; the slice and its round are unchanged (53 cells resized, +4.0 ps
to +16.1 ps, as above). Figures are from the round's reports in the release
run of 1.1 (commit e263b0d, build/eco/top/reports), which repeated those of an
earlier build of the same RTL at 2e9b3fd exactly.

Before the round, two ends stood under the 20 ps margin at the slow corner,
bits 16 and 17 of the context controller's read word ``u_ctx_ctrl.r_word``,
both from the read pointer of a result FIFO
(``u_ctx_ctrl.g_result[3].u_fifo.read_ptr``), at +17.9 and +18.8 ps. The round
resized three of the 36,040 cells (0.01%, against a limit of 1,081) and added
none; 13 nets were routed again, and hold repair found no end to mend:

.. code-block:: text

   cells 36040 resized 3 added 0 removed 0 moved 0 touched 0.01% nets_rerouted 13
   resized _25900_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_L
   resized _26037_ OA332x1_ASAP7_75t_R OA332x1_ASAP7_75t_L
   resized rebuffer6270 BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Before the round
     - After the round
   * - Setup slack, slow corner
     - +17.9 ps
     - +21.2 ps
   * - Hold slack, slow corner
     - +31.8 ps
     - +31.8 ps
   * - Setup slack, fast corner
     - +268.3 ps
     - +268.3 ps
   * - Hold slack, fast corner
     - +11.1 ps
     - +11.1 ps

The worst end after the round is ``u_ctx_ctrl.r_res[52]``. The round's
netlist was proved equal to the frozen one as before (the equivalence
checker's verdict EQUIVALENT, exit 0). The new frozen top counts 36,040 cells in the round
against 34,970 before. The spacing adds a few registers and gates; where the
other cells come from was not traced, since placement and repair ran anew on
the changed netlist. Its sign-off figures are those of the release run of 1.1
(``runs/runs.rst``).

Rounds after the port mend
--------------------------

The RTL changes of ``runs/port_defects.rst`` (commits a49fb7a to 2df711f)
changed both frozen netlists, so both levels were laid out again and each
round ran on its new frozen database with the same scripts. The top's RTL
changed once more for its sign-off (e2428bd, 3956120), so the top was laid
out again and its round taken again. Figures are from the rounds' reports in
the clone that made the sign-off runs (slice at 0ddd3dc, top at 3956120,
``build/eco/*/reports``). ``flow/eco/eco.tcl`` counts a resized cell whose
origin changed as moved and lists every moved cell in ``changes.txt``.

.. code-block:: text

   slice: cells 31856 resized 8 added 0 removed 0 moved 0 touched 0.03% nets_rerouted 29
   top:   cells 41265 resized 9 added 0 removed 0 moved 3 touched 0.02% nets_rerouted 28
          moved _28070_ 171450 198720 171342 198720
          moved _28085_ 173556 201690 174474 201150
          moved remap8111 172530 200610 172260 200880

.. list-table::
   :header-rows: 1

   * - Figure (flow, 1.136 ns)
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Setup slack, slow corner
     - +16.2 ps
     - +21.6 ps
     - +11.9 ps
     - +24.9 ps
   * - Hold slack, slow corner
     - +19.5 ps
     - +28.6 ps
     - +13.7 ps
     - +25.6 ps
   * - Setup slack, fast corner
     - +285.7 ps
     - +285.7 ps
     - +268.0 ps
     - +268.0 ps
   * - Hold slack, fast corner
     - +9.1 ps
     - +11.1 ps
     - +8.1 ps
     - +10.6 ps

The slice's round resized eight cells to meet the 20 ps setup margin, and
none moved. The top's round resized nine cells. Three of them grew beyond
their free space and were legalised up to 0.92 um in x and 0.54 um in y
(DEF units above, 1,000 a micron), and their nets were routed again. The
frozen placement of ``signoff/lde_top_880.toml`` lists the three by name
with that reason, and every other cell keeps its place. Both rounds' netlists
were proved equal to their frozen netlists in the same run.
