Retransmit pick and register port defects of the mended design
==============================================================

Six cases broke a rule of the requirements or of the interface with legal
input in the design as it stood at commit 5876e2c, after the port defects
(``runs/port_defects.rst``) were mended. Four of them are mended in the RTL
by commits e0246b2 (register port) and 5720297 (retransmit pick), each with a
testbench step that fails on the RTL of 5876e2c and passes on the mended one.
Two are not mended, because the context port and the slice's floorplan leave
no room for them. Their testbench runs fail and stay as listed misses.
Both levels were laid out again and the 880 MHz rounds taken again from the
new frozen layouts.

Cases, causes and fixes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 32 28 20

   * - Case
     - Cause
     - Fix
     - Step (run)
   * - An ack or retransmission of one PSN withdrew the marks of its whole
       group from a scan in the pick's waiting register, after the scan had
       raised the retry count, so a connection could close at its limit
       with no request of its base
     - The waiting register's compare was coarse (one group of 16), and a
       scan taken into it in the cycle of an event of its own connection
       dropped all of its marks.
     - A second compare serves the waiting register, or while it is empty
       the scan that reaches the pick. It withdraws the PSN's own mark, the
       PSNs below a new base, or every mark on an open or close (5720297).
     - ``hazard_wait_exact_withdrawal`` (latency, pick_wait)
   * - A connection whose scan waited in the waiting register in every pass
       went 16,384 cycles without a request once its group's age wrapped
     - The waiting register kept no stamps, so the groups of a scan that
       waited there were never refreshed.
     - The waiting register keeps the scan's ``now``, stamps and marked
       groups and hands them to the pick with the marks (5720297).
     - ``pick_wait_age_wrap`` (latency, pick_wait)
   * - A retransmission whose withdrawal reached the pick in the cycle of its
       connection's direct load was requested again 13 to 20 cycles after it
     - The pick's registered kill mask was cleared in a load cycle, so an
       event of that cycle was compared with the previous owner only.
     - The load cycle's events are compared with the arriving scan by the
       second compare and go into the kill mask (5720297).
     - ``hazard_retx_at_pick_load`` and the load of ``retx_take_strict``
       (latency, pick_wait, retx_take_strict)
   * - At power-up the register port could answer ERROR with
       ``ahb_hreadyout`` low while ``hresetn`` was low
     - The flags that keep a transfer through the release of the
       synchronised fabric reset had no reset, so their power-up values
       could hold a random state for up to four edges.
     - The first flag is set only by a transfer on the bus and the second
       only from the first, so both are clear from the second edge after
       power-up (e0246b2).
     - four-state power-up from random register-port starts
       (``xsim-start``)
   * - A register context read took hundreds of cycles under the rated ack
       load with a retry write-back at every scan
     - Under that load every frame carries the scan read, the ack read, the
       ack write-back and the scan's retry write-back, so the context port
       has no spare cycle for the read.
     - Not mended (below).
     - ``reg_read_load`` (fails, outside the sign-off runs)
   * - With one scan waiting, the next scans with marks into the slice
       queued nothing while a connection kept marks in the pick
     - The pick and its waiting register hold the marks of two scans, and a
       third scan with marks that arrives while the first is being pushed
       is dropped.
     - Not mended (below).
     - ``pick_scan_drop`` (fails, outside the sign-off runs)

The case of the retransmission at the pick's load was filed with the nine
sends of the stamp bank taken from 12 to 4 cycles before the retransmission.
That timing did not show the defect in 48 cases, and the step runs it in two
of its four rounds. In the other two the nine sends are taken in the nine
cycles just before the retransmission, where 3 of 24 cases fail on the RTL
of 5876e2c. The cases repeat exactly from round to round.

Testbench results
-----------------

Verilator runs (``make -f tools/sim.mk tb-verilator-RUN``) with the testbench
of commit 8ed4fe6. ``xsim-start`` is the four-state simulation of
``tb/lde_xsim_tb.sv`` from 200 random starts of the register port's
flip-flops.

.. list-table::
   :header-rows: 1

   * - Run or step
     - RTL of 5876e2c
     - Mended RTL (8ed4fe6)
   * - ``hazard_wait_exact_withdrawal``
     - 563's other three PSNs not requested in the pass, 563 closed at cycle
       12,527 with no request of its base, 1109's base first requested with
       retry 1
     - pass
   * - ``pick_wait_age_wrap``
     - 727 requested in 17 of 18 passes, 16,384 cycles between two requests
     - pass, 18 of 18, longest gap 8,192 cycles
   * - ``hazard_retx_at_pick_load``
     - 3 of 24 cases in each round with the sends just before the
       retransmission presented 18 to 20 cycles after it
     - pass
   * - ``retx_take_strict``
     - 5 of 20 cases presented 12 to 16 cycles after the retransmission
     - pass
   * - ``latency`` (with the steps above)
     - fails
     - pass
   * - ``xsim-start``
     - 4 of 200 starts fail at the third ``hclk`` edge (``ahb_hreadyout`` 0
       or ``ahb_hresp`` 1)
     - 0 of 200
   * - ``reg_read_load``
     - fails, 2 context reads in the pass, 10,446 cycles the longest
     - fails, the same
   * - ``pick_scan_drop``
     - fails, 858 requested in 0 of 4 passes
     - fails, the same
   * - the twelve sign-off runs
     - pass (``latency`` without the new steps)
     - pass

What stays open
---------------

Under the load of the register-read case each frame of the context port
carries four accesses: the scan read in cycle 0, the ack read, the ack
write-back and the scan's retry write-back. A register read can only take
the place of one of them. Taking the retry write-back's cycle leaves that
write-back waiting in the newest-copy table, and under the load no later
frame has a cycle to write it, so each register read leaves one more entry
dirty until a scan finds fewer than two free entries and is skipped. That
gives back the rescan bound of the requirements, which the design now meets
under this load, for a bound that only the interface states. The service
order is therefore unchanged, and *Tanigawa-LDE interface*, section
Registers, gives the 16-cycle bound only while no scan write-back or open
waits.

A scan with marks needs the marks of every scan that reaches its slice while
the pick pushes a long scan: at one request a cycle a scan of 96 marks holds
the pick for about 96 cycles, in which about six scans reach the slice, and
four times as many when the four slices share the port. Each held scan takes
about 270 flip-flops (owner, marks, stamps and groups). The slice's die is at
its limit (19,148 of 19,150 um\ :sup:`2`), and with this change the placed
utilisation is 54.6% against 52% +- 3, so no such store fits. Both cases
stay in ``signoff/pending``.

Layout
------

The slice's synthesized netlist grew from 25,921 cells (9,203.2 um\
:sup:`2` with the macros) to 27,289 (9,348.6 um\ :sup:`2`), most of it the
second compare's decoders, and its placed utilisation from 53.6% to 54.6%.
Routed, the sign-off runs count 33,667 cells (31,852 before) and 56.3%
utilisation (55.3% before), above the floorplan target of 52% with the project's tolerance
of 3 points, so the own floorplan check of the routed slice fails; the check
of the placed slice in ``make check`` passes.
The flow's final report gave setup slack of +51.5 ps in the slice and +30.2
ps at the top (slow corner, 1.176 ns). The top's 880 MHz round resized
sixteen cells and legalised seven by up to 0.32 um, and the slice's resized
ten and moved one by 0.38 um (``signoff/lde_top_880.toml``, ``[frozen]``).
The sign-off runs are in ``runs/runs.rst`` and the README.
