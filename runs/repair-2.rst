repair-2: make signoff and make signoff_w6 on the final RTL
============================================================

At 02:10:12 on 29 December ``make signoff SIGNOFF_ARGS=--record`` and, 2 s later, ``make signoff_w6
SIGNOFF_ARGS=--record`` started in a fresh clone of 8f74fc0, with ``build`` a link to an empty cache folder, each under
``/usr/bin/time -v``. The RTL is that of merge 5359862 (the mode-switch repair with the flush confirmation).

Both flows reached their ECO stage with a routed database free of markers:

.. list-table::
   :header-rows: 1

   * - stage
     - ``tme``
     - ``tme_w6``
   * - synth, place, CTS
     - 236 s, 751 s, 594 s
     - 272 s, 825 s, 729 s
   * - setup slack after CTS (estimated, SS)
     - -17.9 ps
     - -45.5 ps
   * - route (global route, repair, detailed route)
     - 4,571 s; 0 markers; +35.2 ps estimated after the global-route repair
     - 5,220 s; 0 markers; -9.8 ps estimated after the global-route repair

The base's ECO stage then stopped after 1,658 s in the detailed router's second iteration::

   [ERROR DRT-1231] Pin u_relaxed.post_capture\[322\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 164 DRT-1231

This is the stop that round 1 of the derivative's raise met in run repair-1: the incremental route rips up a routed
net next to a changed one and finds a pin of it without an access point. ``make signoff`` ended with every part
without status (``signoff: FAILED: flow signoff_tme own_checks raise_checks signoff_tme_raise``). Commit cc7f79b
runs the ECO stage through ``eco/run_round.sh`` as well, so that it runs again with every signal net routed on that
stop. The derivative's ECO stage, then in the first iteration of its detailed route (732 markers after the
zeroth), was stopped by hand, the clone was advanced to cc7f79b with ``git pull``, and at 04:53:38 both commands were
started again in it. Make found synthesis through the route and extraction up to date (their inputs are unchanged)
and began again at the ECO stages, which take three memory slots each and so run one after the other. Since the clone
changed during the run, repair-2 is not a release run.

Both commands were ended in their ECO stages when the machine stopped, before either slice's ECO stage finished, and
the build folder was lost with the machine. Repair-2 therefore gives no sign-off, no own check and no hand-off, and
the ECO stage's route of every signal net after DRT-1231 did not run to its end. Its RTL also lacks the flush pick of
ed2509d, so the next layout is run release-1.4 of the RTL that carries both changes.
