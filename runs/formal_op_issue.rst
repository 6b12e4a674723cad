Top op issue against the slice's input contract
===============================================

A stamp bank's op queue has no back-pressure, so every slice relies on the top
to send ops only within the slice's input contract (``lde_op_contract``). This
run proves, unbounded, that the top's RTL never breaks that contract at any of
the four slices' ports, in the conditions listed under Harness. It covers the
open spacing added in commit 3d04b81, the frame cycle of every op kind, the
scan rate of each stamp bank, the send credits, the wait for the context
clearing and the order of scans into a slice. The rule that an open never
reaches a bank while an ack or scan of its connection has no result is
shown to catch a faulty controller, but its unbounded proof is not decided
yet, and it rests on the top's result FIFOs, which the harness can push when
full (see Open after results).

Harness
-------

The harness in ``formal/top`` wraps the top's own RTL (``lde_top`` with every
module of ``rtl/top`` and ``rtl/lib``) in ``lde_formal_top``. Each slice is
replaced by a stub that holds one copy of ``lde_op_contract`` on its ports
(``op_valid``, ``op_kind``, ``op_bank``, ``op_addr``, ``snd_valid``,
``snd_bank``, ``snd_credit``, ``res_valid``, ``res_bank``, ``res_addr``), so
four monitors watch the ports exactly as in ``lde_slice``. Each job reads the
RTL with ``read_slang``. Every restriction below is built into the harness.

.. list-table::
   :header-rows: 1

   * - Item
     - In the proof
   * - slices
     - stubs whose outputs are free in every cycle, except the send credits
       and the result valid, bank and address
   * - send credits
     - a credit bit of a bank can be high only while the monitor's count of
       that bank's sends without a credit is not zero (a slice returns a
       credit only for a send that it holds)
   * - results
     - a result of a bank comes only while the monitor holds an ack or scan
       of that bank, and carries the address of the oldest one, because a
       bank returns its results in op order. It can come in any cycle after
       the op
   * - result latency
     - a result of a bank is forced once the bank's oldest ack or scan has
       waited ``LATENCY`` cycles since it reached the port (bank 0 first), so
       every result comes within ``LATENCY`` cycles. ``LATENCY`` is 10 in
       ``formal/top/stubs.sv``, the slice's result latency bound, and must
       follow that bound if it changes
   * - monitor lists
     - from commit 44983a5, each stub's contract monitor keeps its acks and
       scans without a result in lists of 7 (``PENDING`` in
       ``formal/top/stubs.sv``) in place of the slice's 16. The stubs assert,
       and ``proof_timing`` proves, that a bank holds at most 6 of them, so a
       list never fills and never drops an op and the model's behaviour is
       unchanged. The link assertions take the same depth from the job
       (``LDE_MONITOR_PENDING``), and the stub stops elaboration if the two
       differ
   * - context macros
     - stubs of ``fakeram7_2048x39`` whose read data is free in every cycle
   * - top inputs
     - free in every cycle (acks, sends, AHB, time base, MAC bus)
   * - resets
     - ``rst_n`` and ``hresetn`` low in the first three cycles and high
       after, with no later reset. ``core_rst_n`` comes from the top's own
       synchroniser
   * - test mode
     - ``test_mode`` and ``scan_en`` held at 0
   * - clocks
     - one clock. The flops on ``hclk`` step with ``clk``, so the AHB side
       is restricted to the core clock's rate
   * - clock gates
     - the kit's ``ICGx1`` as a latch and an AND, as in the testbench, then
       turned into clock enables (``formalff -declockgate``). The job stops if
       a latch is left, or if any cell still reads the clock once the flops
       run on the global clock (see Clock gates)
   * - power-up state
     - every flop free, the ``reset_seen`` registers 0
   * - result FIFO assertion
     - removed from every job except ``proof_flight``, which takes it as
       given for the cycles before the one checked, and ``proof_fifo`` and
       the FIFO searches, which check it (see Result FIFO)

``read_slang`` drives a wire marked ``(* anyseq *)`` with x. The script turns
those wires into free inputs before any optimisation, because an x left in
the design is optimised as a don't-care (the first runs had the top's credit
counters free through this). Unpacked arrays are read as flops
(``--no-implicit-memories``).

Clock gates
~~~~~~~~~~~

``proc`` models the clock gate's latch with a multiplexer whose input is
undefined while the clock is high, and ``formalff -declockgate`` takes that
multiplexer as the enable of the flops behind the gate. Once ``-clk2ff`` has
moved every flop to the global clock, the clock is a free input, so the
enable could be 0 in any cycle and a gated flop could keep its old value.
Every job up to commit e8f448d ran with this. The three proof groups still
hold, since a proof over more behaviour covers the design's own, and the
fault jobs failed on their lines anyway. ``proof_flight`` could not pass,
because a result FIFO slot could miss its write and keep the entry of an
older result. A BMC run of a scratch copy with a short context clearing
failed the link that each slot names the entry of its connection at step
20, with the push in cycle 18 and slot 0 of slice 0 still holding its
power-up value.

The script now removes the undefined input of those multiplexers
(``opt_expr -mux_undef``, on the cells of the latch's line in
``formal/top/cells.sv``), so the enable is the gate's enable input, as in
the kit's cell at the rising edge. After ``-clk2ff`` it stops unless no cell
reads the clock. Without the ``opt_expr`` line this check stops the job (21
cells read the clock).

Properties and method
---------------------

The contract holds 32 assertions (eight per slice). 28 of them and the top's
own two spacing assertions in ``lde_ctx_ctrl`` are proven in three
SymbiYosys jobs with ``abc pdr``, which gives an unbounded proof with no
induction depth. The four of line 167 are in ``proof_flight``, which is not
decided. Each job
also proves links between the top's registers and the monitors'. These make
the property inductive. They tie registers of two modules together, so they
are harness assertions in ``formal/top/links_*.sv`` and not RTL assertions,
and no RTL file was changed.

Each job selects its assertions by the contract's source lines. The script
first checks that the contract holds 32 assertions and that exactly these
lie on lines 90 to 95, 167 and 168, and each job checks the count on the lines
that it removes, so an edit that moves the contract's lines stops the job
instead of removing other assertions.

.. list-table::
   :header-rows: 1

   * - Job
     - Contract assertions
     - Links
   * - ``proof_count``
     - no op before the clearing ends, at most eight sends a bank without a
       credit
     - the settle count equals the clearing address until ``ready``, and a
       bank's sends held by the slice, in the send register and as credits
       add up to eight
   * - ``proof_scan``
     - one scan a bank in eight frames, and two scans into a slice less than
       seven frames apart are a bank-0 and then a bank-1 scan of one address
     - each monitor's phase is the top's frame less one, a bank's scan age
       is 1 to 8 and at least the scan pointer's steps since it passed the
       bank, a scan between its read and the port finds the age at 8, a
       slice's scan gap is 1 to 8 and at least the pointer's steps since the
       slice's last scan (at least one while a scan of the slice is on its
       way), and a scan on its way was read at the pointer's last position
   * - ``proof_open``
     - the kind of every op, one open a frame into a slice, no open to a
       bank in the frame after one to it, and the top's own spacing
       assertions
     - each monitor's open registers are the top's one cycle later, and no
       second open is written in a frame that has one
   * - ``proof_timing``
     - none
     - none, only the stub slices' result timing (see Open after results)
   * - ``proof_flight``
     - an open never meets an ack or scan of its connection that has no
       result
     - see below

The scan order holds because the scan pointer steps by one connection, only
in frame cycle 0 and only while ``scan_enable`` is set, and a scan op leaves
in frame cycle 3 of the same frame. A connection is ``{addr, slice, bank}``,
so the steps between two scans of one slice are one from ``(a, 0)`` to
``(a, 1)`` and at least seven otherwise. Software can clear ``scan_enable``
between the two, so the bank-1 scan can come at any later frame.

Open after results
------------------

The top holds an open while the table entry of its connection counts an ack
or scan in flight (``ent_inflight``, 3 bits, raised at the data stage and
lowered at the result stage). ``formal/top/links_flight.sv`` states why that
check suffices:

- a valid entry's count equals its connection's acks and scans in the scan
  stage, in the op register, in the monitor's list of the bank, in the result
  FIFOs and in the result stage,
- every op in flight has a valid entry, and no two valid entries hold one
  connection,
- each result FIFO slot names exactly the entry of its connection, the
  result stage names exactly one entry, and each FIFO's pointers agree with
  its valid slots,
- an open between grant and issue has no valid entry, and an open at the head
  with ``open_busy_q`` low has no op of its connection in flight,
- no count is raised at 7 without a result in the same cycle (the count
  never wraps),
- the result FIFOs leave reset with the monitors (their ``reset_seen``
  registers agree), and the data and scan stages hold an index below 10.

The facts of the last item were added from k-induction counterexamples of
depth 3. In one the FIFOs' own ``reset_seen`` was 0 while the monitors' was
1, so their assertion did not hold. In the other the scan stage held index
12, for which the old link read an undefined entry, and the scan went
uncounted.

The count cannot wrap only if results return in bounded time, which is the
reason for the latency bound of the harness.

The stub slices' result timing is proven in its own job, ``proof_timing``,
by k-induction (``smtbmc yices``) of depth 3. Its helper assertions state
that each held op has waited 1 to ``LATENCY`` cycles, the oldest longest,
and reached the port in the frame cycle of its kind, that a held scan is its
bank's last scan in the monitor's scan age, that no two held ops share an
age, in one slice or across slices, and that a bank and the four monitors
together hold at most two ops for every frame of the bound
(``formal/top/stubs.sv``, ``formal/top/bound.sv``). These refer to the
stubs, so they are not link files and do not run in the testbench. The job
takes the assertions of the other three groups as assumptions, which is
sound because those jobs prove them without any assumption on the same
harness. Each of the new helpers answers a counterexample of an earlier
induction run: both banks' oldest ops due in one cycle, which left bank 1's
a cycle past the bound, more ops across the four monitors than the bound,
and a bank holding five ops of one connection, which with two results of it
in the FIFO raised the connection's count at 7. With the age bound cut to
``age < LATENCY`` in a scratch copy, the job ends UNKNOWN after 24 s, its
induction failing on that assertion.

``make formal-top-proof_flight`` proves the links and the open rule with
``abc pdr``. It takes the assertions of the three other groups and of
``proof_timing`` as assumptions. It also proves the pick's links
(``formal/top/links_flight_pick.sv``) and the link that the result stage
names exactly the table entry of its connection, and it takes as given only
that no result FIFO was pushed when full in an earlier cycle
(``formal/top/fifo_past.sv``). Up to commit b92d776 it took the FIFO's
assertion itself as given, in the cycle checked as well. The FIFO's own job
takes the pick's links as given, and the two together cover the first cycle
in which either property could fail (Result FIFO of the top against the
slices' result spacing, section Cut model and the split with the open
rule).

Result FIFO
~~~~~~~~~~~

Each slice's results wait in a FIFO of two (``lde_result_fifo``) until the
pick takes them. The pick takes one result a cycle over the four slices,
acks before scans and then by round robin, and never a result of the entry
that the result stage is updating. The FIFO's assertion says that a full
FIFO is never pushed, and the harness breaks it.

With the stubs of commit 30f5662 (``LATENCY`` 16) and the clock gates fixed,
a BMC run (``smtbmc yices``) of a scratch copy whose context clearing and
settle count start at 2,040, so that the top is ready 8 cycles after the
reset, fails the FIFO's assertion at step 27. The same inputs, with 2,040
idle cycles put in after the reset, replayed in Yosys' simulator on the
unchanged harness, push the full FIFO of slice 1 in cycle 2,066. Slice 1
returns results in cycles 2,064, 2,065 and 2,066, and in the last two the
pick takes the results of slice 0, whose result kind the stub leaves free.

The stubs also let a result come one cycle after its op. Scratch runs of the
same kind, in which each result carries its op's kind and comes 5 cycles or
more after its op, as through the slice's pipeline, still fail:

.. list-table::
   :header-rows: 1

   * - ``LATENCY``
     - Result kind, shortest latency
     - FIFO assertion
   * - 16
     - free, 1
     - fails at step 27
   * - 16
     - op's kind, 1
     - fails at step 28
   * - 16
     - op's kind, 5
     - fails at step 32
   * - 12
     - op's kind, 5
     - fails at step 34
   * - 11
     - op's kind, 5
     - fails at step 34
   * - 10
     - op's kind, 5
     - fails at step 34
   * - 8
     - op's kind, 5
     - no failure up to step 37, stopped

In the trace with ``LATENCY`` 10, slice 0 returns results in four
consecutive cycles, 10, 10, 8 and 5 cycles after their ops. The first two
are an ack and a scan of one connection, so the pick passes over the scan
for a cycle while the ack's result updates the entry, and in the next cycle
it takes a scan result of slice 1 by round robin. The fourth result then
finds the FIFO full.

A push into a full FIFO overwrites its oldest result, and that result's
entry keeps a count that never returns to zero. The connection's opens then
wait for good, and enough lost results of one connection would wrap the
3-bit count and let an open pass an op in flight. Whether the real slices
return results this closely is not known. The slice's latency bound allows
it, a bank can release queued ops in consecutive cycles, and the slice's
result merge can bring two results of one connection together. The FIFO's
depth of two therefore needs either a proof of the slices' result spacing
or a deeper FIFO, and the open rule rests on it until then. The proofs of
the slices' result spacing and the searches with those facts are recorded in
Result FIFO of the top against the slices' result spacing; they leave the
question undecided.

Runs
~~~~

The job has not been decided, so it is not part of ``make formal-top``.
The runs before the clock gate fix could not pass, because the property
was false in that model. Runs at commit 3f6c520, and at ecc2f40 for the
last, were stopped undecided:

.. list-table::
   :header-rows: 1

   * - ``LATENCY``
     - Result FIFO assertion
     - Stopped after
     - Last frame
   * - 16
     - proven
     - 15 min
     - 19
   * - 8
     - proven
     - 53 min
     - 21
   * - 8
     - assumed
     - 29 min
     - 22

The runs with the bound at 8 used a copy of ``stubs.sv`` with ``LATENCY`` at
8, and the last one turned the FIFO's assertion into an assumption
(``chformal -assert2assume``). Earlier forms of the job, which proved every
link in the one property and had no helper assertions, were stopped at frame
12 after 8 to 14 minutes with the bound at 16, 12 and 8.

After the clock gate fix, with ``LATENCY`` at 10 and the FIFO's assertion
assumed, these runs were made. The earlier ones are scratch copies of the
job, and the last is the job as this record leaves it:

.. list-table::
   :header-rows: 1

   * - Proven
     - Taken as given
     - Engine
     - Outcome
   * - links, open rule, timing helpers
     - other groups, FIFO
     - abc pdr
     - stopped after 13 to 16 min, at frames 20 and 21 (three runs)
   * - timing helpers
     - other groups
     - abc pdr
     - stopped after 21 min, at frame 22
   * - timing helpers, with the op kinds and scan age
     - other groups
     - smtbmc yices, depth 3
     - PASS in 6 min, now ``proof_timing``
   * - links, open rule
     - other groups, timing helpers, FIFO
     - abc pdr
     - stopped after 29 min, at frame 19
   * - links except the wrap, open rule
     - the same and the wrap
     - abc pdr
     - stopped after 12 min, at frame 18
   * - links, open rule
     - other groups, timing helpers, FIFO
     - smtbmc yices, depth 2
     - induction failed on the wrap with a bank holding five ops of one
       connection, which the op kind and scan age helpers exclude. With them
       the first induction step had not ended after 15 min
   * - links, open rule (``make formal-top-proof_flight``)
     - other groups, ``proof_timing``, FIFO
     - abc pdr
     - TIMEOUT after 60 min, last frame 22 (sby's limit of the job)
   * - links, pick's links, open rule (``make formal-top-proof_flight``
       after the split with the FIFO's job)
     - other groups, ``proof_timing``, no FIFO overflow in earlier cycles
     - abc pdr
     - TIMEOUT after 60 min, last frame 18
   * - links, open rule (scratch copies, before the split)
     - other groups, ``proof_timing``, FIFO
     - smtbmc yices, depth 2 and 3
     - stopped after 30 min and 2 h with the induction step not finished.
       Depth 1 failed within a minute on the reset link, from a state that
       already broke it, since an assertion in a clocked block is checked a
       step after the values that it reads
   * - links, pick's links, open rule, FIFO helper links with the bound of
       four results (job file of 44983a5, lists of 7, sby's limit raised)
     - other groups, ``proof_timing``, no FIFO overflow in earlier cycles
     - abc pdr
     - in a scratch copy of the same model, frame 18 after 2 min (60 min
       with lists of 16) and frame 22 after 17 min, still frame 22 when
       stopped after 100 min
   * - the same without the bound of four results (this record's job file)
     - the same
     - abc pdr, sby's limit raised to 9,000 s for the run
     - frame 22 after 60 min, and still frame 22 when stopped by hand after
       85 min
   * - the same, each assertion a property of its own (scratch)
     - the same
     - abc pdr without ``orpos``
     - 52 of the 212 assertions proven when stopped after 85 min: the reset
       and frame-cycle links, the FIFO pointers, the monitors' list bounds,
       the pick's valid-head link and 24 of the 56 links of held ops to
       their entries. None of the counts, the table's entry links, the
       pick's stall link or the open rule
   * - the same with the bound of four results, lists of 7 (scratch)
     - the same
     - smtbmc yices, depth 3
     - the induction failed within a minute on the bound of four results.
       Without it, depth 3 and depth 2 had not finished their first
       induction step after 52 min and 2 h 16 min, when they were stopped.
       ABC's ``dprove`` on the job's AIGER file left the property undecided
       after interpolation and was at frame 6 of PDR when stopped after
       67 min

A probe bound into every contract monitor of the testbench (not part of the
project) measured the cycles from an ack or scan at a slice's port to its
result. The longest was 8 cycles (run ``hazards``), and 5 to 8 in each of
the twelve runs.

Up to commit 44983a5 the job also had to prove the helper links of the
FIFO's own proof, among them the chosen bound of four results in the four
FIFOs together, which is as hard as the FIFO's assertion and which the open
rule does not use. The job now removes that bound (it stays in
``proof_fifo``); the other FIFO helper links, reset alignment, frame cycles
and pointers, stay in it.

The count stays within 3 bits only because each result comes back in
bounded time and the acks of one connection are a frame apart, which is an
argument over the arrival cycles of the held ops. When an entry's count is
raised, the op register holds no ack or scan, the monitors hold at most two
acks of the connection at an ack's raise and three at a scan's, one scan of
the connection is in flight at most, and its slice's FIFO and the result
stage hold three results at most, so the count is at most 6 before the raise.
This was reasoned and not proven.

Results
-------

The files of the commit that fixed the clock gates and added
``proof_timing``, command ``make -j3 -f formal/formal.mk formal-top``
(Yosys 0.69, SBY 0.68, one solver process a job, 13 min 43 s in all, set by
``proof_timing``, which took 10 min 18 s in an earlier run of the same
assertions and 6 to 10 minutes in two scratch variants). Before the clock gate fix, at
commit ecc2f40, the jobs other than ``proof_timing`` took 4 min 48 s.

On a slower host, in the landing checks of commit a9a5689 with the other
check groups running beside it, ``proof_timing`` took 36 min 56 s and the
other top jobs 32 s to 1 min 47 s. Since only ``proof_flight`` takes its
facts as given, ``proof_timing`` then moved out of ``make formal-top`` and
runs with ``proof_flight`` (``make formal-top-proof_timing``).

With the monitor lists of 7 (commit 44983a5, the files of which every job
below except ``proof_flight`` uses unchanged), on a machine of 15 cores
shared with up to eleven other proof runs, ``make -j6 -f formal/formal.mk
formal`` passed in about 5 minutes: ``proof_count``, ``proof_scan`` and
``proof_open`` PASS in 10 s, 16 s and 9 s, and ``nospace``, ``nobusy`` and
``scanby2`` FAIL on lines 93, 167 and 168 in 21 s, 21 s and 17 s.
``make formal-top-proof_timing`` passed in 487 s (1,439 s with lists of 16).
The CI run of commit d3f6f75 took 642 s for the group of all formal jobs.

.. list-table::
   :header-rows: 1

   * - Job
     - Engine
     - Assertions
     - Result
     - Run time
     - Before the fix
   * - ``proof_count``
     - abc pdr
     - 31
     - PASS
     - 17 s
     - 28 s
   * - ``proof_scan``
     - abc pdr
     - 57
     - PASS
     - 26 s
     - 40 s
   * - ``proof_open``
     - abc pdr
     - 40
     - PASS
     - 16 s
     - 22 s
   * - ``proof_timing``
     - smtbmc yices, k-induction of depth 3
     - 2,401
     - PASS
     - 13 min 25 s
     - not run
   * - ``nospace``
     - abc sim3, 2,600 cycles
     - 32
     - FAIL (expected), line 93, step 2,063
     - 40 s
     - 72 s
   * - ``nobusy``
     - abc sim3, 2,600 cycles
     - 4
     - FAIL (expected), line 167, step 2,111
     - 37 s
     - 63 s
   * - ``scanby2``
     - abc sim3, 2,600 cycles
     - 4
     - FAIL (expected), line 168, step 2,074
     - 32 s
     - 57 s

Before the scan order was added, ``proof_scan`` held 37 assertions and
closed at frame 2 in 12 s (commit c5c58c6). The new rule and its links add
20 and take the job to frame 27.

Each job's model keeps about 860 flops and 2,270 free inputs once the logic
that no assertion reads is removed (``proof_count``, ``proof_scan`` and
``proof_open``, commit c5c58c6).

The first form of the harness (commit 86e5694, ``make formal-top-proof``) put
all 54 assertions of that time (the contract, the top's own and fewer links)
in one job, where ``abc pdr`` proves each output on its own. It had proven 17
of them after nine minutes and was stopped, as was a run of the same model
that had reached 28 after nineteen minutes. Grouping the assertions with their
links, adding the links that the groups lacked, and proving each group as one
property closed the proof.

Fault jobs
----------

``make formal-top-faults`` runs three copies of ``lde_ctx_ctrl.sv`` with a
fault, each written in the build folder by ``tests/cases/ctx_ctrl_faults.py``.
``nospace`` is the same copy as the testbench case ``tb-contract-case``.
Each job keeps only the assertions that its fault must break, has no links,
and searches for a counterexample by ABC's random simulation (``sim3``) over
2,600 cycles, because every trace must pass the 2,048 cycles of the context
clearing, which pdr would have to unroll. The trace is replayed in Yosys' simulator. The make rule passes only
if sby reports FAIL and the failing assertion is the one named for the job.
PASS, UNKNOWN, ERROR and TIMEOUT fail the rule.

.. list-table::
   :header-rows: 1

   * - Job
     - Fault
     - Must fail on
   * - ``nospace``
     - ``spaced_valid_next`` held at 0 and the controller's spacing
       assertions removed
     - no open to a bank in the frame after one to it (line 93). The job
       keeps the whole contract, with the two newer rules, and still fails
       first on this line
   * - ``nobusy``
     - ``head_busy_next``, ``second_busy_next`` and ``incoming_busy_next``
       without the ``ent_busy_next`` term, so the open check ignores acks and
       scans in flight
     - an open never meets an ack or scan of its connection (line 167)
   * - ``scanby2``
     - the scan pointer steps by two
     - scan order into a slice (line 168)

.. code-block:: text

   summary:   failed assertion lde_formal_top._witness_.assert_10552 at lde_op_contract.sv:93.7-93.98 step 2063
   summary:   failed assertion lde_formal_top._witness_.assert_14316 at lde_op_contract.sv:167.7-167.73 step 2111
   summary:   failed assertion lde_formal_top._witness_.assert_7531 at lde_op_contract.sv:168.7-169.81 step 2074

Cycles below count from the start of the trace, whose first three cycles hold
the resets low, and sby reports each failure at the step after the cycle in
which the op is at the port. The traces below are those of the run in
section Results. In the ``nospace`` trace, the open of connection 683
(address 85, slice 1, bank 1) is granted in cycle 2,056, leaves in frame
cycle 0 and reaches slice 1 in cycle 2,058. The open of connection 1155
(address 144, slice 1, bank 1) is granted in frame cycle 1 of the next frame
(cycle 2,058), as nothing holds it back, and reaches slice 1 in cycle 2,062,
while the monitor still holds the open of the frame before to bank 1.

In the ``nobusy`` trace, the scan of connection 13 (address 1, slice 2, bank
1) is read in cycle 2,105. The open of the same connection is granted in
cycle 2,107, while the scan is in the scan stage, because the faulty check
sees only the read cycle. The scan reaches slice 2 in cycle 2,109 and the
open in cycle 2,110, before the scan's result.

The ``nobusy`` fault is not proven absent from the unchanged controller (see
Open after results). A run of the ``nobusy`` task on the unchanged controller,
cut to 180 s, ended TIMEOUT, where the faulty copy failed after 24 to 28 s of
search.

In the ``scanby2`` trace, slice 0 receives the scan of connection 0 (address
0, bank 0) in cycle 2,057 and that of connection 8 (address 1, bank 0) four
frames later, in cycle 2,073.

Not covered
-----------

The slice side is not part of this run. ``LATENCY`` must equal the slice's
result latency bound, which the slice's own latency proof gives, and the
result spacing that would keep the top's result FIFOs from overflowing is
not known for the real slice. Later resets, the AHB clock at its own rate and
test mode were not explored. The links are not RTL assertions, because each
ties registers of the top to those of a slice's contract monitor, and the
sign-off's testbench runs may not reach inside the design. ``make -f
tools/sim.mk tb-links`` builds the testbench with the link files bound into
the design and runs all twelve runs, which pass with the links of this
record (the files of the same commit, ``make -f tools/sim.mk tb-links``,
1 min 44 s).

Open points:

- the top's result FIFO of two, which the harness pushes when full at the
  slice's latency bound (see Result FIFO), and with it the open rule,
- the unbounded proof of the links and the open rule under the FIFO's
  assertion (``proof_flight``), including the count that never wraps, which
  is reasoned above and not proven,
- the scratch runs of section Result FIFO, which used copies with a short
  context clearing and are not part of the project,
- the two proofs lean on each other: the slice's latency proof takes the
  contract's rules as assumptions, among them the open rule that
  ``proof_flight`` is to prove from that bound. The pair holds as an
  induction over time, because the slice's latency and result order are
  conditions on its registers while the contract's rules are conditions on
  the op at its port, which an idle cycle meets (Formal checks of the stamp
  bank's op queue, section Proof structure). That argument is written out
  and not checked by a job.
