===============================
Tanigawa-LDE integration notes
===============================

Tanigawa-LDE is delivered as one hard macro, ``lde_top``, of 356.4 x 427.68
um, which contains the four hardened slices, the two context macros and the
top's own logic. It is built in ASAP7 and delivered in two revisions: the
850 MHz database and the 880 MHz database made from it by timing ECO. Both
have the same outline, pins, power grid and clock tree. The behaviour at the
ports and registers is specified in *Tanigawa-LDE interface*, and the design
in *Tanigawa-LDE specification*.


Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Revision
     - Database
     - Built by
     - Sign-off
   * - 850 MHz
     - routed slice and top of the committed scripts, with the slice's views
       in the top
     - ``make slice-layout top-final``
     - SIGNOFF PASS under the release bars, lde_slice and lde_top of
       release 1.1 (commit e263b0d)
   * - 880 MHz
     - one timing ECO round a level on the 850 MHz databases, at a core
       period of 1.136 ns
     - ``make eco``
     - SIGNOFF PASS under the release bars, lde_slice_880 and lde_top_880
       of release 1.1 (commit e263b0d)

The ECO rounds keep the netlist's function, the floorplan, the macros, the
power grid, the clock tree, the pins and the outline of the 850 MHz database.
A round may only resize cells, swap them between LVT and RVT, and add
buffers, on at most 3% of the level's cells. The slice round resized 53 of
28,948 cells, and the top round resized three of 36,040 cells. Neither
added a cell. Each round's netlist is proved equal to the frozen netlist
register by register with ``scan_en`` at 0 (``make slice-eco-equiv``,
``make top-eco-equiv``). The rounds, their paths and their sign-off figures are
recorded in the run record *880 MHz timing ECO*, section Rounds. Only the functional constraints
differ between the revisions, in the core period. The shift-mode constraints
are the same file in both.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 850 MHz (1.176 ns), 880 MHz (1.136 ns) for the ECO revision, 100 MHz
       in scan shift
     - core clock of every port except AHB-Lite
   * - ``hclk``
     - 400 MHz (2.5 ns), 100 MHz in scan shift
     - fabric clock of the AHB-Lite port, asynchronous to ``clk``

Both clock pins are at the middle of the north edge. The block's Liberty view
contains the insertion delay of its own trees as clock tree path arcs, and the
port budgets are counted from the mean arrival of the clock at the block's
port registers. The two clocks need no phase relation, and every crossing
between them is inside the block.

.. list-table:: Insertion delay of the rising edge from the clock pin, top views at the
   smallest input slew (``make top-views``)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Slow corner
     - Fast corner
     - Typical corner
   * - ``clk``
     - 369.1 to 442.0 ps
     - 226.3 to 266.4 ps
     - 279.3 to 328.5 ps
   * - ``hclk``
     - 114.7 to 119.2 ps
     - 71.7 to 74.9 ps
     - 87.9 to 91.5 ps

The chip's clock tree must reach the block's clock pins early by about this
much. The figures are the same in both revisions, since the ECO rounds keep
the tree.


Port timing
===========

The constraints give every port a share of its clock's period outside the
block, counted from the mean clock arrival at the block's port registers. The
block meets these budgets in both revisions at sign-off (lde_top and
lde_top_880 of release 1.1, at 1.176 ns and 1.136 ns).

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 16 16

   * - Interface
     - Ports
     - Share
     - 850 MHz
     - 880 MHz
   * - acknowledgments
     - ``ack_valid``, ``ack_data``, ``ack_ready``
     - 40%
     - 470.4 ps
     - 454.4 ps
   * - send events
     - ``send_valid``, ``send_data``, ``send_ready``
     - 45%
     - 529.2 ps
     - 511.2 ps
   * - retransmit requests
     - ``rtx_valid``, ``rtx_data``, ``rtx_ready``
     - 50%
     - 588.0 ps
     - 568.0 ps
   * - window advances
     - ``adv_valid``, ``adv_data``, ``adv_ready``
     - 50%
     - 588.0 ps
     - 568.0 ps
   * - MAC bus
     - ``mac_in_*``, ``mac_out_*``
     - 50%
     - 588.0 ps
     - 568.0 ps
   * - AHB-Lite
     - ``ahb_*``
     - 45% of ``hclk``
     - 1,125 ps
     - 1,125 ps

Seen from the clock pins, the port timing below comes from the Liberty views
read back against the routed netlists of the top and all four slices
(``make top-views``, run record *Top timing views and their read-back*,
section Read-back figures). A setup
requirement is the time before the clock edge at the pin by which an input
must be stable, a hold requirement the time after the edge until which it
must stay, and the output figures are the latest and earliest arrival after
the edge. They include the 5% derates, no uncertainty, zero external delay
and 4 fF on each output. Each is the worst bit of its bus, and view and
netlists agree within 0.6 ps. The paths pass no SRAM and are the same in both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (ps)
     - Slow corner
     - Fast corner
     - Typical corner
   * - ``ack_data`` setup, ``clk``
     - 67.9
     - -3.5
     - 19.8
   * - ``ack_data`` hold, ``clk``
     - 282.8
     - 187.9
     - 224.1
   * - ``ahb_haddr`` setup, ``hclk``
     - 237.2
     - 116.6
     - 158.3
   * - ``ahb_haddr`` hold, ``hclk``
     - 42.8
     - 28.0
     - 34.7
   * - ``rtx_data`` latest, ``clk``
     - 750.9
     - 397.6
     - 525.9
   * - ``rtx_data`` earliest, ``clk``
     - 584.0
     - 323.0
     - 418.9
   * - ``ahb_hrdata`` latest, ``hclk``
     - 469.2
     - 250.0
     - 326.0
   * - ``ahb_hrdata`` earliest, ``hclk``
     - 331.5
     - 183.7
     - 237.5

The slow views give a minimum ``clk`` period of 1,118.1 ps for 850 MHz and
1,114.8 ps for 880 MHz, including the 35 ps setup uncertainty. All figures of
this section and the clock insertion delays above are from the views of
release 1.1 (commit e263b0d).


Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and may be asserted and released without regard to their clocks,
because each passes a two-flop synchroniser inside the block. The clock must
run while a reset is applied, since the resets act synchronously inside.
``rst_n`` must be held low for at least four consecutive ``clk`` cycles, and
``hresetn`` for at least four ``hclk`` cycles.

Either reset may be applied alone and in any order:

* After ``rst_n`` rises the block clears its memories, which takes about 2,050
  ``clk`` cycles. ``send_ready`` and ``ack_ready`` then rise. Traffic must wait
  for them, and register accesses end with ERROR until then.
* After ``hresetn`` rises, the address phase of a transfer may be sampled at
  the first ``hclk`` edge at which ``hresetn`` is high. The transfer completes
  once the bridge has settled, about ten ``hclk`` cycles later. A fabric reset
  alone keeps every register value.

Sends and acks accepted at the first two ``clk`` edges that sample ``rst_n``
low are lost. From the next edge ``send_ready``, ``ack_ready``, ``rtx_valid``
and ``adv_valid`` are low, and a request or advance that is presented but not
taken is dropped. The MAC bus stages have no reset and keep passing data.


Time base
=========

``time_gray[14:0]`` takes the chip's time base as a 15-bit Gray count. It is
synchronised inside the block and needs no timing relation to ``clk``. The
count must step by one at a time and at most once every four ``clk`` cycles,
that is, at most every 4.7 ns at 850 MHz and every 4.5 ns at 880 MHz. A slower
tick is allowed and sets the unit of every deadline. The echoed stamp in each
acknowledgment must be the count of this time base at the packet's send.

Deadlines are capped at 30,464 ticks. The tick period is therefore chosen so
that the longest retransmission timeout that the chip needs is below that cap:
with a tick of 5 ns the cap is about 152 us.


Interface rules
===============

The block does not check the rules below, and the testbench asserts them. The
surrounding logic must keep them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Requirement
   * - transmit window
     - every new send of a connection lies inside the window reported by its
       latest advance, that is, below the start of the base's 16-PSN group
       plus ``WINDOW`` PSNs
   * - open before use
     - the transmit scheduler opens a connection before its first send and
       sends nothing on a connection that has failed until it opens it again
   * - time base rate
     - ``time_gray`` changes by one count at a time and at most once every
       four ``clk`` cycles
   * - ack after send
     - an ack is not accepted fewer than 16 ``clk`` cycles after the
       acceptance of its PSN's first send, or it may be dropped as never sent.
       A retransmission does not count, and an ack that follows one is taken
   * - reopen
     - a connection is not reopened while acks of its old incarnation can
       still arrive, because such an ack is taken as the new incarnation's when
       its PSN falls in the new window
   * - echo
     - the echoed stamp is the time-base count at the send
   * - register port
     - IDLE transfers while ``hresetn`` is low
   * - test inputs
     - ``test_mode`` and ``scan_en`` are held low in functional operation

The register port answers a transfer of any size other than a word, an
unaligned address and an unmapped offset with ERROR (*Tanigawa-LDE
interface*, section AHB-Lite responses).

The window is 96 PSNs (``WINDOW`` = 96). An overrun of the transmit window by
fewer than 160 PSNs is found at the connection's next scan and closes it with a
fail advance. A larger overrun is not detected.

Opens of connections whose numbers agree in bits [2:0] go to one stamp bank,
and the top sends a stamp bank at most one open in two frames (eight ``clk``
cycles), so a burst of such opens leaves at one in eight cycles, and once
the two-entry open buffer is full it holds the send stream back. Opens to
different banks leave at one a frame. Surrounding logic that opens many
connections at once keeps the send stream moving by spreading the opens over
the eight banks. The specification gives the reason (section Bank pipeline):
opens and acks into one bank in every frame would overflow the bank's op
queue.


Test
====

The block is full scan with mux-D flops, 38 chains in all: five on ``clk`` and
one on ``hclk`` at the top, and eight on ``clk`` in each slice. In scan shift
both clocks run at 100 MHz, ``test_mode`` is high, which bypasses the reset
synchronisers so that the tester drives ``rst_n`` and ``hresetn`` directly,
and ``scan_en`` is high, which also opens every clock gate. The scan ports are
timed with half a period of the chain's clock.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Chains
     - ``scan_in``, ``scan_out``
     - Clock
   * - top
     - bits 4 to 0
     - ``clk``
   * - top
     - bit 5
     - ``hclk``
   * - ``u_slice0``
     - bits 13 to 6
     - ``clk``
   * - ``u_slice1``
     - bits 21 to 14
     - ``clk``
   * - ``u_slice2``
     - bits 29 to 22
     - ``clk``
   * - ``u_slice3``
     - bits 37 to 30
     - ``clk``

The chains are stitched by placement, so their lengths and order are read
from the delivered netlist.


Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Placement
   * - west
     - ``mac_in_data``, ``mac_in_side``, ``ack_valid``, ``ack_data``,
       ``ack_ready``
     - within the spine's height
   * - east
     - ``mac_out_data``, ``mac_out_side``, ``send_*``, ``rtx_*``
     - within the spine's height
   * - north
     - ``adv_*``, ``ahb_*``, ``time_gray``, ``clk``, ``rst_n``, ``hclk``,
       ``hresetn``
     - at the middle
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - at the middle

The pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the
north and south edges. The north and south pins sit within the 9.9 um between
the slices, at the middle of their edges. Each MAC bit has its input pin on
the west edge and its output pin on the east edge at the same height, 0.192 um
from the next bit, in the middle of the block's height. The MAC bus leaves the
block two cycles after it enters, and the packet buffer on the chip is built
around that latency. The block uses M1 to M7 for signals and M8 and M9 for its
supply mesh, so the chip routes nothing over it.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. Its supply mesh on M8 and
M9 covers the whole outline at a pitch of 10.8 um, and the chip's grid connects
to the M9 straps, which are the block's supply pins.
Inside, the mesh feeds the slices' grids (M1 to M5) and the context macros by
via stacks.

The block's static IR drop limit is 2% of the supply per rail, counted from
its M9 straps, and is divided as 0.8% for the slices and 1.2% for the top
level. The chip's own drop up to the block is outside this limit. The analysis
uses 2.0 mW for each of the sixteen 256x128 macros and 2.5 mW for each of the
two 2048x39 macros, with the standard cells' power from the testbench's
workload run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Limit
     - 850 MHz
     - 880 MHz
   * - Slice, static IR drop
     - 0.8%
     - 0.17% (lde_slice, release 1.1)
     - 0.17% (lde_slice_880, release 1.1)
   * - Top, static IR drop
     - 1.2%
     - 0.86%, VDD at a slice's load node (lde_top, release 1.1)
     - 0.88%, VDD at a slice's load node (lde_top_880, release 1.1)
   * - Slice, power at the workload
     -
     - 24.36 mW (lde_slice, release 1.1)
     - 24.92 mW (lde_slice_880, release 1.1)
   * - Top, power at the workload
     -
     - 122.6 mW with the slices (lde_top, release 1.1)
     - 125.6 mW with the slices (lde_top_880, release 1.1)

Power includes the macros' allowances above, so it is an estimate.


Hand-off views
==============

``make views`` builds the views of both revisions from a clean checkout into
build/handoff/850 and build/handoff/880, one folder a level (``lde_slice``,
``lde_top``), and checks that every file is present, not empty and of its
kind, that each revision's functional constraints give its period, and that
no constraints source the sign-off installation or call its procedures
(``scripts/check_views.py``).

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Content
     - Files of a level
   * - GDS
     - layout, the top with the slices' layouts merged in, and the SRAM
       macros as empty cells, since they ship no layout
     - ``NAME.gds``
   * - DEF
     - the routed database
     - ``NAME.def``
   * - LEF
     - abstract with pins, supply pins and obstructions
     - ``NAME.lef``
   * - Liberty
     - timing view at the slow, fast and typical corners
     - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - ``NAME.v``
   * - SPEF
     - extracted parasitics named for each corner
     - ``NAME_slow.spef``, ``NAME_fast.spef``, ``NAME_typical.spef``
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, with the port
       budgets' reference pins written out
     - ``NAME_func.sdc``, ``NAME_shift.sdc``

.. list-table:: Corners
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Standard cells
     - Voltage and temperature
   * - slow
     - SS
     - 0.63 V, 100 C
   * - fast
     - FF
     - 0.77 V, 0 C
   * - typical
     - TT
     - 0.70 V, 25 C

Each Liberty view was written in a session with its corner alone, from the
layout's final constraints without their driving cells. The slices' views come
from the slice's own flow and the top's from ``make top-views``, which reads
the slices' views of the same revision and corner. The views' setup and hold
checks at the ports already contain the constraints' 5% derates, and their
delay arcs are at the corner's nominal value. Chip timing therefore derates
the block's arcs as it derates any cell, and does not derate its checks
again.

The kit's extraction rules hold one model, so the parasitics of the three
corners are one extraction of the routed layout, under three names.

The SRAM macros have typical-only timing views, which stand in at every corner
with a derate of 10%. Every arc of a Liberty view whose path passes a macro is
therefore an estimate, and so is every slack, latency and power figure above
that rests on them.

The project's constraints count the port budgets from the mean clock arrival
at the block's port registers, through the procedure ``at_mean_arrival`` of
the sign-off installation. Once the clock tree is built, it returns the clock
and, as ``-reference_pin``, the clock pin of the register whose arrival is
nearest the mean at every corner of the session. The hand-off constraints
stand alone. ``make views`` reads each level's routed netlist and parasitics
at the slow, fast and typical corners in one session, reads the project's
constraints after the tree, and writes them again without the procedure, each
budget as the list that it resolved to:

.. code-block:: tcl

   set core {-clock clk -reference_pin {u_adv_queue.g_slot[5].entry[9]$_DFF_P_/CLK}}

The comments and the reasons of the exceptions stay as they are. A second
session reads the written constraints alone, and the worst path to every
endpoint from the inputs and to every output must have exactly the same slack
at all three corners, or ``make views`` fails (run record *Top timing views
and their read-back*, section Stand-alone constraints). The reference pins are
registers inside the block, so the constraints apply to its netlist and not to
its Liberty view. They leave the clocks ideal, and the analysis that reads
them propagates the clocks, as for any routed block.

The reference pin is chosen over the three corners together. The sign-off
runs read the project's constraints one corner a session, and a session of
one corner picks the register nearest the mean at that corner. For ``clk``
that is another register at each corner, and at the top of release 1.1 for
``hclk`` as well, so the port slacks under the hand-off constraints differ
from those of the sign-off runs. In the ``func`` constraints the largest
differences are:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``lde_slice``
     - ``lde_top``
   * - Release 1.0, 850 MHz
     - 0.36 ps
     - 1.29 ps
   * - Release 1.1, 850 MHz
     - 0.36 ps
     - 0.74 ps
   * - Release 1.1, 880 MHz
     - 0.16 ps
     - 1.07 ps

The figures of release 1.0 are from the layouts of the release run of commit
f161f74 (run record *Top timing views and their read-back*, section
Stand-alone constraints), and those of release 1.1 from the build of its
release run at commit e263b0d (same run record, section Release 1.1, sessions
of one corner). Each is the largest over the slow and fast corners, read one
corner a session. The ``shift`` constraints were not read one corner a
session.
