..
   ----------------------------------------------------------------------------
   release_1_7.rst
   Release 1.7 build from a clean checkout
   ----------------------------------------------------------------------------

=========================================
Release 1.7 build from a clean checkout
=========================================

Release 1.7 is commit fe8c142, built by ``make release NUM_CORES=12`` in a
fresh clone whose ``build/`` started empty, from 00:31 UTC, in 13,409 s.
Every step of the build passed in that one run, the release runs of both
levels included: both levels give SIGNOFF PASS in the runs that recorded
``runs/signoff.csv`` and in their release runs, and every project script
passes. The build's own summary ended::

    PASS sign-off run: every step passed

The cluster's layout is cluster run 17 and the top's route 20, as in
release 1.6.

Build
=====

Against release 1.6 (commit ed98f44) the commit changes documents,
pictures, the sign-off figures file, the pending list and the ECO stage's
timing session, which the build does not run, and no input of the flow. The
build repeats release 1.6: the cluster's views and the top's DEF are equal
to release 1.6's byte for byte, and every sign-off and script figure is the
same to the last digit. Other runs shared the machine: the ECO runs on a
copy of release 1.6's top with their sign-off runs, a cluster sign-off run
of the working checkout and the hierarchy checks on the top's ECO database
(record of the ECO forms), each marked as the kernel's first choice to stop
for memory, and in the last hour a CI run of a later commit. None of them
was stopped, and no step of the build failed.

Steps
=====

Each step's verdict and wall time, from ``build/steps``, are listed below.

================== ======= ========== ==========================================
Step               Verdict Wall (s)   Content
================== ======= ========== ==========================================
cluster-flow       PASS    5,400      the cluster from synthesis to its views
cluster-signoff    PASS    926        ``signoff run --record``, SIGNOFF PASS
top-flow           PASS    3,443      the top from synthesis to GDS
top-signoff        PASS    1,547      ``signoff run --record``, SIGNOFF PASS
cluster-release    PASS    1,381      ``signoff run --release``, SIGNOFF PASS
top-release        PASS    3,019      ``signoff run --release``, SIGNOFF PASS
cells-cluster      PASS    1          cell list, SLVT 4.4%
cells-top          PASS    0          cell list, SLVT 17.9%
floorplan-cluster  PASS    6          outline, utilization 50.4%, chains
reset              PASS    88         four-state reset simulation, both levels
scan               PASS    408        scan shift through every chain
flat-timing        PASS    551        func SS setup +21.7 ps, FF hold +4.3 ps
boundary-budgets   PASS    298        31 of 31 groups at SS and at FF
clock-tree         PASS    323        470.8 to 528.9 ps, skew 58.1 ps
idle-power         PASS    2,196      idle/workload 12.4% (limit 15%)
handoff            PASS    450        every view and its read-back check
================== ======= ========== ==========================================

Verdicts
========

The sign-off runs that recorded ``runs/signoff.csv`` ended::

    SIGNOFF PASS exu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, in the build::

    SIGNOFF PASS exu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``runs/signoff.csv`` as recorded is equal to release 1.6's.

Figures
=======

The figures are release 1.6's, listed below.

================================ ====================
Figure                           Release 1.7
================================ ====================
Cluster setup, SS / TT / FF      +1.3 / +65.9 / +99.9 ps
Cluster hold, FF                 +2.9 ps
Top setup, SS / TT / FF          +23.3 / +150.8 / +214.8 ps
Top hold, FF                     +4.3 ps
Static IR drop, cluster / top    0.78% / 0.96%
Top power, workload, SS          104.8 mW
SLVT share, cluster / top        4.4% / 17.9%
Cells placed, cluster / top      46,074 / 22,269
Flat timing, func, SS            setup +21.7 ps, hold +17.9 ps
Flat timing, func, FF            setup +199.7 ps, hold +4.3 ps
Flat timing, scan_shift, SS / FF setup +4,293.2 / +4,533.1 ps,
                                 hold +35.2 / +8.2 ps
Clock tree, hierarchy, SS        470.8 to 528.9 ps, skew 58.1 ps
Boundary check, SS / FF          31 / 31 of 31 groups
Idle / workload power            12.4%
================================ ====================

Hand-off views
==============

The hand-off step read every view back and passed. The hashes of the views
are in ``build/handoff/manifest.txt`` of the build. The LEF, Liberty,
netlist and SDC views equal release 1.6's byte for byte. The SPEF views
differ from release 1.6's in their ``*DATE`` line alone, and the GDS views
in the dates of their library and cell records alone, compared record by
record. The main ones (sha256, first 16 digits):

======================== ================ ===========
View                     sha256           Bytes
======================== ================ ===========
gds/exu.gds              406d617a477cf454 126,838,718
gds/exu_cluster.gds      b4756a94df30ac32 87,554,338
lef/exu.lef              25225ec398eba10e 189,725
lef/exu_cluster.lef      e77d8b2f6a4dd3c8 147,711
netlist/exu.v            edefc0f397bf6d3c 2,961,067
netlist/exu_cluster.v    3e5ff8cacd7c1223 10,052,874
netlist/exu_flat.v       7b5ea432447c34ac 13,013,941
lib/exu_SS.lib           9d37f6fe9dcc8cac 944,614
lib/exu_cluster_SS.lib   7619229829051995 638,644
spef/exu_SS.spef         5de0324c30bd7666 32,819,507
spef/exu_cluster_SS.spef e5902eaa91499c15 107,781,601
======================== ================ ===========

Not checked
===========

- Not run in this build: ``make model``, the ECO stage, which is not part
  of ``make signoff``, and ``make port-timing``, which came after the
  released commit. That target was run afterwards on this build's top
  sign-off run, and its table equals the one in the integration datasheet.
