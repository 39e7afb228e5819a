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
