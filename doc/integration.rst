===============================
Tanigawa-LDE integration notes
===============================

Tanigawa-LDE is delivered as one hard macro, ``lde_top``, of 338.256 x 414.72
um, which contains the four hardened slices, the two context macros and the
top's own logic. It is built in ASAP7 and delivered in two revisions: the
850 MHz database and the 880 MHz database made from it by timing ECO. Both
have the same outline, pins, power grid and clock tree. The behaviour at the
ports and registers is specified in *Tanigawa-LDE interface*, and the design
in *Tanigawa-LDE specification*.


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
contains the insertion delay of its own trees, and the port budgets are
counted from the mean arrival of the clock at the block's port registers. The
two clocks need no phase relation, and every crossing between them is inside
the block.


Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and may be asserted and released without regard to their clocks,
because each passes a two-flop synchroniser inside the block. The clock must
run while a reset is applied, since the resets act synchronously inside. Each
reset must be held low for at least four cycles of its own clock.

Either reset may be applied alone and in any order:

* After ``rst_n`` rises the block clears its memories, which takes about 2,050
  ``clk`` cycles. ``send_ready`` and ``ack_ready`` then rise. Traffic must wait
  for them, and register accesses end with ERROR until then.
* After ``hresetn`` rises the register port may take a transfer in the first
  ``hclk`` cycle, which completes once the bridge has settled, about ten
  ``hclk`` cycles later. A fabric reset alone keeps every register value.

Sends and acks accepted in the two cycles after ``rst_n`` falls are lost, and
a request or advance that is presented but not taken when the reset takes hold
is dropped. The MAC bus stages have no reset and keep passing data.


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
     - an ack is not presented within 16 ``clk`` cycles of the acceptance of
       its PSN's first send, or it may be dropped as never sent. A
       retransmission does not count, and an ack that follows one is taken
   * - reopen
     - a connection is not reopened while acks of its old incarnation can
       still arrive, because such an ack is taken as the new incarnation's when
       its PSN falls in the new window
   * - echo
     - the echoed stamp is the time-base count at the send
   * - register port
     - only word transfers to mapped offsets, and IDLE transfers while
       ``hresetn`` is low
   * - test inputs
     - ``test_mode`` and ``scan_en`` are held low in functional operation

The window is 96 PSNs (``WINDOW`` = 96). An overrun of the transmit window by
fewer than 160 PSNs is found at the connection's next scan and closes it with a
fail advance. A larger overrun is not detected.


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


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Content
     - Levels
   * - GDS
     - layout with the slices and macros merged in
     - ``lde_top``, ``lde_slice``
   * - LEF
     - abstract with pins, obstructions and supply straps
     - ``lde_top``, ``lde_slice``
   * - Liberty
     - timing view at the slow and fast corners
     - ``lde_top``, ``lde_slice``
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - ``lde_top``, ``lde_slice``
   * - SPEF
     - extracted parasitics at the slow and fast corners
     - ``lde_top``, ``lde_slice``
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
     - ``lde_top``, ``lde_slice``

The Makefile builds every view of both revisions from a clean checkout. The
SRAM macros have typical-only timing views, so every timing arc of the Liberty
view that passes through a macro is an estimate.
