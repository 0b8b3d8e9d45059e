rebuild-w6: the released slice rebuilt after the derivative's changes
====================================================================

The derivative's work gave synthesis, the finish stage, the GDS stream and the hand-off manifest a variable for the
top, and the Makefile variables for the floorplan script, its check and the sign-off configuration, with the released
slice's values as defaults (commit 812b90e). The released slice was rebuilt from a fresh clone of 812b90e with an empty
build folder, ``make gds views`` and then ``make handoff``, and every hand-off view was compared with the manifest of
release-1.

No later commit changes a file that the released build reads. ``git diff --name-only 812b90e`` against the last commit
of this work lists only the bench (``tb/tme_tb.sv``), the derivative's own files (``design_w6.json``, ``flow/w6``,
``scripts/checks_w6.mk``, ``scripts/congestion_picture.py``), the own checks' scripts and harnesses (``tests/xcheck``,
``tests/gating``, ``tests/formal``, ``scripts/scan_shift``, ``scripts/idle_power/run_idle_power.sh``,
``scripts/clock_tree_report.tcl``), their bad inputs in ``tests/cases``, CI and documents.

Result
------

Every one of the 20 hand-off views of both databases equals release-1's, the GDS files with their time stamps cleared
and the SPEF files apart from their date line.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - against release-1
   * - base DEF, LEF, Liberty at slow, typical and fast, netlist, SDC
     - equal byte for byte (SHA-256)
   * - base SPEF at slow and fast
     - equal apart from the ``*DATE`` line
   * - base GDS
     - equal with the time stamps cleared (``scripts/gds_digest.py``: 69d86ca2..., 19,828,058 records in both)
   * - raise DEF, LEF, Liberty at slow, typical and fast, netlist, SDC
     - equal byte for byte (SHA-256)
   * - raise SPEF at slow and fast
     - equal apart from the ``*DATE`` line
   * - raise GDS
     - equal with the time stamps cleared (fa83b13e..., 19,828,278 records in both)


The finish stage reported the base's flow figures of release-1 again: setup +31.18 ps and hold +6.90 ps on the
extracted wires. The released figures are not recorded again here, since they are release-1's.

Time
----

The rebuild shared the machine with run signoff-w6-1. Its routing stage was held (stopped, not killed) from 15:58 to
17:43 and from 18:05 to 18:09 so that two detailed routes of about 20 GB each never ran at once. ``/usr/bin/time``
gave 4:07:50 for ``make gds views`` including those holds, with a largest process of 21.3 GB (the ECO stage), and
1:13:55 for ``make handoff``, which ran the two raise rounds, the raise's GDS and views and the manifest, with a
largest process of 21.3 GB (round 1).


Not run
-------

The released slice's sign-off and own checks were not run on the rebuild, because every view equals release-1's. Of
the own checks whose scripts gained variables, the four-state reset check, the clock gating check and the write-back
proof were run on the released RTL after the change and gave the same result as before. The scan shift check, the
idle power check and the clock report were not run on the released databases after the change; with their
defaults their commands are unchanged.
