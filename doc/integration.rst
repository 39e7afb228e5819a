.. ----------------------------------------------------------------------------
.. integration.rst
.. EXU datasheet for chip integration
.. ----------------------------------------------------------------------------

==================================================
EXU Integer Execution Block: Integration Datasheet
==================================================

.. sectnum::
   :suffix: .


Overview
========

The EXU is a hard block of 220.05 um x 495.45 um on ASAP7. It holds six
instances of the hardened partition ``exu_cluster`` (78.84 um x 157.68 um)
in two columns, and a spine of top logic between them. The core clock
``clk`` runs at 800 MHz and the register clock ``axi_clk`` at 400 MHz from
the same source. The function, the ports and the scheduler contract are
defined in the specification and the interface document. This datasheet
gives what the chip needs to place, clock, power and time the block.

Every figure names the run that produced it. The runs are listed below.

=================== ==========================================================
Run                 Content
=================== ==========================================================
release 1.7         ``make release NUM_CORES=12`` at commit fe8c142 in a
                    clean checkout, which made every run below in one run
                    and repeated release 1.6 exactly
cluster run 17      layout of ``exu_cluster`` and its sign-off run with
                    ``--record``, SIGNOFF PASS, made again by releases 1.6
                    and 1.7 with the same result
route 20            layout of ``exu`` on the views of cluster run 17, closed
                    against the cluster port budgets through the budget
                    view, and its sign-off run with ``--record``, SIGNOFF
                    PASS
release runs        ``signoff run --release`` on the databases of cluster
                    run 17 and route 20, SIGNOFF PASS at both levels
hierarchy checks    ``make reset-check``, ``make scan-check``, ``make
                    flat-timing``, ``make boundary-budgets``, ``make
                    clock-tree`` and ``make idle-power`` on the final
                    netlists and parasitics of cluster run 17 and route 20
hand-off            ``make handoff-built`` on the final databases of cluster
                    run 17 and route 20
=================== ==========================================================

The budget view is a Liberty view of the cluster in which the setup value
of each input is at its port budget and the clock-to-output delay of each
output that does not face a peer cluster is at its budget. The top's flow
is closed on it at SS, so that the top meets the cluster port budgets. The
top's sign-off still uses the cluster's slow view.

Both levels are signed off by the sign-off command. The recorded sign-off
runs of cluster run 17 and route 20 end SIGNOFF PASS, and so do the release
runs of both levels. Every step of release 1.7 passed, and the boundary
check passes at SS and FF. Section `Open Items and Estimates`_ lists the open items.


Clocks
======

Both clocks come from one source and share their waveform origin, so every
path between them is timed as a single-cycle synchronous path. The rising
edges of ``axi_clk`` must line up with every other rising edge of ``clk``.
No clock is generated inside the block.

=========== ======== ================ ===== ==================================
Clock       Period   Port             Layer Registers
=========== ======== ================ ===== ==================================
``clk``     1.25 ns  north, x 110 um  M5    clusters, spine, load path,
                                            register block core side
``axi_clk`` 2.5 ns   west, y 328 um   M4    AXI4-Lite protocol state
=========== ======== ================ ===== ==================================

Every port budget counts from the mean clock arrival at the block's own
registers. The registers of the scheduler, the load-store unit and the
reorder buffer that face the block must therefore be clocked at the block's
insertion delay. A neighbour clocked earlier loses the difference at the
block's outputs, and one clocked later loses it at the block's inputs.

The insertion at each corner is given below as the mean arrival at the
block's registers of each clock. The budgets count from the register
nearest that mean at sign-off.
The sign-off run drives the clock ports from a ``BUFx2_ASAP7_75t_R`` with
4 fF of load. The hand-off models are written from an ideal edge at the
clock pin, so their own figures are lower by that driver and the slower
edge it gives. The models also carry the insertion as the clock tree paths
of their clock pins, so the chip's timing of its own tree with the models
gives the figure for its own driver.

======== ================== ================== ==================================
Corner   ``clk`` (ps)       ``axi_clk`` (ps)   Run
======== ================== ================== ==================================
SS       493.8              510.9              route 20, BUFx2 at the port
TT       373.5              369.3              route 20, BUFx2 at the port
FF       307.5              288.6              route 20, BUFx2 at the port
SS       440.2              425.1              hand-off, ideal edge
TT       340.2              319.7              hand-off, ideal edge
FF       284.9              257.6              hand-off, ideal edge
======== ================== ================== ==================================

Through the hierarchy at SS, ``clk`` reaches the block's 24,019 registers
between 470.8 and 528.9 ps with a mean of 492.8 ps and 58.1 ps of skew
(``make clock-tree``, hierarchy checks). The groups are listed below. The
planned limits are 595 ps of insertion and 100 ps of skew. The same figures
were not measured at TT or FF.

============================ ========= ========= ========= ========= =========
Sinks                        Count     Min (ps)  Max (ps)  Mean (ps) Skew (ps)
============================ ========= ========= ========= ========= =========
top registers                1,855     470.8     528.9     493.8     58.1
``g_cluster[0]``             3,694     488.4     514.4     499.4     26.0
``g_cluster[1]``             3,694     480.3     506.4     491.4     26.0
``g_cluster[2]``             3,694     476.6     502.7     487.6     26.0
``g_cluster[3]``             3,694     488.4     514.4     499.4     26.0
``g_cluster[4]``             3,694     480.8     506.8     491.8     26.0
``g_cluster[5]``             3,694     476.0     502.0     487.0     26.0
all registers                24,019    470.8     528.9     492.8     58.1
payload macro clock pins     12        505.6     518.1     511.5     12.5
============================ ========= ========= ========= ========= =========

The earliest top registers are the spine copies of ``g_cluster[4]`` in row 0
(470.8 ps), and the latest is ``spine_valid[2]`` of row 0 (528.9 ps).


Port Timing
===========

Budgets by interface
--------------------

The port budgets are stated port by port in the interface document, section
Top Ports. They are summarised below by interface, with the worst slack of
each group in the ``func`` mode of route 20, from release 1.7's sign-off
run. The table is produced by
``make port-timing`` (script ``scripts/port_timing.tcl``) on the sign-off
run's database and extraction, with the Liberty views that its timing
sessions read, setup at SS and hold at FF. Where a group has two figures,
the first is for the worst path from its inputs and the second for the
worst path to its outputs. Scan chain 26 is timed on ``axi_clk`` and the
other chains on ``clk``. Every hold budget is 0 ps.

================== ====== =========== ============= ============== ==============
Interface          Edge   Clock       Budget (ps)   Setup, SS (ps) Hold, FF (ps)
================== ====== =========== ============= ============== ==============
Scheduler, issue   north  ``clk``     input 500     +34.4          +20.1
and dispatch
Scheduler, ready,  north  ``clk``     output 560    +136.5         +114.5
hold and wakeup
Reorder buffer,    north  ``clk``     output 560    +307.8         +42.7
results
Load-store unit,   south  ``clk``     input 625     +23.3          +28.2
load return
Core reset and     north, ``clk``,    input 625,    +41.9 / +54.7  +38.1 / +100.0
scan               south  ``axi_clk`` output 625
AXI4-Lite          west   ``axi_clk`` input 1250,   +781.8 /       +4.3 / +59.0
                                      output 1250   +916.7
================== ====== =========== ============= ============== ==============

Route 20 meets setup and hold at SS, TT and FF in both modes. Its worst
setup path runs from ``load_size[2]`` into the load path register
``u_load_path/g_port[1].data_q[40]`` (+23.3 ps at SS), and its worst hold
path from ``s_axi_wstrb[0]`` into the AXI4-Lite request register
``u_regs/request_full`` (+4.3 ps at FF).

In ``scan_shift`` both clocks run at 10 ns and every port has a budget of
5000 ps. No case analysis holds ``scan_en`` in this mode, so it is timed from
its port to the SE pin of every scan flop and clock gate, at the top and
through the clusters' timing views. ``func`` holds ``scan_en`` at 0.

Scheduler contract
------------------

The scheduler keeps the ten rules of the interface document, section
Scheduler Contract. It decides each cycle's issue and dispatch from its own
issue record and from block outputs that it has registered, never from
``issue_ready``, ``issue_hold``, ``wakeup_*`` or ``result_*`` in the cycle
they are driven, since the budgets leave no time for that. A payload entry
is issued no earlier than the edge after its dispatch write. A dependent is
accepted one edge after its producer in the same cluster, and two edges
after it in another cluster (three after a late producer), or one edge
after it speculatively, which costs exactly one cycle that the scheduler
predicts. A load consumer reaches R no earlier than the load's cycle on
``load_*``, because loads carry no interlock. A tag gets a new producer only
after the last write of the old one, and once every reader of the old value
has left R. Under these rules every result leaves on ``result_*`` four or
five cycles after its issue.


Resets
======

Both resets are synchronous and active low, and each needs its clock running
while it is asserted. They are independent, and either may be asserted alone
and in either order, because each domain samples the other's reset and both
ends of every crossing are cleared by either. The release sequence of each is
listed below, with edge r the first ``clk`` edge that samples ``rst_n``
high and edge b the first ``axi_clk`` edge that samples ``axi_rst_n`` high.

============= =========== ================= ==================================
Reset         Clock       Shortest pulse    After release
============= =========== ================= ==================================
``rst_n``     ``clk``     5 ``clk`` cycles  loads taken from cycle r+1,
                                            dispatch writes from cycle r+2,
                                            first issue accepted at edge r+3,
                                            AXI ready from the first
                                            ``axi_clk`` edge at or after r+2
``axi_rst_n`` ``axi_clk`` 1 ``axi_clk``     a write taken at edge b+1 and a
                          cycle             read one edge later, while the
                                            core keeps running
============= =========== ================= ==================================

The payload macros and their destination copies are not cleared by reset,
so after power-up every entry must be dispatched before it is issued. The
outcome of a transfer in flight at either reset is given in the interface
document, section Resets at the Ports. The four-state reset simulation of
the final netlists passes (hierarchy checks).


Scan
====

The block has 27 full-scan chains, which never cross a clock domain. Every
clock gate is open while ``scan_en`` is high. The chains were traced and
shifted in the final netlists by ``make scan-check`` (hierarchy checks), with
the lengths below.

=================== =========== ========== ========= ===================
Chains              Clock       Flops each Inverting Inputs
=================== =========== ========== ========= ===================
4c and 4c+1 of      ``clk``     924        no        ``scan_in[4c]``,
cluster c                                            ``scan_in[4c+1]``
4c+2 and 4c+3 of    ``clk``     923        yes       ``scan_in[4c+2]``,
cluster c                                            ``scan_in[4c+3]``
24                  ``clk``     928        no        ``scan_in[24]``
25                  ``clk``     927        yes       ``scan_in[25]``
26                  ``axi_clk`` 65         yes       ``scan_in[26]``
=================== =========== ========== ========= ===================

Each chain ends on ``scan_out`` of the same index. All scan ports and
``scan_en`` are on the south edge. ``func`` holds ``scan_en`` at 0 at both
levels. In ``scan_shift`` the ``scan_en`` port has an input delay of
5,000 ps, half the shift period, and the cluster pins have a budget of
7,500 ps, so the top's wiring may take up to 2,500 ps and each cluster has
the last quarter of the period to its SE pins. Inside the block the
boundary check counts ``scan_en`` in ``scan_shift``, with its latest
arrival at the cluster pins at SS against 7,500 ps and its earliest at FF
against 0 ps (``make boundary-budgets``, hierarchy checks).


Power
=====

Supply pins and grid
--------------------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are four M9
straps each, 4 um wide, from y 1.071 to 494.379 um. M8 and M9 carry supply
only. The grid is listed below from the top down.

======== ============== ============ ==========================================
Layer    Width (um)     Pitch (um)   Use
======== ============== ============ ==========================================
M9       4.0            50           the pins, ``VDD`` at x 19.5, 69.5,
                                     119.5 and 169.5 um, ``VSS`` at x 44.5,
                                     94.5, 144.5 and 194.5 um (left edges)
M8       1.6            10.8         between M7 and M9
M7       0.544          10.8         over the whole block, landing on the
                                     clusters' M6 strap pins
M5, M6   0.12, 0.288    5.4          spine straps, as inside the clusters
M1, M2   0.018          0.54         cell rails
======== ============== ============ ==========================================

Bumps and IR drop
-----------------

The IR run of route 20 feeds the grid at the planned bump sites: pads of
16 um in columns 25 um apart, alternately ``VDD`` and ``VSS``, in rows 50 um
apart. Each pad lands on the M9 strap of its own net and is fed at three
points 6 um apart along it. The pad centres are below, in the block's own
coordinates.

======== ============================ ===========================================
Net      Columns, x (um)              Rows, y (um)
======== ============================ ===========================================
``VDD``  21.5, 71.5, 121.5, 171.5     19.5 to 469.5 in steps of 50 (10 rows)
``VSS``  46.5, 96.5, 146.5, 196.5     19.5 to 469.5 in steps of 50 (10 rows)
======== ============================ ===========================================

The 2.5% static drop allowed at SS is shared between the levels. Both
measured drops are within their shares, and together they take 1.74%.

============= ======== ======================= ================================
Level         Share    Measured, SS            Run
============= ======== ======================= ================================
exu_cluster   1.0%     0.78% (4.90 mV)         cluster run 17
                       ``VDD``, 0.72% (4.55
                       mV) ``VSS``
exu           1.5%     0.96% (6.04 mV)         route 20
                       ``VDD``, worst in
                       ``g_cluster[2]``, and
                       0.91% (5.75 mV)
                       ``VSS``, worst in
                       ``g_cluster[3]``
============= ======== ======================= ================================

The drop holds only for bumps on these sites. Route 20 draws 104.8 mW at SS
on the workload, each of the six clusters taken at the 14.66 mW of cluster
run 17. Through the hierarchy at SS, the standard cells draw 8.60 mW while
the block is idle and 69.44 mW on the workload, a ratio of 12.4% against
the limit of 15%, and the payload macros 26.60 mW in both
(``make idle-power``, hierarchy checks).


Pins and Placement
==================

Pin map
-------

All signal pins sit on three edges. Their counts and spans in the hand-off
abstract are listed below, and the east edge has none.

======== ===== ========= ================ =====================================
Edge     Pins  Layers    Span             Groups
======== ===== ========= ================ =====================================
North    842   M5, M7    x 80.9 to 139.1  issue, dispatch, wakeup, results,
                         um               ``clk``, ``rst_n``
South    211   M5, M7    x 81.0 to 139.0  load return, scan, ``scan_en``
                         um
West     106   M4, M6    y 327.6 to 335.6 AXI4-Lite, ``axi_clk``,
                         um               ``axi_rst_n``
======== ===== ========= ================ =====================================

Placement and keep-outs
-----------------------

The block is placed whole as a hard macro. The hand-off views describe it
in R0, and the bump sites above are in that frame. Its abstract obstructs
M1 to M9 over the whole block, so no chip wire may cross it. The north and
south pins face the spine column of the block, 60 um wide, so the
scheduler, the reorder buffer and the load-store unit connect best from
directly above and below it, and the AXI master from the west. Note that the
abstract's obstructions end at x 218.97 um, which leaves a 1.08 um strip
inside the east edge open on every layer. The strip holds no shape of the
block, but the chip must add a routing blockage over it to keep its own
wires out of the outline.


Hand-off Views
==============

Contents
--------

``make handoff`` builds both levels to their final stage as ``make signoff``
does, then writes the views into ``build/handoff`` and reads every one of
them back. ``make handoff-views`` and ``make handoff-check`` do the last two
steps on databases that already exist, and ``make handoff-built`` runs both
without the flow targets, as the hand-off step of a release does. ``make
handoff-cases`` runs each read-back on a spoilt input, which must fail. The
manifest (``build/handoff/manifest.txt``) lists every view with its sha256,
and the generators with theirs.

=================== ===========================================================
Folder              Views
=================== ===========================================================
``gds``             ``exu_cluster.gds``, and ``exu.gds`` with the clusters'
                    layout merged in by the flow
``netlist``         each level's final netlist, and ``exu_flat.v``, the
                    ``exu_cluster`` module followed by the ``exu`` netlist,
                    which links as one design
``spef``            each level at SS, TT and FF, one extraction session each
``lef``             ``exu_cluster.lef``, the abstract the top was built on,
                    and ``exu.lef``, written from the top's database
``lib``             each level at SS, TT and FF in ``func`` mode, with the
                    clock arrival of the same corner beside each model
``sdc``             each level's ``func`` and ``scan_shift`` constraints,
                    each with a note of the budgets it holds
``cells``           the cell list, written by the cell list script
=================== ===========================================================

The cluster's models are the flow's slow, typical and fast views, on which
the top is signed off, each written in a session that loads one corner
alone. The budget view on which the top's flow was closed is not handed
off. The top's models are
written the same way, on the top's own parasitics with the cluster's model
of the same corner. The parasitics are extracted with the platform's via
resistances, as at sign-off. The kit's extraction rules hold one model, so
the three parasitic files of a level hold the same parasitics, and the
corner is carried by the libraries. The constraints take their port
reference from the sign-off command's SDC helper (``at_mean_arrival``),
which must be on hand where they are read.

Read-back
---------

Each view is read back by a tool other than the one that wrote it. In the
hand-off of release 1.7, KLayout found both layouts and both abstracts
at the size and pin count of their databases (909 and 1,161 pins) and
confirmed that ``exu.gds`` holds the cluster's 190 cells with the geometry of
``exu_cluster.gds``. sta linked the three netlists (46,075, 22,275 and
298,719 leaf cells), found every loaded net annotated in all six parasitic
files, and read all four constraint files without a warning.

Each model is timed by sta in a wrapper that places the block alone, with
the level's ``func`` constraints and the clock arrivals written beside the
model. The cluster's model is compared at SS with the worst setup slack on
a port path of the cluster's sign-off run, to within 50 ps. Its input
values are taken at the 80 ps slew that the top may deliver, so it is not
compared port by port.

``write_timing_model`` keeps no derate in a setup or hold value. The top's
model therefore takes each of these values again from the derated timing of
its own session, with each input behind the sign-off driver
``BUFx2_ASAP7_75t_R``, as the cluster's views do. The driver's own delay is
left out, since the chip counts its own driver. The clock-to-output delays
stay as written, without the derates, because the chip's cell derates apply
to them as at sign-off. Each clock-to-output arc holds a single delay, that
of the output's latest path. The chip's hold timing at an output therefore
takes that path less the early derate, where sign-off takes the output's
earliest path, and the model's hold slack at an output can read high.

The top's model is then checked port by port at SS, TT and FF. For every
port, the worst setup slack and the worst hold slack on the model are
compared with the worst slacks of the same port in the top's sign-off run
at the same corner. The sign-off figures are timed again on that run's
database, extraction and Liberty list, and they must agree with the run's
own list of endpoint slacks. The check fails on a difference of more than
10 ps either way, on a port that has a path on one side only, and on any
input it cannot read. The tolerance lies below the top's setup margin at
sign-off, which is 23.3 ps in route 20. It is larger than the hold margin
at FF, which is 4.3 ps in route 20. For each corner, ``make handoff-check``
reports the worst setup and hold slack of the model and of sign-off, and
the largest difference with its port.

Release 1.7 was handed off before this check. Its check compared the worst
setup slack on a port path at SS alone, with the values that
``write_timing_model`` wrote, and allowed 50 ps. Its results are listed
below.

=============== ============ ============ =========== ============
Model           Model (ps)   Sign-off     Difference  Inputs with
                             (ps)                     setup arcs
=============== ============ ============ =========== ============
exu_cluster, SS -5.3         +1.3         -6.6        721
exu, SS         +52.4        +23.3        +29.1       567
=============== ============ ============ =========== ============

On release 1.1's top the ten worst ports at sign-off were all inputs, and
that model read 42.0 to 54.3 ps above sign-off on them. The chip should
time the block flat until a hand-off passes the port check at every
corner. A change of the budgets without a new sign-off run fails the check.

The models are abstract views. The top's model holds the clusters through
their own models, and no model covers ``scan_shift``.


Open Items and Estimates
========================

The items below are open in release 1.7 and in the project's own checks.
Each is listed with its figure and run.

======================== ================================================ ==================
Item                     Figure                                           Run
======================== ================================================ ==================
ECO stage                ``make eco`` adds buffers to a copy of a routed  ECO runs on
                         database but is not part of the flow. On         cluster run 17
                         cluster run 17 an ECO with 16 hold and 3 setup   and on route 20
                         buffers routed clean, and its database gave
                         SIGNOFF PASS with +2.7 ps of setup at SS and
                         +10.5 ps of hold at FF. On route 20 one with
                         14 hold and 3 setup buffers gave SIGNOFF PASS
                         with +23.3 ps and +15.6 ps, and flat hold at
                         FF of +12.2 ps. Release 1.7 is built on
                         cluster run 17 and route 20 themselves, not on
                         the ECO databases. After detailed routing,
                         timing is repaired only by Vt swaps chosen on
                         extracted wiring, 89 in the cluster and none
                         in the top.
Merged GDS               the standard cells used by both levels hold      hand-off,
                         each shape twice in ``exu.gds``, 20,368 shapes   route 20
                         in all, as the merge added the cluster's copies
                         of those cells to the kit's. The DRC deck passed
                         on this GDS in route 20.
======================== ================================================ ==================

The partition budgets are no longer an open item. In release 1.7 the
boundary check passes at SS and FF, and every port group of the clusters
that is timed in ``func`` is within its budget (``make boundary-budgets``,
hierarchy checks). Release 1.7's constraints held ``scan_en`` at 0 in the
top's ``func`` mode and at 1 in ``scan_shift``, so no mode timed it and the
groups of the scan ports were not counted. The boundary check now counts
``scan_en`` in ``scan_shift``, as section `Scan`_ states. Flat timing of the
linked hierarchy passes in both modes at SS and FF (``make flat-timing``,
hierarchy checks). Its worst slacks are listed below. The ``scan_shift``
figures of release 1.7 do not cover the paths of ``scan_en``.

========== ====== ================ ===============
Mode       Corner Setup (ps)       Hold (ps)
========== ====== ================ ===============
func       SS     +21.7            +17.9
func       FF     +199.7           +4.3
scan_shift SS     +4,293.2         +35.2
scan_shift FF     +4,533.1         +8.2
========== ====== ================ ===============

The following views and figures rest on estimates.

- The payload macro ``fakeregfile_32x46`` has a typical-only Liberty view,
  derated by 10% in the cluster's constraints, so every SS and FF timing
  figure and every model that contains a cluster is an estimate. The macro
  also has no layout, and its cell in ``exu_cluster.gds`` and ``exu.gds`` is
  empty, so the block's GDS is incomplete until a layout for it exists.
- The three parasitic files of a level come from the kit's single
  extraction model and are not corner extractions.
- The models and abstracts are the abstract views described in section
  `Read-back`_, with the comparison against sign-off stated there.
- The clusters' power in the top's IR run is that of cluster run 17, not of
  each placement's own activity.
