..
   ----------------------------------------------------------------------------
   release_1_6.rst
   Release 1.6 build from a clean checkout
   ----------------------------------------------------------------------------

=========================================
Release 1.6 build from a clean checkout
=========================================

Release 1.6 is commit ed98f44, built by ``make release NUM_CORES=12`` in a
fresh clone whose ``build/`` started empty, from 19:50 UTC, in 13,419 s. Every step of ``make signoff`` passed: both
levels give SIGNOFF PASS in the runs that recorded ``runs/signoff.csv``,
and every project script passes, the boundary check at SS and FF included.
The top's release run was killed by the kernel for lack of memory and ran
again on the same databases to SIGNOFF PASS (section `Steps`_). The
cluster's layout is cluster run 17 and the top's route 20.

Build
=====

Against release 1.5 (commit 6914e85) the build carries one change. The
top's flow times the slow corner on the cluster's budget view, in which
each input's setup value puts the pin at its port budget and each output
that does not feed a peer cluster is driven at its budget, while sign-off
keeps the slow view (record of the cluster port budgets).

The cluster's flow ran on twelve threads and took 5,423 s, with other runs
beside it on the machine for most of that time. Its views are equal, byte
for byte, to those of cluster run 17 of release 1.5, and its sign-off
figures are the same to the last digit. The layout is cluster run 17.

The top's flow took 3,877 s on seven threads. Its layout repeats top route
20, which the same commit built in a working checkout on run 17's views,
with the same DEF. The clock tree stage's slew repair inserted 1,038
buffers in 878 nets, and its hold repair 3,603 hold buffers. At global
route the repair inserted 33 buffers in 1,198 s, and the flow's report gave
+18.6 ps of setup against the budget view and +43.5 ps of hold. The router
passes gave 4,257, 443, 271, 2 and 0 violations, and no Vt swap was needed
after them. The layout holds 22,269 cells, 236 more than route 19, and
7,315 of them are neither buffers nor ties. The scheduler buses now run on
``BUFx12f`` SLVT repeaters, and the top's SLVT share rose from 16.7% to
17.9%.

Steps
=====

Each step's verdict and wall time, from ``build/steps``, are listed below.

================== ======= ========== ==========================================
Step               Verdict Wall (s)   Content
================== ======= ========== ==========================================
cluster-flow       PASS    5,423      the cluster from synthesis to its views
cluster-signoff    PASS    802        ``signoff run --record``, SIGNOFF PASS
top-flow           PASS    3,877      the top from synthesis to GDS
top-signoff        PASS    1,683      ``signoff run --record``, SIGNOFF PASS
cluster-release    PASS    1,157      ``signoff run --release``, SIGNOFF PASS
top-release        FAIL    270        killed by the kernel for lack of memory;
                                      run again, PASS in 2,913 s
cells-cluster      PASS    1          cell list, SLVT 4.4%
cells-top          PASS    0          cell list, SLVT 17.9%
floorplan-cluster  PASS    5          outline, utilization 50.4%, chains
reset              PASS    82         four-state reset simulation, both levels
scan               PASS    466        scan shift through every chain
flat-timing        PASS    556        func SS setup +21.7 ps, FF hold +4.3 ps
boundary-budgets   PASS    246        31 of 31 groups at SS and at FF
clock-tree         PASS    334        470.8 to 528.9 ps, skew 58.1 ps
idle-power         PASS    2,102      idle/workload 12.4% (limit 15%)
handoff            PASS    464        every view and its read-back check
================== ======= ========== ==========================================

The run took 13,419 s. Its summary ended::

    FAIL sign-off run: a step failed or did not run, see build/steps

Every step of ``make signoff`` passed, so that part of the run is a clean
sign-off of both levels with every project script. The one failure is the
top's release run, an extra step of ``make release``. The kernel killed its
largest process 270 s in::

    Out of memory: Killed process 13261 (python3) total-vm:10763572kB, anon-rss:6863044kB

At that moment five steps of the build ran side by side, and a separate
sign-off run of the ECO database (record of the ECO forms), which is not
part of the build, ran beside them on the same machine. The step was run
again with the same command on the same databases, started while the
build's last step (idle power) still ran for its final ten minutes, with
nothing else beside it (section `Verdicts`_).

Verdicts
========

The sign-off runs that recorded ``runs/signoff.csv`` ended::

    SIGNOFF PASS exu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The cluster's release run in the build, and the top's release run as run
again on the same databases (2,913 s)::

    SIGNOFF PASS exu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``build/release/release.txt`` holds the build's own summary, with the
killed step as FAIL.

Figures
=======

The main figures are compared below with release 1.5. The setup figures at
TT and FF are the worst of register and output paths.

================================ ==================== ====================
Figure                           Release 1.5          Release 1.6
================================ ==================== ====================
Cluster setup, SS / TT / FF      +1.3 / +65.9 /       +1.3 / +65.9 /
                                 +99.9 ps             +99.9 ps
Cluster hold, FF                 +2.9 ps              +2.9 ps
Top setup, SS                    +6.7 ps              +23.3 ps
Top setup, TT / FF               +125.2 / +146.0 ps   +150.8 / +214.8 ps
Top hold, FF                     +7.9 ps              +4.3 ps
Top port register skew, SS       40.9 ps              35.1 ps
Top clock-pin slew, TT           24.9 ps              26.5 ps
Static IR drop, cluster / top    0.78% / 0.96%        0.78% / 0.96%
Top power, workload, SS          104.5 mW             104.8 mW
Top SLVT share                   16.7%                17.9%
Top cells placed                 22,033               22,269
Flat timing, func, SS setup      +10.0 ps             +21.7 ps
Flat timing, func, FF hold       +7.9 ps              +4.3 ps
Clock tree, hierarchy, SS        452.0 to 526.6 ps,   470.8 to 528.9 ps,
                                 skew 74.6 ps         skew 58.1 ps
Boundary check, SS / FF          23 / 31 of 31        31 / 31 of 31
                                 groups (fixed        groups
                                 script, rerun)
Idle / workload power            12.2%                12.4%
================================ ==================== ====================

Hold at the top fell from +7.9 to +4.3 ps. Its worst hold path runs from
``s_axi_wstrb[0]`` into ``u_regs/request_full``, a path that the budget
view does not touch. Its worst setup path runs from ``load_size[2]`` into
the load register ``u_load_path/g_port[1].data_q[40]`` (+23.3 ps).

Hand-off views
==============

The hand-off step read every view back and passed. The hashes of the views
are in ``build/handoff/manifest.txt`` of the build. The main ones (sha256,
first 16 digits):

======================== ================ ===========
View                     sha256           Bytes
======================== ================ ===========
gds/exu.gds              f18fd88854950594 126,838,718
gds/exu_cluster.gds      230b5e055ac19a02 87,554,338
lef/exu.lef              25225ec398eba10e 189,725
lef/exu_cluster.lef      e77d8b2f6a4dd3c8 147,711
netlist/exu.v            edefc0f397bf6d3c 2,961,067
netlist/exu_cluster.v    3e5ff8cacd7c1223 10,052,874
netlist/exu_flat.v       7b5ea432447c34ac 13,013,941
lib/exu_SS.lib           9d37f6fe9dcc8cac 944,614
lib/exu_cluster_SS.lib   7619229829051995 638,644
spef/exu_SS.spef         62fd909eb7a3bbc4 32,819,505
spef/exu_cluster_SS.spef 2b36d865e2e46444 107,781,599
======================== ================ ===========

The cluster's LEF, netlist and model equal release 1.5's byte for byte.
Its GDS and SPEF have the same sizes as release 1.5's and other hashes,
which were not compared further. The read-back timed
the models at SS against the sign-off runs' worst port slack: the cluster's
model reads -5.3 ps against +1.3 ps (-6.6 ps) and the top's +52.4 ps
against +23.3 ps (+29.1 ps), within the check's 50 ps. The budget view is
not a hand-off view.

Not checked
===========

- At 23:23 UTC, after the build's flow steps had ended, ``make
  step-top-release`` was started by mistake in the release clone. Its
  prerequisites entered the cluster's flow targets again, and it was
  stopped about 40 s later. In that time it wrote ``3_place.odb.v`` again
  from the unchanged placed database, started the gate check of that
  netlist, which rewrote the check's log, and overwrote the step log
  ``build/steps/cluster-flow.log``. The step's status file, the databases
  and the flow's other stage logs are the build's. The release run of the top was then started with
  ``scripts/step.sh`` directly, and the killed run's log was kept beside
  it as ``top-release.killed.log``.
- The port timing by interface in the integration datasheet was read in an
  sta session on route 20's sign-off database and SPEF by a command typed
  for this record, not by a committed script.
- Not run in this build: ``make model``, and the ECO stage, which is not
  part of ``make signoff``.
