Top op issue against the slice's input contract
===============================================

A stamp bank's op queue has no back-pressure, so every slice relies on the top
to send ops only within the slice's input contract (``lde_op_contract``). This
run proves, unbounded, that the top's RTL never breaks that contract at any of
the four slices' ports, in the conditions listed under Harness. It covers the open spacing added in commit 3d04b81 and
the frame cycle of every op kind, the scan rate of each stamp bank, the send
credits and the wait for the context clearing.

Harness
-------

The harness in ``formal/top`` wraps the top's own RTL (``lde_top`` with every
module of ``rtl/top`` and ``rtl/lib``) in ``lde_formal_top``. Each slice is
replaced by a stub that holds one copy of ``lde_op_contract`` on its ports
(``op_valid``, ``op_kind``, ``op_bank``, ``snd_valid``, ``snd_bank``,
``snd_credit``), so four monitors watch the ports exactly as in
``lde_slice``. The job reads the RTL with ``read_slang`` and has no
assumptions: every restriction below is built into the harness.

.. list-table::
   :header-rows: 1

   * - Item
     - In the proof
   * - slices
     - stubs whose outputs are all free in every cycle, except ``snd_credit``
   * - send credits
     - a credit bit of a bank can be high only while the monitor's count of
       that bank's sends without a credit is not zero (a slice returns a
       credit only for a send that it holds)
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
     - removed, because free slice results can overfill the FIFO, and it is
       not part of the contract

``read_slang`` drives a wire marked ``(* anyseq *)`` with x. The script turns
those wires into free inputs before any optimisation, because an x left in
the design is optimised as a don't-care (the first runs had the top's credit
counters free through this). Unpacked arrays are read as flops
(``--no-implicit-memories``).

Properties and method
---------------------

The 24 contract assertions (six per slice) and the top's own two spacing
assertions in ``lde_ctx_ctrl`` are proven in three SymbiYosys jobs, each with
``abc pdr``, which gives an unbounded proof with no induction depth. Each job
also proves links between the top's registers and the monitors'. These make
the property inductive. They tie registers of two modules together, so they
are harness assertions in ``formal/top/links_*.sv`` and not RTL assertions,
and no RTL file was changed.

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
     - one scan a bank in eight frames
     - each monitor's phase is the top's frame less one, a bank's scan age
       is 1 to 8 and at least the scan pointer's steps since it passed the
       bank, and a scan between its read and the port finds the age at 8
   * - ``proof_open``
     - the kind of every op, one open a frame into a slice, no open to a
       bank in the frame after one to it, and the top's own spacing
       assertions
     - each monitor's open registers are the top's one cycle later, and no
       second open is written in a frame that has one

Results
-------

Commit c5c58c6, command
``make -f formal/top/top.mk formal-top FORMAL_BUILD=/var/cache/lde/formal_top/final``
(Yosys 0.69, SBY 0.68, one solver process a job, 1 min 31 s in all).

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
     - 17 s
   * - ``proof_scan``
     - abc pdr
     - 37
     - PASS
     - frame 2
     - 12 s
   * - ``proof_open``
     - abc pdr
     - 40
     - PASS
     - frame 12
     - 15 s
   * - ``nospace``
     - abc sim3, 2,600 cycles
     - 24
     - FAIL (expected)
     - cycle 2,063
     - 44 s

Each job's model keeps about 860 flops and 2,270 free inputs once the logic
that no assertion reads is removed.

The first form of the harness (commit 86e5694, ``make formal-top-proof``) put
all 54 assertions of that time (the contract, the top's own and fewer links)
in one job, where ``abc pdr`` proves each output on its own. It had proven 17
of them after nine minutes and was stopped, as was a run of the same model
that had reached 28 after nineteen minutes. Grouping the assertions with their
links, adding the links that the groups lacked, and proving each group as one
property closed the proof.

The failing input
-----------------

``make formal-top-nospace`` writes a copy of ``lde_ctx_ctrl.sv`` in the build
folder with ``tests/cases/remove_open_spacing.py``, which holds
``spaced_valid_next`` at 0 and removes the controller's own spacing
assertions (the same copy that the testbench case ``tb-contract-case``
uses), and runs the same harness on it without the links.
Its counterexample must pass the 2,048 cycles of the context clearing, which
pdr would have to unroll, so the job searches for it by ABC's random
simulation (``sim3``) and replays it in Yosys' simulator. The make rule passes
only if sby reports FAIL and the failing assertion is the contract's open
spacing. An sby result of PASS, UNKNOWN, ERROR or TIMEOUT fails the rule. The
same task pointed at the unchanged controller, with its limit cut to 120 s,
ended TIMEOUT (exit 8), which the rule counts as a failure.

.. code-block:: text

   engine_0: Output 3 of miter "model/design_aiger" was asserted in frame 2063.  Time =    11.06 sec
   summary:   failed assertion lde_formal_top._witness_.assert_4267 at lde_op_contract.sv:88.7-88.98 step 2063
   DONE (FAIL, rc=0)

Cycles count from the start of the trace, whose first three cycles hold the
resets low. In the trace, connection 1736 (slice 0, stamp bank 0) is opened twice. The
first open is granted in cycle 2,056 and leaves in frame cycle 0 (cycle
2,057). The second is granted in frame cycle 1 of that same frame (cycle
2,058), as nothing holds it back, and leaves in frame cycle 0 of the next
frame (cycle 2,061). It reaches slice 0 in cycle 2,062, while the monitor
still holds the open of the frame before to bank 0.

Not covered
-----------

The slice side (the op queue bound under this contract) is not part of this
run. Later resets, the AHB clock at its own rate and test mode were not
explored. The links are not RTL assertions, because each ties registers of
the top to those of a slice's contract monitor, and the sign-off's
testbench runs may not reach inside the design. ``make -f tools/sim.mk
tb-links`` builds the testbench with the three link files bound into the
design and runs all twelve runs, which pass (commit 773ae04).
