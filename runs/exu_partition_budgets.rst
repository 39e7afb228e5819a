..
   ----------------------------------------------------------------------------
   exu_partition_budgets.rst
   Cluster port budgets measured through the hierarchy
   ----------------------------------------------------------------------------

==========================================
Cluster port budgets through the hierarchy
==========================================

Cluster run 10 was closed against port budgets that top route 7 did not
meet, and flat timing through the linked clusters missed setup by 74.9 ps at
SS. ``make boundary-budgets`` (``scripts/boundary_budgets.tcl``) now measures
every cluster port group on the routed top with its SPEF, through the linked
cluster netlists and SPEFs, in the flat timing session. Times count from the
clock arrival at the register that the cluster's constraints take as their
reference: the late arrival at SS, the early one at FF. For an input group the
script gives the top's latest (SS) or earliest (FF) arrival and what the
cluster takes, which is the arrival plus (or less) the slack of the group's
tightest path. A group holds its budget when the top's arrival lies within it
and the cluster takes it.

Route 7 against the budgets it was built for
============================================

The table below is route 7 on cluster run 10, against the budgets of run 10,
split into the groups that the constraints now use (``make boundary-budgets``
at commit 42613da plus the split; latest arrivals at SS).

====================== ====== ====== ======= ====== ======= =============================
Group                  Kind   Budget Arrival Taken  Margin  Worst pin
====================== ====== ====== ======= ====== ======= =============================
issue                  input  700    766.9   692.0  -74.9   g_cluster[5] issue_index
dispatch               input  700    847.4   805.4  -42.0   g_cluster[5] dispatch_payload
peer pending tags      input  700    566.7   891.7  +324.9  g_cluster[3]
peer result tags       input  500    633.1   816.6  +194.2  g_cluster[0]
spine valid and tag    input  250    435.9   503.7  +67.8   g_cluster[3]
spine data and parity  input  250    391.8   317.5  -60.3   g_cluster[3]
load valid and tag     input  300    441.4   520.4  +79.0   g_cluster[0]
load data and parity   input  300    373.9   313.5  -37.8   g_cluster[0]
load tags across       input  875    970.0   925.2  -44.7   g_cluster[0]
reset                  input  400    341.7   1005.0 +663.3  g_cluster[4]
register block         input  400    382.5   856.4  +498.8  g_cluster[5]
issue ready and wakeup output 490    347.5   413.2  +69.8   g_cluster[1]
results                output 250    219.0   314.6  +194.2  g_cluster[5]
pending tags           output 450    219.1   526.8  +324.9  g_cluster[4]
register block         output 450    402.6   751.0  +349.2  g_cluster[1]
====================== ====== ====== ======= ====== ======= =============================

For an output the arrival is the time the cluster drives its pin and the
taken time is the latest the top takes. Four input groups have negative total
slack, so no split of the cycle between the levels closes them, and the spine
data group misses only because the top delivers late. The top's part of the
worst path of three of them, as the script writes it (delay, then time from
the reference; a register start includes its clock-to-Q)::

    issue_valid: issue_index[26] to g_cluster[5].u_cluster/hold9843/A
        launch                       504.7  issue_index[26]
        repeater             23.9    550.3  wire5165/Y (BUFx12f_ASAP7_75t_SL)
        repeater             22.8    579.8  wire18443/Y (BUFx16f_ASAP7_75t_SL)
        repeater             39.5    656.1  place15599/Y (BUFx16f_ASAP7_75t_SL)
        repeater             36.1    721.6  place15598/Y (BUFx16f_ASAP7_75t_SL)
        wire, total         140.0

    spine_data: u_spine/g_cluster[0].data_q[44]$_DFF_P_/QN to g_cluster[3].u_cluster/input485/A
        launch                        71.7  u_spine/g_cluster[0].data_q[44]$_DFF_P_/QN
        hold buffer          32.0    103.8  hold19631/Y (BUFx2_ASAP7_75t_R)
        hold buffer          37.5    141.4  hold20332/Y (BUFx2_ASAP7_75t_R)
        repeater             31.1    172.8  u_spine/_814_/Y (INVx4_ASAP7_75t_R)
        repeater             32.8    215.7  wire17087/Y (BUFx6f_ASAP7_75t_L)
        repeater             51.7    271.1  place12441/Y (BUFx2_ASAP7_75t_SL)
        repeater             47.1    330.6  place12440/Y (BUFx4_ASAP7_75t_SL)
        repeater             31.0    373.9  wire16450/Y (BUFx6f_ASAP7_75t_L)
        wire, total          56.8

    load_data: u_load_path/g_port[0].data_q[41]$_DFF_P_/QN to g_cluster[0].u_cluster/input183/A
        launch                        77.5  u_load_path/g_port[0].data_q[41]$_DFF_P_/QN
        repeater              9.9     87.7  u_load_path/_235_/Y (INVx4_ASAP7_75t_L)
        repeater             31.3    119.4  place14057/Y (BUFx5_ASAP7_75t_L)
        repeater             43.1    179.0  wire16702/Y (BUFx12f_ASAP7_75t_R)
        repeater             41.0    234.4  wire16701/Y (BUFx12f_ASAP7_75t_R)
        repeater             55.1    314.7  place14056/Y (BUFx5_ASAP7_75t_L)
        wire, total         116.0

The specification planned 190 ps from the north ports to the south row's
issue pins (route 7: 262 ps), 190 ps from the spine registers to the far pin
of a north or south cluster with clock-to-Q (route 7: 374 ps) and 225 ps from
the load registers (route 7: 314 ps). The earliest arrivals at FF were 12 to
135 ps after the reference, and the clusters took inputs from 2 to 6 ps on,
having padded every input for an earliest budget of 0.

Causes
======

Slew at the cluster pins. The cluster's timing views held one setup and one
hold number for each input, taken at a step edge, and no slew limit. Neither
the top's repair nor its sign-off saw the slew at a cluster input, which
reached 524 ps (``spine_data[156]`` of ``g_cluster[2]``); half of the 4,332
inputs were above 80 ps and 30% above 180 ps. Through the linked netlists the
cluster's input buffer sees that slew, and the top timed on the views was
94 ps more optimistic than flat timing on the worst spine path (+32.1 ps
against -61.8 ps).

Spine registers at mid-height. Each spine register drove a bus to clusters
in all three rows. The far pins are one row pitch away, and the path to them
took a chain of seven or eight repeaters.

Hold buffers on shared nets. The top's clock tree stage put in 2,887 hold
buffers, 31 ps each at SS on average. A classification of each by the first
register or cluster pin it feeds (an sta session on route 7's netlist and
SPEF) gave the following.

====================================================== ======= ===========
Where the hold buffer sits                             Buffers Mean at SS
====================================================== ======= ===========
cluster results into the spine registers               990     28.1 ps
register block inputs                                  906     34.4 ps
load ports into the load registers                     444     26.8 ps
scheduler ports into cluster pins (dispatch, issue)    288     34.7 ps
spine registers into cluster spine pins                244     32.2 ps
other (scan inputs, control)                           15
====================================================== ======= ===========

Those on the spine and scheduler nets lie on setup-critical paths into the
clusters, and those at the spine registers sit before the fanout, so they
also delay the bypass into the ALU. The top repaired hold with a 40 ps margin
because flat timing of route 6 had missed hold; on route 7 the worst hold
across a boundary kept 19.0 ps at FF in flat timing, so the top's own figure
on the views runs about 21 ps ahead of the linked clusters.

The clusters padded every input for an earliest arrival of 0, while the top
delivered 12 to 135 ps later. On the issue path the cluster's own hold
buffers at the pin (``hold9843``, ``hold9844``) cost about 65 ps.

Clock trees that part at the port. The top registers are clocked from the
``clk`` port through the tree builder's tree and a chain of six balance
buffers, the clusters through a trunk of their own from the same port, so
no clock reconvergence credit comes back on a path between them, and the 5%
derates take about 50 ps at SS on every path across the boundary. The load
registers' clock arrived about 50 ps after the cluster registers'.

The flow's own extraction. The flow's SPEF leaves the vias without
resistance, and a timing session that reads the constraints after extracting
drops the output loads of ``set_load``. On run 10's routed database a session
with both put the worst setup slack at +34.5 ps where sign-off found +14.0 ps
(an output port path). The cluster's views were taken on that SPEF.

Changes
=======

The following changes were made for cluster run 11 and top route 8.

- The spine registers are kept in three copies, one per cluster row, each
  level with its row's pins (``rtl/exu.sv``, ``flow/exu/place.tcl``). The
  top's hierarchical synthesis keeps them apart: 1,855 top registers against
  979.
- Every data input of the cluster's views carries an 80 ps max_transition.
  The slow and typical views take their setup and hold values at 80 ps, the
  fast view at a step edge, the clock pin at 30 ps
  (``flow/exu_cluster/abstract.tcl``). The top's slew margin is 30%.
- The views are taken on an extraction with the platform's via resistances,
  through a SPEF read after the constraints (``flow/lib/extract.tcl``).
- The cluster budgets of the specification's section on cluster port budgets,
  split into the groups above, with earliest arrivals from route 7 less
  about 10 ps and -45 ps on the spine groups, so that the cluster pads the
  short write-through itself.
- The top repairs hold with a 25 ps margin (40 before).
- An M7 keep-out over each cluster's pin strip (``flow/exu/route.tcl``).
- The cluster's Vt swaps after routing are chosen on extracted wiring in a
  session of their own (``flow/exu_cluster/eco_select.tcl``).

Not changed: the top's load registers stay about 150 um from the south edge,
held by the load input path, and the clock trees still part at the port.

Trial on the views of cluster run 10
====================================

A trial top, built from synthesis with the spine copies, views of run 10
with a 100 ps slew limit (taken at that slew, on the flow's SPEF), the 25 ps
hold margin and the M7 keep-out, routed to 0 violations in seven passes. Its
extracted wiring (via resistance, through a SPEF written with the sign-off's
divider) timed flat with run 10's sign-off netlist and SPEF gave the table
below (``make flat-timing`` and ``make boundary-budgets`` with the trial's
files, against the new budgets).

====================== ====== ======= ======== ======= =======================
Group                  Budget Route 7 Trial    Taken   Margin
====================== ====== ======= ======== ======= =======================
issue                  760    766.9   803.7    720.7   -69.2
dispatch               860    847.4   865.1    761.7   -67.1
spine valid and tag    450    435.9   229.7    462.7   +258.3
spine data and parity  280    391.8   235.4    355.0   +126.4
load valid and tag     480    441.4   485.3    507.4   +22.1
load data and parity   300    373.9   476.3    346.5   -24.3
load tags across       930    970.0   949.3    898.3   -44.2
====================== ====== ======= ======== ======= =======================

Flat setup at SS was -69.2 ps (TNS -2,911.8 ps) and hold +11.5 ps. The spine
copies did what they were for. The load buses came out 100 ps later than at
route 7: the top reached the far clusters through nine repeaters, several of
them ``BUFx2`` and ``BUFx3`` from the placement stage's slew repair, and
timing repair left them, since on the views these paths had 47 ps of slack
where flat timing found -24 ps. The views' setup values lacked the 5%
derates, which write_timing_model leaves out, so each view is now taken again
from the derated timing of its own session (about 50 to 60 ps more at the
inputs on run 10's database, ``spine_data[133]`` 502 to 562 ps,
``load_data[67]`` 544 to 605 ps at SS). A rehearsal of the top on those views
reached global route with the load registers to clusters at -7.4 ps and the
load tags at -61.6 ps on the views, where the trial had shown +46.8 and
-52.8 ps.


Route 8 on cluster run 11
=========================

The table below is ``make boundary-budgets`` on the sign-off netlists and
SPEFs of top route 8 and cluster run 11, against the budgets of the
specification, with the reset and register block budgets raised after
route 8 to 700 and 520 ps (the cluster takes more than 940 ps there). Latest
arrivals at SS, earliest at FF.

====================== ====== ======= ====== ======= ====== ======= ====== =======
Group                  Latest Route 8 Taken  Margin  Early- Route 8 Taken  Verdict
                       budget at SS   at SS  at SS   est    at FF   at FF
====================== ====== ======= ====== ======= ====== ======= ====== =======
issue                  760    843.9   788.3  -7.9    25     55.1    26.5   miss
dispatch               860    891.5   895.0  +8.6    35     65.4    41.2   miss
peer pending tags      700    635.7   936.4  +301.3  60     91.2    -41.6  ok
peer result tags       650    643.7   878.7  +271.3  60     72.3    -4.7   ok
spine valid and tag    450    260.1   464.6  +241.9  -45    18.5    -28.0  miss
spine data and parity  280    257.2   326.0  +83.4   -45    16.9    -31.7  miss
load valid and tag     480    470.6   516.8  +75.7   50     74.5    -46.9  ok
load data and parity   300    464.8   319.8  -24.2   35     64.7    0.7    miss
load tags across       930    990.2   956.1  -28.8   40     64.9    21.8   miss
reset                  700    654.7   1094.4 +439.7  100    94.7    35.5   miss
register block         520    472.9   941.3  +468.4  35     68.9    35.0   miss
====================== ====== ======= ====== ======= ====== ======= ====== =======

The outputs hold their budgets but one group: the cluster drives the issue
ready, hold and wakeup pins by 323.4 ps at its worst pin, where the top takes
them by 283.5 ps at its tightest (budget 410 ps); each pin has +27.7 ps or
more in flat timing, but no single budget for the group lies between the
two.

Flat setup at SS improved from -74.9 ps (TNS -2,902.5 ps) at route 7 to
-28.8 ps (TNS -117.6 ps). The spine groups, which missed by 60 ps, now have
83 ps in hand. The issue group improved by 67 ps, mostly on the cluster's
side: run 11, closed against 760 ps with an earliest budget of 25 ps, takes
788 ps where run 10 took 692 ps. Hold through the hierarchy passes at both
corners (+0.1 ps at SS, +3.5 ps at FF), but at FF the flat clusters take the
issue, dispatch and spine groups 1.5 to 17 ps later than their own sign-off
does, the same gap of 15 to 20 ps that set the top's hold margin, and the
reset pins see 94.7 ps against their earliest budget of 100 ps.

Still open, with their causes:

- Load data into the ALU (-24.2 ps): the top delivers at 465 ps through nine
  repeaters, several of them ``BUFx2`` and ``BUFx3`` from the placement
  stage's slew repair, from load registers that the tree clocks about 50 ps
  after the cluster registers. The cluster takes 320 ps, since the load data
  go through the bypass into the ALU and its parity in the same cycle.
- Load tags across the die (-28.8 ps): 350 ps of top wiring from the south
  ports to the north clusters, where 213 ps was planned.
- The issue group (-7.9 ps) and the dispatch group, which arrives 31.5 ps
  after its budget although its paths meet timing (+8.6 ps).

Not tried yet: clocking the load registers at the cluster registers' time
(the load input leg had +43.5 ps at global route), and repeaters on M7 at
the specification's spacing for the load tags and load buses.

Release 1.0 and release 1.1
===========================

``make boundary-budgets`` ran in both release builds on the same cluster
layout (cluster runs 12 and 13 are identical) and the top's routes 13 and
16. Route 16 takes the port nets near zero slack to M5 and M7 in its first
global route (record of routes 14 and 15). The groups that miss in either
build are listed below, latest arrival at SS and earliest at FF, against
the budget, in ps.

===================== ====== ======= ============ ============
Group                 Corner Budget  Release 1.0  Release 1.1
===================== ====== ======= ============ ============
issue_valid           SS     760.0   877.5        830.4
dispatch_valid        SS     860.0   921.8        916.7
peer_result_valid     SS     650.0   654.1        668.7
load_data             SS     300.0   424.9        424.7
load_next_valid       SS     930.0   970.4        941.4
dispatch_valid        FF     35.0    78.9 (miss)  76.5 (ok)
spine_valid           FF     -45.0   -8.2         -13.2
spine_data            FF     -45.0   -10.4        -15.0
load_valid            FF     50.0    54.6 (ok)    44.7
load_data             FF     35.0    39.4 (ok)    32.6
rst_n                 FF     100.0   85.6         87.0
cluster_enable        FF     35.0    64.2 (ok)    45.0 (miss)
===================== ====== ======= ============ ============

At FF the dispatch group passes now, the spine groups miss because the
clusters take them from -23.9 and -32.3 ps rather than the -45 ps budgeted,
and the cluster enable group because the clusters take it from 35.5 ps.
The issue ready outputs miss at SS in both builds: the clusters drive them
by 326.5 ps, and the top takes them by 346.4 ps where the budget gives the
clusters until 410 ps.

Flat timing of release 1.1 passes in both modes at both corners (+1.0 ps
setup at SS, +3.1 ps hold at FF). The top's load buses still arrive at
424.7 ps against the 300 ps budget, unchanged by the new layers, since
their nets already had negative slack when the first global route started.
The next step is a set of budgets taken from these figures, with the
cluster closed again against them.

Budgets per port, from release 1.1
==================================

In release 1.1 six groups missed at each corner, but flat timing passed, so
the misses came from grouping. Split per port (``make -f scripts/hierarchy.mk
boundary-budgets-SS boundary-budgets-FF`` in the release 1.1 build, with
``BOUNDARY_CLUSTER_SDC`` set to that release's cluster constraints written
with each port on a line of its own, same values), a group's latest pin is
seldom its tightest one: ``load_parity`` arrives at 424.7 ps with 467 ps in
hand in the cluster, while ``load_data`` arrives by 275.9 ps and the cluster
takes it by 321.9 ps. At SS only ``dispatch_payload`` had no budget that both
levels met; at FF every port had one.

The cluster alone was timed per port on its sign-off database and extraction
(``scripts/port_slack.tcl``, column Alone: worst setup slack at SS, hold slack
at FF, under release 1.1's budgets). Comparing it with what the linked
clusters take showed that at FF the hierarchy takes an input up to 39 ps
later than the cluster alone (``dispatch_valid`` 39.4, ``spine_tag`` 37.4,
``issue_valid`` 34.7, ``load_valid`` 31.8 ps), and at SS ``load_next_tag``
and ``spine_tag`` 7.3 and 5.4 ps earlier. The new earliest budgets take that
difference, rounded up over 3 ps to the next 5 ps, as an allowance in the
cluster's constraints, and those two latest budgets take 10 ps. Which part of
the clock network makes the difference was not measured.

Arrival and taken are ``make boundary-budgets`` figures of release 1.1, in ps
from the cluster's reference register; for an output the arrival is the time
the cluster drives its pin and the taken time is the latest the top takes.
Latest and Earliest are the new budgets with their allowances (constraints of
commit abc31a9). For an output, Latest is the time by which the cluster
drives its pin.

==================== ======= ======== ===== ======= ======= ======== ===== ========
Port                 SS arr. SS taken Alone Latest  FF arr. FF taken Alone Earliest
==================== ======= ======== ===== ======= ======= ======== ===== ========
issue_valid          830.4   900.2    122.4 860     86.9    26.7     33.0  50 -40
issue_index          763.2   787.1    16.9  790     59.9    8.1      24.2  35 -15
dispatch_valid       810.9   926.9    26.3  850     110.8   52.0     22.4  75 -45
dispatch_index       852.7   882.6    14.0  880     101.3   48.7     22.5  70 -40
dispatch_payload     916.7   896.3    24.4  935     76.5    33.4     22.1  55 -25
issue_ready          326.5   439.9    43.8  400
issue_hold           219.4   317.6    162.9 285
wakeup_valid         258.6   346.4    63.4  330
wakeup_tag           215.2   305.7    154.4 280
result_valid         178.0   418.6    78.1  250
result_tag           182.8   377.6    65.3  250
result_data          209.7   749.5    22.5  250
result_parity        217.9   787.1    21.6  250
pending_r_valid      211.0   535.8    232.9 450
pending_r_tag        207.9   479.9    240.2 450
pending_p_valid      224.5   542.2    218.1 450
pending_p_tag        166.4   451.6    263.6 450
peer_pending_r_valid 632.6   958.0    239.2 700     102.4   -47.0    86.0  60
peer_pending_r_tag   662.7   934.7    210.0 700     90.8    -41.6    92.7  60
peer_pending_p_valid 652.7   985.5    245.5 700     116.1   -51.7    93.2  60
peer_pending_p_tag   656.8   944.4    211.5 700     106.6   -45.0    100.0 60
peer_result_valid    668.7   932.5    248.7 720     94.6    3.2      45.4  60
peer_result_tag      645.9   878.4    202.1 720     71.5    -4.1     65.7  60 -5
spine_valid          207.2   533.9    57.8  450     37.0    -48.2    33.0  0 -35
spine_tag            196.3   464.4    19.8  450 +10 -13.2   -23.9    16.3  -18 -45
spine_data           191.0   337.5    17.8  280     -15.0   -32.3    13.6  -22 -30
spine_parity         138.2   790.4    482.9 280     -8.1    -32.2    13.6  -22 -30
load_valid           439.0   546.2    55.2  480     88.3    -40.2    122.0 40 -35
load_tag             400.3   515.2    18.5  480     44.7    -61.0    105.8 20
load_data            275.9   321.9    19.9  300     32.6    -13.2    62.1  15 -20
load_parity          424.7   891.9    588.6 480     71.5    -26.0    85.6  15 -30
load_next_valid      929.0   1016.4   74.0  955     72.4    22.8     38.2  45 -25
load_next_tag        941.4   954.1    31.4  955 +10 62.2    23.3     42.2  40 -30
rst_n                648.8   1092.8   395.8 700     87.0    36.0     83.9  60 -25
cluster_enable       328.9   1100.1   576.3 520     80.5    35.5     19.0  55 -25
debug_valid          354.4   1006.5   486.4 520     45.0    -3.2     55.1  20 -20
debug_tag            426.9   981.4    428.3 520     71.7    15.3     36.0  40 -20
parity_inject        357.2   1049.3   537.2 520     71.7    -23.6    36.3  35
debug_done           166.3   566.7    263.5 450
debug_data           205.4   726.5    227.8 450
debug_parity_error   391.5   819.6    23.2  450
parity_error_valid   408.8   731.2    12.0  450
parity_error_tag     126.0   799.4    276.5 450
==================== ======= ======== ===== ======= ======= ======== ===== ========

On release 1.1's cluster database the new constraints leave five misses
(``scripts/port_slack.tcl``): ``dispatch_payload`` -50.6, ``wakeup_valid``
-16.6, ``issue_index`` -13.1 and ``dispatch_index`` -6.0 ps at SS, and
``spine_tag`` -1.7 ps at FF. The cluster is closed again against them in the
next clean build; its result is recorded below when it is in.

The cluster closed against the per-port budgets
===============================================

The release 1.2 build (``make release`` at commit abc31a9, record in
`Release 1.2 build from a clean checkout <release_1_2.rst>`_) closed every
port but one: the cluster's sign-off run misses setup at SS by -14.3 ps
(TNS -22.9 ps) on three endpoints, ``dispatch_payload[0]``, ``[1]`` and
``[21]`` into the payload macro's ``wdata_in``, and meets hold at FF by
+0.4 ps, on ``dispatch_payload[45]`` into the same macro. The port runs
straight to the macro pin (bits 0 to 6 also to the 32 destination-tag
copies). The macro's Liberty view gives 50 ps setup and 50 ps hold at every
corner, and the cluster's constraints add 10 ps of hold uncertainty and a
15 ps hold margin in the flow, against an earliest arrival of 30 ps. The
flow put two ``BUFx2`` hold buffers into the path, 117 ps at SS, which is
more than the miss.

Release 1.1's top left room on both sides of this port: it delivered the bus
at 916.7 ps at SS against a latest budget of 935 (18.3 ps to spare), and at
76.5 ps at FF against an earliest budget of 55 (21.5 ps). Commit 95ad8bf
gives 10 ps of each to the cluster: 925 ps latest and 65 ps earliest, with
the 25 ps hold allowance kept, so the cluster's constraint is 40 ps. Either
part alone would not clearly close the path: the 10 ps of setup is less
than the miss, and how much hold buffering 10 ps at FF saves depends on the
buffers the repair picks. The cluster is rebuilt with both in the next
clean build.

In the release 1.3 build (commit 95ad8bf) the cluster meets every port
budget at sign-off: setup +0.24 ps at SS, on ``parity_error_valid[0]``
against its 450 ps output budget, and +10.9 ps on the payload write, where
the release 1.2 build had -14.3 ps; hold +1.1 ps at FF, on
``issue_index[2]`` into the macro's read address. The payload write still
passes two hold buffers, so the gain came from the 10 ps of latest budget
and from placement, not from the earliest budget. The top built on this
cluster, and the boundary check against the per-port budgets, had not
finished when this record was written.

The boundary check on the release 1.4 build
===========================================

The release 1.4 build (``make release`` at commit 673e089, record in
`Release 1.4 build from a clean checkout <release_1_4.rst>`_) is the first
in which a top built on a cluster closed against the per-port budgets
reached the boundary check. At SS every group lies within its budget. At
FF every group's earliest arrival does, and one group fails on what the
linked clusters take.

=============== ====== ====== ======= ====== ========================
Group           Corner Budget Arrival Taken  Verdict
=============== ====== ====== ======= ====== ========================
every group     SS     -      -       -      31 groups within
``issue_index`` FF     35     70.6    44.7   MISS, taken above budget
=============== ====== ====== ======= ====== ========================

The cluster's tightest hold path runs from ``issue_index`` through its hold
buffers into the payload macro's read address, which the cluster alone
meets by +2.9 ps at FF with its constraint of 20 ps (35 ps less the 15 ps
allowance). Alone it therefore takes the port at 17.1 ps, and in the
hierarchy at 44.7 ps, 27.6 ps later. The 15 ps allowance had been set from
release 1.1's figures, where the linked clusters took the port at 8.1 ps,
with the release 1.1 cluster's own constraint. The cause of the
larger difference on the macro path was not analysed further, since the
build's databases were lost with their machine; a likely part is the top's
clock path into the cluster, derated late for the macro and early for the
reference register, which the cluster alone does not see.

Commit 6914e85 sets the allowance to 30 ps, the measured difference rounded
up, and the earliest budget to 50 ps, between the top's 70.6 ps and the
44.7 ps that the clusters take, so that the cluster's constraint stays at
20 ps and its build is unchanged. In release 1.5 (commit 6914e85, record
in `Release 1.5 build from a clean checkout <release_1_5.rst>`_) the
cluster repeats release 1.4's, the top delivers the port at 72.8 ps, and
the clusters take it at 44.7 ps, so the check passes at FF with 22.8 ps
left to the top and 5.3 ps to the cluster, and every group passes at FF::

    issue_index            input      50.0      72.8      44.7      35.3  ok    g_cluster[3].u_cluster/hold10481/A
    PASS boundary budgets FF: 31 groups within their budgets, report build/hierarchy/flat/boundary_FF.txt

=============== ======================== ==========================
``issue_index`` Release 1.4 (35 - 15)    Release 1.5 (50 - 30)
=============== ======================== ==========================
Budget, FF      35 ps                    50 ps
Cluster's delay 20 ps                    20 ps
Arrival / taken 70.6 / 44.7 ps, MISS     72.8 / 44.7 ps, within
Groups within   30 of 31 at FF           31 of 31 at FF
=============== ======================== ==========================

The check at SS
===============

After the release 1.5 run the check's SS half was found to have timed hold
since commit 38d5e9c: the pattern that reads the budgets stored each delay
line's ``-min`` or ``-max`` in the variable that holds the corner's side,
and the last line read is a ``-min`` line (record of release 1.5). The SS
verdicts of the release 1.3, 1.4 and 1.5 builds therefore judged hold at
SS. With the fix, on release 1.5's databases, 8 of 31 groups fall outside
their budgets at SS.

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

Against release 1.1, on which the budgets were set, the top now delivers
``issue_index`` 42.7 ps later (805.9 against 763.2 ps) and
``dispatch_payload`` 39.7 ps later (956.4 against 916.7 ps). The cluster
was closed against the budgets, but the top is closed against the
cluster's views, which carry what the cluster takes, so the top's repair
leaves the scheduler buses on chains of ``BUFx2`` and ``BUFx3`` LVT
repeaters once they meet the views. Flat timing passes on every one of
these paths, by 10.0 ps at the least. For the budgets to hold, the top must
be timed against them at the cluster pins, either with views written from
the budgets for the top's repair, or with the budget differences as
setup margins on those pins; neither has been built yet.

The top closed against the budgets
==================================

Commit ed98f44 adds a fifth cluster view, the budget view, which the top's
flow reads at the slow corner in place of the slow view (specification,
cluster views). Its input setup values put every input at its budget, less
the allowance, and its clock-to-output tables put every output that does
not feed a peer cluster at its budget. Timed with sta on release 1.5's
routed top and sign-off SPEF, it showed the eight SS misses as negative
slack at the cluster pins: ``dispatch_index`` -43.2 ps, ``dispatch_payload``
-38.4, ``issue_ready`` -33.4, ``load_data`` -27.0, ``issue_index`` -26.1,
``load_next_tag`` -12.5, ``wakeup_valid`` -11.2 and ``issue_hold`` -7.4 ps.
A first form that also moved the result and pending outputs gave the peer
paths -230 to -269 ps, since the pending budgets (pin by 450 ps, peer input
by 700 ps) leave 250 ps of wire where the top takes about 430 ps behind an
output that is driven 200 ps early. Those outputs therefore keep their own
delay, and the peer inputs' budgets hold those paths.

Top route 20 is the top's flow at commit ed98f44 with seven threads on the
views of cluster run 17 (release 1.5's cluster), in a working checkout. Its
repair made the scheduler repeaters ``BUFx12f`` SLVT, where route 19 had
``BUFx2`` and ``BUFx3`` LVT chains::

    dispatch_index: dispatch_index[10] to g_cluster[2].u_cluster/input62/A
        repeater             39.9    643.0  place24567/Y (BUFx12f_ASAP7_75t_SL)
        repeater             37.4    725.7  place24566/Y (BUFx12f_ASAP7_75t_SL)

The flow's global route read +18.6 ps against the budget view, and the
router ended at 0 violations (4,257, 443, 271, 2, 0). ``signoff run --only
slack,parasitics`` on its database read +23.3 ps of setup and +4.3 ps of
hold, on the slow and fast views. The boundary check, run with release
1.5's cluster sign-off run, passed at both corners::

    PASS boundary budgets SS: 31 groups within their budgets, report build/hierarchy_trial/flat/boundary_SS.txt
    PASS boundary budgets FF: 31 groups within their budgets, report build/hierarchy_trial/flat/boundary_FF.txt

The eight groups that missed at SS, the top's arrival (inputs) or the time
the top takes the pin (outputs), in ps:

==================== ====== ====== ================== ========
Group                Kind   Budget Route 19, rel. 1.5 Route 20
==================== ====== ====== ================== ========
``issue_index``      input  790    805.9, MISS        763.5
``dispatch_index``   input  880    915.2, MISS        834.7
``dispatch_payload`` input  925    956.4, MISS        903.4
``load_data``        input  300    304.5, MISS        270.1
``load_next_tag``    input  955    955.8, MISS        939.2
``issue_ready``      output 400    366.2, MISS        468.0
``issue_hold``       output 285    284.3, MISS        353.7
``wakeup_valid``     output 330    318.6, MISS        384.8
==================== ====== ====== ================== ========

At FF the nearest group is ``issue_index`` at 67.6 ps against its 50 ps
budget (release 1.5: 72.8 ps). Hold at the top fell from +7.9 to +4.3 ps.
Route 20 had neither the full sign-off run nor flat timing; the release
build from a clean checkout at that commit runs both.

Why the budget view reads lower than the boundary check
=======================================================

On release 1.6's databases (route 20, cluster run 17) five input groups
were timed at SS in three sessions: the top on its sign-off database and
SPEF with the budget view in place of the slow view, the cluster alone as
``flow/exu_cluster/abstract.tcl`` times it, and the linked hierarchy opened
as ``scripts/boundary_budgets.tcl`` opens it. Each group is taken at its
worst pin in the boundary check, which is also its worst pin on the view.
The view's setup slack lies 18.4 to 23.8 ps below the boundary check's
margin (budget less arrival), where release 1.5 had shown 7 to 22.5 ps:

==================== ======================================== ========= ============= ==========
Group                Pin                                      View (ps) Boundary (ps) Difference
==================== ======================================== ========= ============= ==========
``issue_index``      ``g_cluster[2]`` ``issue_index[1]``      +5.4      +26.5         21.1
``dispatch_index``   ``g_cluster[2]`` ``dispatch_index[0]``   +27.0     +45.3         18.4
``load_data``        ``g_cluster[3]`` ``load_data[35]``       +6.1      +29.9         23.8
``dispatch_payload`` ``g_cluster[2]`` ``dispatch_payload[1]`` +2.0      +21.6         19.6
``load_next_tag``    ``g_cluster[0]`` ``load_next_tag[2]``    -6.3      +15.8         22.1
==================== ======================================== ========= ============= ==========

The difference splits into the terms below, which add up to it within
0.001 ps for every group. A positive term makes the boundary check the more
lenient of the two.

=================================================== ====== ====== ====== ====== ======
Term (ps)                                           issue  disp.  load   disp.  load
                                                    index  index  data   payl.  next
=================================================== ====== ====== ====== ====== ======
Clock at the cluster's clock pin, late less early   30.6   30.6   32.3   30.6   32.3
Reference latency of the view less the check's      -6.9   -6.9   -6.9   -6.9   -6.9
Cluster clock tree, linked less alone               -0.9   -0.9   -1.3   -0.9   -1.3
Launch reference of the top, port groups            -1.7   -1.7   0      -1.7   -1.7
Top data path and last wire, view less linked       -0.1   -2.7   -0.3   -1.5   -0.3
=================================================== ====== ====== ====== ====== ======

The largest term is the derate on the capture clock. On the view the top
captures at the early arrival (0.95) at the cluster's clock pin, and the
boundary check counts from the late arrival (1.05) at the reference
register. Between the ``clk`` port and the pin the spread is 7.6 ps at the
port's driving cell and 23.0 or 24.7 ps along the trunk and branch buffers,
more for the clusters at the north and south ends (0 and 3) than for the
middle row (2). Clock reconvergence pessimism removal returns none of it,
since launch and capture share only the ``clk`` port.

The second term works the other way. ``abstract.tcl`` reads the
constraints before the parasitics, so ``at_mean_arrival`` picks its
register (``u_execute/u_alu/select_and``) on timing without wires. With
the SPEF read that register's late latency is 277.6 ps, where the register
nearest the mean lies at 270.7 to 270.8 ps. Every input setup value of the
view carries the 277.6 ps, so the view is 6.9 ps lenient at every input.
The smaller terms come from where the two measure. The view ends at the
cluster's pin, while the boundary check ends at the first cell inside it,
past 0.1 to 3.7 ps of the cluster's own wire. For groups launched at a top
port, the top's reference register is a top register in the session with
views, and a cluster register in the linked session, 1.7 ps later.

The view could match the boundary check within about 1 to 3 ps. The
reference latency would be taken after the SPEF is read, the top's
late-less-early spread at the cluster pin (30.6 ps at the least, from an
earlier route) would be taken off every input setup value, and each pin's
wire to its first cell would be added to it. None of this is done. The
release 1.6 figures are what the view gives today, pessimistic by 18 to
24 ps in the top's repair.
