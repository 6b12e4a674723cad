Formal checks of the stamp bank's op queue
==========================================

The model
---------

The jobs in ``formal/slice/slice.sby`` read ``rtl/lde_pkg.sv`` and the slice's
RTL (``rtl/slice/*.sv``) with ``read_slang`` at full size, and bind the
checker ``formal/slice/lde_slice_formal.sv`` to the slice, its stamp banks and
their stamp pipelines. The contract module's assertions (``u_contract``) are
turned into assumptions, and every other assertion stays an assertion. Two
stubs in ``formal/stubs`` replace parts of the slice:

.. list-table::
   :header-rows: 1

   * - Stub
     - In place of
     - Effect
   * - ``fakeram_256x128``
     - the RAM macro of the four bank RAMs
     - read data free in every cycle, which only widens what is proven
   * - ``lde_gate_reg``
     - the gated register (``rtl/slice/lde_gate_reg.sv``)
     - a register with a load enable, which takes the values the clock gate's
       latch gives and keeps the model on one clock

The checker assumes ``rst_n`` low in the first cycle, then free until it
rises, then high for good, and ``scan_en`` low. A reset in mid-run returns
every register that has a reset to its reset value, and registers without a
reset are free at the start of every job, so the state after such a reset is
one the proofs start from.

Jobs
----

The make fragment ``formal/slice/slice.mk`` runs each job with ``sby -f -j 1
-d $(FORMAL_BUILD)/slice/<job> formal/slice/slice.sby <job>`` (target
``formal-slice-<job>``, all with ``formal-slice``). A proof passes only on
PASS, and ``fill_below`` and ``no_spacing`` pass only on FAIL of their own
assertion, so an undecided proof, a time-out or an error fails the target.

.. list-table::
   :header-rows: 1

   * - Job
     - Method
     - Checks
   * - ``lemma``
     - abc pdr, from reset
     - no op reaches a bank while it clears its RAMs (``init_busy``)
   * - ``queue``
     - k-induction (smtbmc, yices), depth 40, from reset
     - every RTL assertion of the slice, the op queue's fill (at most 3 in
       each bank) and the strengthening assertions of the checker
   * - ``fill_below``
     - BMC (smtbmc, yices), depth 30, from the settled state
     - fill at most 2, expected to fail
   * - ``no_spacing``
     - BMC (smtbmc, yices), depth 40, from the settled state
     - every RTL assertion with the contract's open spacing of a stamp bank
       removed, expected to fail on the op queue's overflow assertion
   * - ``cover``
     - cover (smtbmc, yices), depth 40, from the settled state
     - fills 1 to 4 of each bank's op queue, the result merge's branch at
       ``lde_slice.sv`` line 359 and ``second_push``

The settled state is the one that reset and 2,048 idle cycles reach: the banks
have cleared their RAMs and the contract allows ops. The jobs that look for
traces cut ``init_busy`` and the contract's ``settle`` count and assume the
first low and ``settle[11]`` high. A trace from there is a trace from reset
with 2,048 idle cycles in front, because the frame phase after 2,048 cycles
is the phase at reset and only sends could happen in them. No op can come in
the first 2,048 cycles, so a BMC or cover run from reset would need more than
2,048 steps before its first op.

Cuts of the proof
-----------------

The full slice did not converge. With every assertion of the slice as an
output, abc pdr left the op queue's overflow assertion open at frame 175
after 133 s with 1,468 clauses in its top frame, and the cone of that
assertion held 4,333 of the model's 4,345 latches: the retransmit pick, the
stamp words, the bitmap words and the ops' PSNs all reach the op queue through
the refresh requests and the ack's outcome. The ``queue`` job therefore cuts
the following signals to free values. Each cut replaces a signal by any value
it could take, so the cut model holds every behaviour of the slice.

.. list-table::
   :header-rows: 1

   * - Signal
     - Kept relation (assumed, true in the RTL)
     - Why the cut only widens
   * - the pick's refresh request into both banks (``refresh_valid``,
       ``refresh_addr``, ``refresh_slot``, ``refresh_expect``,
       ``refresh_value``)
     - none
     - every request the pick can make is one of the free values
   * - ``newly`` of each bank
     - set only for an ack in the hole stage (``h_ack``)
     - the RTL's ``newly`` is ``h_ack`` and two data terms
   * - ``same_m`` and ``same_h`` of each bank
     - set only while the stage holds an op
     - the RTL's compare is the stage's valid and an address compare
   * - ``update_ok``, ``req_hit`` and ``open_hit`` of each stamp pipeline
     - a hit only on a valid buffer entry
     - the RTL's hit is the entry's valid and an address compare

The contract's rule that no op comes in the first 2,048 cycles is replaced in
``queue`` by the ``lemma`` job's result, which is proven with the full
contract, because pdr otherwise walks the 12-bit ``settle`` count one frame at
a time.

Strengthening assertions in the checker (checked by ``queue`` with the rest):
the seen-reset flags of the contract, the slice, both banks and both stamp
pipelines agree, a bank's send queue, its input register and its credit in
flight hold at most the contract's count of outstanding sends (at most 8), a
bank is empty while ``init_busy``, and its op queue's write pointer, count and
count of queued opens agree with its entries. They relate the contract to the
slice or are the formal model's own, so they stay in the checker.

Results
-------

The figures below come from ``sby -f -d <folder> formal/slice/slice.sby
<job>`` on the job files of commit 87db2a1 (the runs started from the same
content before it was committed), and ``fill_below`` and ``no_spacing`` also
from ``make -f formal/slice/slice.mk formal-slice-fill_below`` and
``formal-slice-no_spacing`` after it, which passed on their expected FAIL.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Run time
   * - ``lemma``
     - PASS
     - 280 s
   * - ``queue``
     - undecided: the base case passes (no op can come within its 40 steps),
       induction fails at depth 40 on the fill bound
     - 223 s
   * - ``fill_below``
     - FAIL as expected, fill 3 at step 20
     - 48 s (54 s through make)
   * - ``no_spacing``
     - FAIL as expected, on the overflow assertion at step 26
     - 181 s (188 s through make)
   * - ``cover``
     - FAIL: fills 1 to 3 and both result merge covers reached, fill 4 and
       the push into a full queue not reached within 40 steps
     - 613 s

``no_spacing``:

.. code-block:: text

   engine_0: ##   0:02:46  Assert failed in lde_slice: lde_slice_bank.sv:640.7-640.74
   summary:   failed assertion lde_slice._witness_.check_1960 at lde_slice_bank.sv:640.7-640.74 step 26
   DONE (FAIL, rc=0)

``fill_below`` (through make, commit dfc0bda):

.. code-block:: text

   engine_0: ##   0:00:41  Assert failed in lde_slice: lde_slice_formal.sv:180.7-180.40
   summary:   failed assertion lde_slice._witness_.check_2102 at lde_slice_formal.sv:180.7-180.40 step 20
   DONE (FAIL, rc=0)

Largest fill
------------

A bank's op queue reaches three ops under the contract, from the settled state
and without any cut, in both banks (``cover``, step 20, with the RAMs' read
data free as in every job). The trace in port
phases (the phase of the top's frame in which the op left), bank 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Phase
     - Op at the slice's port
   * - 12
     - 2
     - ack, bank 0, connection 6
   * - 14
     - 0
     - open, bank 0, connection 6
   * - 16
     - 2
     - ack, bank 0, connection 65
   * - 17
     - 3
     - scan, bank 0, connection 0
   * - 19
     - 1
     - none to bank 0. The open waits on the ack of its own connection in the merge stage,
       then in the hole stage, then on that ack's bitmap write, while the ack
       and the scan queue behind it: three ops

Earlier ops of the trace (an ack, an open and sends) leave a dirty word in the
bank's merge buffer, so the cycle after the open's issue also blocks reads.
The testbench never held more than two ops. The fill bound of 3 is not proven:
k-induction at depth 40 fails from a state in which bank 0 holds two or three
ops for ten frames of an open every other frame and an ack every frame, each
op stalled by the one before it, and a scan then brings it to four. Whether
that backlog is reachable from reset is open.

Covers of the result merge
--------------------------

Both are reached under the contract from the settled state without cuts. The
RAMs' read data is free in the traces, which were not replayed with the RAM
model, so they show the branches reachable as far as that data is one the
RAMs can return.

.. list-table::
   :header-rows: 1

   * - Cover
     - Step
     - Sequence at the slice's port
   * - ``res_count != 0 && bank_res_valid[0]`` (line 359)
     - 18
     - ack 154 to bank 1 (step 4, phase 2), open 182 to bank 1 (7, 1), ack
       3 and scan 3 to bank 1 (8 and 9, phases 2 and 3), open 252 to bank 0
       (10, 0), ack 252 and scan 0 to bank 0 (12 and 13, phases 2 and 3).
       Both banks return a result in step 16, and bank 0's next result comes
       in step 17 while the merge holds one.
   * - ``second_push`` (top mutant 96)
     - 26
     - opens, acks and scans to both banks in their phases from step 2 on
       (trace ``trace7.vcd`` of the cover run). Both banks return a result in
       steps 24 and 25, so the second cycle writes two entries while the merge
       holds one.

Search for an overflow
----------------------

The induction failure suggests that an open every other frame and an ack
every frame into one bank, each held up by the op before it (same connection
in the merge or hole stage, the ack's bitmap write, the open's stamp eviction),
leave no free cycle, and that each scan then adds an op. Two BMC runs from the
settled state looked for the overflow assertion with the full contract and no
cuts: one with all ops to bank 0, one with all ops to bank 0 and connection 5,
an ack in every frame and sends only to other connections. Neither had failed
when they were stopped after 53 and 50 steps (about 18 and 13 minutes). This shows nothing
beyond those depths.

Not proven
----------

* The op queue's fill bound and the overflow assertion: ``queue`` is
  undecided. The fill of 3 is reached, fill 4 was not reached within the
  cover depth of 40 steps, which does not show it unreachable.
* Slice mutant 8 (a push into a full queue with a pop) is undecided for the
  same reason.
* Top mutant 94 needs a stale base at the slice's op port (``op_base``), which
  is a free input here, so at slice level it is likely reachable even if the
  top never gives such a base. It was not run.
* The result merge's assertion and the stamp pipelines' assertions are only
  proven if ``queue`` closes. An abc pdr run during this work, with the
  refresh requests and part of the present cuts, proved the stamp pipelines'
  two assertions in both banks (send queue in frames 32 and 56). It is not one
  of the make jobs.
* The strengthening assertions are in the checker and not in the RTL, so the
  testbench does not run them. No RTL file was changed.
* The two BMC searches for an overflow used extra assumptions to narrow the
  search (ops to bank 0 only, one connection). They are not make jobs.
