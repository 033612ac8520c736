Sign-off memory
===============

Two runs measured what ``make signoff`` needs of the machine: a probe of the
top's whole sign-off without swap (run memory-probe), and one whole ``make
signoff THREADS=8`` from a clean clone of commit e166989 with ``build/``
empty, on a 48 GB machine (15 cores) that had no swap (run signoff-memory).
Memory was sampled every 10 s from ``/proc/meminfo`` and ``ps``: in use is
the machine's total less its available memory, and figures are in GB of
10^9 bytes. A peak between two samples can be missed.

Run memory-probe
----------------

In the working build, with both levels' layouts byte-identical to release
1.2's, the layouts and the slice's sign-off (``make -j2 signoff-slice
signoff-top-layout``) peaked at 24.3 GB in use. Then ``signoff run
signoff/nba_top.toml -j 4`` ran without swap from 00:39 UTC. Its checks
passed up to power (809 s); while routing, IR drop, DRC and LVS ran side by
side, the sign-off's own process grew from 19.6 GB to 41.2 GB in 80 s, and
the kernel killed it at 00:55 (anon-rss 46.3 GB, 48.8 GB in use at the last
sample). The process holds the layout data of every check that runs at
once, and the core count only bounds the tools that it starts, so the
top's whole run does not fit in 48 GB without swap. Core counts under 4
were not tried.

Run signoff-memory
------------------

``make signoff`` from commit e166989, started at 01:01 UTC and ended at
02:37 with exit 0 (1 h 36 min):

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - memory check before the layouts and the slice's sign-off (need 26 GB)
     - PASS (50.0 GB of memory, no swap); no swap added
   * - layouts of both levels, the slice's sign-off and the project's
       checks (01:01 to 01:32)
     - peak 26.0 GB in use, no swap; ``SIGNOFF PASS nba_slice: 28 passed;
       not applicable: lock, frozen, antenna, rebuilt, levels, faults``;
       equivalence of both levels exit 0, scan shift and four-state checks
       PASS, SLVT share 17.16% (PASS); flat timing func SS setup +6.9 ps,
       func FF hold +3.3 ps
   * - memory check before the top's run (need 57 GB)
     - 49.9 GB of memory and no swap: a swap file of 16 GiB (17.2 GB) was
       added at ``/var/tmp/nba-signoff.swap``, then PASS (17.2 GB of swap)
   * - ``signoff run signoff/nba_top.toml -j 12`` (01:32 to 02:37, 65 min)
     - ``SIGNOFF PASS nba_top: 30 passed; not applicable: lock, frozen,
       antenna, faults``; peak 56.0 GB of memory and swap at 01:50, the
       sign-off's own process at 43.9 GB, at most 7.3 GB of swap in use;
       the swap file was taken away after the run

The lock check had nothing to compare in this clone, whose folder has no
locked limits beside it, so each level passed one check fewer than in run
release-1.2; every limit file equals the one that run judged. The final
netlists and DEF files of both levels equal those of release 1.2 byte for
byte (slice ``final.def`` 64429a05, top ``final.def`` 7d0f0fbe), and every
figure of the README's table that the two sign-off reports give is the
same, among them the slice's setup +8.57 ps and hold +8.25 ps, and the
top's setup +10.60 ps and hold +3.25 ps (func FF) and +2.88 ps (shift FF).

Against run release-1.2 (51 min, with a 40 GB swap file), the top's run
took 14 minutes longer: its routing check ended at 3,305 s against 2,688 s,
while up to 7.3 GB of the process lay in swap.

The check that ran sized the file with ``fallocate -l 16G``, 16 GiB; the
check now asks for whole GB (``16GB`` for the same shortfall, 16.0 GB),
more than twice the swap that the run used. Since this run, the
layouts' need is 30 GB, set from this run's 26.0 GB peak.
