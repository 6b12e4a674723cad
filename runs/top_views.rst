Top timing views and their read-back
====================================

``make views`` writes the Liberty view of ``lde_top`` at the slow, fast and
typical corners for both revisions, one corner a session
(``flow/top/views.tcl``). Each session reads the routed top (the frozen
layout's ``6_final.odb`` for 850 MHz, the ECO round's for 880 MHz), the
slices' Liberty views of the same revision and corner, the context macros'
typical-only view, the flow's extracted parasitics, and the layout's final
constraints without their ``set_driving_cell`` lines. The slow session also
writes the LEF abstract. Views and read-back are in build/views/850 and
build/views/880, and the read-back tables in build/views/REVISION/readback.txt.

Each view is then read back at its own corner (``flow/top/view_timing.tcl``).
The view stands as one cell in a wrapper with the top's ports. The same
figures are taken from the routed netlists of the top and all four slices,
with the top's parasitics and each slice's read under its instance
(``read_spef -path``). Both sessions use the same plain constraints: both
clocks at their ports with no source latency, zero external delay, 4 fF on the
outputs, ``test_mode`` at 0, no uncertainty and the constraints' 5% derates.
The flat netlists also take the 10% derate on the macros.

A setup requirement is the time before the clock edge at the ``clk`` or
``hclk`` pin by which an input must be stable (period less setup slack), and a
hold requirement the time after that edge until which it must stay (negative
hold slack). Output figures are the latest and earliest arrival after the
edge. Each figure is the worst bit of its bus.

Cause and fix
-------------

The first read-back timed the flat netlists without derates. The output
figures agreed within 0.5 ps, but the inputs' setup and hold requirements of
the view were 22 to 40 ps larger:

.. code-block:: text

   ack_data setup 38.5   (view)     ack_data setup -1.7   (flat, no derates)
   ack_data hold 363.1   (view)     ack_data hold 337.3   (flat, no derates)

The timing model is built with the constraints' derates in force. It keeps
them inside the setup and hold checks at the input ports, which no reader
derates again, but writes the delay arcs at the corner's nominal value, which
the reader's own derate scales. With the 5% derates applied in both sessions
every figure agrees within 0.6 ps. Chip timing must therefore apply its own
derate to the block's arcs, as to any cell, and leave its checks alone.

Read-back figures
-----------------

``make top-views`` (``top-views-850`` and ``top-views-880``). The 880 MHz
round changed one full adder of the RTT update (``_21490_``) from RVT to LVT,
which lies on none of these paths, so both revisions give the same figures.
The bound is 5 ps (``scripts/view_timing.py``).

Slow corner:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 850 view
     - 850 flat
     - 880 view
     - 880 flat
   * - ``ack_data`` setup
     - 38.5
     - 38.5
     - 38.5
     - 38.5
   * - ``ack_data`` hold
     - 363.1
     - 363.1
     - 363.1
     - 363.1
   * - ``ahb_haddr`` setup
     - 242.1
     - 242.0
     - 242.1
     - 242.0
   * - ``ahb_haddr`` hold
     - 36.7
     - 36.7
     - 36.7
     - 36.7
   * - ``rtx_data`` latest
     - 777.1
     - 776.6
     - 777.1
     - 776.6
   * - ``rtx_data`` earliest
     - 606.4
     - 606.4
     - 606.4
     - 606.4
   * - ``ahb_hrdata`` latest
     - 481.6
     - 481.4
     - 481.6
     - 481.4
   * - ``ahb_hrdata`` earliest
     - 337.7
     - 338.1
     - 337.7
     - 338.1

Fast corner:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 850 view
     - 850 flat
     - 880 view
     - 880 flat
   * - ``ack_data`` setup
     - -18.7
     - -18.7
     - -18.7
     - -18.7
   * - ``ack_data`` hold
     - 211.7
     - 211.7
     - 211.7
     - 211.7
   * - ``ahb_haddr`` setup
     - 117.7
     - 117.7
     - 117.7
     - 117.7
   * - ``ahb_haddr`` hold
     - 21.3
     - 21.3
     - 21.3
     - 21.3
   * - ``rtx_data`` latest
     - 417.1
     - 416.5
     - 417.1
     - 416.5
   * - ``rtx_data`` earliest
     - 335.1
     - 335.3
     - 335.1
     - 335.3
   * - ``ahb_hrdata`` latest
     - 255.5
     - 255.6
     - 255.5
     - 255.6
   * - ``ahb_hrdata`` earliest
     - 189.6
     - 189.7
     - 189.6
     - 189.7

Typical corner:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 850 view
     - 850 flat
     - 880 view
     - 880 flat
   * - ``ack_data`` setup
     - 1.4
     - 1.4
     - 1.4
     - 1.4
   * - ``ack_data`` hold
     - 267.2
     - 267.2
     - 267.2
     - 267.2
   * - ``ahb_haddr`` setup
     - 163.3
     - 163.3
     - 163.3
     - 163.3
   * - ``ahb_haddr`` hold
     - 27.8
     - 27.8
     - 27.8
     - 27.8
   * - ``rtx_data`` latest
     - 547.7
     - 547.2
     - 547.7
     - 547.2
   * - ``rtx_data`` earliest
     - 434.2
     - 434.3
     - 434.2
     - 434.3
   * - ``ahb_hrdata`` latest
     - 337.3
     - 337.3
     - 337.3
     - 337.3
   * - ``ahb_hrdata`` earliest
     - 244.0
     - 244.1
     - 244.0
     - 244.1

The large hold requirements and the small or negative setup requirements come
from the clock tree inside the block. The core registers at the ports are
reached about 420 ps after the ``clk`` pin at the slow corner, so the chip's
tree must reach the block's clock pins correspondingly early. Every view
gives the tree's delay as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs.

The paths compared run between the ports and registers of the top's own
logic and pass no SRAM, so these figures do not rest on the SRAMs'
typical-only views. Arcs of the views whose paths pass a slice's bank macros
or a context macro do, and are estimates. The slow views give a minimum
``clk`` period of 1,117.5 ps (850 MHz) and 1,115.9 ps (880 MHz), which
includes the constraints' 35 ps setup uncertainty. Its path is the RTT
update's adder chain from ``u_ctx_ctrl.r_res`` to
``u_ctx_ctrl.g_entry[4].word[57]``, the chain that the top's ECO round
repaired.

Checks and what was not checked
-------------------------------

``scripts/check_views.py`` holds the hand-off folder to its list of 48 files:
each present, not empty and of its kind, the three Liberty views of a level
different from each other, and each revision's functional constraints at the
period of its folder's clock. ``make views-cases`` shows it failing on a copy
of the folder with the top's fast view removed, the 880 MHz slice LEF emptied
and the 880 MHz top constraints replaced by the unpatched ones, and the
read-back failing on a flat report with one figure 12.5 ps off and one
missing:

.. code-block:: text

   FAIL build/handoff_case/850/lde_top/lde_top_fast.lib: missing
   FAIL build/handoff_case/880/lde_slice/lde_slice.lef: empty
   FAIL build/handoff_case/880/lde_top/lde_top_func.sdc: core period 1176 ps, not 1136 ps
   FAIL slow: ahb_hrdata earliest only in the view report
     rtx_data latest            777.1     764.6        12.5  FAIL over 5 ps

Not compared: the other ports, the scan ports and the shift mode, and the
slices' own views, which the slice flow writes and the top's sign-off reads.
The timing model leaves out path exceptions that name only a ``-through`` or
``-to``. These are the register bridge's bounds and its hold exceptions, which
lie inside the block. The LEF is checked for its macro line only, not pin by
pin against the layout. The parasitics of the three corners are one
extraction, since the kit's extraction rules hold one model.
