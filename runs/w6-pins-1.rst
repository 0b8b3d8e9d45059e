w6-pins-1: the derivative's header pins, old order against hdr_valid in the middle of the row
==============================================================================================

tme_w6 of run release-1.4 missed setup by 32.4 ps, every miss reached from hdr_valid, which the floorplan placed at
the south end of the west header row (y 4.7 um) while the header skid buffer's registers lie at y 87 to 122 um. Two
worktrees of be43bc2 ran ``make -f flow/w6/tme_w6.mk route`` side by side from empty build folders, one as committed
(a) and one with hdr_valid and hdr_ready placed between hdr_data[63] and hdr_data[64] (b), which puts them at y 77.8
and 79.0 um. Both used the fixed outline of 333.936 x 222.48 um and the RTL of 5eb53a2.

.. list-table::
   :header-rows: 1

   * - stage
     - a, old order
     - b, hdr_valid in the middle
   * - placement, worst setup (place gate)
     - not read
     - +4.87 ps
   * - after the clock tree, estimated
     - +3.19 ps
     - +1.66 ps
   * - after the global-route repair, estimated
     - +5.57 ps, hdr_valid to issue_op[164]
     - +25.24 ps, test_mode to the strict clock gate
   * - floorplan check
     - not run
     - 50 checks passed

The flow times test_mode and scan_en as free inputs, which sign-off holds at 0, so b's worst path does not count
there, and its header port paths have more than 25 ps. Run a was stopped after its global-route figures. Commit
1fe5c2e takes b's pin order into ``flow/w6/floorplan.tcl``, and b's worktree was moved to that commit, whose
floorplan script has the same content, to go on with ``make signoff_w6`` once its route ends. That continuation is
not a release run: the build folder began empty, but the worktree changed commit during the route stage.
