signoff-3: full sign-off of the database of route-3
===================================================

``signoff run signoff/tme.toml --out build/signoff/tme -j 8 --record`` judged the final database of run route-3
(RTL 032016d, flow of 4d54e31 with the finish stage of e84d6b7) at 1.30 ns, in both modes (func and shift) at the
slow, typical and fast corners, with an empty pending list. It took 58 minutes and wrote the figures of
``runs/signoff.csv``::

   SIGNOFF FAIL tme (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Every check passed except slack, which failed on hold alone at three scan input paths::

   fail hold/func/SS: -0.008915 ns (at least 0), scan_in[2] to u_strict.u_free.free_map[27]$_SDFF_PN1_/SI
   fail hold/func/FF: -0.002154 ns (at least 0), scan_in[0] to u_strict.u_free.free_map[380]$_SDFF_PN1_/SI;
        2 of 30649 endpoints miss
   (the same in mode shift)

The scan inputs' port budgets count from the mean clock arrival at the registers (the SDC's at_mean_arrival). The
ECO stage reads the SDC before the extracted parasitics, and the finish stage before its extraction, so in both the
mean arrival was taken without the extracted wires, and the ECO stage repaired these paths to a different reference; it
reported +8.0 ps of hold, and the finish stage +6.9 ps. Timed again in OpenROAD on the final database with both
SPEF files read before the SDC, the scan_in[2] path shows -8.4 ps at the slow corner, as sign-off does. The miss
stands in ``signoff/pending`` until the ECO stage reads the SDC after the SPEF and repairs these paths again.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup slack
     - worst hold slack
   * - func SS
     - +35.7 ps
     - -8.9 ps
   * - func TT
     - +198.4 ps
     - +2.4 ps
   * - func FF
     - +256.6 ps
     - -2.2 ps
   * - shift SS / TT / FF
     - +4,016 / +4,190 / +4,271 ps
     - -8.9 / +2.4 / -2.2 ps

Misses of the earlier runs that this one closes:

.. list-table::
   :header-rows: 1

   * - check
     - earlier
     - signoff-3
   * - ir
     - 3.66% (signoff-1)
     - 2.05% (14.4 mV), with M8 and M9 straps every 21.6 um
   * - electrical, port_buffers
     - scan_in[14] unbuffered (signoff-2)
     - passed, with every scan input buffered at stitching
   * - drc
     - 20 of M4.W.5 at unconnected pins (signoff-1)
     - passed, 0 judged markers (pins 48 nm deep); 53,680 markers in 18 rules that stock blocks break too are not
       judged; the deck ran on 131 of 651 windows
   * - routing
     - 4 M4 markers (signoff-1)
     - passed
   * - structure, equiv
     - loops at scan_out[12] and [14] in a stopped first attempt on this database
     - passed, after the finish stage renamed the two nets
   * - record
     - no row
     - 20 figures written to runs/signoff.csv

Other figures of the run: 88,516 placed cells (84,970 synthesized), utilization 47.2%, wire length 782,632 um,
power at TT on the workload 119.5 mW (SRAMs 91.0 mW, clock 10.9 mW, leakage 2.3 mW), clock latency 335 ps and skew
62.3 ps at SS, clock slew 33.4 ps, port skew 39.4 ps. Mutants: 26 of 30 and 20 of 20 in control, the same four
survivors as before.

The own checks ran on the same final database by ``make own_checks``, alongside the sign-off: four-state reset check
passed; scan shift passed through all 16 chains; SLVT share 0.59% (518 of 88,516 cells) against 32%; idle power
ratio 4.85% (1.43 mW idle against 29.42 mW under the workload, standard cells only) against 15%; the clock report
gives 337 to 407 ps of insertion at SS over the 14,364 core_clk registers (70.2 ps spread). The first attempt of
the own checks failed in the scan shift check, whose bench had no model for the ICGx4 gates of the clock tree stage;
the check was mended in 63f38d2 and passed.
