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
yet (see Open after results).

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
       every result comes within ``LATENCY`` cycles. ``LATENCY`` is 16 in
       ``formal/top/stubs.sv``. The slice must meet this bound, and the
       slice's own proof does not show it yet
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
       a latch is left
   * - power-up state
     - every flop free, the ``reset_seen`` registers 0
   * - result FIFO assertion
     - removed from every job except ``proof_flight``, because free slice
       results can overfill the FIFO

``read_slang`` drives a wire marked ``(* anyseq *)`` with x. The script turns
those wires into free inputs before any optimisation, because an x left in
the design is optimised as a don't-care (the first runs had the top's credit
counters free through this). Unpacked arrays are read as flops
(``--no-implicit-memories``).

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
  never wraps).

The count cannot wrap only if results return in bounded time, which is the
reason for the latency bound of the harness.

``make formal-top-proof_flight`` proves these links, the open rule, the
result FIFO's own assertion and two helper assertions of the harness with
``abc pdr``. It takes the assertions of the other three jobs as assumptions,
which is sound because those jobs prove them without any assumption on the
same harness. The helper assertions are that each held op has waited 1 to
``LATENCY`` cycles and reached the port in the frame cycle of an ack or a
scan, oldest first (``formal/top/stubs.sv``), and that the four monitors
together hold at most two such ops for every frame of the bound
(``formal/top/bound.sv``). These refer to the stubs, so they are not link
files and do not run in the testbench.

The job is not decided, so it is not part of ``make formal-top``. Runs of it
at commit 3f6c520, and at ecc2f40 for the last, were stopped undecided:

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
(``chformal -assert2assume``). Earlier forms of the job, which proved every link in the one property and had
no helper assertions, were stopped at frame 12 after 8 to 14 minutes with the
bound at 16, 12 and 8.

A bound below 8 would exclude what the slice does in the testbench. A probe
bound into every contract monitor of the testbench (not part of the project)
measured the cycles from an ack or scan at a slice's port to its result. The
longest was 8 cycles (run ``hazards``), and 5 to 8 in each of the twelve
runs.

K-induction runs of depth 2 and 3 (``smtbmc yices``) were used to find
missing links. Their counterexamples start from states that the harness
cannot reach, such as a bank that holds 12 ops or a result FIFO whose pointers
disagree with its valid slots. Two points remain hard. First, the count stays
within 3 bits only because each result comes back in bounded time and the
acks of one connection are a frame apart, which is an argument over the
arrival cycles of the held ops. Second, the count equation holds only while
no result FIFO is pushed when full, and the FIFO's assertion fails induction
until the timing of the results across the four slices is known.

By counting, with a bound of 16 the harness lets a bank return the results of
five acks of one connection in five consecutive cycles, while the pick takes a
result of one entry only every other cycle, so a FIFO of two would be pushed
when full. This was reasoned and not run, because such a trace must pass the
context clearing and needs five valid acks of one connection, which random
simulation does not find. The bound at which the FIFO assertion and the count
hold, and the result spacing that a real slice keeps, are open.

Results
-------

Commit ecc2f40, command
``make -f formal/top/top.mk formal-top FORMAL_BUILD=/var/cache/lde/formal_top3/final``
(Yosys 0.69, SBY 0.68, one solver process a job, 4 min 48 s in all). At
commit bc36cbb the same jobs passed again within ``make -j3 formal`` (10
minutes 38 seconds with the slice's jobs) and in the landing checks on a
clean clone.

.. list-table::
   :header-rows: 1

   * - Job
     - Engine
     - Assertions
     - Result
     - Converged at
     - Run time
   * - ``proof_count``
     - abc pdr
     - 31
     - PASS
     - frame 2
     - 28 s
   * - ``proof_scan``
     - abc pdr
     - 57
     - PASS
     - frame 27
     - 40 s
   * - ``proof_open``
     - abc pdr
     - 40
     - PASS
     - frame 15
     - 22 s
   * - ``nospace``
     - abc sim3, 2,600 cycles
     - 32
     - FAIL (expected), line 93
     - step 2,063
     - 72 s
   * - ``nobusy``
     - abc sim3, 2,600 cycles
     - 4
     - FAIL (expected), line 167
     - step 2,071
     - 63 s
   * - ``scanby2``
     - abc sim3, 2,600 cycles
     - 4
     - FAIL (expected), line 168
     - step 2,074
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

   summary:   failed assertion lde_formal_top._witness_.assert_5075 at lde_op_contract.sv:93.7-93.98 step 2063
   summary:   failed assertion lde_formal_top._witness_.assert_6761 at lde_op_contract.sv:167.7-167.73 step 2071
   summary:   failed assertion lde_formal_top._witness_.assert_5453 at lde_op_contract.sv:168.7-169.81 step 2074

Cycles below count from the start of the trace, whose first three cycles hold
the resets low, and sby reports each failure at the step after the cycle in
which the op is at the port. In the ``nospace`` trace, the open of connection
888 (address 111, slice 0, bank 0) is granted in cycle 2,056, leaves in frame
cycle 0 and reaches slice 0 in cycle 2,058. The open of connection 464
(address 58, slice 0, bank 0) is granted in frame cycle 3 of the next frame
(cycle 2,060), as nothing holds it back, and reaches slice 0 in cycle 2,062,
while the monitor still holds the open of the frame before to bank 0.

In the ``nobusy`` trace, the scan of connection 3 (address 0, slice 1, bank
1) is read in cycle 2,065. The open of the same connection is granted in
cycle 2,068, while the scan is in the scan stage, because the faulty check
sees only the read cycle. The scan reaches slice 1 in cycle 2,069 and the
open in cycle 2,070, before the scan's result.

The ``nobusy`` fault is not proven absent from the unchanged controller (see
Open after results). A run of the ``nobusy`` task on the unchanged controller,
cut to 180 s, ended TIMEOUT, where the faulty copy failed after 24 to 28 s of
search.

In the ``scanby2`` trace, slice 0 receives the scan of connection 0 (address
0, bank 0) in cycle 2,057 and that of connection 8 (address 1, bank 0) four
frames later, in cycle 2,073.

Not covered
-----------

The slice side is not part of this run. The latency bound of the stub
slices is a requirement on the slice that its own proof does not yet show.
Later resets, the AHB clock at its own rate and test mode were not explored.
The links are not RTL assertions, because each ties registers of the top to
those of a slice's contract monitor, and the sign-off's testbench runs may not
reach inside the design. ``make -f tools/sim.mk tb-links`` builds the
testbench with the four link files bound into the design and runs all twelve
runs, which pass (commit ecc2f40, ``make -f tools/sim.mk tb-links
TB_BUILD=/var/cache/lde/formal_top3/tb4 TB_THREADS=3`` with
``TB_LINK_FILES`` set to the four files).

Open points:

- the unbounded proof of the open rule (``proof_flight``) and with it the
  proof that ``ent_inflight`` never wraps,
- the largest ``LATENCY`` at which the open rule and the result FIFO's
  assertion hold, and a result spacing of the slice that keeps the FIFO from
  overflowing,
- the slice's proof of its result latency bound.
