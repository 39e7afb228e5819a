..
   ----------------------------------------------------------------------------
   release_1_3.rst
   Release 1.3 build from a clean checkout
   ----------------------------------------------------------------------------

=========================================
Release 1.3 build from a clean checkout
=========================================

The release 1.3 build is ``make release`` at commit 95ad8bf, in a fresh clone
whose ``build/`` started empty, from 20:46 UTC. It is the first build in
which the cluster meets setup and hold at every corner against the per-port
budgets. Its sign-off run still fails, on one item of the structure check:
the flow's scan port buffer on ``scan_in[3]`` was written into the netlist
the wrong way round. Commit 4f44d95 fixes that in the flow. It was found
after this build had routed the cluster, so this build carries the fault.

Build
=====

The cluster's flow ran on eight threads, the top's on seven. For its first
two hours a second cluster build (below) ran beside it on six threads at low
priority, and a CI run took 21 minutes of the first half hour.
The cluster's detailed routing took 8,628 s (release 1.2 build: the whole
cluster flow in 6,486 s), for router passes of 15,075, 2,676, 2,058, 38,
10, 10 and 0 violations, in a peak of 18.6 GB. The Vt swap stage chose 161
swaps on extracted wiring.

================== ======= ========== ==========================================
Step               Verdict Wall (s)   Content
================== ======= ========== ==========================================
cluster-flow       PASS    13,045     the cluster from synthesis to GDS, views
cluster-signoff    FAIL    1,702      ``signoff run --record``, SIGNOFF FAIL on
                                      structure alone, 27 checks passed
cells-cluster      PASS    2          cell list, SLVT 4.5%
floorplan-cluster  PASS    11         outline, utilization 50.4%, chains of
                                      924, 924, 923 and 923
================== ======= ========== ==========================================

The cluster
===========

The cluster's sign-off figures are listed below beside those of the release
1.2 build, which was closed against a dispatch payload budget of 935 ps
latest and 30 ps earliest.

=============================== ================= =================
Figure                          Release 1.2 build Release 1.3 build
=============================== ================= =================
Setup, func, SS                 -14.3 ps          +0.2 ps
Setup into the macro, SS        -14.3 ps          +10.9 ps
Setup, func, TT / FF            +54.4 / +87.4 ps  +67.5 / +101.4 ps
Hold, func, FF                  +0.4 ps                +1.1 ps
Cells placed                    46,206            46,074
Utilization                     50.4%             50.4%
Power, workload, SS             14.64 mW          14.67 mW
Static IR drop, SS              0.78%                  0.78%
Clock-pin slew, TT              -                 50.9 ps
Router violations               0                 0
=============================== ================= =================

The worst setup path at SS is now an output budget, ``u_read/e_operand[63]``
to ``parity_error_valid[0]``, at +0.24 ps, and the worst payload write
``dispatch_payload[24]`` to the macro's ``wdata_in[24]`` at +10.9 ps. The
worst hold path at FF is ``issue_index[2]`` to the macro's ``raddr_in[2]``,
at +1.1 ps. The payload write still passes two ``BUFx2`` hold buffers,
78.3 and 43.3 ps at SS in the flow's final report, so the 10 ps of
earliest budget did not remove a buffer; the gain came from the 10 ps of
latest budget and from placement.

The structure check fails on two items of one fault::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": port_scan_in_3_buffer.A
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[3]

The route repair at global route puts a buffer at a scan port whose net
reaches logic. For an input it moved the port onto a new net and left the
loads on the old one, which kept the port's name. The database and the DEF
are right (``scan_in[3]`` on net ``port_scan_in_3`` into the buffer), but
the written netlist has no assignment for an input, so ``scan_in[3]`` there
names the loads' net and is driven by the buffer, and the buffer's input is
left undriven. A scan output gets an ``assign`` in the netlist, and the
earlier builds passed this check, so none of them had buffered a scan
input. The fix keeps an input port on its own net and moves the loads
to the buffer's output; on this build's clock-tree database the section
alone then writes ``scan_in[3]`` into the buffer and ``port_scan_in_3`` into
the chain's first scan input. LVS, equivalence with ``scan_en`` at 0 and the
gate-level runs pass on this netlist, since none of them drives the chain.

The top
=======

The top's flow started at 00:23 UTC on the cluster's views and was still in
its repair at global route when the session that started the build ended.
In the next session the flow was resumed in the same clone from its clock
tree database (``make -f flow/exu/top.mk top-final`` found every earlier
stage up to date) on six threads, beside the next release build, and the
top's sign-off was run on it without ``--record``.

The repair at global route (``repair_design -slew_margin 30``) took 2,563 s
for 104 buffers in 105 nets. A stack sample of the running session showed
where the time goes: each repeater that ``repairNetWire`` makes is sized by
``resizeToTargetSlew``, whose wire parasitics come from
``GlobalRouter::updateDirtyRoutes``, so every buffer costs an incremental
global route of the whole top (about 25 s) and a legalization. The 104
buffers sit right ahead of cluster input pins (34 ``dispatch_payload``, 27
``spine_data``, 12 ``load_data``, 7 ``spine_tag`` and a few others), whose
views carry a max_transition of 80 ps, or 56 ps with the 30% margin. On the
clock tree database with placement estimates, 35 of these pins were already
above 56 ps and 97 above 45 ps. A slew repair at the end of the clock tree
stage on the estimate would take most of them without the incremental
routes; it has not been tried.

The top's sign-off run fails on the levels check alone, because the
cluster's own run failed its structure check::

    SIGNOFF FAIL exu (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Its figures are listed below beside release 1.1's.

=============================== ====================== ====================
Figure                          Release 1.1 (route 16) Release 1.3 build
=============================== ====================== ====================
Setup, func, SS                 +22.4 ps               +31.1 ps
Setup, func, TT / FF            +147.6 / +206.7 ps     +164.3 / +226.6 ps
Hold, func, FF                  +9.9 ps                +7.9 ps
Router violations / DRC         0 / 0                  0 / 0
Static IR drop, SS              0.95%                  0.96%
Port register skew, SS          52.9 ps                53.3 ps
Workload power, SS              103.6 mW               104.1 mW
=============================== ====================== ====================

Flat timing could not be run on this build. Its cluster netlist leaves the
buffer on ``scan_in[3]`` with an undriven input, and the check stops on 24
loaded pins without parasitics, starting with
``g_cluster[0].u_cluster/port_scan_in_3_buffer/Y``, as a check should. The
boundary check, clock tree, idle power, release runs and hand-off views
were not run on it either.

The second cluster build
========================

Beside the release, a cluster build with an earliest dispatch payload
budget of 70 ps (constraint 45 ps) and the same latest budget ran to
detailed routing, to see how the hold repair answers the earliest budget.
The global-route report gave -15.0 ps of setup at SS on the estimate, on
``load_data[6]`` into ``result_group_parity[0]`` (the release's cluster
-18.4 ps, on ``load_data[91]`` into ``result_group_parity[1]``), and the
repair at global route inserted 29 hold buffers where the release's
inserted 18. After the clock tree both builds inserted 2,773 hold buffers.
It was stopped in its second routing pass to give the release build the
machine.
