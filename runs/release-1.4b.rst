release-1.4b: make signoff on the repaired RTL with the cheaper flush round
===========================================================================

At 18:34 on 29 December ``make signoff SIGNOFF_ARGS=--record`` started in a fresh clone of 5eb53a2, with ``build`` a
link to an empty cache folder, 24 GB of swap and the command under ``/usr/bin/time -v``. The RTL carries the
mode-switch repair, the flush confirmation and the cheaper flush round of 5eb53a2. The floorplan keeps the frozen core
of 301.536 x 203.04 um, and the ECO stage buffers long register clock stubs (7f77a87). ``make signoff_w6`` was not
started, because the derivative's header port paths are open (run release-1.4) and its run would not end within the
time left.

Before the layout the bench at 5eb53a2 passed rotation (seeds 1 and 2, 113 and 176 s), switch, modes, full, strict,
random (seeds 1 and 2) and the other tests of the sign-off's list on the four-way slice (``tb/run_bench.sh``).

The results follow below as they come.
