Larger slice outline
====================

The slice die of 164.16 x 116.64 um was drawn to the earlier die-area limit of
19,150 um\ :sup:`2`. Since the port and pick mends the routed slice read 56.5%
(sign-off runs lde_slice and lde_slice_880 at commit 2b3577e), above the
floorplan target of 52% +- 3, and the specification now allows 23,800 um\
:sup:`2` a slice and 166,000 um\ :sup:`2` at the top. The outline was drawn
again with room for about 5% more logic, as derived in the specification
(section Floorplan). The RTL is that of d8737ee, and all runs below are on a
build of commit 5dbd95b (``make slice-layout``, ``make top-final`` and the
850 MHz own checks).

Slice
-----

A first try at 174.96 x 125.28 um (core 21,275 um\ :sup:`2`) would have
routed near 49.3%, but its placed design read 47.9% and failed the floorplan
check that the landing checks run on the placed slice:

.. code-block:: text

   FAIL utilisation: 47.9%, target 52.0% +- 3.0

The die is therefore 173.232 x 123.12 um, with the core just inside the
bound that the placed design sets. Pins, macros and the slice's own straps
are placed by the scripts from the outline and needed no change. The east
macros moved 9.072 um east, and the nearest M5 strap whose cuts land on a
macro's supply rails lies 2.46 um inside the pin edge of the odd bitmap
macro, against 0.13 um for the even bitmap macro, which has not moved.

Top
---

The top's die is 356.4 x 427.68 um, two slice widths and the same 9.936 um
channel across, two slice heights and the same 181.44 um spine up. The
floorplan, pins, MAC fences and the floorplan check needed no change. The
first route of the top ended with 484 violations:

.. code-block:: text

   [WARNING DRT-9910] 484 violations are left after 5 rounds; this layout does not close.
       448 violation type: Cut Spacing   (V6, VSS, y = 303.6 to 304.2 um)
        36 violation type: Short         (M6, VSS against signal nets, y = 123 um)

The top's M6 straps (every 10.8 um from 1.5 um) put a VDD and VSS pair
across the north slices' edge at 304.56 um, and the straps over the slices
(every 2.7 um from 1.5 um above each slice's lower edge) put a VDD strap
across the south slices' edge at 123.12 um, which the old heights had both
missed. The spine's M6 straps now start 1.5 um above the south slices, which
leaves the north slices' edge 6.2 um past the last one, and the straps over a
slice are centred on it. Both offsets are computed from the placed slices in
the top's grid script. The second route had no violation.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 164.16 x 116.64 um (2b3577e)
     - 173.232 x 123.12 um (5dbd95b)
   * - slice die, core
     - 19,147 um\ :sup:`2`, 18,546 um\ :sup:`2`
     - 21,328 um\ :sup:`2`, 20,693 um\ :sup:`2`
   * - slice utilisation, placed and routed
     - 54.9%, 56.5%
     - 49.2%, 50.7%
   * - slice setup WNS and TNS, slow, final report
     - +43.0 ps, 0 (flow at d8737ee)
     - +58.2 ps, 0
   * - slice hold, fast, final report
     - +9.6 ps (flow at 2a9b2f0)
     - +7.5 ps
   * - slice global route after repair
     - 0 overflow
     - 223 gcell edges 313 tracks over the adjusted capacity, none short
   * - slice detailed route
     - n/a
     - 0 violations
   * - top die
     - 140,281 um\ :sup:`2` (338.256 x 414.72 um)
     - 152,425 um\ :sup:`2` (356.4 x 427.68 um)
   * - top setup WNS and TNS, slow, final report
     - +79.2 ps, 0 (flow at d8737ee)
     - +27.6 ps, 0
   * - top hold, fast, final report
     - n/a
     - +9.5 ps
   * - top global route after repair, detailed route
     - 0 overflow, n/a
     - 5 gcell edges one track over, none short, 0 violations
   * - flat timing (own check), setup slow and hold fast
     - +40.3 ps, +11.1 ps
     - +27.6 ps, +10.3 ps

Of the 850 MHz own checks, the floorplan checks of both routed levels, flat
timing and the slice's targets (scan shift through its eight chains, SLVT
share, port registers' clock arrivals) pass. The top's targets, whose scan
shift runs through 38 chains, had not finished when this record was written.

The top's worst setup path in flat timing now ends at the context
controller's result register (``u_ctx_ctrl.r_res[39]``), which takes a
slice's result across the longer way to the spine's middle. At 1.136 ns that
path would start the 880 MHz round about 12 ps short.

Not run or not checked: the 880 MHz ECO rounds on the new layouts and the
own checks of that revision, every sign-off run (so the DRC deck, LVS, the
static IR drop and the antenna check are unchecked on the new outline), and
the top's IR drop with the same bump grid, which has no VDD bump closer than 46
um to the new east edge. The bad inputs of the slice's floorplan check still
carry the old die, so they now fail on the die as well as on their own fault.
