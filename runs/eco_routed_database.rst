..
   ----------------------------------------------------------------------------
   eco_routed_database.rst
   ECO forms on the routed cluster database
   ----------------------------------------------------------------------------

==========================================
ECO forms on the routed cluster database
==========================================

Two forms of ECO on the routed database of cluster run 10 had failed: one
that added cells and ran the router, whose first pass grew past 1.9 million
markers and ran out of memory, and one that extracted in the routing
session, whose GDS lost three M2 shapes. Both were studied again on copies of
run 10's routed database, with four threads.

Cause of the 1.9 million markers
================================

``extract_parasitics`` rewrites every routed wire of the database it runs in
and drops the patch rectangles that the router had added for minimum area.
A router started afterwards sees minimum-area and spacing errors on almost
every net. The failed ECO extracted before it placed its cells and routed.
The table below compares the routed database with the same database after
one extraction, saved and opened again.

=============================================== ============= =================
Check                                           Routed        After extraction
=============================================== ============= =================
Nets whose stored wire encoding changed         -             45,358 of 45,358
Patch rectangles in the DEF routes              102,387       0
Wire centre lines and vias                      -             unchanged
``check_drc`` markers, box 0 to 40 um square    127           68,216
=============================================== ============= =================

At 30% of the router's first pass the failed ECO had 863,118 markers. A
session without extraction, which had removed 17 nets' wires, had 339, and a
session without extraction that added 16 buffers and resized 4 cells had
224. The guides were all present (568,428 read by the router), and
``5_2_route.odb`` holds no fill cells. The same mechanism lost the three M2
shapes of the second form. So every choice made on extracted wiring is now
made in a session of its own on a copy of the database, and the session that
edits and writes the database never extracts (``flow/lib/vt_swap.tcl``,
``flow/lib/vt_swap_select.tcl``).

Buffers on the routed database
==============================

A recipe in two sessions was tried: a timing session that extracts and
writes the changes (16 hold buffers ahead of register data pins with setup
room, 4 cells one drive up), and an editing session that removes the fill,
starts an incremental global route, applies the changes, legalizes only the
new and resized cells (every other cell held FIRM), ends the incremental
global route, routes, fills and writes the database.

Up to the end of the incremental global route it did what was asked: 20
cells moved, each at most 0.8 um, the wires of exactly 40 nets were removed
and rerouted globally, and the other 45,334 nets kept identical wire
encodings (a CRC of each net's wire data). The router's first pass then
stood at 224, 343 and 428 markers at 30, 60 and 80%, and stopped after 90%
with ``[ERROR DRT-1231] Pin u_regfile/g_entry\[45\].u_entry/word\[28\]$_DFF_P_/SE
does not have access point``. That pin is on an untouched scan enable net,
about 8 um from the nearest change, on a register that straddles the edge of
a routing region, where the net's M2 segments are cut. The session took
25 minutes and 16.3 GB.

Not tried: the same session with an empty change list, which would tell
whether any incremental route of this database in a fresh session stops the
same way; and removing that net's wires. The scripts are not part of the
flow, and setup and hold at both levels are repaired before detailed routing
and by Vt swaps after it. An ECO stage that adds cells to a routed database
remains open.

Incremental route in a fresh session
====================================

The same session with an empty change list, on a copy of run 11's routed
database, stopped the same way: 182 markers at 30% of the first pass, 290
at 60%, then ``[ERROR DRT-1231] Pin u_regfile/g_entry\[45\].u_entry/word\[30\]$_DFF_P_/SE
does not have access point`` after 24 minutes and 15.3 GB. The error
therefore comes from the incremental route of any fresh session. When the
nets already have wires, the router's first three passes keep them and work
in regions of 7 by 7 gcells (3.99 um) at offsets of 0, -2 and -5 gcells, and
in each region they take every pin that a kept wire touches there, with only
those of its access points that lie in the region. The scan enable pin of an
SDFHx1 is an M2 bar 1.02 um long. The scan enable net's M2 wire ends over
its right end at x = 59.85 um, a region edge, while the pin's access points
lie at its left end. Run 10's register sits in the same column. The routing
session never met this case, because its first pass takes its pins from the
global route.

The ECO now runs as three sessions on a copy (``make eco``,
``flow/lib/eco_select.tcl``, ``eco_access.tcl`` and ``eco.tcl``). The timing
session extracts and chooses the buffers. The access session puts the 147
Vt-swapped cells back on the masters they were routed with and stores their
pin access; it builds the routing session's 514 classes of cells, where a
fresh session builds 521. The editing session gives each new cell the access
points of a placed cell of its class, removes the wires of the nets that
would meet such a region edge (227 on run 11's database), routes without
running pin access again, and swaps the cells back. The table below gives
the marker counts of both trials.

================================  ===================  ==================
Router                            Empty change list    20 buffers
================================  ===================  ==================
Markers at 30% of pass 0          182                  713
Markers at 60% of pass 0          290                  1,128
End of pass 0                     DRT-1231 (65-70%)    2,399
End of pass 1                     -                    596
Pass 2 at 70%                     -                    505
Peak memory                       15.3 GB              16.9 GB
================================  ===================  ==================

The trial with buffers (16 hold buffers of 12.7 to 14.0 ps at FF and 4 setup
buffers, chosen on extracted wiring) passed the point of the error and was
stopped during pass 2 by the kernel's out-of-memory killer, while a release
build ran beside it. Whether the stage ends with no markers is open: it never
reached the swaps back, the fill or the final marker check. 128 M1 spacing
markers stood unchanged through the first two passes, and a check of the
untouched routed database in a fresh session finds 123 markers in a 40 um
square where the routing session ended with none. The per-pass marker
reports and the count of nets left to route were added to ``eco.tcl`` after
this trial and have not run yet.

Three sessions on release 1.1's cluster
=======================================

``make eco`` ran once more, on a copy of release 1.1's routed cluster
(cluster run 13, ``5_2_route.odb``), at commit dccb417, with four threads
and the constraints of that commit, which carry the per-port budgets. Under
them the timing session found setup -53.8 ps at SS (the ``dispatch_payload``
fan-out into the destination tag copies) and hold -2.4 ps at FF, and chose 16
hold buffers (``BUFx2`` ahead of register scan and data pins within 20 ps of
hold at FF) and 4 setup buffers, each taking 10 to 24 of the tag copies'
loads off a payload net. The access session put the 147 Vt-swapped cells
back on their routed masters, and the editing session added the 20 cells,
gave them the access points of their classes, removed the wires of 227 nets
that met a region edge, and routed 267 nets. The cluster flow of the next
build ran beside it, and the machine kept at least 14 GB free.

=========================  ===========  ============  ==========
Router pass                Markers      Elapsed       Peak
=========================  ===========  ============  ==========
0                          1,719        about 27 min  16.5 GB
1                          491          about 22 min
2                          444 (481)    8 min 52 s
3                          4            7 min 9 s
4                          0            19 s
=========================  ===========  ============  ==========

The router took 1 h 8 min and the three sessions 77 min. The editing session
then put the 147 Vt swaps back (``FLW-0949``), placed 57,170 fill cells and
ended with ``FLW-0952 ECO: routed with 0 violations``; its final marker
report is empty. So the stage that adds cells to the routed cluster now
ends clean.

The buffers themselves did little: a timing session on a copy of the result
(``eco_select.tcl`` again) found setup -52.2 ps and hold -2.3 ps, where the
first had found -53.8 and -2.4 ps. The hold buffers only go between
registers, and the worst hold end is a ``spine_tag`` input; a ``BUFx2``
taking 24 of 34 loads leaves the payload net's own driver as weak as before.
Not run on the result: the flow's final stage, GDS, antenna check and a
sign-off run. Choosing better changes (the port paths, sizes, a stronger
driver) is open.

The same stage on the top
=========================

``make eco`` takes ``ECO_BLOCK`` (``exu_cluster`` or ``exu``) and runs the
same three sessions with that level's flow configuration. The timing
session now also takes hold ends that start at an input port or a macro
and end at a macro pin, finds a macro's bus pin by its bit
(``g_cluster[3].u_cluster/spine_data[89]``, where the first form of the
session stopped with ``STA-2200``), and sizes: on each path within the setup
margin, the buffer or inverter with the longest stage goes up two drive
strengths of its kind and threshold voltage, the flow's hold buffers aside.

On a copy of release 1.1's routed top (route 16), with release 1.1's cluster
views, four threads, 19:05 to 19:32 UTC:

- The timing session, extracting by itself, found setup +19.8 ps at SS and
  hold +8.9 ps at FF, and chose 16 hold buffers (ten on AXI write inputs to
  the register block, six from spine registers and a dispatch port to
  cluster pins) and one size (``wire9297`` ``BUFx12f`` to ``BUFx16f`` on
  the dispatch path).
- The editing session added 16 cells and resized one, removed the wires of
  42 nets at region edges, and routed 76 nets: 201, 10, 5 and 0 markers in
  22 min, 17.9 GB at the peak. The 4 Vt swaps went back, fill followed, and
  the session ended with ``FLW-0952 ECO: routed with 0 violations``.

Not run on the result: timing, the final stage, GDS, antenna check and a
sign-off run.

Selection on release 1.2's cluster
==================================

The cluster of the release 1.2 build misses sign-off by -14.3 ps at SS, on
three paths from ``dispatch_payload`` into the payload macro's write data
(``runs/release_1_2.rst``). The timing session was run on that routed
database twice, and agreed with neither sign-off nor the flow's final
report:

================================== ============= ===========
Timing of release 1.2's cluster    Setup, SS     Hold, FF
================================== ============= ===========
Sign-off run                       -14.3 ps      +0.4 ps
Flow's final report                -13.6 ps      -3.1 ps
Timing session, own extraction     -6.3 ps       -9.7 ps
Timing session, sign-off SPEFs     -6.3 ps       -7.3 ps
================================== ============= ===========

With the sign-off SPEFs, 1,001 names of clock nets and buffers, which hold a
``/`` (``clknet_2_1__leaf_u_payload/skid_clk``), were not found in the
routed database, so the clock tree kept no parasitics there. Both sessions
would have put hold buffers on ``dispatch_payload[45]``, ``[44]`` and
``[42]`` into the macro, which sign-off finds met, and would have slowed
the paths it finds failing. So the ECO was not routed on this database.
Making the timing session agree with sign-off (the names, the Liberty set,
the extraction) comes before the stage can close sign-off misses.

Why the timing session disagrees with sign-off
==============================================

The release 1.3 build's cluster was timed in short sessions of the same
kind on its routed and final databases, with the sign-off run's SPEFs. Each
row below changes one thing against the sign-off run, which times one
corner a session on its own copy of the final database.

============================================== ========= ========= ===============
Session on release 1.3's cluster               Setup, SS Hold, FF  Payload write,
                                                                   setup at SS
============================================== ========= ========= ===============
Sign-off run                                   +0.24 ps  +1.13 ps  +10.87 ps
Sign-off's database, SS alone, stock Liberty   +0.24 ps  -         +10.87 ps
The same, with OCV analysis set                +0.24 ps  -         +10.87 ps
The same, with sign-off's mended clock gates   +0.24 ps  -         +10.87 ps
Both corners, constraints after the SPEFs      +0.35 ps  +1.16 ps  +10.77 ps
Both corners, constraints before the SPEFs     +9.37 ps  +6.65 ps  +1.74 ps
Routed database, both corners, after the SPEFs -21.75 ps -11.67 ps +32.86 ps
The same, escaped names renamed as sign-off    +0.3 ps   +1.2 ps   not timed
Routed database, extracted in the session      +1.7 ps   +1.8 ps   not timed
============================================== ========= ========= ===============

Two faults explain the disagreement. The constraints take the reference
register's latency (``at_mean_arrival``) when they are read, so read ahead
of the parasitics they move every port path: by 9.1 ps on
``parity_error_valid[0]`` and 9.0 ps on the payload write. The timing
session read them before the sign-off SPEFs and not again; it now reads
them again after the SPEFs. The second fault was in the names: on the
routed database (``5_2_route.odb``, which the stage copies) 1,000 clock net
names of the SPEF were not found (``clknet_2_3__leaf_u_payload/skid_clk``).
The clock tree builder escapes the slash in the names it gives under a kept
module (``clknet_2_3__leaf_u_payload\/skid_clk``), the routed and final
databases both keep the escaped form (618 nets), and the sign-off run
renames every escaped name to the plain form on its own copy before it
extracts. Without those nets' parasitics the routed database timed 22 ps
worse at SS. The timing session now renames the same names on its copy of
the database before it reads the SPEFs (1,236 instances and nets on release
1.3's cluster), and leaves out any change on a renamed cell, since the
editing session keeps the escaped names. It then agrees with sign-off
within 0.1 ps at both corners. An earlier reading, that the 161 Vt swaps
after routing were missing from the routed database, was wrong: they are
made inside the routing stage, and the masters of ``5_2_route.odb`` and
``6_final.odb`` were compared instance by instance and found equal.

With its own extraction instead of the sign-off SPEFs, the session reads
1.5 ps more setup slack and 0.7 ps more hold slack than sign-off on the
same database, so the sign-off SPEFs stay the better input.

Sizes on release 1.4's cluster
==============================

On the release 1.4 build's cluster, with that build's sign-off SPEFs, the
timing session read +1.4 ps of setup at SS and +2.7 ps of hold at FF, where
the sign-off run gives +1.3 and +2.9 ps. It chose 16 hold buffers, 4 setup
buffers and 20 sizes. Two forms of the editing session failed on the sizes:

- The first stopped before routing, because no placed cell shared the
  access class of a resized cell::

      [ERROR FLW-0946] ECO: no placed cell shares the access class of u_payload/place10009 (BUFx8_ASAP7_75t_L R0 ...)

  The block had no ``BUFx8_ASAP7_75t_L`` in a row of that orientation. Sizes
  now go only to masters that the block places in both row orientations.
- The second, with that rule, aborted in the router's guide processing
  (``drt::io::GuideProcessor::coverPins``, an out-of-range index into the
  pin access of a cell). Nine of its 20 sizes were on cells that the flow's
  Vt swaps had moved to SLVT after routing; the access session puts such
  cells back on the masters they were routed with, and the editing session
  applies the swaps again after routing, which would have undone those
  sizes. A resized cell now keeps the master that the changes gave it. The
  cause of the abort itself was not found.

The stage was then run with the buffers alone (``ECO_SIZE_COUNT=0``).

Buffers on release 1.5's cluster, signed off
============================================

The stage ran with the buffers alone (``ECO_SIZE_COUNT=0``) on a copy of
cluster run 17's routed database, with release 1.5's sign-off SPEFs, and
then ``make eco-final`` streamed the edited database through the flow's
fill, final report and GDS merge. The timing session read +1.4 ps of setup
at SS and +2.7 ps of hold at FF (sign-off: +1.3 and +2.9 ps) and chose 16
hold and 4 setup buffers. Its first editing session was stopped by the
kernel for lack of memory (17.2 GB resident) while the release's hierarchy
checks ran beside it. Run again on an idle machine, the router's passes
gave 2,997, 631, 536, 2, 2 and 0 violations in about 70 minutes::

    [INFO FLW-0949] ECO: 89 Vt swaps applied again
    [INFO FLW-0952] ECO: routed with 0 violations

The final database was signed off with the cluster's configuration and
``-D results=`` naming the stage's results folder, in a folder of its own,
without ``--record``. Every check passed but slack::

    fail setup/func/SS -0.011674 ns (at least 0), issue_index[1] to u_payload/p_dest[5]$_SDFFE_PN0N_/D; 1 of 11306 endpoints miss, by 0.01167 ns in all
    SIGNOFF FAIL exu_cluster (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ============== ==============
Figure                          Cluster run 17 After the ECO
=============================== ============== ==============
Setup, func, SS                 +1.3 ps        -11.7 ps
Output setup, func, SS          +1.3 ps        +2.7 ps
Hold, func, FF                  +2.9 ps        +10.5 ps
Cells placed                    46,074         46,094
Router violations / DRC / LVS   0 / 0 / passed 0 / 0 / passed
Static IR drop, SS              0.78%          0.78%
=============================== ============== ==============

The hold buffers lifted the worst hold slack from +2.9 to +10.5 ps, but
the port's path into the destination-tag copy ``p_dest`` now misses setup
by 11.7 ps. This was first put down to the hold buffer on ``issue_index[2]``
ahead of the payload macro's read address. The sign-off path shows
otherwise: it runs from ``issue_index[1]`` through a setup buffer,
``u_payload/eco_setup_314377`` (``BUFx2``, 68.8 ps), which the session had
put ahead of seven loads of the port's net, among them the ``NOR2`` at the
head of the 32:1 select. Each of those pins had more than the 40 ps of room
that the session asks for, but the buffer took more than that. The ECO
database is therefore not signed off, and the release stays on the flow's
own database.

Setup buffers tried before they are chosen
==========================================

Commit 7f9146c makes the timing session insert each setup buffer on trial,
put the wire capacitance of the net that it splits on the buffer's output
net, and keep the buffer only if every pin behind it still has the 20 ps
setup margin. A refused buffer is taken out by hand, since
``remove_buffers`` left it in the database. On cluster run 17 with release
1.5's sign-off SPEFs, the session refused two of the five candidates::

    [INFO FLW-0943] ECO select: 7 loads of net114 not moved, -15.7 ps of setup behind the trial buffer
    [INFO FLW-0943] ECO select: 25 loads of u_payload/net10001 not moved, -48.3 ps of setup behind the trial buffer

The first is the buffer that failed sign-off above. With the other three
setup buffers and the same 16 hold buffers (``ECO_SIZE_COUNT=0``), the
editing session's router gave 2,970, 633, 530, 2, 2 and 0 violations, and
``make eco-final`` streamed the database. Its sign-off run, with ``-D
results=`` in a folder of its own and without ``--record``, ran beside the
release 1.6 build and passed::

    SIGNOFF PASS exu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ============== ============== ==============
Figure                          Cluster run 17 First ECO      ECO with trial
=============================== ============== ============== ==============
Buffers, hold / setup           -              16 / 4         16 / 3
Setup, func, SS                 +1.3 ps        -11.7 ps       +2.7 ps
Setup, func, TT / FF            +65.9 / +99.9  -              +68.6 / +102.3
Hold, func, FF                  +2.9 ps        +10.5 ps       +10.5 ps
Cells placed                    46,074         46,094         46,093
Router violations / DRC / LVS   0 / 0 / passed 0 / 0 / passed 0 / 0 / passed
Static IR drop, SS              0.78%          0.78%          0.78%
=============================== ============== ============== ==============

The stage is still not part of ``make signoff``: its database is a
signed-off alternative to cluster run 17 with more hold margin, and the top
of release 1.6 is built on run 17's views. The trial does not model the
wire resistance between the new buffer and its loads, and the hold buffers
are not tried in this way; both are left as they were.


The stage on route 20, signed off
=================================

``make eco eco-final ECO_BLOCK=exu`` ran on a copy of route 20's routed
database (release 1.6's top, whose DEF the working checkout's trial of
route 20 equals), with release 1.6's top sign-off SPEFs, four threads,
from 00:33 UTC. The timing session reads the top flow's views, so its setup
at SS is against the cluster's budget view, where it found -6.9 ps; hold at
FF was +4.3 ps, as in sign-off::

    worst slack max -6.9
    worst slack min 4.3
    [INFO FLW-0940] ECO select: hold 4.3 ps, s_axi_wstrb[0] to u_regs/request_full$_DFF_P_/D
    [INFO FLW-0943] ECO select: 2 loads of net26356 not moved, -15.7 ps of setup behind the trial buffer
    [INFO FLW-0942] ECO select: 14 hold and 3 setup buffers, 20 sizes in .../changes.tcl

Ten of the hold buffers sit on AXI4-Lite inputs into the register block,
two on scan paths between spine registers, one on a register block path
and one on ``issue_index[2]`` into cluster 0. The sizes took the repeaters
of the load-return and scheduler buses up one or two drive strengths.

The first form, with the 20 sizes, routed clean (608, 39, 7 and 0
violations in 20 min, 17.8 GB at the peak) but lost setup. Its sign-off
run read +5.5 ps at SS against route 20's +23.3 ps, on ``load_tag[10]``
into ``g_cluster[0]``'s ``load_next_tag[10]``, which route 20 met by more
than 33 ps. The editing session removes the wires of a resized cell's nets,
and the router put them back with more than twice the resistance, on lower
layers, where the global route had given them upper ones:

================================ ================= =================
Net on ``load_tag[10]`` (SS)     Route 20          First form
================================ ================= =================
``net26354``, from ``wire26356`` 1,769 ohm, 23 fF  4,299 ohm, 16 fF
``net495``, from ``input496``    1,107 ohm, 14 fF  2,399 ohm, 13 fF
================================ ================= =================

The run also failed ``levels`` and ``record``, because no sign-off run of
the cluster had judged the cluster's GDS in that checkout, so the clusters'
power was not counted (16.9 mW against 104.85 mW recorded) and its IR drop
and power are left out of the table below. That is a fault
of the run's setting and not of the database, and it was not repeated.

The second form took the buffers alone (``ECO_SIZE_COUNT=0``), as on the
cluster. It added 17 cells, rerouted 67 nets (397, 29, 5 and 0 violations
in 22 min) and, after a cluster sign-off run of run 17 in the same
checkout, passed::

    SIGNOFF PASS exu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the two sign-off runs are compared below.

============================ =============== =============== ===============
Figure                       Route 20        ECO, sizes      ECO, buffers
============================ =============== =============== ===============
Buffers, hold / setup; sizes -               14 / 3; 20      14 / 3; 0
Setup, func, SS              +23.3 ps        +5.5 ps         +23.3 ps
Setup, func, TT / FF         +150.8 / +214.8 +144.3 / +213.8 +149.4 / +213.8
Hold, func, FF               +4.3 ps         +15.7 ps        +15.6 ps
Cells placed                 22,269          22,286          22,286
Router violations            0               0               0
DRC / LVS                    passed / passed passed / passed passed / passed
Static IR drop, SS           0.96%           not counted     0.96%
Power, SS                    104.85 mW       not counted     104.85 mW
============================ =============== =============== ===============

The project's hierarchy checks were run on the second form's sign-off run
with cluster run 17's (``make boundary-budgets flat-timing-func-SS
flat-timing-func-FF`` with ``TOP_SIGNOFF`` on that run) and passed::

    PASS boundary budgets SS: 31 groups within their budgets
    PASS boundary budgets FF: 31 groups within their budgets
    PASS flat timing func SS: setup WNS 21.6 ps, TNS 0.0 ps, hold WNS 19.4 ps (limit 0 ps)
    PASS flat timing func FF: setup WNS 198.3 ps, TNS 0.0 ps, hold WNS 12.2 ps (limit 0 ps)

Through the hierarchy hold at FF rose from +4.3 to +12.2 ps. The hold
buffer on ``issue_index[2]`` leaves that group at 763.6 ps against its
790 ps budget at SS, as before, and ``load_data`` moved from 270.1 to
273.9 ps against 300. The scan_shift mode, the clock tree and idle power
were not run on it.

Sizing a repeater on a routed top therefore needs the new wire's layer kept
or its resistance predicted, and the stage sizes nothing at the top until
it does. Like the cluster's, the top's ECO database is a signed-off
alternative and not the release's database.
