..
   ----------------------------------------------------------------------------
   exu_route_8.rst
   Cluster run 11 and top route 8 on the measured budgets
   ----------------------------------------------------------------------------

==========================================================
Cluster run 11 and top route 8 on the measured budgets
==========================================================

Cluster run 11 and top route 8 carry the changes of the record on cluster
port budgets: the spine copies by row, the views with their slew limit and
derated setup and hold values, the measured budgets with earliest arrivals,
the top's 25 ps hold margin, the M7 keep-out over the cluster pin strips and
the Vt swaps chosen on extracted wiring at both levels. Both were built from
synthesis, the cluster at commit a4ea0f2 and the top at commit d5cbf49.

Cluster run 11
==============

Placement ended at -0.01 ps and the clock tree stage at -0.27 ps with 26 hold
buffers. Global route ended at -14.4 ps on its estimate. The router's seven
passes left 15,097, 2,802, 1,990, 20, 3, 3 and 0 violations in 84 minutes on
eight threads.

The routing stage then stopped in its hook after the router: the Vt swap
script read a variable that only the top's configuration sets. The hook had
already written a copy of the routed database for its timing session, so the
rest of the stage (the hook, the antenna and routed checks, and the routed
database) was run on that copy in a session of its own, and the flow went on
from fill. The hook now lives in ``flow/lib`` and reads the variable both
levels set (commit d5cbf49). The timing session on extracted wiring chose 147
swaps to SLVT and left +10.9 ps.

Its first sign-off run failed one check: hold in ``scan_shift`` missed by
16.1 ps at FF from ``rst_n`` and ``cluster_enable``, whose earliest budgets
the functional constraints had raised while those of ``scan_shift`` stayed at
0. The top's wiring sets an earliest arrival in both modes, so the
``scan_shift`` constraints take the same earliest budgets (commit 372272b),
and the second run, on the same database, gave::

    SIGNOFF PASS exu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below compares it with run 10.

============================== ==================== ====================
Figure                         Run 10               Run 11
============================== ==================== ====================
Setup WNS, func, SS / TT / FF  +14.0 / +73.7        +12.0 / +80.2
                               / +104.4 ps          / +113.4 ps
Hold WNS, FF                   +10.4 ps             +13.5 ps
Setup WNS, scan_shift, SS      +4,062 ps            +4,048 ps
Router / DRC / LVS             0 / passed / passed  0 / passed / passed
Static IR drop, VDD / VSS      0.78% / 0.72%        0.78% / 0.72%
Clock latency, mean            291.2 ps             292.0 ps
Clock skew                     not recorded         24.6 ps
Port-register skew             18.1 ps              14.8 ps
Clock-pin slew, TT             53.4 ps              50.5 ps
Placed cells / utilization     44,897 / 49.6%       45,905 / 50.2%
Power, workload, SS            14.37 mW             14.60 mW
============================== ==================== ====================

Run 11 is closed against the tighter budgets of the record (issue 760 ps
against 700, dispatch 860, load tags 480, load tags across the die 930 and
peer result tags 650) and takes the spine buses 45 ps before its clock.

Top route 8
===========

The top was built from synthesis on the views of run 11. Its 1,855 clk
registers include the 1,314 spine flops in 18 banks. The clock tree stage put
in 3,491 hold buffers, 450 more than the rehearsal on run 10's views, since
the cluster now pads less behind the earliest budgets and its views ask the
top for that time. Global route ended at -32.0 ps on the views, on the load
tags across the die. The router's five passes left 4,240, 505, 293, 2 and 0
violations in 21 minutes on seven threads: the first top run without a
short. The timing session after routing chose 72 Vt swaps and left -67.4 ps
on extracted wiring.

``signoff run signoff/exu.toml -j 8 --record`` gave::

    SIGNOFF FAIL exu (not signed off): 24 passed; failed: routing, lvs, clocks, electrical; open: slack

Routing and LVS failed only because their pending rows had nothing left to
hold: the router, DRC and LVS are clean. Two checks failed anew. Four spine
valid registers of the copies, which are clocked in every cycle, saw 85.9 ps
of clock slew at TT against 60, and the scan outputs of the top's own two
chains met their last flops with no port buffer, since the chains are
stitched after placement. Setup missed by 66.9 ps at SS on 54 of 8,191
endpoints (TNS -1,063 ps), from ``load_tag`` into ``load_next_tag`` of
``g_cluster[3]``. On the derated views the top now sees the boundary misses
that flat timing found.

The table below compares it with route 7.

============================== ================== ==================
Figure                         Route 7            Route 8
============================== ================== ==================
Setup WNS, func, SS / TT / FF  -19.9 / +124.0     -66.9 / +92.5
                               / +203.5 ps        / +197.9 ps
Failing endpoints, SS          7                  54
Hold WNS, FF                   +29.2 ps           +4.2 ps
Setup WNS, scan_shift, SS      +4,230 ps          +4,193 ps
Router markers / LVS shorts    2 / 1              0 / 0
DRC deck                       passed             passed
Clock-pin slew, TT             passed             85.9 ps on 4 pins
Port buffers                   passed             2 scan outputs
Static IR drop, VDD / VSS      0.94% / 0.89%      0.95% / 0.91%
Power, workload, SS            99.42 mW           103.86 mW
Cells at the top (logic)       not recorded       7,315
Placed cells at the top        17,167             20,917
============================== ================== ==================

The figures through the hierarchy, on both levels' sign-off netlists and
SPEFs, were these.

============================== ================== ==================
Figure                         Route 7, run 10    Route 8, run 11
============================== ================== ==================
Flat setup, func, SS           -74.9 ps           -28.8 ps
Flat setup TNS, func, SS       -2,902.5 ps        -117.6 ps
Flat hold, func, SS / FF       +35.5 / +13.8 ps   +0.1 / +3.5 ps
Flat setup, func, FF           +159.7 ps          +191.2 ps
============================== ================== ==================

The worst flat paths are the load tags across the die into the select
registers of the north clusters (-28.8 ps), the load buses into the result
parity registers (-24.2 ps) and the issue index into the destination tags of
``g_cluster[5]`` (-7.9 ps).

Route 9: the cluster's repair at global route, taken out again
==============================================================

Route 9 restarted from route 8's clock tree database with the cluster's
repair at global route (``flow/lib/route_repair.tcl``) added to the top's
global route hook (commit 11d285a). The repair took 12 clock buffers one
size up and put a buffer at scan_out[24] and scan_out[25]. The router's five
passes left 4,212, 438, 292, 7 and 0 violations, and 67 Vt swaps followed.
Its sign-off run was worse on both items it was meant to fix:

- The clock-pin slew at TT rose to 159.5 ps on nine pins (route 8: 85.9 ps on
  four), and the port-register skew of ``clk`` at SS reached 64.7 ps against
  62.5. A leaf buffer taken up loads the net above it, whose other sinks then
  see a slower edge; the repair looks only at the leaf.
- The two scan port buffers sit beside their pins, far from the top's last
  flop of each chain, so their inputs saw 0.77 and 0.64 ns of slew at SS
  against 0.32.

Setup at SS was -60.0 ps on 53 endpoints (TNS -905.6 ps), the same paths as
route 8. The hook was taken out again, so the committed flow builds route 8.
Route 8 stays the top's database of record.
