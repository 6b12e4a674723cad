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

Stand-alone constraints
-----------------------

The project's constraints set the port budgets against the mean clock arrival
at the port registers, through the procedure ``at_mean_arrival``, which they
source from the sign-off installation. Copied into the hand-off folder as
they were, they could not be read without that installation. ``make views``
now writes the hand-off constraints of each revision, level and mode from the
routed layout (``flow/common/handoff.mk``, ``flow/common/handoff_sdc.tcl``).
One openroad session of the slow, fast and typical corners reads the level's
final netlist and parasitics, the cell and macro views that the timing views
use (the slice's Liberty views at the top), sets ``clock_tree_built`` as the
flow does after the tree, and reads the project's constraints. A trace keeps
what each call of the procedure returned. The constraints are written again
with the ``source`` line removed and each ``set NAME [at_mean_arrival CLOCK]``
line replaced by the list that it returned. A second session reads the
written constraints alone. Each session lists the worst path to every
endpoint from the inputs and to every output, with its slack to 0.1 fs, at
each corner, and ``scripts/compare_handoff_sdc.py`` requires the two lists to
be the same.

Reference pins resolved by ``make views`` at commit 7d050f1, on the layouts of
the release run of commit f161f74:

.. list-table::
   :header-rows: 1

   * - Constraints
     - ``clk``
     - ``hclk``
   * - 850 ``lde_slice`` func
     - ``g_bank[1].u_bank.res[24]$_DFF_P_/CLK``
     -
   * - 850 ``lde_slice`` shift
     - ``g_bank[1].u_bank.table_addr[27]$_DFFE_PP_/CLK``
     -
   * - 880 ``lde_slice`` func
     - ``g_bank[1].u_bank.h_stamps[94]$_DFF_P_/CLK``
     -
   * - 880 ``lde_slice`` shift
     - ``retx_event_q[31]$_DFF_P_/CLK``
     -
   * - ``lde_top`` func, both revisions
     - ``u_adv_queue.g_slot[5].entry[9]$_DFF_P_/CLK``
     - ``u_ahb_slave.bridge_wdata[12]$_DFFE_PP_/CLK``
   * - ``lde_top`` shift, both revisions
     - ``u_reg_file.wdata[6]$_DFFE_PP_/CLK``
     - ``u_ahb_slave.bridge_wdata[12]$_DFFE_PP_/CLK``

The 880 MHz slice, whose ECO round resized 53 cells, resolves to other
registers than the 850 MHz one. Every list agreed exactly at all three corners:
2,004 port paths of the slice in ``func`` and 1,992 in ``shift``, 9,261 of the
top in ``func`` and 9,918 in ``shift``, in each revision
(build/views/REVISION/sdc/LEVEL_MODE_compare.txt). The sixteen sessions took
34 minutes, two at a time at two threads each. The worst port slacks in
``func`` mode, the same under both constraints:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - 850 slow
     - 850 fast
     - 880 slow
     - 880 fast
   * - ``lde_slice`` input setup, ``clk``
     - 99.2185
     - 318.4082
     - 78.4764
     - 298.3776
   * - ``lde_slice`` input hold, ``clk``
     - 58.3933
     - 21.0745
     - 58.4545
     - 20.6502
   * - ``lde_slice`` output setup, ``clk``
     - 145.8477
     - 360.3027
     - 126.3229
     - 340.1964
   * - ``lde_slice`` output hold, ``clk``
     - 126.7798
     - 56.3380
     - 126.8023
     - 56.7582
   * - ``lde_top`` input setup, ``clk``
     - 80.1363
     - 294.2690
     - 60.1290
     - 274.2666
   * - ``lde_top`` input hold, ``clk``
     - 47.9173
     - 17.6839
     - 47.9173
     - 17.6839
   * - ``lde_top`` output setup, ``clk``
     - 107.9502
     - 303.4601
     - 87.9502
     - 283.4702
   * - ``lde_top`` output hold, ``clk``
     - 117.6773
     - 57.1679
     - 117.6773
     - 57.1679
   * - ``lde_top`` input setup, ``hclk``
     - 877.3654
     - 1038.2816
     - 877.3654
     - 1038.2816
   * - ``lde_top`` input hold, ``hclk``
     - 95.7987
     - 49.2437
     - 95.7987
     - 49.2437
   * - ``lde_top`` output setup, ``hclk``
     - 726.3403
     - 966.6910
     - 726.3403
     - 966.6910
   * - ``lde_top`` output hold, ``hclk``
     - 216.9667
     - 110.8651
     - 216.9667
     - 110.8651

These are the block's own port paths under its constraints, with the 35 ps
setup and 8 ps hold uncertainty, and not the read-back figures above.

Two things were found on the way. First, a session of three corners that
read the parasitics once, without ``-corner``, timed the fast corner with
other wire loads than a session of the fast corner alone: on the slice, a net
of the clock tree carried 25.3 fF against 29.5 fF, and the clock arrivals
came about 4 ps early. The sessions now read the parasitics once for each
corner, after which a fast-corner path reported in full matched the session
of that corner alone stage by stage. Second, the procedure picks one register for all the corners of
its session, the one whose largest distance from the mean over those corners
is least. The sign-off runs read the constraints one corner a session, where
it picks the register nearest that corner's mean. On the layouts of
release 1.0, the project's ``func`` constraints of the 850 MHz levels were
read once more in a session of the slow corner alone and one of the fast
corner alone (by hand, with
``flow/common/handoff_sdc.tcl`` and one corner in ``HANDOFF_CORNERS``), and
their port paths compared one by one with those of the stand-alone
constraints:

.. list-table::
   :header-rows: 1

   * - 850 MHz, ``func``
     - Picked at the slow corner alone
     - Picked at the fast corner alone
     - Paths a corner
     - Largest difference
   * - ``lde_slice``, ``clk``
     - ``u_queue.g_entry[3].u_entry.q[27]$_DFF_P_/CLK``
     - ``g_bank[1].u_bank.h_stamps[97]$_DFF_P_/CLK``
     - 668
     - 0.21 ps slow, 0.36 ps fast
   * - ``lde_top``, ``clk``
     - ``u_ctx_ctrl.op_close_ok$_DFFE_PP_/CLK``
     - ``u_mac_pipe.mac_stage2_data[445]$_DFF_P_/CLK``
     - 3,087
     - 1.29 ps slow (``adv_data[6]``), 0.95 ps fast (``scan_out[3]``)
   * - ``lde_top``, ``hclk``
     - the same register as over three corners
     - the same register
     -
     - none

The top's worst ``clk`` port slacks move both ways: input hold at the slow
corner is 47.92 ps under the stand-alone constraints and 49.21 ps in the
session of the slow corner alone, output setup 107.95 ps and 106.81 ps. The
stand-alone constraints therefore give what a session of all three corners
gives with the project's constraints, which is not exactly what the sign-off
runs see. On those layouts the 880 MHz levels and the ``shift`` mode were
not read one corner a session. The figures of release 1.1's layouts are given
under Release 1.1, sessions of one corner.


Checks and what was not checked
-------------------------------

``scripts/check_views.py`` holds the hand-off folder to its list of 48 files:
each present, not empty and of its kind, the three Liberty views of a level
different from each other, each revision's functional constraints at the
period of its folder's clock, and no constraints that source ``/opt/signoff``
or call ``at_mean_arrival``. ``make views-cases`` shows it failing on a copy
of the folder with the top's fast view removed, the 880 MHz slice LEF emptied
and the 880 MHz top constraints replaced by the unpatched project ones, and
the read-back failing on a flat report with one figure 12.5 ps off and one
missing:

.. code-block:: text

   FAIL build/handoff_case/850/lde_top/lde_top_fast.lib: missing
   FAIL build/handoff_case/880/lde_slice/lde_slice.lef: empty
   FAIL build/handoff_case/880/lde_top/lde_top_func.sdc: sources /opt/signoff
   FAIL build/handoff_case/880/lde_top/lde_top_func.sdc: calls at_mean_arrival
   FAIL build/handoff_case/880/lde_top/lde_top_func.sdc: core period 1176 ps, not 1136 ps
   FAIL slow: ahb_hrdata earliest only in the view report
     rtx_data latest            777.1     764.6        12.5  FAIL over 5 ps

It also shows the comparison of the stand-alone constraints failing on the
850 MHz slice's ``func`` constraints with the reference pin that a session of
the slow corner alone picks (``tests/cases/views/other_reference_pin.sed``),
the writer failing on a budget inside another command
(``tests/cases/views/inline_budget.sdc``), and the session for stand-alone
constraints failing on the project's constraints:

.. code-block:: text

     fast     clk    input hold       21.0745    17.9293  FAIL
   FAIL case 850 lde_slice func: 2004 of 2004 port paths differ
   HANDOFF FAIL tests/cases/views/inline_budget.sdc: 'set_input_delay {*}[at_mean_arrival clk] -max 588 [get_ports snd_valid]' cannot be written without the helper
   HANDOFF FAIL constraints/lde_slice_func.sdc: 'set outside [at_mean_arrival clk]' needs the helper

Not compared in the read-back: the other ports, the scan ports and the shift
mode, and the slices' own views, which the slice flow writes and the top's
sign-off reads. The stand-alone constraints were compared with the project's
on the netlists only, not through the Liberty views, which take no input or
output delays, and were read by OpenROAD only. Whether another timer takes the
reference pins' names as written, with brackets that are not bus indices, was
not tried.
The timing model leaves out path exceptions that name only a ``-through`` or
``-to``. These are the register bridge's bounds and its hold exceptions, which
lie inside the block. The LEF is checked for its macro line only, not pin by
pin against the layout. The parasitics of the three corners are one
extraction, since the kit's extraction rules hold one model.

Release 1.1
-----------

The top was laid out again after the open spacing (commit 3d04b81), so its
views changed. ``make views`` in the release run of 1.1 (commit e263b0d)
read every view back within the 5 ps bound. The two revisions' read-back
files differ only in their revision labels, so the top's ECO round, which
resized three cells, moved none of these figures. From
build/views/850/readback.txt:

.. code-block:: text

   revision 850, slow corner
     figure                   view ps   flat ps  difference
     ack_data setup              67.9      67.9         0.0
     ack_data hold              282.8     282.8         0.0
     ahb_haddr setup            237.2     237.2         0.0
     ahb_haddr hold              42.8      42.8         0.0
     rtx_data latest            750.9     750.3         0.6
     rtx_data earliest          584.0     584.2        -0.2
     ahb_hrdata latest          469.2     468.9         0.3
     ahb_hrdata earliest        331.5     332.0        -0.5
   revision 850, fast corner
     figure                   view ps   flat ps  difference
     ack_data setup              -3.5      -3.5         0.0
     ack_data hold              187.9     187.9         0.0
     ahb_haddr setup            116.6     116.6         0.0
     ahb_haddr hold              28.0      28.0         0.0
     rtx_data latest            397.6     397.4         0.2
     rtx_data earliest          323.0     323.1        -0.1
     ahb_hrdata latest          250.0     250.0         0.0
     ahb_hrdata earliest        183.7     183.9        -0.2
   revision 850, typical corner
     figure                   view ps   flat ps  difference
     ack_data setup              19.8      19.8         0.0
     ack_data hold              224.1     224.0         0.1
     ahb_haddr setup            158.3     158.3         0.0
     ahb_haddr hold              34.7      34.7         0.0
     rtx_data latest            525.9     525.6         0.3
     rtx_data earliest          418.9     419.0        -0.1
     ahb_hrdata latest          326.0     325.7         0.3
     ahb_hrdata earliest        237.5     237.8        -0.3
   PASS revision 850: every figure within 5 ps

From the slow views, the minimum ``clk`` period is 1,118.1 ps (850 MHz) and
1,114.8 ps (880 MHz), and the rising edge's insertion delay from the ``clk``
pin at the smallest input slew is 369.1 to 442.0 ps. The integration notes
give these figures.

The stand-alone constraints of both revisions, levels and modes were written
again in the same run, and every port path agreed exactly with the project's
constraints at all three corners: 2,004 paths of the slice in ``func`` and
1,992 in ``shift``, 9,261 of the top in ``func`` and 9,921 in ``shift``
(build/views/REVISION/sdc/LEVEL_MODE_compare.txt). The top's reference pins
are ``u_ctx_ctrl.g_result[0].u_fifo.g_slot[1].entry[11]$_DFF_P_/CLK`` for
``clk`` in ``func`` and ``u_ahb_slave.bridge_index[0]$_DFFE_PP_/CLK`` for
``hclk``. The folder check passed on 48 files in the two revisions.

Release 1.1, sessions of one corner
-----------------------------------

The sessions of one corner were run again on the layouts of release 1.1 (the
release run's build of commit e263b0d), for the ``func`` constraints of both
levels at 850 MHz and 880 MHz. Each is the session of
``flow/common/handoff.mk`` with one corner in ``HANDOFF_CORNERS``, run in a
checkout of e263b0d over that build. ``HANDOFF_OUT`` makes the session log
the registers that the procedure picked:

.. code-block:: sh

   make --eval 'one-corner: ; $(call handoff_session,$(REVISION),$(LEVEL)) \
     HANDOFF_SDC=$(handoff_constraints_$(REVISION))/$(LEVEL)_func.sdc HANDOFF_OUT=$(OUT).sdc \
     HANDOFF_REPORT=$(OUT).txt $(HANDOFF_SDC_RUN) > $(OUT).log' \
     one-corner REVISION=880 LEVEL=lde_slice HANDOFF_SDC_CORNERS=slow OUT=880_lde_slice_slow
   python3 scripts/compare_corner_session.py --name "880 lde_slice func" --corner slow \
     --alone build/views/880/sdc/lde_slice_func_handoff.txt --session 880_lde_slice_slow.txt

The comparison script is newer than that commit and was run from a later
checkout on the same reports. ``scripts/compare_corner_session.py`` matches
every port path of the corner in the session's report with the same path in
the report of the stand-alone constraints from the release run, and gives the
slack differences by clock and check. It fails when a path is in one report only, a line is not
understood, the corner has no paths or a report is missing. Each of these was
seen to fail on a copy of a session's report with the two ``ack_data[10]``
paths removed, with one line cut short, with the corner set to one that the
report lacks, and with no report:

.. code-block:: text

   FAIL 850 lde_top func: only in the stand-alone report: fast max input clk ack_data[10] u_ctx_ctrl.ack_q_conn[10]$_DFF_P_/D
   FAIL 850 lde_top func: only in the stand-alone report: fast min input clk ack_data[10] u_ctx_ctrl.ack_q_conn[10]$_DFF_P_/D
   FAIL 850 lde_top func: 2 paths are not in both reports

The stand-alone constraints were also read in sessions of one corner, and
every path agreed exactly with their three-corner report, so each difference
below comes from the picked register alone.

.. list-table::
   :header-rows: 1

   * - ``func``
     - Picked at the slow corner alone
     - Picked at the fast corner alone
     - Paths a corner
     - Largest difference
   * - 850 ``lde_slice``, ``clk``
     - ``u_queue.g_entry[3].u_entry.q[27]$_DFF_P_/CLK``
     - ``g_bank[1].u_bank.h_stamps[97]$_DFF_P_/CLK``
     - 668
     - 0.21 ps slow (input hold, ``now[0]``), 0.36 ps fast (input hold, ``op_base[14]``)
   * - 850 ``lde_top``, ``clk``
     - ``u_ctx_ctrl.g_result[0].u_fifo.g_slot[1].entry[4]$_DFF_P_/CLK``
     - ``u_mac_pipe.mac_stage2_data[364]$_DFF_P_/CLK``
     - 2,958
     - 0.68 ps slow (input setup, ``mac_in_data[269]``), 0.74 ps fast (input hold, ``ack_data[10]``)
   * - 850 ``lde_top``, ``hclk``
     - ``u_ahb_slave.u_busy_sync.q$_DFF_P_/CLK``
     - ``u_ahb_slave.bridge_wdata[10]$_DFFE_PP_/CLK``
     - 127
     - 0.07 ps slow (input hold, ``ahb_haddr[7]``), 0.10 ps fast (output setup, ``ahb_hrdata[12]``)
   * - 880 ``lde_slice``, ``clk``
     - ``g_bank[1].u_bank.h_stamps[53]$_DFF_P_/CLK``
     - ``u_pick.kill_q[47]$_DFF_P_/CLK``
     - 668
     - 0.13 ps slow (input setup, ``op_echo[13]``), 0.16 ps fast (input hold, ``now[12]``)
   * - 880 ``lde_top``, ``clk``
     - ``u_ctx_ctrl.g_entry[9].word[59]$_DFF_P_/CLK``
     - ``u_mac_pipe.mac_stage2_data[364]$_DFF_P_/CLK``
     - 2,958
     - 1.07 ps slow (input hold, ``ack_data[33]``), 0.74 ps fast (input hold, ``ack_data[0]``)
   * - 880 ``lde_top``, ``hclk``
     - ``u_ahb_slave.u_busy_sync.q$_DFF_P_/CLK``
     - ``u_ahb_slave.bridge_wdata[10]$_DFFE_PP_/CLK``
     - 127
     - 0.07 ps slow (input hold, ``ahb_haddr[7]``), 0.10 ps fast (output setup, ``ahb_hrdata[12]``)

The top's 3,087 paths a corner are 2,958 of ``clk``, 127 of ``hclk`` and two
of the resets with no clock, which did not move. The slice's figures and
registers are those measured on release 1.0's layouts. At the top, ``hclk``
now also resolves to another register at each corner. Every path of one
clock and check moves by the same amount to within 0.5 fs, so the port
named is only the first that the script lists at the largest figure. Only 16
input setup paths of ``clk`` (``rst_n`` and ``time_gray``) and one of
``hclk`` (``hresetn``) did not move. The worst port slacks of the top that moved
most:

.. list-table::
   :header-rows: 1

   * - Worst port slack (ps)
     - Stand-alone
     - Slow corner alone
   * - 850 ``lde_top`` input setup, ``clk``
     - 71.8058
     - 72.4826
   * - 850 ``lde_top`` output setup, ``clk``
     - 131.9937
     - 131.3170
   * - 880 ``lde_top`` input hold, ``clk``
     - 58.6873
     - 57.6184
   * - 880 ``lde_top`` output hold, ``clk``
     - 125.3148
     - 126.3837

The largest difference on release 1.1's layouts is 1.07 ps at the 880 MHz
top, against 1.29 ps on release 1.0's 850 MHz top. The sixteen sessions took
11 minutes, two at a time at two threads each. The ``shift`` mode and the
typical corner were not read one corner a session.
