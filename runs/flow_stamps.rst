Content stamps and shared layout scripts
========================================

The slice's stages after placement ran on file dates, so a fresh checkout or a
touched script ran them all again, and the top's stamps held the slice views'
absolute paths, so a build folder carried to a checkout at another path ran
the top again from placement. Every layout stage of the slice, the top and the
880 MHz rounds now has a stamp of the files and settings that it reads, named
from the tree. A stage runs again when the content of its stamp changes or
when the stage before it ran again, since it takes that stage's results from
the flow's work folder. The Tcl that both levels repeated stands once in
``flow/common``.

Results
-------

Main at ff212fd was built from an empty build folder with ``make slice-layout
top-final eco`` (14 min 55 s), then the tree with the shared scripts and stamps
(commit 94a5662, less the path guard of ``stamp.py``, added after this build)
from an empty folder again (12 min 57 s). The checksums of
144 result files were compared: the synthesized and placed netlists, every file
of the flow's results folders of both levels and both rounds, the final DEF,
netlist, SPEF and SDC of each level and round, the slice's Liberty views and
LEF, and the slice picture.

.. list-table::
   :header-rows: 1

   * - Files
     - Main
     - Shared scripts and stamps
   * - 130 results other than GDS
     - reference
     - byte for byte equal
   * - 14 GDS streams (final, abstract, merged)
     - reference
     - equal with the dates of the library and cell records zeroed
   * - stage reports, port skew reports included
     - reference
     - equal
   * - slice picture, top picture (``make top-picture``)
     - runs/slice_layout.png, runs/top_layout.png
     - equal

The first build also matched an earlier build of the same commit in the same
way, so the layouts repeat from run to run at the pinned thread counts.

Reruns
------

.. list-table::
   :header-rows: 1

   * - Case
     - Time
     - What ran
   * - ``make slice-layout top-final eco`` on the finished build
     - 15 s
     - nothing (stamps only)
   * - the same after ``touch`` of every tracked file
     - 17 s
     - nothing
   * - a clone of the branch at another path, on a ``cp -a`` copy of the
       build folder
     - 15 s
     - nothing
   * - in that clone, a comment added to ``flow/slice/grt_report.tcl``
     - 3 min 17 s
     - slice global and detailed routing, fill, final, GDS, views and picture,
       then the top's final stage; no synthesis, placement or clock tree, none
       of the top's routing and no ECO step
   * - the same again
     - 15 s
     - nothing

After the last case the 144 results were still equal to main's. The top's
final stage ran because its stamp then held the slice's GDS with its write
time, so a slice GDS written again counted as new although its layout was the
same (section GDS write times gives the change). The ECO rounds did not run, since the frozen databases they stamp
came out the same.

GDS write times
---------------

Since commit 50ef266 the content stamp of a GDS stream leaves out the write
times in its library and cell headers (``flow/common/stamp.py``); a stream
with only its times changed gives the same digest, one with a shape added a
different one, and a cut stream stops the stamp with an error. A clone of
commit 55eecd2 was built from an empty folder with ``make slice-layout
top-final eco`` on the replacement machine, and the reruns were:

.. list-table::
   :header-rows: 1

   * - Case
     - Time
     - What ran
   * - ``make slice-layout top-final eco`` on the finished build
     - 26 s
     - nothing
   * - a comment added to ``flow/slice/grt_report.tcl``
     - 2 min 52 s
     - slice global and detailed routing, fill, final, GDS, views and
       picture; the slice GDS was written again (another MD5 sum), the top's
       final stage and the ECO rounds did not run, and the top GDS kept its
       MD5 sum
   * - the comment removed again
     - 2 min 35 s
     - the same slice stages, nothing of the top or the rounds
   * - the same again
     - 21 s
     - nothing

Not checked
-----------

The commit with the shared scripts alone, before the stamps, was not built on
its own. A build folder made before these stamps runs every layout stage once
more on its first ``make``, since its stamps are new.
