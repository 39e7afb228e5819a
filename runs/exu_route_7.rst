..
   ----------------------------------------------------------------------------
   exu_route_7.rst
   exu top rebuilt on the routed cluster's views
   ----------------------------------------------------------------------------

=============================================
Top rebuilt on the routed cluster's views
=============================================

Route 6 of the top was placed, clocked and routed on the cluster's views from
its global route and timed at sign-off on the routed cluster's views. It
missed setup by 55.8 ps on the scheduler inputs, left ``scan_en`` without a
buffer (42 ns of slew on 1,069 pins) and two M6 shorts. Route 7 is built
from synthesis on the views of cluster run 10 and is the database of the
top's sign-off run in the README.

Changes
=======

The following changes were made to the top's flow:

- ``scan_en`` is released from its case analysis in the global placement and
  resize stages, so that ``buffer_ports`` and ``repair_design`` buffer it
  (``flow/exu/place.tcl``, ``flow/exu/resize.tcl``). The later stages read
  the constraints again.
- Setup is repaired with a 60 ps margin and hold with a 40 ps margin after
  the tree and after global route. Route 6 met setup by 3.3 ps on the global
  routes where sign-off missed by 45.3 ps, and the flat timing of route 6
  missed hold by 15.2 ps at the load path registers.
- Detailed routing runs seven passes.

A trial of the first change on the views of cluster run 9 passed the top's
electrical check (worst slew 263 ps at SS) and its macro check, and missed
setup by 45.3 ps.

The top's run copied the views of cluster run 10 with its first set of 48
Vt swaps. The views of the final set of 152 swaps were copied over them
before the top's synthesis began: every stage's output of route 7 is dated
after them. The LEF abstract is the same for both sets.

The tree step inserted 2,900 hold buffers and global route 6 more. The
router's passes left 4,585, 514, 315, 5, 3, 3 and 2 violations, in 24
minutes on six threads.

Sign-off
========

``signoff run signoff/exu.toml -j 8 --record`` on this database gave the
following figures against route 6.

============================== ================= =================
Figure                         Route 6           Route 7
============================== ================= =================
Setup WNS, func, SS / TT / FF  -55.8 / +127.3    -19.9 / +124.0
                               / +210.9 ps       / +203.5 ps
Setup TNS, func, SS            -1,274 ps         -80.1 ps
Failing endpoints, SS          86                7
Hold WNS, FF                   +7.5 ps           +29.2 ps
Setup WNS, scan_shift, SS      +4,194 ps         +4,230 ps
Worst slew, SS                 42 ns (scan_en)   224.9 ps
Router markers / LVS shorts    4 / 2             2 / 1
DRC deck                       passed            passed
Static IR drop, VDD            0.63%             0.94%
Power, workload, SS            100.69 mW         99.42 mW
============================== ================= =================

The run ended::

    SIGNOFF OPEN exu (not signed off): 26 passed; open: routing, lvs, slack

The worst drop, 5.91 mV, is at the supply terminals of ``g_cluster[2]``.
The rise from route 6's 0.63% comes from the clusters' current. Route 7's IR
run draws each cluster at the 14.37 mW of cluster run 10, 22.9 mA through its
203 V6 nodes, and its supply terminals read 5.76 to 5.91 mV in the west
column and 4.77 to 4.97 mV in the east. The top's own cells add under
0.04 mV there: a sign-off run on the run 9 views, which found no cluster
power, read 0.59% with 12.3 mW of top cells. The grid, the bumps, the
cluster placement and the cluster power (14.39 mW of cluster route 5 against
14.37 mW) are the same for route 6, so route 6's 0.63% matches a run in which
the clusters drew no current. Route 6's IR outputs no longer exist, so that
figure could not be read again. A top record now quotes the IR log's total
power and the sign-off's note on the cluster power.

Of the seven failing endpoints, one is a scheduler input of ``g_cluster[5]``
and six are load tags from the south ports into ``load_next_tag`` of the
north clusters ``g_cluster[0]`` and ``g_cluster[3]`` (-18.6 to -2.2 ps); an
earlier version of this record and of the README gave all seven as scheduler
inputs. The worst path runs from ``issue_index[26]`` at the north edge to
``g_cluster[5]``, the south-east cluster, through four SLVT buffers, 262 ps
from the port to the cluster pin::

    0.5000    1.0244 v input external delay
    0.0453    1.2867 v g_cluster[5].u_cluster/issue_index[1] (exu_cluster)
   -0.1543    1.2668   library setup time
              -0.0198   slack (VIOLATED)

The remaining short is a scan input wire of ``g_cluster[0]`` that crosses
the M6 pin of ``spine_data[236]`` at the east edge of ``g_cluster[1]``. Each
of the last three top runs left such shorts at the M6 pin edge of a
west-column cluster.

An ECO that destroyed the wiring of the two nets in the short and ran the
router again on the routed database, in a session of its own, kept the two
violations through its first pass (8 minutes on six threads) and half of
its second, and was stopped. It is not part of the flow.
