signoff-w6-2: the derivative signed off, with its figures recorded
=================================================================

Run signoff-w6-1 failed only the ``record`` check, because ``runs/signoff.csv`` held no row for ``tme_w6``. The same
sign-off was run again on the same databases, in the clone of signoff-w6-1 at 37d2fac, with ``--record``::

   signoff run signoff/tme_w6.toml --record --out build/signoff/tme_w6_record -j 8

It wrote the derivative's 20 main figures to ``runs/signoff.csv``, which is committed with them, and ended::

   PASS  slack        42 of 42 items passed, 3818 s
   PASS  corners      11 of 11 items passed, 3818 s
   PASS  routing      5 of 5 items passed, 5619 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme_w6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals signoff-w6-1's: setup +13.1 ps at SS, +150.5 ps at TT and +222.7 ps at FF, hold +9.7, +7.5 and
+4.5 ps, IR drop 2.80%, power 145.2 mW, clock skew 50.8 ps, die 76,716 um2, mutants 27 of 30 and 19 of 20. The record
row of ``signoff/pending`` is removed, since nothing fails under it. ``/usr/bin/time`` gave 1:34:01 and a largest
process of 13.4 GB. The own checks were not run again; they passed in signoff-w6-1 on the same database.

The ``record`` check of this run was not applicable, since it wrote the row. The next sign-off of the derivative
compares its figures with that row.
