..
   ----------------------------------------------------------------------------
   exu_cluster_run_18.rst
   Cluster layout with the interlock flags
   ----------------------------------------------------------------------------

=========================================
Cluster layout with the interlock flags
=========================================

The interlock's older-producer flags and hold limit (commit 31cd63c) and
``scan_en`` timed in ``scan_shift`` need a new cluster layout and a new top
layout on its views. Three starts of ``make signoff`` on twelve threads were
made on this machine, whose build folder started empty. The first two
stopped on faults of the flow's inputs, found before any sign-off run.

Outline grown with the area
===========================

Commit 31cd63c synthesized to 5,507.6 um2 of cells and macro. The cluster's
outline was then sized from the netlist area at 46% utilization, rounded up
to the row pitch, so it grew past the outline fixed at RTL freeze.

.. code-block:: text

   FLOORPLAN exu_cluster 3_place.odb: outline 79.110 x 158.220 um, utilization 45.8%, 3721 scan flops in chains of 931/930/930/930
   FLOORPLAN FAIL utilization 45.8% lies outside 46% to 60%

At 12,517 um2 the outline was also above the 12,432 um2 limit. Commit 23ab906
sets the outline at the freeze width, 78.84 um, and keeps the sizing rule
only as the floorplan check's utilization range.

scan_en left unbuffered
=======================

The second start placed at -0.52 ps and reached global route at -16.8 ps of
setup after repair, with +15.0 ps of hold. While it was in its third detailed
routing pass, a ``scan_shift`` timing of its clock tree database at SS, on
placement parasitics, showed the ``scan_en`` port driving every SE pin of
the cluster through one net (3,805 pins named ``.SE(scan_en)`` in
``4_cts.odb.v``). The net carried 4,806.9 fF, with 38,196 ps of slew and
18,430 ps of delay, and the setup slack from ``scan_en`` was -21,185.8 ps
against its 7,500 ps budget.

The cluster's ``func`` constraints now hold ``scan_en`` at 0, and
``repair_design`` and ``repair_timing`` leave a net under case analysis
alone. Commit 78cece4 drops the case analysis in the floorplan stage. Every
later stage reads the constraints that this stage writes, so the flow again
buffers the net and times it from its 625 ps functional arrival, as in run
17. The run was stopped and started again from the floorplan.

Third start
===========

The third start began at 13:29 UTC from commit 78cece4, with the synthesis
of the second. It placed at -3.35 ps, reached global route at -10.4 ps of
setup after repair, with +11.1 ps of hold, and was in its third detailed
routing pass (2,659 violations after the second) at 15:15 UTC, when the
record was last written. It was not finished, and no sign-off run of the new
layout exists.

================================ ============== ============== ==============
Figure                           First start    Second start   Third start
================================ ============== ============== ==============
Outline (um)                     79.11 x 158.22 78.84 x 157.68 78.84 x 157.68
Utilization placed               45.8%          46.1%          46.5%
Placed WNS / TNS (ps)            -4.37 / -5.56  -0.52 / -0.69  -3.35 / -3.54
Global route WNS / hold (ps)     -              -16.8 / +15.0  -10.4 / +11.1
Loads of the ``scan_en`` port    -              3,805 SE pins  1 buffer
Stage reached                    placement      detailed route -
================================ ============== ============== ==============
