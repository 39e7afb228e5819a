..
   ----------------------------------------------------------------------------
   release_1_2.rst
   Release 1.2 build from a clean checkout
   ----------------------------------------------------------------------------

=========================================
Release 1.2 build from a clean checkout
=========================================

The release 1.2 build is ``make release`` at commit abc31a9, the first build
with the cluster port budgets given per port. It did not end: the machine
that ran it was replaced while the top's flow was in its final stage, and
``build/`` went with it. What is below was read from the build's step files
and logs before that. The cluster misses sign-off, so this build would not
have been a release in any case.

Build
=====

A fresh clone of abc31a9 with an empty ``build/`` ran ``make release`` from
17:26 UTC, the cluster's flow on eight threads and the top's on seven.

================== ======= ========== ==========================================
Step               Verdict Wall (s)   Content
================== ======= ========== ==========================================
cluster-flow       PASS    6,486      the cluster from synthesis to GDS, views
cluster-signoff    FAIL    -          ``signoff run --record``, SIGNOFF FAIL
cells-cluster      PASS    -          cell list
floorplan-cluster  PASS    -          outline and chains
top-flow           -       -          routed (0 violations), in the final stage
                                      when the machine was replaced
other steps        -       -          not run
================== ======= ========== ==========================================

The cluster
===========

=============================== ==========================================
Figure                          Cluster of the release 1.2 build
=============================== ==========================================
Cells after synthesis           40,562
Cells placed                    46,206
Utilization                     50.4%
Setup, func, SS                 -14.3 ps (TNS -22.9 ps, three endpoints)
Setup, func, TT                 +54.4 ps
Setup, func, FF                 +87.4 ps
Hold, func, FF                  +0.4 ps
Power                           14.64 mW
Static IR drop, SS              0.78%
Router violations               0
Checks passed in the run        27
=============================== ==========================================

The three setup misses run from ``dispatch_payload[0]``, ``[1]`` and
``[21]`` to the payload macro's ``wdata_in``, and the worst hold path from
``dispatch_payload[45]`` to the same macro. The path carries two ``BUFx2``
hold buffers, 117 ps at SS, which the 30 ps earliest arrival of the port
needed against the macro's 50 ps hold. Commit 95ad8bf moves 10 ps of the
top's margin on each side of this port to the cluster (record in
`Cluster port budgets through the hierarchy <exu_partition_budgets.rst>`_).

The top
=======

The top's flow had routed with 0 violations in a peak of 17.8 GB, and its
flow report gave setup +169.8 ps at SS before the final stage. One of its
``repair_design`` steps took 1,992 s, against 422 s in release 1.1; the
cause was not looked into. No sign-off run, hierarchy check or release run of the top
was made, so no top figure of this build stands.
