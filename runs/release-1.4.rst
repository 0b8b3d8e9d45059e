release-1.4: make signoff and make signoff_w6 on the repaired RTL
================================================================

At 15:37 on 29 December ``make signoff SIGNOFF_ARGS=--record`` and, 2 s later, ``make signoff_w6
SIGNOFF_ARGS=--record`` started in a fresh clone of ed2509d, with ``build`` a link to an empty cache folder, 24 GB of
swap and each command under ``/usr/bin/time -v``. The RTL carries the mode-switch repair, the flush confirmation
(merge 5359862) and the flush round of ed2509d, which takes the next confirmed slot after the last flushed one. The
clone is not changed while the run goes on. Later commits of the repository touch only documents, run records and the
testbench, which the layout does not read.

Before the layout, the bench at ed2509d passed the tests switch, modes, full, strict, random (seed 1) and workload on
the four-way slice (``tb/run_bench.sh``, build 117 s, runs of 0 to 20 s).

The results follow below as they come.
