Deferred scans and register reads under the full context-port load
===================================================================

A slice kept the marks of at most two scans, one in the retransmit pick and one
in the pick's waiting register. Up to commit e9df1e5 every further scan with
marks that reached stage H while both were held queued nothing, and its
connection lost the pass, however few requests the pass held. A long scan
keeps the pick for hundreds of cycles while the four slices share the port,
and the scan order brings a slice the scans of 8i and 8i + 1 four cycles
apart, so the case came back at the same place in every pass. Runs on the
testbench of commit 3c01870 and the RTL of e9df1e5:

- ``pick_pair_drop``: with four long scans sharing the port, 859 was requested
  in none of four passes behind two marks of 858 (in all four behind one).
- ``pick_third_drop``: with the waiting register holding the 60 marks of the
  next scan of the same bank, Z (328, and 1222 in the second round) was
  requested in none of four passes, while the other 600 PSNs of the pass were.
- ``pick_mixed_drop``: in mixed traffic with long scans in the other slices,
  460, 508 and 509 were requested in none of four passes.

A register context read that still waited at the end of a frame in which a
scan write-back had a service cycle took the next frame's ack cycle. Under
acks that change their context in every frame and a retry write-back at every
scan, ``reg_read_load`` took acks at 241 per 1,000 cycles in its pass of
reads (testbench of 3c01870 on the RTL of e9df1e5).

Fix
---

Commit 78491bf keeps up to 16 deferred scans in each slice, by bank, address,
base, deadline and retry count. A scan with marks that finds the pick and the
waiting register busy is deferred, and a new scan goes behind the deferred
ones while they wait. Once the pick or the waiting register is free, the head
entry's bank makes the scan again from its own words in a cycle that no op and
no stamp-pipeline access wants. The scan made again writes nothing and returns
no result, so no op waits for it, and the retry count rises at the deferral as
it does when the pick takes the marks. The entry's base follows its
connection's acks, and an open or a close drops it. The slice proofs cut the
store's request and live flags to free values and count only the top's ops in
the pipeline (commit ad0031c).

A review of the change from the documents (*Tanigawa-LDE design review*, V1
to V4) found that a send into the base's group while the scan waited hid the
base, whose count the deferral had already raised, so that a connection could
close at its limit without a request of its base, and that the store kept a
second free entry for every scan. Commit 57af13b keeps a flag that the base
was due, cleared by a base move or a retransmission of the base, marks the
base in the scan made again while it is set, and takes a lone scan while one
entry is free. Commit 6e966b3 watches only the retransmissions' arrival at the
slice for that flag, which is enough and much smaller.

Commit 002e9f4 lets only an open take an ack frame. A register read that
waits behind the scan write-backs completes with the context read of its own
connection's scan, which returns the newest word, so it waits at most one
pass.

The slice grew from 27,538 cells at synthesis to the size of the layouts
below. It routed at 55.2% on the 173.232 x 123.12 um die of commit 5dbd95b,
and the slice and top dies were drawn again (commits 98fd8ef and 6e966b3).
In the first layout the chain that ended on ``in_op_addr[1]``, whose output
now also feeds the store's open compare, put the slice's ``scan_out[1]`` at
591 ps in its view and the top's ``scan_out[7]`` 30.9 ps short at 1.176 ns,
so the chains now end on the least loaded of their last 64 flops (commit
98fd8ef).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, check or figure
     - RTL of e9df1e5
     - 6e966b3
   * - ``pick_pair_drop``, 859 behind two marks of 858
     - 0 of 4 passes
     - 4 of 4
   * - ``pick_third_drop``, Z
     - 0 of 4 passes
     - 4 of 4, both rounds
   * - ``pick_mixed_drop``, 508 and 509
     - 0 of 4 passes
     - 4 of 4
   * - ``reg_read_load``, acks in the pass of reads
     - 241 per 1,000 cycles
     - 250
   * - ``reg_read_load``, reads in that pass and longest
     - 72, 5 cycles
     - 5, 2,453 cycles
   * - ``rescan``, ``rescan_cycles``
     - 8,192
     - 8,192
   * - ``rescan``, window of every connection with context reads
     - 241 per 1,000 cycles with 41 opens and the reads
     - 247 per 1,000 with 43 opens and 57 reads
   * - slice die and routed utilisation (``own-floorplan-slice-850``)
     - 164.16 x 116.64 um, 56.5%
     - 180.792 x 127.44 um, 52.5%
   * - slice placed utilisation (``slice-check-floorplan``)
     - 54.9%
     - 50.8%

The figures of the last column come from the testbench runs and layouts of
commit 6e966b3 in the working build. Only ``backpressure``, with ``rtx_ready``
low, fills a slice's store.

Sign-off
--------

On a clean clone of 6e966b3 with ``--record`` (``runs/excerpts/deferred_signoff.txt``),
lde_slice, lde_slice_880 and lde_top ended SIGNOFF PASS. lde_top_880 failed
its frozen check alone, because its table still described the round of the
earlier layouts, which changed no cell. This round resizes 30 cells and
legalisation moves 12 of them by up to 1.2 um; commit 5083df2 lists them, and
a whole run of lde_top_880 on the same clone then ends SIGNOFF PASS.

The mutant checks of those runs left store mutants alive (slice 28, 90, 95,
96 and 101, top 0, 93, 103, 106 and 109), since only ``backpressure`` filled a
store among the twelve sign-off runs. ``backpressure`` now takes the steps of
``pick_defer_hazards`` after a core reset (commit a6e813a), and commit a4d5bc7
adds steps for a retransmission in bank 1, a base move with two entries
deferred, the deadline and the retry count kept in an entry, and an open of a
connection far from the head of the store. Each of those steps fails with the
matching change made to every entry of the store. With that testbench the
slice keeps 27 of 30 and 17 of 20 in control (101 caught) and the top 29 of 30
and 14 of 20 (0 caught). The store mutants still alive change one entry or
one bank, and the steps drive each hazard through one or two entries.
