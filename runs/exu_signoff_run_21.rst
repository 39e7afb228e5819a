..
   ----------------------------------------------------------------------------
   exu_signoff_run_21.rst
   Cluster run 21 and route 23 from a clean checkout
   ----------------------------------------------------------------------------

=================================================
Cluster run 21 and route 23 from a clean checkout
=================================================

Cluster run 21 and top route 23 are one ``make signoff`` at commit 44fb954
in a fresh clone whose ``build/`` started empty, from 23:01 UTC, with the
cluster's flow on twelve threads and the top's on seven. Every step passed
in that one run. The commit's one change to a flow input is the pending
outputs' budget in the cluster's constraints (pin by 330 ps in place of
450 ps).

Budget of the pending outputs
=============================

On route 22 the boundary check failed at SS on one group::

    pending_r_valid        output    450.0     259.0     370.8     227.1  MISS   g_cluster[4].u_cluster/output861/Y

The clusters drove their pending outputs by 259.0 ps, and the top took
them at 370.8 ps at the latest, so the path met setup through the
hierarchy with 227 ps in hand. The budget of 450 ps and the peers' 700 ps
input budget left the top 250 ps of wire, where its wiring to the farthest
peer takes about 370 ps. The clusters take the peer pending inputs at
850.1 ps on route 22, against 934.7 ps on release 1.1, and the top's share
fell with it from 451.6 ps to 370.8 ps. The budget was set at 330 ps,
between the two figures. In run 21's sign-off the cluster meets it with
62.2 ps of setup slack at SS (``pending_p_valid``), and the top takes the
outputs 40.8 ps after it.

Build
=====

The cluster was synthesized, placed and routed again from the sources. Its
placement, clock tree and global route gave the figures of runs 19 and 20
to the last digit (placed WNS -0.41 ps, -0.62 ps after the tree, -4.9 ps
of setup and +5.6 ps of hold at global route, no overflow), since the
tighter pending budget left those paths with slack. Detailed routing took
2,670 s, with 14,905, 2,684, 2,175, 18, 1, 1 and 0 violations by pass,
and the Vt step swapped 362 cells to SLVT on extracted wiring (-8.8 ps
before them), as in run 20. The final DEF of each level equals that of
cluster run 20 and route 22 byte for byte, and so do the cluster's views.
The synthesized netlists differ in their source paths alone.

================== ======= ========== ==========================================
Step               Verdict Wall (s)   Content
================== ======= ========== ==========================================
cluster-flow       PASS    5,501      the cluster from synthesis to its views
cluster-signoff    PASS    915        ``signoff run --record``, SIGNOFF PASS
top-flow           PASS    2,724      the top from synthesis to GDS
top-signoff        PASS    1,985      ``signoff run --record``, SIGNOFF PASS
cells-cluster      PASS    1          cell list, SLVT 4.6%
cells-top          PASS    0          cell list, SLVT 17.9%
floorplan-cluster  PASS    5          outline, utilization 50.9%, chains of
                                      936/935/935/935
reset              PASS    112        four-state reset simulation, both levels
scan               PASS    608        scan shift through every chain
flat-timing        PASS    671        func SS setup +42.7 ps, FF hold +3.4 ps
boundary-budgets   PASS    535        29 of 29 groups at SS and at FF in
                                      ``func``, ``scan_en`` in ``scan_shift``
clock-tree         PASS    317        447.8 to 534.9 ps, skew 87.1 ps
idle-power         PASS    2,568      idle/workload 12.4% (limit 15%)
================== ======= ========== ==========================================

The sign-off runs ended::

    SIGNOFF PASS exu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The build's own summary ended::

    PASS sign-off run: every step passed

The sign-off runs' records left ``runs/signoff.csv`` as it was, since every
figure equals run 20's and route 22's. The boundary check now finds the
pending group within its budget::

    pending_r_valid        output    330.0     259.0     370.8     227.1  ok     g_cluster[4].u_cluster/output861/Y

Release runs and hand-off
=========================

Once the sign-off runs had finished, the clone was brought to commit
7d1fc5b, which changes the hand-off scripts and documents and no input of
the flow or of the sign-off configuration, and the three release steps of
``make release`` were run by hand on the same databases: ``signoff run
--release`` on each level and ``make handoff-built``.

================== ======= ========== ==========================================
Step               Verdict Wall (s)   Content
================== ======= ========== ==========================================
cluster-release    PASS    1,644      ``signoff run --release``, SIGNOFF PASS
top-release        PASS    3,128      ``signoff run --release``, SIGNOFF PASS
handoff            PASS    912        every view and its read-back check
================== ======= ========== ==========================================

The release runs ended::

    SIGNOFF PASS exu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off model check passes at every corner, each port within 0.3 ps
of sign-off::

    PASS handoff ports exu_SS.lib setup at SS: 1125 ports within 3 ps of sign-off, below the margin of +31.2 ps, worst +31.0 ps against +31.2 ps at sign-off, largest difference -0.2 ps at s_axi_awaddr[2]; 32 untimed on both sides
    PASS handoff ports exu_SS.lib hold at SS: 1125 ports within 3 ps of sign-off, below the margin of +28.6 ps, worst +28.4 ps against +28.6 ps at sign-off, largest difference -0.2 ps at s_axi_wdata[10]; 32 untimed on both sides
    PASS handoff ports exu_FF.lib hold at FF: 1125 ports within 3 ps of sign-off, below the margin of +6.1 ps, worst +5.9 ps against +6.1 ps at sign-off, largest difference -0.3 ps at rst_n; 32 untimed on both sides

Before the drive step of commit d162fa7 the same layout failed the check
at every corner. The model took each value from an ideal edge at the pin,
which on a long input net already crosses the wire (13.2 ps on
``s_axi_bready`` at SS), while a chip adds the driver's delay into the
lumped pin on top of it, and each input had its latest capacitance alone.
The drive step moves every value by the difference between the sign-off
driver's delay into the model pin and its delay on the extracted net. The
largest data shift was -6.7 ps (``s_axi_bready``), and the ``axi_clk``
pin's shift -2.7 to -4.8 ps.

=========================== ================== ==================
Ports outside 3 ps          Route 22, before   Route 23
=========================== ================== ==================
SS, setup / hold            2 / 238            0 / 0
TT, setup / hold            7 / 7              0 / 0
FF, setup / hold            8 / 7              0 / 0
Largest difference (ps)     +6.1 (hold, SS)    -0.3
=========================== ================== ==================

Not checked
===========

- Not run in this build: ``make model`` and the ECO stage, which is not
  part of ``make signoff``. ``make port-timing`` was run afterwards on the
  top's sign-off run, and its table equals the one in the integration
  datasheet.
- The release steps ran on a later commit than the build, by hand, so no
  ``build/release/release.txt`` was written.
