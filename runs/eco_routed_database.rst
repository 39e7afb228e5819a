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
