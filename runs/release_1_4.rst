..
   ----------------------------------------------------------------------------
   release_1_4.rst
   Release 1.4 build from a clean checkout
   ----------------------------------------------------------------------------

=========================================
Release 1.4 build from a clean checkout
=========================================

The release 1.4 build is ``make release`` at commit 673e089, in a fresh clone
whose ``build/`` started empty, from 02:02 UTC. It is the first clean build
with the scan port buffer fix (4f44d95) and the per-port cluster budgets
with the dispatch payload at 925 ps latest and 65 ps earliest.

Build
=====

The cluster's flow ran on eight threads and the top's on seven. For the
first three hours the release 1.3 build's top was finished beside it on six
threads at low priority (record of release 1.3), and from 05:15 an ECO
trial on this build's cluster ran on four threads (below).

The cluster's router passes gave 14,894, 2,735, 2,291, 37, 1, 1 and 0
violations in 8,248 s, in a peak of 18.2 GB, and the Vt swap stage chose 89
swaps on extracted wiring. Up to its clock tree database the cluster is
the release 1.3 build's, bit for bit (the same checksum of ``4_cts.odb``),
since the scan port buffer is made at global route.

The cluster's first sign-off run failed on one item of the structure check,
and on nothing in the design::

    fail pending/*: nothing fails under the pending row exu_cluster:structure: remove the row

The row had been kept for the scan port fault, which this build no longer
has, and sign-off fails a pending row under which nothing fails. Commit
5afdf98 removes the row. Between 673e089 and 5afdf98 the other changes
are the ECO timing session, which the flow does not run, and run records
(``git diff --stat 673e089 5afdf98``). The clone was moved to 5afdf98 at
05:48, while the top's flow ran, and the cluster's sign-off step was run
again with ``--record``. Every later step ran at 5afdf98.

The cluster
===========

The cluster's figures from its sign-off run are listed below beside the
release 1.3 build's.

=============================== ================= =================
Figure                          Release 1.3 build Release 1.4 build
=============================== ================= =================
Setup, func, SS                 +0.24 ps          +1.3 ps
Setup, func, TT / FF            +67.5 / +101.4 ps +65.9 / +99.9 ps
Hold, func, FF                  +1.1 ps           +2.9 ps
Cells placed                    46,074            46,074
Utilization                     50.4%             50.4%
Power, workload, SS             14.67 mW          14.66 mW
Static IR drop, SS              0.78%             0.78%
Clock latency / port skew, SS   -                 292.2 / 15.0 ps
Router violations / DRC         0 / 0             0 / 0
Mutants caught                  30 of 30          30 of 30
=============================== ================= =================

The cluster's first run and the second give the same figures; the first
judged nothing else as failed::

    SIGNOFF FAIL exu_cluster (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS ends at an output budget again, and the worst
hold path at FF runs from ``issue_index`` into the payload macro's read
address. The cluster's cell list check gives 4.4% SLVT, and its floorplan
check passes.

The top
=======

The top's flow took 7,384 s on the cluster's views. Its repair at global
route took 2,283 s for 116 buffers in 113 nets, for the cause recorded in
release 1.3. The flow's report at global route gave +41.7 ps of setup and
+40.2 ps of hold, and the router passes gave 4,046, 557, 277, 3 and 0
violations.

The top's sign-off run, at 5afdf98 on the cluster that passed, ended::

    SIGNOFF PASS exu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are listed below beside release 1.1's and the release 1.3
build's.

=============================== ============ ================= =================
Figure                          Release 1.1  Release 1.3 build Release 1.4 build
=============================== ============ ================= =================
Setup, func, SS                 +22.4 ps     +31.1 ps          +5.4 ps
Setup, func, TT / FF            +147.6 /     +164.3 /          +142.2 /
                                +206.7 ps    +226.6 ps         +233.9 ps
Hold, func, FF                  +9.9 ps      +7.9 ps           +6.7 ps
Router violations / DRC         0 / 0        0 / 0             0 / 0
Static IR drop, SS              0.95%        0.96%             0.96%
Port register skew, SS          52.9 ps      53.3 ps           42.3 ps
Workload power, SS              103.6 mW     104.1 mW          104.2 mW
=============================== ============ ================= =================

The top's cell list check gives 15.8% SLVT.

The hierarchy
=============

These checks ran on both sign-off runs' netlists and SPEFs. Flat timing
and the boundary check were first run by hand into a folder of their own
while the top's sign-off run was still in its DRC, on the same files.

=================================== =========================================
Check                               Result
=================================== =========================================
Flat timing, func, SS               setup +6.3 ps, hold +27.2 ps, PASS
Flat timing, func, FF               setup +212.6 ps, hold +6.7 ps, PASS
Flat timing, scan_shift, SS / FF    setup +4,255.3 / +4,469.6 ps, hold +32.3
                                    / +6.3 ps, PASS
Clock tree through the hierarchy    insertion 453.1 to 528.1 ps, skew 75.1 ps
                                    over 24,019 registers, PASS
Boundary budgets, SS                PASS, but on hold at SS (note below)
Boundary budgets, FF                FAIL on ``issue_index`` alone
Reset and scan shift simulations    PASS (151 s and 802 s)
=================================== =========================================

The SS half of the boundary check timed hold at SS in this build, for a
fault of the script found in release 1.5 (record of release 1.5), so its
SS verdict says nothing about setup. At FF every group's earliest arrival
lies within its budget. The check
fails because the cluster takes ``issue_index`` no earlier than 44.7 ps in
the hierarchy against an earliest budget of 35 ps; the top delivers it at
70.6 ps, so flat hold passes there with 42.8 ps to spare. The worst pin is
the first of the cluster's hold buffers ahead of the payload macro's read
address, whose hold the cluster alone meets by +2.9 ps with its 20 ps
constraint. Inside the hierarchy the cluster needs about 10 ps more than
its budget gives; the cause was not analysed.

Not finished
============

When this record was written (08:40 UTC) the make run was still in its
boundary check, idle power and release runs, and the hand-off views had not
been built. The session ended before they finished, so no verdict of
``make boundary-budgets`` from the make run itself, no idle power figure,
no release run and no hand-off view of this build stand. ``make release``
as a whole is therefore not recorded as passed.
