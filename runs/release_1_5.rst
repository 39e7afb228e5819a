..
   ----------------------------------------------------------------------------
   release_1_5.rst
   Release 1.5 build from a clean checkout
   ----------------------------------------------------------------------------

=========================================
Release 1.5 build from a clean checkout
=========================================

Release 1.5 is commit 6914e85, built by ``make release NUM_CORES=12`` in a
fresh clone whose ``build/`` started empty, from 14:09 UTC. Every step passed in one run of 12,166 s: both levels give
SIGNOFF PASS in the runs that recorded ``runs/signoff.csv`` and in the
release runs, and every project script passes. The cluster's layout is
cluster run 17 and the top's route 19. After the run the boundary check
was found to have timed hold at SS as well as at FF; with the fix, on the
same databases, it fails at SS on 8 of 31 groups (section `Boundary check
at SS`_), so the hierarchy is not closed on its budgets.

Build
=====

Against release 1.4 (commit 673e089) the build carries two changes. The
earliest ``issue_index`` budget is 50 ps with a 30 ps allowance, which
leaves the cluster's own constraint at 20 ps, so the cluster's inputs are
unchanged in effect. The top's clock tree stage repairs slew before its
timing repair, to 45 ps on the placement estimate (``repair_design
-slew_margin 44``), so that the repair at global route has few buffers left
to make.

The cluster's flow ran on twelve threads and took 4,391 s. Its router
passes (14,894, 2,735, 2,291, 37, 1, 1 and 0 violations) and its 89 Vt
swaps repeat cluster run 16 of release 1.4, which ran on eight threads, and
its sign-off figures are the same to the last digit. The layout is cluster
run 17.

The top's flow took 3,284 s on seven threads, against 7,384 s in release
1.4, whose machine was shared with other runs for most of its build. The
clock tree stage's slew repair found 783 nets above its target and
inserted 900 buffers in 774 nets. The setup repair that follows left
-25.8 ps on the estimate, and the hold repair inserted 3,671 hold buffers,
against 2,773 at the same stage of release 1.3. At global route the repair
then inserted 32 buffers in 982 s, where release 1.4's inserted 116 in
2,283 s::

    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0038] Inserted 32 buffers in 32 nets.
    Took 982 seconds: repair_design -verbose -slew_margin 30

Each of these buffers still costs about 30 s of incremental global
routing. The flow's report at global route gave +43.7 ps of setup and
+40.0 ps of hold (release 1.4: +41.7 and +40.2). The router passes gave
3,802, 490, 286, 2 and 0 violations in 17 min, and no Vt swap was needed
after them. The layout is route 19. It holds 22,033 cells, 790 more than
route 18, and 7,315 of them are neither buffers nor ties.

Steps
=====

Each step's verdict and wall time, from ``build/steps``, are listed below.

================== ======= ========== ==========================================
Step               Verdict Wall (s)   Content
================== ======= ========== ==========================================
cluster-flow       PASS    4,391      the cluster from synthesis to its views
cluster-signoff    PASS    701        ``signoff run --record``, SIGNOFF PASS
top-flow           PASS    3,284      the top from synthesis to GDS
top-signoff        PASS    1,624      ``signoff run --record``, SIGNOFF PASS
cluster-release    PASS    1,203      ``signoff run --release``, SIGNOFF PASS
top-release        PASS    2,867      ``signoff run --release``, SIGNOFF PASS
cells-cluster      PASS    0          cell list, SLVT 4.4%
cells-top          PASS    1          cell list, SLVT 16.7%
floorplan-cluster  PASS    4          outline, utilization 50.4%, chains
reset              PASS    79         four-state reset simulation, both levels
scan               PASS    483        scan shift through every chain, 1,920
                                      edges, 27,783 bits compared
flat-timing        PASS    583        func SS setup +10.0 ps, FF hold +7.9 ps
boundary-budgets   PASS    284        31 groups at FF; the SS half timed hold
clock-tree         PASS    343        452.0 to 526.6 ps, skew 74.6 ps
idle-power         PASS    2,159      idle/workload 12.2% (limit 15%)
handoff            PASS    483        every view and its read-back check
================== ======= ========== ==========================================

The summary of the run ended::

    PASS sign-off run: every step passed

Verdicts
========

The sign-off runs that recorded ``runs/signoff.csv`` ended::

    SIGNOFF PASS exu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, on the same databases::

    SIGNOFF PASS exu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
=======

The main figures are compared below with release 1.4. The setup figures at
TT and FF are the worst of register and output paths.

================================ ==================== ====================
Figure                           Release 1.4          Release 1.5
================================ ==================== ====================
Cluster setup, SS / TT / FF      +1.3 / +65.9 /       +1.3 / +65.9 /
                                 +99.9 ps             +99.9 ps
Cluster hold, FF                 +2.9 ps              +2.9 ps
Top setup, SS                    +5.4 ps              +6.7 ps
Top setup, TT / FF               see its record       +125.2 / +146.0 ps
Top hold, FF                     +6.7 ps              +7.9 ps
Top port register skew, SS       42.3 ps              40.9 ps
Top clock-pin slew, TT           26.1 ps              24.9 ps
Static IR drop, cluster / top    0.78% / 0.96%        0.78% / 0.96%
Top power, workload, SS          104.2 mW             104.5 mW
Top SLVT share                   15.8%                16.7%
Flat timing func SS, setup       +6.3 ps              +10.0 ps
Flat timing func FF, hold        +6.7 ps              +7.9 ps
Flat timing scan_shift SS / FF,  +4,255.3 / +4,469.6  +4,260.9 / +4,498.4
setup                            ps                   ps
Clock insertion through the      453.1 to 528.1 ps    452.0 to 526.6 ps
hierarchy, SS / skew             / 75.1 ps            / 74.6 ps
Boundary budgets, SS / FF        hold at SS / FAIL    FAIL (8 groups) /
                                                      PASS
Idle / workload power            not run              12.2%
================================ ==================== ====================

At FF the boundary check now passes on ``issue_index``: the top delivers
the port at 72.8 ps and the linked clusters take it no earlier than 44.7 ps,
the same figure as release 1.4, against the 50 ps budget::

    group                  kind     budget   arrival     taken    margin        worst pin
    issue_index            input      50.0      72.8      44.7      35.3  ok    g_cluster[3].u_cluster/hold10481/A
    PASS boundary budgets FF: 31 groups within their budgets, report build/hierarchy/flat/boundary_FF.txt

The tightest group at FF is now ``result_valid``, an output with 21.0 ps of
hold slack through the hierarchy.

Boundary check at SS
====================

The boundary check reads the budgets from the cluster's constraints with a
pattern that captures each delay line's ``-min`` or ``-max`` into the
variable that also holds the corner's side. Since commit 38d5e9c, which
brought the per-port budgets, the last delay line read is a ``-min`` line,
so the SS half has timed hold at SS against the earliest budgets, and the
release 1.3, 1.4 and 1.5 builds' SS verdicts say nothing about setup. The
report's first line shows it::

    cluster port times through the hierarchy, corner SS, hold

The capture now has a variable of its own. Run again on this build's
databases and extraction (``make boundary-budgets`` in the build's clone,
248 s), the check passes at FF as before and fails at SS::

    FAIL boundary budgets SS: 8 of 31 groups outside their budget (issue_index, dispatch_index, dispatch_payload, issue_ready, issue_hold, wakeup_valid, load_data, load_next_tag), report build/hierarchy/flat/boundary_SS.txt

The groups outside their budget are listed below. For an input the
arrival is the top's latest, and taken is the latest that the cluster
takes. For an output the arrival is when the cluster drives its pin, and
taken is the latest that the top takes it, against the budget of 1250 ps
less the output delay.

==================== ====== ====== ======= ====== ======
Group                Kind   Budget Arrival Taken  Slack
==================== ====== ====== ======= ====== ======
``issue_index``      input  790    805.9   812.0  +10.0
``dispatch_index``   input  880    915.2   927.8  +12.6
``dispatch_payload`` input  925    956.4   976.7  +20.3
``load_data``        input  300    304.5   318.0  +36.7
``load_next_tag``    input  955    955.8   978.1  +22.3
``issue_ready``      output 400    261.4   366.2  +105.5
``issue_hold``       output 285    168.0   284.3  +123.4
``wakeup_valid``     output 330    224.2   318.6  +102.9
==================== ====== ====== ======= ====== ======

Every path meets setup through the hierarchy, as flat timing shows
(+10.0 ps at SS). The budgets are not met because the top's flow and
sign-off time the cluster by its views, which carry what the cluster
takes, so the top's repair stops there and not at the budget. On the two
dispatch buses the top's part is a chain of ``BUFx2`` and ``BUFx3`` LVT
repeaters about 60 ps apart::

    dispatch_index: dispatch_index[13] to g_cluster[2].u_cluster/input65/A
        launch                       509.3  dispatch_index[13]
        repeater             36.8    566.8  wire9633/Y (BUFx12f_ASAP7_75t_R)
        repeater             63.4    686.7  place24540/Y (BUFx3_ASAP7_75t_L)
        repeater             59.1    794.1  place24539/Y (BUFx3_ASAP7_75t_L)
        repeater             52.5    859.9  place24538/Y (BUFx2_ASAP7_75t_L)
        repeater             40.1    910.9  wire25981/Y (BUFx3_ASAP7_75t_L)

In the release run itself the SS half, a hold analysis at the SS corner,
passed on every group.

Hand-off views
==============

The hand-off step read every view back and passed. The hashes of the views
are in ``build/handoff/manifest.txt`` of the build. The main ones (sha256,
first 16 digits):

======================== ================ ===========
View                     sha256           Bytes
======================== ================ ===========
gds/exu.gds              c097bd6fce7bad50 126,765,340
gds/exu_cluster.gds      ba41611733513fe5 87,554,338
lef/exu.lef              25225ec398eba10e 189,725
lef/exu_cluster.lef      e77d8b2f6a4dd3c8 147,711
netlist/exu.v            ff04117104c48215 2,946,807
netlist/exu_cluster.v    3e5ff8cacd7c1223 10,052,874
netlist/exu_flat.v       4a1951f558fec870 12,999,681
lib/exu_SS.lib           3b995ced15ff32f3 944,703
lib/exu_cluster_SS.lib   7619229829051995 638,644
spef/exu_SS.spef         6f1e35977a0e5248 32,907,288
spef/exu_cluster_SS.spef d5eeeca9f7ad9b7f 107,781,599
======================== ================ ===========

The read-back timed the models at SS against the sign-off runs' worst port
slack: the cluster's model reads -5.3 ps against +1.3 ps (-6.6 ps) and the
top's +51.4 ps against +6.7 ps (+44.7 ps), within the check's 50 ps.

Not run in this build: ``make model``, and the ECO stage, which is not part
of the flow. An ECO trial on a copy of this build's routed cluster ran
beside the build from 15:50, and the kernel stopped its editing session
for lack of memory at 16:46 (17.2 GB resident), while the hierarchy
checks, the release runs and the hand-off step ran; no step of the build was affected (ECO
record).
