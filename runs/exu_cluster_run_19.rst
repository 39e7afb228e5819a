..
   ----------------------------------------------------------------------------
   exu_cluster_run_19.rst
   Cluster runs 19 and 20 on the two-flag interlock
   ----------------------------------------------------------------------------

================================================
Cluster runs 19 and 20 on the two-flag interlock
================================================

Commit 6ee677f gave the interlock two flags per source and peer, which follow
the flagged peer operation from the peer's P stage to its R stage. The
cluster was built again from synthesis on this machine, whose build folder
started empty, by ``make signoff`` on twelve threads (run 19, from 16:34 UTC
at commit 6ee677f, flow inputs unchanged up to commit 54fdd36).

Run 19
======

The flow took 5,566 s from synthesis to the views, with the cluster at
46.6% utilization in the floorplan check.

================================ ==============
Figure                           Run 19
================================ ==============
Placed WNS / TNS (ps)            -0.41 / -0.41
Clock tree WNS (ps)              -0.62
Global route WNS / hold (ps)     -3.9 / +6.9
Global route overflow            0
Router violations by pass        14,886, 2,771, 2,126, 24, 3, 3, 0
Detailed routing                 2,856 s
SLVT swaps after routing         531 (-15.4 ps before them)
================================ ==============

Its sign-off run failed on one item alone::

    fail hold/scan_shift/TT: -0.003099 ns (at least 0), scan_en to u_interlock/waiting_on_p_q[6]$_SDFF_PN0_/SE; 1 of 11447 endpoints miss, by 0.003099 ns in all
    fail hold/scan_shift/FF: -0.007522 ns (at least 0), scan_en to u_interlock/waiting_on_p_q[6]$_SDFF_PN0_/SE; 2 of 11447 endpoints miss, by 0.008502 ns in all
    SIGNOFF FAIL exu_cluster (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup in ``func`` was +1.5 ps at SS, hold in ``func`` +8.6 ps at FF, and
every other check passed (30 of 30 and 20 of 20 mutants, 100% line and
branch coverage, router, DRC and LVS clean).

The failing paths run from ``scan_en`` through its port buffer
(``input404``, 26 loads) to the SE pins of two new flag flops, which sit on
the register branch behind the clock tree's delay buffers. At FF the data
arrives at 198.5 ps against 206.0 ps required. The floorplan stage drops
the case analysis that holds ``scan_en`` at 0 in ``func``, so placement
buffered the net, but the clock tree stage reads the constraints again
(``flow/exu_cluster/clock.tcl``), which restored the case analysis, and no
repair from the clock tree on timed ``scan_en``. Run 17 had held ``scan_en``
constant in both modes, so no such path was timed before. Commit 5a74037
releases ``scan_en`` again after that read.

Run 20
======

Run 20 restarted from run 19's placement with commit 5a74037, on eight
threads, in a second build folder, since the clock tree stage is the first
whose inputs changed.
The clock tree stage now timed ``scan_en`` at its earliest arrival of 0 ps,
and its hold repair found 4,599 endpoints in violation on the placement
estimate and inserted 49 buffers on 30 nets. The global route then read
-4.9 ps of setup and +5.6 ps of hold with no overflow. Detailed routing
took 4,212 s beside other runs and ended clean, and 362 cells were swapped
to SLVT on extracted wiring (-8.8 ps before them).

Run 20's first sign-off run failed on DRC and LVS alone, on a GDS whose
cells KLayout could not find::

    fail gds/cells: 106368 cells differ between the GDS and the database: _34_ (INVx1_ASAP7_75t_R) is not at its place in the GDS, ...

The second build folder had been seeded with run 19's ``objects`` folder,
whose ``klayout.lyt`` names the kit's LEF files by a path relative to the
first folder, one level shallower, so the merge made dummy macros for all
182 masters. The technology files were written again and the GDS merged
again from the same DEF, and the same databases then gave::

    SIGNOFF PASS exu_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in that folder's first runs, since the
locked limits lay outside it; ``signoff run --only lock`` then passed there.

================================ ============== ==============
Figure                           Run 19         Run 20
================================ ============== ==============
Global route WNS / hold (ps)     -3.9 / +6.9    -4.9 / +5.6
SLVT swaps after routing         531            362
Setup, func, SS / TT / FF (ps)   +1.5 / +72.7   +1.5 / +71.9
                                 / +109.6       / +104.2
Hold, func, FF (ps)              +8.6           +7.0
Hold, scan_shift, SS / TT / FF   +7.6 / -3.1    +27.6 / +22.0
(ps)                             / -7.5         / +7.0
Setup, scan_shift, SS (ps)       +1,856.8       +1,924.7
Placed cells                     46,541         46,548
Sign-off                         FAIL (slack)   PASS
================================ ============== ==============

Top route 22
============

Route 22 built the top on run 20's views with commit 4ea4b47, on seven
threads, in 3,499 s. That commit releases ``scan_en`` from its case analysis
in the top's clock tree stage too and leaves its setup to ``scan_shift``,
since route 21, the top on run 19's views, had failed hold in
``scan_shift`` from ``scan_en`` to spine SE pins by 28.7 ps at FF.

================================ ============== ==============
Figure                           Route 21       Route 22
================================ ============== ==============
Placed WNS (ps)                  +8.9           +9.8
Global route WNS / hold (ps)     +29.3 / +47.8  +24.8 / +26.9
Router violations by pass        3,512, 468,    3,841, 447,
                                 287, 3, 1, 1,  259, 0
                                 0
Setup, func, SS (ps)             +5.8           +31.2
Hold, func, FF (ps)              +10.8          +3.4
Hold, scan_shift, FF (ps)        -28.7          +3.4
Sign-off                         FAIL (slack,   PASS
                                 levels)
================================ ============== ==============

Route 22's first GDS merged the cluster's first, broken GDS, which the top's
flow had copied beside the views, and its sign-off run stopped on LVS
(``exu_cluster is not drawn as in its library``). The copy was replaced by
the merged cluster GDS and the top's GDS merged again from the same DEF, and
the sign-off run on those databases gave::

    SIGNOFF PASS exu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Checks on run 20 and route 22
=============================

The project's checks ran on the two sign-off runs' netlists, extraction and
databases.

=================== ======= ==================================================
Step                Verdict Figure
=================== ======= ==================================================
cells, both levels  PASS    SLVT 4.6% in the cluster, 17.9% at the top
floorplan           PASS    outline 78.84 x 157.68 um, 50.9% routed, chains of
                            936/935/935/935
reset, scan         PASS    both levels
flat timing         PASS    func +42.7 ps setup at SS, +3.4 ps hold at FF;
                            scan_shift +3,685.4 ps and +3.4 ps
clock tree          PASS    447.8 to 534.9 ps, skew 87.1 ps, 24,301 registers
boundary budgets    FAIL    func SS: pending_r_valid taken at 370.8 ps against
                            450; func FF and scan_shift SS and FF pass
hand-off            FAIL    every read-back passes; the port check fails at
                            every corner (hold up to 6.1 ps high at SS)
idle power          -       not finished when the record was written
=================== ======= ==================================================

The boundary step stopped after the failing ``func`` SS session, so its
``scan_shift`` sessions were run again by hand on the same files (commit
c8d06ff makes the step go on past a failing session). ``scan_en`` reaches
the cluster pins at 5,736.6 ps at SS against its 7,500 ps budget and no
earlier than 203.9 ps at FF against 0 ps.
