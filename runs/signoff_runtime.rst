Sign-off run time of the top
============================

Run T10's whole sign-off of the top had not reached a verdict after 108
minutes. We read the timing folders it left under ``build/signoff/cwe_top``
to find where the time went, and then timed the suspects in sessions of
our own on the same layout, parasitics and libraries (one thread, the
loaded machine of the day).

Where the time goes
-------------------

Sign-off opens one timing session for each mode and corner (six, about six
minutes each, side by side) and then one audit session for each mode at
SS. The audit traces paths from every port on its own, once before and once
after the path exceptions are applied, so it runs about 7,200 searches on
the top's 3,600 ports. Its output file grew at one port every 0.8 s in
shift and every 1.1 s in func while the rest of the run shared the cores::

    shift/SS/audit.tsv  started 10:08, 3,582 ports before and after, done 11:43
    func/SS/audit.tsv   started 10:08, 3,599 before and 1,813 after at 11:46

On an otherwise idle session a search from one port took 0.3 to 0.5 s, the
same with and without the scan-enable multicycle paths and with and without
the ports' reference pins, so the cost lies in the timer's search over the
whole design rather than in our constraints. The func audit would have
needed about 130 minutes, more than the two hours that a patience of 2 gives
a session.

The constraints cost little beside that. Reading them took 70 to 76 s a
session, of which the first ``at_mean_arrival`` spends about 40 s updating
timing that every session needs anyway, and each further one about 6 s.
The one search of our own, in shift, looked for the first flop of each
chain with a 16-level fanout search from each of the 160 scan inputs.

Changes
-------

=========================================  ===========  ==========
item                                       before       after
=========================================  ===========  ==========
first flop of each chain (shift)           9.9 s        2.0 s
patience (time-out of a session)           120 min      240 min
=========================================  ===========  ==========

The chain heads are now found by a walk through the buffers from each scan
input to the first register. It names the same twelve chains (148 to 159)
as starting in the AXI domain. The audit's own searches are sign-off's and
were not changed.

Run T20, the whole sign-off of run T18's layout with a patience of 3,
started its two audits 13 minutes into the run. With the DRC windows,
the gate-level runs and the mutants sharing the cores, the func audit took
1.2 to 1.5 s a port, about 2.5 hours for its 7,200 searches, close to the
three hours that a patience of 3 allows; the shift audit ran a little
faster. The patience of the top's configurations is now 4. A whole run of
the top therefore takes about three hours, and the four configurations of
``make signoff`` about eight, one after the other.

Wall time of ``make signoff``
-----------------------------

``make signoff`` now runs the two slice configurations side by side with
the project's own checks, and then the two top configurations side by side,
each run on six cores and the checks on three. Building both levels from
the RTL comes first and takes about an hour at eight threads, nearly all of
it the top's layout (about 55 minutes from placement in run T18). A whole
slice run took 15 min 55 s on eight cores (run R1) and 19 min 38 s on six
(run R3), so we expect the slice pair to end within 20 to 25 minutes. The
longest own check on record, the top's shift simulation, took 584 s on four
threads in run O2 and 486 s in run O3.

The top pair sets the rest. Run T20 took 148 minutes on eight cores, most
of it in the func audit, which ran about 2.5 hours. Before run V1 below,
neither top configuration had been timed beside another run, and the shift
configuration had had no whole run at the top. With four audits sharing the
cores instead of two, we expect 150 to 180 minutes for the pair, and about
four hours for the whole target against eight one run at a time. A
slowdown of the func audit by more than about 1.6 times would reach the
four hours that the top's patience of 4 allows a session. The six cores a
run rested on an assumed 3.5 GB a job at most. The memory of run R8
(``cwe_slice`` at ``-j 4``) was sampled beside it, summed over its
processes every 10 seconds, and peaked at 6.6 GB (noted with commit
74e8938, not in the record of run R8).

Run V1
------

Run V1 is ``make signoff`` in a clean clone of commit 2a999a1 with an empty
build folder, started at 00:41:52 UTC on 2026-12-26. It rebuilt both levels
in 34 min 40 s at eight threads. The slice pair then ran side by side at
``-j 6`` each, with the own checks beside it, in 16 min 25 s. The top's
shift simulation took 7 min 18 s at three threads. The machine's memory,
sampled once a minute, peaked at 19.2 GiB with the slice pair and at
5.8 GiB while the layouts were built. The two top configurations started
side by side at ``-j 6`` each at 01:32:57 and ended after 132 and 134
minutes, with a peak of 30.4 GiB five minutes in and about 22 GiB through
their port audits. The four audits, one core each, ran at about 0.8 to
1.3 s a port, and the whole target took 3 h 5 min against the estimate of
about four hours. The verdicts are in the record Release 1.0.
