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
Figures of release 1.7, the previous design, are marked as such where
this layout has not measured them again.

=================== ==========================================================
Run                 Content
=================== ==========================================================
cluster run 21      layout of ``exu_cluster`` on the two-flag interlock, built
                    by ``make signoff`` at commit 44fb954 from a clean
                    checkout, and its sign-off run with ``--record``,
                    SIGNOFF PASS
route 23            layout of ``exu`` on the views of cluster run 21 in the
                    same run, closed against the cluster port budgets
                    through the budget view, and its sign-off run with
                    ``--record``, SIGNOFF PASS
hierarchy checks    ``make reset-check``, ``make scan-check``, ``make
                    flat-timing``, ``make boundary-budgets``, ``make
                    clock-tree`` and ``make idle-power`` in the same run, on
                    the final netlists and parasitics of cluster run 21 and
                    route 23
hand-off            ``make handoff-built`` on the final databases of cluster
                    run 21 and route 23, at commit 7d1fc5b
release 1.7         ``make release NUM_CORES=12`` at commit fe8c142, on the
                    RTL and constraints before the interlock and
                    ``scan_en`` changes
=================== ==========================================================

The budget view is a Liberty view of the cluster in which the setup value
of each input is at its port budget and the clock-to-output delay of each
output that does not face a peer cluster is at its budget. The top's flow
is closed on it at SS, so that the top meets the cluster port budgets. The
top's sign-off still uses the cluster's slow view.

Both levels are signed off by the sign-off command. The recorded sign-off
runs of cluster run 21 and route 23 end SIGNOFF PASS, and so do the release
runs on the same databases. The final DEF of each level equals that of
cluster run 20 and route 22, the layout of the previous hand-off, byte for
byte. Section `Open Items and Estimates`_ lists the open items.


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
block's registers of each clock, as the hand-off writes it beside each model
(``exu_<corner>.insertion``). The budgets count from the register nearest
that mean at sign-off. The figures count from the clock at the block's pin
as a chip times it behind the sign-off driver (``BUFx2_ASAP7_75t_R`` with
4 fF of load), so they leave out that driver's delay into the pin, which
the chip counts itself (section `Read-back`_). The models also carry the
insertion as the clock tree paths of their clock pins.

======== ================== ================== ==================================
Corner   ``clk`` (ps)       ``axi_clk`` (ps)   Run
======== ================== ================== ==================================
SS       457.3              456.6              route 23, hand-off
TT       349.2              338.0              route 23, hand-off
FF       289.8              268.8              route 23, hand-off
======== ================== ================== ==================================

Through the hierarchy at SS, with the sign-off driver at the port, ``clk``
reaches the block's 24,301 registers between 447.8 and 534.9 ps with a mean
of 489.2 ps and 87.1 ps of skew (``make clock-tree``, hierarchy checks). The
groups are listed below. The planned limits are 595 ps of insertion and
100 ps of skew. The same figures were not measured at TT or FF.

============================ ========= ========= ========= ========= =========
Sinks                        Count     Min (ps)  Max (ps)  Mean (ps) Skew (ps)
============================ ========= ========= ========= ========= =========
top registers                1,855     447.8     534.9     491.5     87.1
``g_cluster[0]``             3,741     477.0     515.2     488.0     38.2
``g_cluster[1]``             3,741     483.7     521.8     494.7     38.2
``g_cluster[2]``             3,741     473.1     511.2     484.1     38.2
``g_cluster[3]``             3,741     477.0     515.2     488.0     38.2
``g_cluster[4]``             3,741     484.0     522.2     495.0     38.2
``g_cluster[5]``             3,741     473.1     511.3     484.1     38.2
all registers                24,301    447.8     534.9     489.2     87.1
payload macro pins           12        519.4     530.4     524.3     11.0
============================ ========= ========= ========= ========= =========

The earliest top registers are the spine copies of ``g_cluster[2]`` in row 1
(447.8 ps), and the latest is ``spine_valid[2]`` of row 2 (534.9 ps).


Port Timing
===========

Budgets by interface
--------------------

The port budgets are stated port by port in the interface document, section
Top Ports. They are summarised below by interface, with the worst slack of
each group in the mode that times it, from route 23's sign-off run. The
table is produced by
``make port-timing`` (script ``scripts/port_timing.tcl``) on the sign-off
run's database and extraction, with the Liberty views that its timing
sessions read, setup at SS and hold at FF. Where a group has two figures,
the first is for the worst path from its inputs and the second for the
worst path to its outputs. Scan chain 26 is timed on ``axi_clk`` and the
other chains on ``clk``. Every hold budget is 0 ps.

================== ====== =========== ============== ============== ==============
Interface          Edge   Clock       Budget (ps)    Setup, SS (ps) Hold, FF (ps)
================== ====== =========== ============== ============== ==============
Scheduler, issue   north  ``clk``     input 500      +31.2          +15.5
and dispatch
Scheduler, ready,  north  ``clk``     output 560     +126.7         +100.4
hold and wakeup
Reorder buffer,    north  ``clk``     output 560     +327.0         +46.5
results
Load-store unit,   south  ``clk``     input 625      +33.4          +27.8
load return
Core reset and     north, ``clk``,    input 625,     +46.3 / +60.0  +24.7 / +134.5
scan               south  ``axi_clk`` output 625
Scan enable        south  ``clk``     input 5000 in  +3670.9        +31.5
                                      ``scan_shift``
AXI4-Lite          west   ``axi_clk`` input 1250,    +822.2 /       +6.1 / +59.0
                                      output 1250    +971.3
================== ====== =========== ============== ============== ==============

Route 23 meets setup and hold at SS, TT and FF in both modes, with +31.2 ps
of setup at SS (``dispatch_payload[93]`` into cluster 2) and +3.4 ps of hold
at FF.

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

The IR run of route 23 feeds the grid at the planned bump sites: pads of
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
measured drops are within their shares, and together they take 1.75%.

============= ======== ======================= ================================
Level         Share    Measured, SS            Run
============= ======== ======================= ================================
exu_cluster   1.0%     0.78% (4.90 mV)         cluster run 21
                       ``VDD``, 0.72% (4.55
                       mV) ``VSS``
exu           1.5%     0.97% (6.12 mV)         route 23
                       ``VDD``, worst in
                       ``g_cluster[2]``, and
                       0.92% (5.83 mV)
                       ``VSS``, worst in
                       ``g_cluster[3]``
============= ======== ======================= ================================

The drop holds only for bumps on these sites. Route 23 draws 105.7 mW at SS
on the workload, each of the six clusters taken at the 14.86 mW of cluster
run 21. Through the hierarchy at SS, the standard cells draw 8.75 mW while
the block is idle and 70.31 mW on the workload, a ratio of 12.4% against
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
hand-off of route 23, KLayout found both layouts and both abstracts
at the size and pin count of their databases (909 and 1,161 pins) and
confirmed that ``exu.gds`` holds the cluster's 196 cells with the geometry of
``exu_cluster.gds``. sta linked the three netlists (46,549, 22,034 and
301,322 leaf cells), found every loaded net annotated in all six parasitic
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
``BUFx2_ASAP7_75t_R``, as the cluster's views do. Each input carries the
capacitance range of its net, pins and wire, from the earliest to the
latest value, so that a chip's early timing drives the pin as sign-off
does. The clock-to-output delays stay without the derates, because the
chip's cell derates apply to them as at sign-off, and each table gives the
output's latest arrival at the output load of the constraints.

Every figure of the model is referred to the clock pin as a chip times it,
behind its own driver into the model's pin capacitance. The model session
takes each value from an ideal edge at the pin, and a drive step then times
the model in a wrapper behind the sign-off driver and moves every setup and
hold value, clock tree path, clock-to-output table and clock arrival by the
difference between that driver's delay into the lumped pin and its delay on
the extracted net. On the long AXI4-Lite nets the difference is several
picoseconds, since the extracted net's wire delay lies inside the driver's
response while an ideal edge crosses it separately. The values therefore
hold for the sign-off driver. A chip that drives a port through another
cell, or over a long wire of its own, sees that driver's own difference
between a lumped and an extracted load, which the model does not carry.

Each corner's model comes with an early model, ``exu_<corner>_early.lib``,
which differs from it only in its clock-to-output delays, each taken from
the output's earliest path. The chip reads the model with ``read_liberty
-max`` and then the early model with ``read_liberty -min``, in that order,
because sta links the block to the first library and takes the hold values
and the min delays from the second.

The two models are checked together, port by port, at SS, TT and FF. For
every port, the worst setup slack and the worst hold slack of a constrained
path on the models are compared with the same figures in the top's sign-off
run at the same corner. The sign-off figures are timed again on that run's
database, extraction and Liberty list, and they must agree with the run's
own list of endpoint slacks. The check fails on a difference of more than
3 ps either way, on a port that has a path on one side only, on any input
it cannot read, and unless 3 ps lies below the worst sign-off slack of a
port at each corner, for setup and for hold alike. Ports without a path on
either side (unused AXI address, protection and data bits, ``scan_en`` in
``func`` and the tied response bits) are listed by name. The check lists
every port outside the tolerance, and the values of a listed port must not
be used. The results of the hand-off of this layout are given below.

On route 23 the check passes at every corner, with each port's setup and
hold slack on the models within 0.3 ps of sign-off. The figures are listed
below. The sign-off column is the margin of the corner, the worst slack of
a port, and 32 ports had no path on either side at each corner.

======== ======== ============= ============= ===================== =====
Corner   Check    Sign-off (ps) Model (ps)    Largest difference    Ports
                                              (ps)
======== ======== ============= ============= ===================== =====
SS       setup    +31.2         +31.0         -0.2                  1,125
SS       hold     +28.6         +28.4         -0.2                  1,125
TT       setup    +166.5        +166.3        -0.3                  1,125
TT       hold     +16.5         +16.3         -0.2                  1,125
FF       setup    +233.3        +233.1        -0.2                  1,125
FF       hold     +6.1          +5.9          -0.3                  1,125
======== ======== ============= ============= ===================== =====

The models are abstract views. The top's model holds the clusters through
their own models, and no model covers ``scan_shift``.


Open Items and Estimates
========================

The items below are open in the project's own checks. Each is listed with
its figure and run.

======================== ================================================ ==================
Item                     Figure                                           Run
======================== ================================================ ==================
ECO stage                ``make eco`` adds buffers to a copy of a routed  ECO runs on
                         database but is not part of the flow. It gave    release 1.7's
                         SIGNOFF PASS on release 1.7's layouts (cluster   layouts
                         run 17, +2.7 ps of setup at SS and +10.5 ps of
                         hold at FF, and route 20, +23.3 ps and +15.6
                         ps). Cluster run 21 and route 23 did not need
                         it. After detailed routing, timing is repaired
                         only by Vt swaps chosen on extracted wiring, 362
                         in the cluster.
Merged GDS               the standard cells used by both levels hold      hand-off,
                         each shape twice in ``exu.gds``, 21,260 shapes   route 23
                         in all, as the merge added the cluster's copies
                         of those cells to the kit's. The DRC deck passed
                         on this GDS in route 23.
Model drivers            the top's model holds exactly for the sign-off   hand-off,
                         driver ``BUFx2_ASAP7_75t_R``. Another driving    route 23
                         cell, or a long wire of the chip's own, differs
                         between a lumped and an extracted load by its
                         own amount, which the model does not carry.
======================== ================================================ ==================

The boundary check (``make boundary-budgets``, hierarchy checks) finds all
29 port groups of the clusters within their budgets at SS and at FF in
``func``, and ``scan_en`` within its budget in ``scan_shift``. The latest
arrival of ``scan_en`` at a cluster pin is 5,736.6 ps at SS against
7,500 ps, and its earliest 203.9 ps at FF against 0 ps. The clusters drive
their pending outputs by 259.0 ps at SS against their 330 ps budget, and
the top takes them at 370.8 ps. Flat timing of the linked hierarchy passes in both modes at SS and FF (``make
flat-timing``, hierarchy checks). Its worst slacks are listed below.

========== ====== ================ ===============
Mode       Corner Setup (ps)       Hold (ps)
========== ====== ================ ===============
func       SS     +42.7            +16.9
func       FF     +217.9           +3.4
scan_shift SS     +3,685.4         +16.9
scan_shift FF     +4,095.2         +3.4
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
- The clusters' power in the top's IR run is that of cluster run 21, not of
  each placement's own activity.
