..
   ----------------------------------------------------------------------------
   runs.rst
   Table of flow runs
   ----------------------------------------------------------------------------

====
Runs
====

Every flow run that reached a stage is listed below, newest last. Slacks are
at SS 0.63 V 100 C with the 5% derates, in ps; hold is at FF. A dash means that
the stage did not produce the figure. Area is the flow's design area, which at the top
includes the six clusters.

============================ ============ ============== ========== ====== ======== ===== ========= ========
Run                          Level        Stage reached  WNS        TNS    Hold WNS Over- DRC       Area
                                                                                    flow            (um2)
============================ ============ ============== ========== ====== ======== ===== ========= ========
synthesis 1                  exu_cluster  synthesis      -          -      -        -     -         5,033
placement 1                  exu_cluster  placement      -64.6      -145.1 -        -     -         -
placement 2                  exu_cluster  placement      -47.1      -50.4  -        -     -         -
placement 3                  exu_cluster  placement      -2.65      -2.65  -        -     -         -
placement 4                  exu_cluster  placement      +0.6       0      -        0 (1) -         5,338
clock tree trial             exu_cluster  clock tree     -40        -      +12.5    -     -         -
placement trial              exu          placement      -182.5     -28229 -        -     -         -
placement 2                  exu          placement      -171.2     -2996  -        -     -         -
placement 3                  exu          placement      -86.4      -237.8 -        -     -         -
placement 4                  exu          placement      +43.5      0      -        -     -         74,229
placement 5                  exu_cluster  placement      -2.95      -2.95  -        -     -         -
clock tree 1                 exu_cluster  clock tree     0          0      +14.9    -     -         -
global route 1               exu_cluster  global route   -          -      -        (2)   -         -
clock tree 2                 exu_cluster  clock tree     0          0      +14.9    -     -         -
placement 6                  exu_cluster  placement      -2.44      -4.18  -        -     -         -
clock tree 3                 exu_cluster  clock tree     -44.2      -72.3  +12.0    -     -         -
global route 3               exu_cluster  global route   -          -      -        0     -         -
placement 7                  exu_cluster  placement      -1.38      -1.38  -        -     -         5,458
clock tree 4                 exu_cluster  clock tree     0          0      +14.3    -     -         -
global route 4               exu_cluster  global route   +0.1       0      +15.0    0     -         -
route 4, first pass (5)      exu_cluster  sign-off       -102.5     -448.2 +5.6     0     31,532    5,861
clock tree 1 (top)           exu          clock tree     +0.7       0      +16      -     -         -
clock tree 2 (top)           exu          clock tree     -54.7      -414.6 -33      -     -         -
route 3 (top)                exu          detailed route -2.6 (3)   -2.6   +23.6    0     4,728 (4) -
clock tree 4 (top)           exu          global route   -          -      +14.8    -     -         -
global route 5 (top)         exu          global route   +12.2      0      +25.8    0     -         -
placement 8                  exu_cluster  placement      -4.71      -5.84  -        -     -         5,484
clock tree 5                 exu_cluster  clock tree     0          0      +4.9     -     -         -
global route 5               exu_cluster  global route   +0.08      0      -        0     -         5,903
route 5 (6)                  exu_cluster  sign-off       +1.98      0      +12.7    0     1,161     5,739
clock tree 6 (top)           exu          clock tree     -97.8      -2,470 +8.9     -     -         -
global route 6 (top)         exu          global route   +7.2       0      +29.7    0     -         -
route 6 (top) (7)            exu          sign-off       -55.8      -1,274 +7.5     0     4         77,180
placement 9                  exu_cluster  placement      -3.94      -3.94  -        -     -         5,482
global route 9               exu_cluster  global route   +0.86      0      -        0     -         5,903
route 9 (8)                  exu_cluster  detailed route -          -      -        0     27        -
global route 10              exu_cluster  global route   -1.2       -      +15.0    0     -         -
route 10 (9)                 exu_cluster  sign-off       +14.0      0      +10.4    0     0         5,910
global route 7 (top)         exu          global route   +8.6       0      +60.5    0     -         -
route 7 (top) (10)           exu          sign-off       -19.9      -80.1  +29.2    0     2         77,011
trial (top) (11)             exu          flat timing    -69.2      -2,912 +11.5    0     0         -
rehearsal (top) (12)         exu          global route   -61.6      -1,661 +51.7    0     -         -
global route 11              exu_cluster  global route   -14.4      -      +15.0    0     -         -
route 11 (13)                exu_cluster  sign-off       +12.0      0      +13.5    0     0         5,992
global route 8 (top)         exu          global route   -32.0      -293   +39.3    0     -         -
route 8 (top) (14)           exu          sign-off       -66.9      -1,063 +4.2     0     0         -
route 9 (top) (15)           exu          sign-off       -60.0      -906   -        0     0         -
clock tree 10 (top) (16)     exu          clock tree     -48.4      -802.4 +18.1    -     -         -
global route 10 (top) (17)   exu          global route   -12.0      -28.7  +45.4    0     -         -
global route 11 (top) (18)   exu          global route   -31.0      -171.7 +40.1    0     -         -
route 11 (top) (19)          exu          sign-off       -63.1      -1,613 -12.8    0     0         -
global route 12 (top)        exu          global route   -11.4      -27.8  +40.2    0     -         -
route 12 (top) (20)          exu          sign-off       -58.7      -122.9 +7.0     0     0         -
route 12 (21)                exu_cluster  sign-off       +12.0      0      +13.5    0     0         5,992
global route 13 (top)        exu          global route   -12.0      -28.7  +45.4    0     -         -
route 13 (top) (22)          exu          sign-off       -72.8      -120.6 +10.9    0     0         -
global route 14 (top) (23)   exu          global route   +41.8      0      +50.4    0     -         -
route 14 (top) (23)          exu          sign-off       +20.5      0      +9.2     0     0         -
global route 15 (top) (24)   exu          global route   +44.0      0      +49.3    0     -         -
route 15 (top) (24)          exu          sign-off       +22.4      0      +9.9     0     0         -
route 13 (25)                exu_cluster  sign-off       +12.0      0      +13.5    0     0         5,992
route 16 (top) (26)          exu          sign-off       +22.4      0      +9.9     0     0         -
route 14 (27)                exu_cluster  sign-off       -14.3      -22.9  +0.4     0     0         -
global route 15 (28)         exu_cluster  global route   -18.4      -28.3  -        0     -         -
route 15 (28)                exu_cluster  sign-off       +0.24      0      +1.1     0     0         6,009
global route 15b (29)        exu_cluster  global route   -15.0      -20.6  -        0     -         -
global route 17 (top) (30)   exu          global route   +59.4      0      +44.4    0     -         -
route 17 (top) (30)          exu          sign-off       +31.1      0      +7.9     0     0         -
route 16 (31)                exu_cluster  sign-off       +1.3       0      +2.9     0     0         6,009
global route 18 (top) (32)   exu          global route   +41.7      0      +40.2    0     -         -
route 18 (top) (32)          exu          sign-off       +5.4       0      +6.7     0     0         -
route 17 (33)                exu_cluster  sign-off       +1.3       0      +2.9     0     0         6,009
global route 19 (top) (34)   exu          global route   +43.7      0      +40.0    0     -         -
route 19 (top) (34)          exu          sign-off       +6.7       0      +7.9     0     0         -
ECO on run 17 (35)           exu_cluster  sign-off       -11.7      -11.7  +10.5    0     0         -
global route 20 (top) (36)   exu          global route   +18.6      0      +43.5    0     -         -
route 20 (top) (36)          exu          sign-off       +23.3      0      +4.3     0     0         -
ECO on run 17, trial (37)    exu_cluster  sign-off       +2.7       0      +10.5    0     0         -
ECO on route 20, sizes (38)  exu          sign-off       +5.5       0      +15.7    0     0         -
ECO on route 20 (39)         exu          sign-off       +23.3      0      +15.6    0     0         -
placement 10 (40)            exu_cluster  placement      -4.37      -5.56  -        -     -         -
global route 18a (41)        exu_cluster  global route   -16.8      -      +15.0    0     -         -
placement 11 (42)            exu_cluster  placement      -3.35      -3.54  -        -     -         -
global route 18 (42)         exu_cluster  global route   -10.4      -      +11.1    0     -         -
placement 12 (43)            exu_cluster  placement      -0.41      -0.41  -        -     -         -
global route 19 (43)         exu_cluster  global route   -3.9       -      +6.9     0     -         -
route 19 (43)                exu_cluster  sign-off       +1.5       0      +8.6     0     0         6,068
global route 21 (top) (44)   exu          global route   +29.3      0      +47.8    0     -         -
route 21 (top) (44)          exu          sign-off       +5.8       0      +10.8    0     0         -
global route 20 (45)         exu_cluster  global route   -4.9       -      +5.6     0     -         -
route 20 (45)                exu_cluster  sign-off       +1.5       0      +7.0     0     0         6,072
global route 22 (top) (46)   exu          global route   +24.8      0      +26.9    0     -         -
route 22 (top) (46)          exu          sign-off       +31.2      0      +3.4     0     0         -
placement 13 (47)            exu_cluster  placement      -0.41      -0.41  -        -     -         -
global route 21 (47)         exu_cluster  global route   -4.9       -      +5.6     0     -         -
route 21 (47)                exu_cluster  sign-off       +1.5       0      +7.0     0     0         6,072
global route 23 (top) (48)   exu          global route   +24.8      0      +26.9    0     -         -
route 23 (top) (48)          exu          sign-off       +31.2      0      +3.4     0     0         -
============================ ============ ============== ========== ====== ======== ===== ========= ========

(1) From a global route estimate on the placed database, not a routed run.
(2) Stopped in its overflow rounds; 918 overflows on M2 in a separate three-round route.
(3) At global route; detailed routing was stopped after its first pass.
(4) After the first pass of detailed routing.
(5) The sign-off run's router count; the router itself reported 36,916 after
    its first pass, and the DRC deck found 1,539.

(6) Four passes of detailed routing; the DRC column is the sign-off run's
    router count, and the DRC deck found 182.
(7) Built on the cluster's views from global route 5 and timed at sign-off
    with the views of route 5; the DRC column is the sign-off run's router
    count.
(8) The payload macro on the routing tracks (commit 51f0a0f); the router's
    count after its four passes. Global route 9 reported no hold violation.
(9) Repair at global route with a 30% slew margin, clock leaf sizes and
    scan port buffers, seven detailed routing passes and 152 Vt swaps after
    them (commit 31c5d66); SIGNOFF PASS. Global route 10's figures are after
    the route repair, on its estimate.
(10) Built on the views of cluster run 10, with scan_en buffered and setup
     and hold repaired with 60 and 40 ps margins (commit 08c43be); the DRC
     column is the sign-off run's router count.
(11) The spine copied by row, on views of run 10 taken at a 100 ps slew, the
     25 ps hold margin and the M7 keep-out; routed to 0 violations and timed
     flat with run 10 (WNS and hold are the flat figures at SS).
(12) On views of run 10 taken again from the derated timing; stopped at
     global route.
(13) Measured budgets with earliest arrivals; the routing stage's hook
     failed after the router and was finished on the routed copy it had
     written (record of route 8); 147 Vt swaps on extracted wiring; SIGNOFF
     PASS. Area is the flow's design area.
(14) On the views of run 11 (commit d5cbf49); 72 Vt swaps; the DRC column is
     the sign-off run's router count. Flat timing with run 11: -28.8 ps at SS.
(15) Route 8's clock tree database with the cluster's repair at global route
     (commit 11d285a); clock slew and scan port slew worse than route 8, and
     the repair taken out again. Hold was not read from this run.
(16) The top's registers aimed 20 ps before the clusters', register sinks
     clustered within 30 um and a buffer on each top chain's end, from route
     8's floorplan; stopped after the clock tree, on the estimate.
(17) Run 16 with each input's port buffer in the row at its pin (commit
     50d9363); stopped in its first detailed routing pass to leave memory
     for the release build, which carries its settings.
(18) Run 17 with the signal wires estimated on M6 and M7 before routing
     (commit ac56030); 2,308 buffers inserted at global route. Record of
     routes 10 and 11.
(19) ``signoff run --only timing,clocks,electrical`` on route 11; the DRC
     column is the router's count after its fifth pass.
(20) Route 10's placement with the leaf clock buffers moved to their
     registers; ``signoff run --only timing,clocks,electrical``, and the
     DRC column is the router's count after its fourth pass.
(21) Cluster run 12, the release build at commit 9cd38ad; its routing and
     figures repeat run 11's. Record of release 1.0.
(22) Route 13, the release build's top on the views of run 12, with route
     10's settings; the DRC column is the sign-off run's router count.
(23) Route 12's clock tree, with the first global route timed at a late
     net derate of 1.5 (commit e9e5604); ``signoff run --only
     timing,clocks,electrical``, and the DRC column is the router's count.
(24) Route 12's placement, with the leaf clock copies and the same derate
     (commit e9e5604); as (23).
(25) Cluster run 13, release 1.1; built at commit 0d1df66 in the release
     clone, whose cluster inputs equal e9e5604's; its routing and figures
     repeat runs 11 and 12. Record of release 1.1.
(26) Route 16, release 1.1 at commit e9e5604, from the top's synthesis on
     the views of run 13; its routing and figures repeat route 15. SIGNOFF
     PASS in the recorded and the release run.
(27) Cluster run 14, the release 1.2 build at commit abc31a9, closed against
     the per-port budgets; SIGNOFF FAIL on three payload bits into the
     macro. The build was lost with its machine before the top's sign-off.
     Record of release 1.2.
(28) Cluster run 15, the release 1.3 build at commit 95ad8bf, on the
     dispatch payload budget of 925 and 65 ps; 161 Vt swaps after routing.
     SIGNOFF FAIL on the structure check alone (the scan_in[3] port
     buffer). Record of release 1.3.
(29) Run 15 with an earliest dispatch payload budget of 70 ps, beside the
     release build; stopped in its second detailed routing pass.
(30) The release 1.3 build's top on the views of run 15, resumed from its
     clock tree database in the same clone; global route figures from the
     flow's report on the views. SIGNOFF FAIL on the levels check alone,
     since run 15 fails its own. Record of release 1.3.
(31) Cluster run 16, the release 1.4 build at commit 673e089, on the same
     budgets as run 15; its clock tree database equals run 15's, and the
     scan port buffer is written into its port. 89 Vt swaps; SIGNOFF PASS
     in the run at 5afdf98. Record of release 1.4.
(32) The release 1.4 build's top on the views of run 16; 116 buffers at
     global route in 2,283 s. SIGNOFF PASS. Record of release 1.4.
(33) Cluster run 17, release 1.5 at commit 6914e85, on twelve threads; its
     router passes, Vt swaps and sign-off figures repeat run 16. SIGNOFF
     PASS in the recorded and the release run. Record of release 1.5.
(34) Route 19, release 1.5, with the slew repair in the clock tree stage;
     32 buffers at global route in 982 s. SIGNOFF PASS in the recorded and
     the release run. Record of release 1.5.
(35) ``make eco eco-final`` with 16 hold and 4 setup buffers on run 17's
     routed database; signed off in a folder of its own without
     ``--record``. Record of the ECO forms.
(36) The top's flow against the cluster's budget view (commit ed98f44) on
     run 17's views, seven threads; the DRC column is the router's count,
     and sign-off ran only its slack and parasitics checks. Record of the
     cluster port budgets. Release 1.6 built the same layout, with the same
     DEF, on its own cluster run 17, and its full sign-off run gave the
     same slack (record of release 1.6). Release 1.7 built both layouts
     again with the same views and DEF, and the same sign-off figures
     (record of release 1.7).
(37) ``make eco eco-final`` with setup buffers tried before they are chosen
     (commit 7f9146c): 16 hold and 3 setup buffers on run 17's routed
     database, SIGNOFF PASS without ``--record``. Record of the ECO forms.
(38) ``make eco eco-final ECO_BLOCK=exu`` on route 20's routed database
     with 14 hold and 3 setup buffers and 20 sizes; the resized repeaters'
     nets came back on lower layers. SIGNOFF FAIL on ``levels`` and
     ``record`` alone, since no cluster run had judged the cluster's GDS in
     that checkout. Record of the ECO forms.
(39) The same with the buffers alone (``ECO_SIZE_COUNT=0``), SIGNOFF PASS
     without ``--record``. Record of the ECO forms.
(40) The first start of cluster run 18, on the interlock flags (commit
     31cd63c), twelve threads; the outline grew with the area to 79.11 x
     158.22 um and the floorplan check failed at 45.8%. Record of run 18.
(41) The second start, on the outline fixed at the freeze (commit 23ab906),
     placed at -0.52 ps; stopped in its third detailed routing pass, since
     ``scan_en`` drove all 3,805 SE pins unbuffered. Record of run 18.
(42) The third start, with the ``scan_en`` case analysis dropped in the
     flow (commit 78cece4); ``scan_en`` drives one port buffer. In its third
     detailed routing pass when the record was written. Record of run 18.
(43) Cluster run 19, the two-flag interlock (commit 6ee677f), twelve
     threads from synthesis; sign-off failed on hold in ``scan_shift`` alone,
     ``scan_en`` to two SE pins, -7.5 ps at FF. Record of runs 19 and 20.
(44) The top on run 19's views, seven threads; sign-off failed on hold in
     ``scan_shift`` (``scan_en`` to spine SE pins, -28.7 ps at FF) and on
     ``levels``. Record of runs 19 and 20.
(45) Cluster run 20 from run 19's placement with ``scan_en`` timed from the
     clock tree on (commit 5a74037), eight threads; SIGNOFF PASS. Record of
     runs 19 and 20.
(46) The top on run 20's views (commit 4ea4b47), seven threads; SIGNOFF
     PASS. Record of runs 19 and 20.
(47) Cluster run 21, ``make signoff`` at commit 44fb954 from a clean
     checkout on twelve threads, with the pending outputs' budget at 330
     ps; its final DEF equals run 20's byte for byte. SIGNOFF PASS. Record
     of run 21 and route 23.
(48) Route 23, the same ``make signoff`` on seven threads; its final DEF
     equals route 22's byte for byte. SIGNOFF PASS. Record of run 21 and
     route 23.

Placements 5 and 6 and clock trees 1 to 3 are on commit 60b83e7 (destination
copy with a reset term); placement 7 and later on the frozen RTL (df512c3).
Top runs 1 to 4 are on the placed cluster's views, run 5 on views from
clock tree 4. Route 4 is the database of the cluster's first sign-off run.
Placement 8 and later are on commit 946bd4f (parity check from the operand
register, register file placed by bit, SLVT clock trees, four detailed
routing passes). Global route 5 reported no hold violation but not its hold
slack.

The records of the runs that decided something:

- `First synthesis of exu_cluster <exu_cluster_synthesis.rst>`_
- `Placement of exu_cluster at 800 MHz <exu_cluster_placement.rst>`_
- `Clock tree trial of exu_cluster <exu_cluster_cts_trial.rst>`_
- `Placement of the exu top <exu_placement.rst>`_
- `Clock tree of exu_cluster <exu_cluster_clock_tree.rst>`_
- `Routing of exu_cluster <exu_cluster_route.rst>`_
- `Clock tree and global route of the exu top <exu_clock_tree.rst>`_
- `Sign-off run of exu_cluster <exu_cluster_signoff.rst>`_
- `Register file of exu_cluster placed by bit <exu_cluster_bit_placement.rst>`_
- `Routing and sign-off of the exu top <exu_route.rst>`_
- `Repair at global route and ECO of exu_cluster <exu_cluster_route_repair.rst>`_
- `Top rebuilt on the routed cluster's views <exu_route_7.rst>`_
- `Cluster port budgets through the hierarchy <exu_partition_budgets.rst>`_
- `Cluster run 11 and top route 8 on the measured budgets <exu_route_8.rst>`_
- `ECO forms on the routed cluster database <eco_routed_database.rst>`_
- `Top routes 10 to 12: clock lead, port buffers and wire estimate <exu_route_10.rst>`_
- `Release 1.0 build from a clean checkout <release_1_0.rst>`_
- `Top routes 14 and 15: port net layers and leaf copies <exu_route_14.rst>`_
- `Release 1.1 build from a clean checkout <release_1_1.rst>`_
- `Release 1.2 build from a clean checkout <release_1_2.rst>`_
- `Release 1.3 build from a clean checkout <release_1_3.rst>`_
- `Release 1.4 build from a clean checkout <release_1_4.rst>`_
- `Release 1.5 build from a clean checkout <release_1_5.rst>`_
- `Release 1.6 build from a clean checkout <release_1_6.rst>`_
- `Release 1.7 build from a clean checkout <release_1_7.rst>`_
- `Cluster layout with the interlock flags <exu_cluster_run_18.rst>`_
- `Cluster runs 19 and 20 on the two-flag interlock <exu_cluster_run_19.rst>`_
- `Cluster run 21 and route 23 from a clean checkout <exu_signoff_run_21.rst>`_
