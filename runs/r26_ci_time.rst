R26: CI time
============

CI had grown to 1,296 s on this machine alone (run R22), over the 20
minutes that it aims at, and nothing in release 1.6 would shorten it. Run R26
timed ``.ci/run`` on fresh clones in a bare environment (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=``), each with a build folder of its
own, before and after the change below. Every recipe line that make ran
was timed by a make shell kept outside the repository, which logged the
line's start, end, exit status and processor time.

Where the time went
-------------------

On commit ca2ca0c CI passed in 1,280 s. Make ran every part one after
another, and most parts use one core for most of their time, so the
machine stood mostly idle. The early sign-off runs of the four layouts and
the trial top took 451 s together, the four layouts through global
placement with their constraint and floorplan checks 480 s, the six bench
runs 290 s (138 s of it the base's run with coverage and mutants) and the
four equivalence jobs 42 s.

No work was done twice to any extent that matters. Each configuration
synthesizes different sources or constraints, the compact derivative
already takes the base's netlist, and each equivalence job builds its own
reference in 0.2 s. The parts share no build or sign-off folder, and the
only orders between them are that the compact derivative needs the base's
synthesized netlist, the trial top needs the base's placed database, and
the patched copies of ``lsl_lp`` and ``lsl_metal`` come before their
flows and benches.

Change
------

``make ci`` now runs its eleven parts side by side under ``make --jobs=10
--keep-going --output-sync=target``:

* ``ci-base``, ``ci-grade``, ``ci-lp`` and ``ci-compact`` each run the
  flow through global placement with its constraint and floorplan checks,
  the equivalence job and the early sign-off in one make, so that a
  configuration's common files are built once and its checks, equivalence
  and early run go side by side once it is placed. ``ci-compact`` starts
  when the base's synthesis is written.
* ``ci-top`` writes the early views when the base is placed, synthesizes
  the top against them and runs its early sign-off.
* ``ci-bench`` runs the base's lock, design, bench, coverage and mutants,
  and ``ci-bench-grade``, ``-lp``, ``-metal``, ``-compact`` and ``-top``
  the lock, design and bench checks of the others.

Every sign-off run is given its cores, since the command takes all of them
by default: 4 for each early run, 8 for the base's bench with mutants and 2
for each other bench. The bench runs are started at a lower priority
(``nice -n 10``), because the layouts and their early runs form the
longest chain. On the same design a trial with 3 cores for each early run
and no lower priority took 352 s, and one with both changes 275 s, each
beside other work. Make keeps going past a failed part, so that every
failure is printed, and then fails CI.

The flow's own makefile is not safe under ``-j``. The first trial failed in
the floorplan of all four layouts:

::

    make[2]: *** No rule to make target '.../2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.
    make[1]: Target 'ci-parts' not remade because of errors.
    make: *** [Makefile:225: ci] Error 2

The flow is therefore called with ``--jobs=1`` (``tools/``), and runs one
step at a time as before, while the parts around it run side by side.
Nothing was dropped, and no flow setting, constraint or hook changed.

Results
-------

On commit 64a6e7b CI passed in 294 s. Both runs gave the same verdicts and
figures in all eleven sign-off reports (only the simulation times
differ), the same four placed DEFs byte for byte, four equivalence jobs
with exit 0 and the same constraint and floorplan checks passing.

=================================================== ============ ==================
part                                                before (s),  after, start to
                                                    one by one   end (s)
=================================================== ============ ==================
base: synthesis, floorplan, global placement        60           1 to 89
base: constraint checks (two modes), floorplan      63           89 to 176
base: equivalence                                   11           89 to 106
base: early sign-off                                108          89 to 262
grade: the same four steps                          226          1 to 281
``lsl_lp``: patch and the same four steps           228          2 to 284
``lsl_compact``: the same four steps                254          28 to 294
trial top: early views, synthesis, early sign-off   33           89 to 187
base: lock, design, bench, coverage, mutants        138          1 to 287
other five: lock, design, bench, metal patch        159          1 to 71
whole CI                                            1,280        294
=================================================== ============ ==================

Other work ran beside both measurements, and neither time is of a machine
alone. During the run before, other sign-off runs on the machine kept the
one-minute load average at 6.0 on average (12.9 at most, CI's own
share included). During the run after, it was 20.8 on average. The
machine's cores were busy for 4,080 processor-seconds in 285 s, of which
CI used 3,378, so other work took about 2.5 of the 15 cores and the
machine was short of cores for most of the run. The base's mutants took
283 s there against 136 s before, and the compact derivative's early run
187 s against 129 s.

A failure of a part is seen to fail CI twice. In the first trial above,
real failures in four flows ended CI with exit 2 while the bench runs
went on to their end. On commit 64a6e7b, with a stand-in for the sign-off
command on the path that failed the compact derivative's bench run and the
trial top's early run and passed the others at once, both failures were
printed, every other part ran to its end, and ``.ci/run`` exited 2::

    make[1]: *** [Makefile:249: ci-bench-compact] Error 1
    make[1]: *** [Makefile:273: ci-top] Error 1
    make[1]: Target 'ci-parts' not remade because of errors.
    make: *** [Makefile:225: ci] Error 2

On the machine alone, after release run R25, ``.ci/run`` on a clean clone
of commit 6489117 with an empty environment passed in 255 s (4.2 minutes).
Beside that release run it had taken 430 s at commit 5597222. The lock
check had nothing to compare in the clones, which lie away from the locked
limits, and reads N/A there. The
trial top's layout and the border and metal revisions' GDS steps also
call the flow's makefile, without ``--jobs=1``. They are not part of CI and
were left as they are, so ``make -j`` must not be used for them.
