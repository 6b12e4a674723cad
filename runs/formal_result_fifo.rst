Result FIFO of the top against the slices' result spacing
=========================================================

Each slice's results wait in a FIFO of two entries (``lde_result_fifo``) in
the top until the pick takes them. The pick takes one result a cycle over the
four slices, acks before scans and then by round robin, and passes over a
result whose table entry the result stage is updating. The FIFO asserts that
it is never pushed when full, because a lost result leaves its connection's
count in flight above zero and the connection's opens then wait for good.

The top's harness breaks that assertion when the stub slices may return
results at any time within the slice's latency bound of 10 cycles (Top op
issue against the slice's input contract, section Result FIFO). This run
proves how closely a real slice can return results, gives those facts to the
stub slices, and searches again, with the stubs and with the real slices.

Result spacing of a slice
-------------------------

The facts are assertions in ``formal/slice/links_spacing.sv``, bound into
``lde_slice`` like the other strengthening assertions. They refer to the
pending lists of the slice's contract monitor (``u_contract``), which hold
every ack and scan at the slice's op port until its result leaves.

.. list-table::
   :header-rows: 1

   * - Fact
     - Bound
     - One step tighter
   * - cycles from an ack or scan at the port to its result, at least
     - 5
     - 6 fails at step 10 (``shortest_below``)
   * - kind of a result
     - that of its op
     -
   * - results in consecutive cycles, at most
     - 4
     - 3 fails at step 19 (``run_below``)
   * - results in any eight cycles, at most
     - 5
     - 4 fails at step 22 (``eight_below``)
   * - cycles to the result of an op that found no other ack or scan of its
       bank pending, at most
     - 7
     - 6 fails at step 16 (``alone_below``)
   * - results after two results of one connection in consecutive cycles
     - none in each of the next two cycles
     - a result in the next cycle is reached at step 19 (``pair_below``)

The shortest latency is the same for acks and scans (both reach 5 in
``spacing_cover``). A run of four results comes from the ack and scan of two
consecutive frames into one slice, for example a scan of bank 0 at 6 cycles,
an ack of bank 1 at 8 and an ack and a scan at 5. A read never issues in the
cycle after a read of the same connection (the merge-stage compare), so two
results of one connection reach the port back to back only when the result
merge held the first. With the compares cut, as in ``latency``, the induction
of depth 22 failed on the pair fact with two such reads in consecutive
cycles. The latency bound of 10 needs an ack or scan ahead in the bank, since
an op alone in its bank gives its result within 7 cycles.

``spacing`` proves all of them by k-induction (``smtbmc yices``, depth 22)
from reset, with the model and assumptions of ``latency``, except that the
merge- and hole-stage compares are not cut, because the pair fact rests on
them. The five expected failures are BMC runs from the settled state without
cuts, each failing only on its own tightened assertion, in the style of
``latency_below``. ``spacing_cover`` reaches runs of two and three, three
results in four cycles, five in eight, latency 5 for an ack and for a scan,
and three results in a row whose first two are of one connection.

Covers outside the job file, run once with the same model to depth 36 to 40
from the settled state (uncut, and for the counts also on the cut model of
``merge_cover``), left these unreached: a run of five, six or more results
in eight cycles, latency 3 or 4, latency 8 to 10 for an op alone in its bank,
two results of one connection in consecutive cycles with latencies of at
least 7 and 6, and two results of one connection followed by two more. The
proofs above cover all of these but the pair's latencies without a depth
limit.

Stub slices with these facts
----------------------------

``formal/top/stubs.sv`` takes the facts as constants beside ``LATENCY``: a
result carries its op's kind and comes at least ``SHORTEST`` cycles after its
op, and the run, eight-cycle, alone and pair facts are assumptions on the
stub's free result choice. ``proof_timing`` still passes with them. The
searches start from copies of the RTL whose context clearing, contract
settle count and slice RAM clearing begin 8 cycles before their end (made by
``top.mk`` in the build folder), so that the top is ready a few cycles after
the reset. Only the FIFO's assertion is kept.

.. list-table::
   :header-rows: 1

   * - Stub facts
     - Engine
     - FIFO assertion
   * - latency 10 only, kind free (earlier record)
     - smtbmc yices
     - fails at step 27
   * - shortest 5, kind
     - smtbmc yices
     - fails at step 34
   * - shortest 5, kind, run 4, eight 5, pair
     - smtbmc yices
     - fails at step 35
   * - the same without the alone fact (``fifo_noalone``)
     - abc bmc3
     - fails at step 35
   * - every fact (``fifo``)
     - abc bmc3
     - no failure in depth 40, and up to step 42 in a longer run
   * - every fact, unbounded (``proof_fifo`` up to commit b92d776, before
       the cut model below)
     - abc pdr
     - undecided, TIMEOUT after 60 min at frame 22

The trace of ``fifo_noalone``, by cycle (the reported step less one), with
ops as kind, bank and address at the slice's port:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Ops
     - Results
     - Pick
   * - 20, 21
     - slice 0: ack and scan of connection 1
     -
     -
   * - 24, 25
     - slice 3: ack; slice 1: scan of connection 2
     -
     -
   * - 28, 29
     - slice 1: ack and scan of connection 3
     -
     -
   * - 30, 31
     -
     - slice 0: ack, then scan of connection 1 (10 cycles each)
     - slice 0's ack in cycle 31
   * - 32
     -
     - slice 1: scan (7 cycles); slice 3: ack (8)
     - none, since slice 0's head is the scan of the entry in the result
       stage and the other results are not yet in their FIFOs
   * - 33
     -
     - slice 1: ack (5)
     - slice 3's ack, acks first
   * - 34
     -
     - slice 1: scan (5)
     - slice 0's scan by round robin, and slice 1's FIFO, full, is pushed

Bank 1 of slice 0 holds no other ack or scan when the ack of cycle 20
arrives, and the proven bound for such an op is 7 cycles, which excludes this
trace. The earlier trace, in which slice 0 gave two more results right after
the pair, is excluded by the pair fact. Both searches stop at steps that a top which is
ready 8 cycles after the reset reaches with some 25 cycles of ops, so they
show only that no short history overflows a FIFO.

Real slices
-----------

``fifo_real`` reads the four real slices instead of the stubs (with the RAM
macro and gated register stubs of the slice's own proofs, so every RAM read
is free) and the same short clearing. Undefined bits of the slices' RTL are
turned into free inputs for the AIG. It keeps only the FIFO's assertion, and
BMC is to pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Depth without failure
     - Run time
   * - scratch copy
     - smtbmc yices
     - 40
     - 8 min 15 s
   * - scratch copy, stopped
     - smtbmc yices
     - 43
     - 32 min
   * - scratch copy, stopped
     - abc bmc3
     - 50
     - 1 h 45 min
   * - ``fifo_real``
     - abc bmc3
     - 45
     - 751 s

A scratch copy of the controller whose pick never takes a result of slice 0
fails ``fifo_real`` on the FIFO's assertion at step 27 (489 s), so the job
finds an overflow where one lies within its depth.

The real top first sends ops to the slices at step 17. The stub traces above
fail at step 35, so the real design does not give those traces, but the
depth reached covers only about eight frames of ops, and the slices' worst
latency alone needs about 26 cycles of ops from a settled slice
(``latency_below``).

Cut model and the split with the open rule
------------------------------------------

The FIFO's assertion and the open rule rest on each other. A lost result
corrupts a connection's count in flight, and the pick passes over a head
only through the table entries, whose links are part of the open rule's
proof. The two jobs therefore each take the other's facts as given, but only
for earlier cycles or for a state that those cycles decide:

- ``proof_flight`` proves the pick's links in ``formal/top/links_flight_pick.sv``
  (the pick takes only a valid head, and it passes over a valid head only
  while the result stage holds a result of the same slice, address and bank),
  with the new link that the result stage names exactly the table entry of
  its connection. It no longer takes the FIFO's assertion itself as given.
  ``formal/top/fifo_past.sv`` assumes only that no FIFO was pushed when full
  in a cycle before the one checked.
- ``proof_fifo`` takes the pick's links as given and proves the FIFO's
  assertion.

If the two properties failed, the first cycle with a failure would break
one job: a broken pick link in that cycle follows from a history without an
overflow, which ``proof_flight`` covers, and an overflow in that cycle
follows from a history in which the pick's links held, which ``proof_fifo``
covers. The pick's links depend only on registers, so the FIFO's proof may
take them in the same cycle.

With the pick's links as given, ``proof_fifo`` no longer needs the table.
The script cuts the pick's stall input (``ready_heads``) and the op
register's outputs to the slices (valid, kind, bank, address) with
``expose -input``, so both become free inputs bound only by assumptions:
the pick's links, the contract's rules on the op kind of each frame cycle,
the scan age and the scan order (source lines 91, 94 and 168), the stub
slices' facts and ``bound.sv`` (at most six held ops, no two of one age, so
at most one ack or scan a cycle over all slices). This can only add
behaviour. The other contract lines (settle count, opens, sends) and every
link file of the other jobs are removed. The job proves the helper links of
``formal/top/links_flight_fifo.sv`` with the FIFO's assertion: the FIFOs,
the controller and the four monitors leave reset together, the monitors'
frame cycles agree, each FIFO's pointers agree with its valid slots, and
the four FIFOs hold at most four results together. The last of these is a
chosen bound; BMC and the testbench keep it, but only the job would prove it.
The model has 2,351 latches after ABC's clean-up, against 3,360 in the
model of ``proof_flight``. From commit 44983a5 the stub slices' contract
monitors keep lists of 7 in place of 16 (Top op issue against the slice's
input contract, section Harness), which leaves the model's behaviour as it
is, and the counts are 1,271 and 2,208.

.. list-table::
   :header-rows: 1

   * - Job
     - Engine
     - Result
     - Run time at 6629f3e
     - Run time at 44983a5
   * - ``fifo_cut_cover``: a full FIFO, and a full FIFO whose head the pick
       passes over, for each slice
     - smtbmc yices
     - PASS, all eight reached (a full FIFO at step 16; at 44983a5 one
       passed over at step 20)
     - 570 s
     - 166 s
   * - ``fifo_cut_nolink``: the cut model without the pick's stall link
     - abc bmc3
     - FAIL as expected, ``lde_result_fifo.sv`` line 82, step 15
     - 65 s
     - 13 s
   * - ``fifo_cut``: the cut model, bounded
     - abc bmc3
     - PASS, no failure in depth 24
     - 2,385 s
     - 931 s
   * - ``proof_fifo``: the cut model, unbounded
     - abc pdr
     - TIMEOUT (sby's limit of the job), last frame 7 at 6629f3e; at
       44983a5, with the limit raised for the run, frame 8 after 60 min and
       frame 9 when stopped by hand
     - 3,601 s
     - stopped after 112 min

A scratch copy of ``proof_fifo`` with k-induction (``smtbmc yices``) was
used to find the helper links. At depth 12 the induction first failed from
states that reset never reaches (the monitors out of reset while the FIFOs
were in it, frame cycles out of step, all eight FIFO slots full). With the
helper links it failed after 15 minutes from this state: slice 1's FIFO
holds one result, slice 1 returns results in steps 3, 8, 10 and 11 of the
trace, and the results of steps 3 and 8 are of one connection, so after the
pick takes the first in step 10 it passes over the second in step 11 while
slice 1 pushes again. Whether a reachable state leads there is not known.
It needs a slice whose FIFO is not drained while other slices' results win
the pick for several cycles, which the bounded runs above have not reached.

Wait bound
~~~~~~~~~~

A further scratch copy at commit 44983a5 added two helpers to the cut model,
both asserted with the FIFO's assertion: each valid slot has waited at most
``W`` cycles since its push, and each valid slot's op reached the slice's
port between 6 and ``LATENCY + W + 1`` cycles before, in the frame cycle of
its kind, and in another cycle than the op of any other slot or any op that
a monitor holds (ops reach the slices one a cycle). The op's age is taken
from the stub's arrival cycle at the push. k-induction (``smtbmc yices``)
gave:

.. list-table::
   :header-rows: 1

   * - ``W``, depth
     - Outcome
   * - 3, 12
     - induction fails on the wait bound within 3 minutes: a scan result of
       slice 1 waits four cycles while two ack results of slice 2, of ops a
       frame apart, and then a scan result of slice 0, first by round robin,
       are taken
   * - 5 and 6, 12
     - induction fails on the wait bound; in the run with 6, a scan result
       of slice 3 is passed over in two stalls behind results of its own
       connection and then for four cycles, by acks of slices 1 and 0, a scan
       of slice 1 by round robin and another ack of slice 1
   * - 8, 12
     - induction fails on the FIFO's assertion: at the window's start bank 0
       of slice 2 holds four ops of one connection and its FIFO two results;
       the pick passes over its head every other cycle behind a result of
       the same connection, and a push in each of four consecutive cycles
       finds the FIFO full
   * - 8, 20; 8, 24; 10, 24
     - no answer. With depth 20 the base case passed and the induction was
       still in its solver call at step 6 when stopped after 111 min; with
       depth 24 both base cases had reached step 23 without a failure

The same model with ``W`` at 8 under ``abc pdr``, each assertion a property
of its own, had proven 308 of its 515 assertions after 68 minutes, among
them none of the wait bounds, the op-age windows and the FIFO's assertion.
ABC's ``dprove`` (sequential clean-up, signal correspondence, interpolation,
then PDR), run on the AIGER file of ``proof_fifo`` at 44983a5, left the
property undecided after interpolation and was at frame 8 of PDR when
stopped after 67 minutes. A BMC run of ``fifo_cut`` with its depth raised
to 40 in a scratch job file had reported frames up to 26 without a failure
when stopped after 87 minutes.

Every step of these states is allowed by the facts taken as given, and none
was shown unreachable or reached from reset. They show what an inductive
argument has to bound: how many results of one connection a bank can hold
while its slice's FIFO is not empty, and how long other slices' acks can
hold back a scan result.

In the first of these runs the helper read the result kind through the
comparison ``u_slice3.res_kind == RES_SCAN`` in its bind statement, and the
trace showed the complement of the stub's output in some cycles, which
failed the frame-cycle helper. With the bit itself in the bind statement the
helper held. The cause was not looked into; no bind statement of the
project's harnesses compares with an enumeration constant.

Answer
------

The FIFO is neither proven safe nor shown to overflow. Every counterexample
of the stub harness so far needed a slice behaviour that a slice proof then
excluded, and with all six facts the stubs give no overflow up to step 42.
The real slices give none up to step 50, and the cut model, whose ops are
free from the first cycles after reset, none in depth 24. The
cut model's induction of depth 12 fails from a state whose reachability is
not known (section Cut model and the split with the open rule), and so it
does with helpers that bound each result's wait by up to 8 cycles (section
Wait bound). No
testbench case was written, because no trace of the real design was found
to replay. A FIFO of
four entries would hold every result of a run of four and remove the
question at the cost of two more result words and entry masks a slice.

Runs
----

The slice jobs and the top searches are on commit a9a5689 (86d0d55 after it
changes only the grouping of make targets) with the files of
this change, Yosys 0.69, SBY 0.68, Yices 2.7.0 and ABC 1.01, one solver
process a job, on a machine shared with other proof runs, so the times vary
by tens of percent.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Run time
   * - ``make -f formal/formal.mk formal-slice-spacing``
     - PASS
     - 1,777 s
   * - ``formal-slice-shortest_below``
     - FAIL as expected, ``links_spacing.sv`` line 109, step 10
     - 25 s
   * - ``formal-slice-run_below``
     - FAIL as expected, line 112, step 19
     - 134 s
   * - ``formal-slice-eight_below``
     - FAIL as expected, line 113, step 22
     - 252 s
   * - ``formal-slice-alone_below``
     - FAIL as expected, line 117, step 16
     - 75 s
   * - ``formal-slice-pair_below``
     - FAIL as expected, line 122, step 19
     - 122 s
   * - ``formal-slice-spacing_cover``
     - PASS, all eight covers reached by step 22
     - 100 s
   * - ``make -j2 -f formal/formal.mk formal-top formal-top-proof_timing``
       with the new stubs and job file
     - every job as before: ``proof_count``, ``proof_scan``, ``proof_open``
       and ``proof_timing`` PASS, the three fault jobs FAIL on their lines
     - 40 s, 76 s, 36 s, 1,025 s, 96 s, 89 s, 74 s
   * - ``formal-top-fifo``
     - PASS, no failure in depth 40
     - 454 s
   * - ``formal-top-fifo_noalone``
     - FAIL as expected, ``lde_result_fifo.sv`` line 82, step 35
     - 108 s
   * - ``formal-top-fifo_real``
     - PASS, no failure in depth 45
     - 751 s
   * - ``formal-top-proof_fifo``
     - TIMEOUT (sby's limit of 3,600 s), last frame 22
     - 3,601 s

.. code-block:: text

   [shortest_below] summary:   failed assertion lde_slice._witness_.check_8911 at links_spacing.sv:109.9-109.60 step 10
   [alone_below] summary:   failed assertion lde_slice._witness_.check_9009 at links_spacing.sv:117.13-117.53 step 16
   [fifo_noalone] summary:   failed assertion lde_formal_top._witness_.assert_1919 at lde_result_fifo.sv:82.7-82.50 step 35

The jobs ran again at commit 5c24f24, which holds these files, on a
machine of 15 cores. ``make -j8 formal`` passed in 12 min 27 s, every new
job with its expected verdict (``shortest_below`` 18 s, ``run_below`` 93 s,
``eight_below`` 174 s, ``alone_below`` 53 s, ``pair_below`` 97 s,
``spacing_cover`` 77 s, and the top's ``proof_count``, ``proof_scan`` and
``proof_open`` 25 s, 36 s and 23 s with the new stubs). ``make
formal-slice-spacing`` passed beside it in 1,403 s, and
``make -f tools/sim.mk tb-links TB_THREADS=4`` passed all twelve runs.

``spacing`` took 28 and 30 minutes in two runs (14 minutes in a run without
the alone fact), so it is a target of its own and not part of
``formal-slice``. Its expected failures and the cover job are in
``formal-slice``. ``fifo``, ``fifo_noalone``, ``fifo_real`` and ``proof_fifo`` are
targets of ``formal/top/top.mk`` outside ``formal-top``.

``make -f tools/sim.mk tb-links TB_THREADS=4`` runs ``links_spacing.sv`` in
all four slices of the testbench, and all twelve runs pass (4 min 23 s with
the build). A scratch build with the alone bound at 6 stops ``workload`` on
that assertion in slice 3 at 14,141 ns, while ``hazards`` passes, so the
bound of 7 is reached there as well.

The cut model, the split with the open rule and the jobs that they touch
ran with the files of commit 6629f3e (same tools, one solver process a job,
on a machine of 15 cores shared by up to fourteen processes). ``make -j6 -f
formal/formal.mk formal`` passed in 12 min 55 s with every job's expected
verdict (``proof_count``, ``proof_scan`` and ``proof_open`` 31 s, 45 s and
30 s, the fault jobs 93 s, 81 s and 66 s), ``make formal-top-proof_timing``
passed in 1,439 s, and ``make -f tools/sim.mk tb-links TB_THREADS=4`` passed
all twelve runs with the pick's links and the cut model's helper links
bound. ``proof_flight`` and ``proof_fifo`` ran side by side and each timed
out after 3,601 s, at frames 18 and 7.

With the monitor lists of 7 (commit 44983a5; ``proof_flight`` also without
the bound of four results, commit d3f6f75), on the same kind of machine
shared by up to twelve processes: ``fifo_cut`` PASS in 931 s,
``fifo_cut_nolink`` FAIL as expected at step 15 in 13 s, ``fifo_cut_cover``
PASS in 166 s, ``make tb-links`` PASS in all twelve runs, and
``proof_fifo`` and ``proof_flight``, each with sby's limit raised for the
run, at frames 8 and 22 after 60 minutes; both were stopped by hand
undecided (the tables above).

Open points
-----------

- The FIFO's assertion is not proven. ``proof_fifo`` is undecided, and the
  searches are bounded. Its pass would also rest on the pick's links, which
  only ``proof_flight`` proves.
- The slice facts rest on the slice's input contract, whose rule that an
  open never meets an ack or scan of its connection in flight is proven only
  together with the FIFO's assertion of earlier cycles (``proof_flight``,
  undecided). The same argument over time as for the latency bound applies
  and is not checked by a job.
- No bound on how long a result waits in its FIFO is proven. The scratch
  runs of section Wait bound show the states that an inductive argument for
  the FIFO's assertion has to exclude, with or without such a bound.
- The bound of four results in the FIFOs together is a helper link of the
  cut model, chosen and not derived. A reachable state beyond it would make
  ``proof_fifo`` fail without a FIFO overflow.
- The stub slices take the facts as assumptions on their free result choice.
  They are a superset of every slice that meets the facts, but the search
  does not show that the real slices reach the stubs' traces.
- The search copies start from a short clearing. State that only a long run
  reaches, such as a full retransmit queue or a context word far from its
  cleared value, is reached only through the free RAM data.
- The testbench does not show how closely the slices return results at the
  top's ports, and no run targets a burst of results.
