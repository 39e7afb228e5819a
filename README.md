# EXU

The EXU is the integer execution block of a 96-core server chip. It holds six
identical execution clusters, each with its own copy of the 64-bit physical
register file, a single-cycle RV64I ALU pipe and a 32-entry payload store, and
a top-level spine that registers every result once and broadcasts it to the
other five copies. Two load-return buses are aligned at the top and written to
every copy as well, so each copy takes eight writes per cycle. The cluster,
`exu_cluster`, is one hardened partition placed six times by the top, `exu`.
The block is built on ASAP7 at 800 MHz with the yield-approved cell list.

![exu routed](doc/images/exu_6_final.png)

The picture shows the routed top of route 22 on cluster run 20, whose
final DEFs route 23 and cluster run 21 repeat byte for byte, drawn by
`make picture`: the six clusters (green) in two columns, with the east
column mirrored, and the spine between them holding the register block (cyan), the
three copies of the spine registers (red), one beside each cluster row, and
the load path (orange) at the south end. The routed cluster is in
[doc/images/exu_cluster_6_final.png](doc/images/exu_cluster_6_final.png) by
unit, and with its routing and the router's markers in
[doc/images/exu_cluster_6_final_routing.png](doc/images/exu_cluster_6_final_routing.png);
the top's routing is in
[doc/images/exu_6_final_routing.png](doc/images/exu_6_final_routing.png).
The static VDD drop of each sign-off run at SS is drawn, blue for none and
red for the run's worst, in
[doc/images/exu_cluster_ir_drop.png](doc/images/exu_cluster_ir_drop.png) and
[doc/images/exu_ir_drop.png](doc/images/exu_ir_drop.png).

## Status

The design is signed off. One `make signoff` from a clean checkout of
commit 44fb954 gives SIGNOFF PASS at both levels, and every project script
passes: cluster run 21 on twelve threads and top route 23 on seven
([record](runs/exu_signoff_run_21.rst)). The flow inputs and the sign-off
configuration of this commit are those of 44fb954. The final DEF of each
level equals that of cluster run 20 and route 22 byte for byte. The release
runs (`signoff run --release`) of both levels and the hand-off step were run
on the same databases at commit 7d1fc5b, which differs from 44fb954 in the
hand-off scripts and documents alone. The design differs from release 1.7
in these ways:

- The interlock holds an operation only for peer operations that were
  already in a peer's P or R stage in its own first P cycle, with two flags
  per source and peer that follow each such operation from the peer's P
  stage to its R stage, and a hold ends after 63 consecutive cycles, so no
  schedule holds a cluster for ever and a younger producer never holds a
  reader (specification, registered interlock; interface, outcome table).
- `scan_en` is timed in `scan_shift` at both levels, from 5,000 ps at the
  top's port against a budget of 7,500 ps at the cluster pins, and both
  flows keep its hold from the clock tree on.
- The hand-off writes the top's timing model with derated setup and hold
  values, the capacitance range of each input's net and an early model for
  hold, and refers every value to the clock pin behind the sign-off driver.
  Both models are checked against sign-off port by port at SS, TT and FF
  within 3 ps, and every port lies within 0.3 ps.
- The clusters' pending outputs have a budget of 330 ps, which leaves the
  top 370 ps of wire to the peers' 700 ps input budget.

Project checks on these layouts: flat timing through the linked hierarchy
passes in both modes at SS and FF, with +42.7 ps of setup at SS and +3.4 ps
of hold at FF in `func`. The boundary check finds all 29 `func` groups
within their budgets at SS and FF, and `scan_en` within its budget in
`scan_shift` (5,736.6 ps at SS against 7,500 ps, earliest 203.9 ps at FF
against 0). The clock tree check (447.8 to 534.9 ps, 87.1 ps of skew), the
reset and scan shift simulations, the cell lists, the cluster's floorplan
check, the idle power check (12.4%, 8.75 against 70.31 mW of standard-cell
power at SS) and every hand-off read-back pass.

What has been run on this commit's RTL: every bench run passes at the top
level, with the throughput and latency figures unchanged (6.0, 2.0, 1.0,
2.0 and 5), including the `hold_*` cases in which two clusters held each
other for ever or a younger producer held a reader before the change, which
fail on the RTL before it. The Murphi model's eleven runs end as expected,
with no stale operand when dependents are accepted at any edge, a longest
hold of five cycles there, and no hold by a later operation in
`younger_producer`.

RTL freeze is declared at commit df512c3. Four RTL changes followed it, each
with its reason in the specification: 58f7e8e (the parity check from the
operand register), a4ea0f2 (the spine registers in three copies, one per
cluster row), 31cd63c (the interlock's older-producer flags and hold limit)
and 6ee677f (one flag per peer stage). The ECO stage (`make eco`) is not
part of the build. It was signed off at both levels on copies of release
1.7's layouts, at commits 7f9146c (cluster) and 3e2b7ca (top)
([ECO record](runs/eco_routed_database.rst)); its scripts stay in the tree,
and the new layout has not needed it.

The targets against the measured figures are listed below, from cluster
run 21 and route 23, their sign-off runs, the hierarchy checks and the
hand-off step, unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 6.0 | 6.0 | bench `workload`, sign-off runs |
| Load writes per cycle, workload | at least 2.0 | 2.0 | bench `workload` |
| Local chain, cycles per operation | at most 1.0 | 1.0 | bench `chains` |
| Remote chain, cycles per operation | at most 2.0 | 2.0 | bench `chains` |
| Issue to result, cycles | at most 5 | 5 | bench `chains` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 at both levels | sign-off runs of cluster run 21 and route 23 |
| Line / branch coverage | 90% / 90% | 100% / 100% at both levels | the same runs |
| Cells per cluster | about 39,600 corrected plan, ceiling 56,000 | 40,968 (synthesis), 46,548 (placed) | cluster run 21 |
| Cells at the top, clusters aside | about 11,900 planned, ceiling 22,000 | 7,650 (synthesis), 22,028 (placed) | route 23 |
| Setup WNS, exu_cluster, func, SS / TT / FF | 0 | +1.5 / +71.9 / +104.2 ps | cluster run 21 |
| Hold WNS, exu_cluster, FF, func / scan_shift | 0 | +7.0 / +7.0 ps | cluster run 21 |
| Setup WNS / TNS, exu, func, SS | 0 | +31.2 ps / 0 | route 23 |
| Setup WNS, exu, func, TT / FF | 0 | +166.5 / +233.3 ps | route 23 |
| Hold WNS, exu, FF, func / scan_shift | 0 | +3.4 / +3.4 ps | route 23 |
| Setup WNS, scan_shift, SS | 0 | exu_cluster +1,924.7 ps, exu +3,670.9 ps, `scan_en` timed | sign-off runs |
| Router violations / DRC / LVS, exu_cluster | clean | 0 / passed / passed | cluster run 21 |
| Router violations / DRC / LVS, exu | clean | 0 / passed / passed | route 23 |
| Clock latency / port skew, exu_cluster alone, SS | 250 ps / 40 ps planned | 285.7 ps mean / 27.2 ps | cluster run 21 |
| Port register skew, exu, SS | 62.5 ps | 43.7 ps | route 23 |
| Clock-pin slew, exu_cluster / exu, TT | 60 ps | 56.0 ps / 28.1 ps | sign-off runs |
| Clock insertion / skew through the hierarchy, SS | 595 ps / 100 ps | 447.8 to 534.9 ps / 87.1 ps over 24,301 registers | `make clock-tree` |
| Flat timing across the hierarchy, func, SS / FF | 0 | setup +42.7 ps, hold +16.9 ps / setup +217.9 ps, hold +3.4 ps | `make flat-timing` |
| Flat timing across the hierarchy, scan_shift, SS / FF | 0 | setup +3,685.4 / +4,095.2 ps, hold +16.9 / +3.4 ps | `make flat-timing` |
| Cluster port budgets through the hierarchy | every group within its budget | 29 of 29 `func` groups at SS and at FF, `scan_en` in `scan_shift` within its budget | `make boundary-budgets` |
| SLVT share per level | at most 32% | cluster 4.6%, top 17.9%, no cell outside the list | `make check-cells` on the final netlists |
| Idle power / workload power | at most 15% | 12.4% (8.75 against 70.31 mW, standard cells) | `make idle-power` |
| Utilization, partition | 46% | 46.3% of the core by the netlist, 50.9% routed | floorplan stage and `make floorplan-check`, cluster run 21 |
| Channels between stacked clusters | at most 12 um | 9.936 and 10.128 um in each column | the top's floorplan stage (FLW-0912) |
| Static IR drop, cluster / top | 1.0% / 1.5% | 0.78% / 0.97% | sign-off runs |
| Die outline, cluster / top | at most 12,432 / 110,000 um2 | 78.84 x 157.68 um (12,431 um2) / 220.05 x 495.45 um (109,024 um2) | sign-off runs |
| Workload power, exu at SS | none | 105.7 mW, each cluster counted at 14.9 mW | sign-off runs |
| Hand-off model against sign-off, port by port | within 3 ps, below the margin | 1,125 ports at SS, TT and FF, setup and hold, each within 0.3 ps; margins +31.2 / +28.6 ps at SS, +6.1 ps hold at FF | `make handoff-built` on route 23 |

ENTRIES stays at 48, the bottom of the allowed range, and about 39,600 cells
is the corrected planned size of the cluster (see the synthesis record).
The bench runs, mutants and coverage are run by `signoff` in CI on every
landing. `runs/signoff.csv` holds the figures that the sign-off runs of
cluster run 21 and route 23 recorded.

## What is open

`signoff/pending` holds no row. The items below are open in the project's
own terms or are known weaknesses:

- Margins are thin: the cluster has +1.5 ps of setup at SS and the top
  +3.4 ps of hold at FF.
- The budget view reads 18 to 24 ps lower than the boundary check at the
  cluster inputs (measured on release 1.6's databases), so the top's repair
  works to about 20 ps more than the budgets ask. The view's setup check
  captures at the early clock arrival at the cluster's clock pin, and its
  reference latency is 6.9 ps late, because `abstract.tcl` picks its
  reference register before the SPEF is read. The view is not corrected yet
  ([budget record](runs/exu_partition_budgets.rst)).
- The boundary check counts `scan_in` and `scan_out` in neither mode: their
  cluster budget in `scan_shift` is the same half period as the top's own
  port budget, so the levels do not divide the period on them.
- The top's timing model holds exactly for the sign-off driver
  `BUFx2_ASAP7_75t_R`. A chip that drives a port through another cell or
  over a long wire of its own sees that driver's own difference between a
  lumped and an extracted load, up to about 7 ps on the AXI4-Lite inputs
  with the sign-off driver.
- The ECO stage that adds cells to a routed database (`make eco`, three
  sessions on a copy of a level's routed database, `ECO_BLOCK=exu_cluster`
  or `exu`) is not part of `make signoff`. It was signed off at both levels
  on copies of release 1.7's layouts at commits 7f9146c and 3e2b7ca, with
  buffers alone ([record](runs/eco_routed_database.rst)). Setup and hold
  are repaired before detailed routing and by Vt swaps chosen on extracted
  wiring after it.
- The top-level bench catches the cluster mutant `|load_next_valid` stuck
  at 1 on a second `exu_cluster` that it drives at its own ports, since no
  `exu` port shows it: every load write at the top is announced a cycle
  ahead, so the mutant only keeps the entry clock gate open more often.
- The views of the cluster and the payload macro's typical-only model make
  the top's timing on the views an estimate; flat timing through the
  hierarchy (`make flat-timing`) is the reference.

## Tools

The project needs these tools on the machine: `signoff` (the project's
sign-off command, version 1.6d), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Python 3 with the KLayout
module (`$PYTHON_EXE`, for the pictures) and ImageMagick's `convert` for the
routed picture, Icarus Verilog for the reset and
scan simulations, and `rumur` from Debian for `make model` (installed by that
target when it is missing).

## Use

The test command, which CI runs on every landing, is:

    make -j3 ci

It places `exu_cluster` through global placement with its gate checks and the
floorplan check, runs `signoff` on both levels for the lock, design, bench,
mutants and coverage, runs the top-level bench's reset cases on the RTL and
on two patched copies that it must catch (`make reset-cases`), synthesizes
the top and runs `signoff --early` on each level. It passed in 664 s on
commit 7d1fc5b with an empty `HOME`, at the lowest priority beside a
layout flow on twelve threads. Other targets:

| Command | Does |
|---|---|
| `make final BLOCK=exu_cluster` | the cluster from synthesis to GDS |
| `make views` | the cluster's LEF and Liberty views, one session per corner, and the budget view that the top's flow reads at SS |
| `make -f flow/exu/top.mk CLUSTER_VIEWS=build/flow/views top-final` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout, `signoff run` on each and the project's scripts, each step's log, verdict and wall time in `build/steps` (hours, outside CI) |
| `make release` | `make signoff`, whose sign-off runs record their figures in `runs/signoff.csv`, then `signoff run --release` on each level's same databases and the hand-off views; its commit, wall time and verdicts go to `build/release/release.txt` |
| `make reset-check`, `make scan-check` | four-state reset simulation and scan shift through every chain |
| `make flat-timing`, `make clock-tree`, `make idle-power` | flat timing, clock insertion and skew through the hierarchy, idle power ratio |
| `make boundary-budgets` | every cluster port group's arrival through the linked hierarchy against its budget, at SS and FF |
| `make eco` | the buffer ECO on a copy of a level's routed database (`ECO_BLOCK=exu_cluster` or `exu`), three sessions; not part of the flow, see the ECO record |
| `make port-timing` | the worst slack of the top's ports by interface, setup at SS and hold at FF, on the top's sign-off run, as the integration datasheet gives it |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, cell list) in `build/handoff`, each read back by a second tool |
| `make model` | the Murphi runs of the interlock and bypass |
| `make check-cases`, `make check-sim-cases`, `make check-hierarchy-cases` | each of the project's own checks failing on its bad input |
| `make picture BLOCK=exu_cluster PICTURE_STAGE=6_final` | a layout picture in `doc/images` |
| `make ir-map` | the VDD drop maps of both levels' sign-off runs in `doc/images` |

`build/` holds every output and is not committed.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's model of the payload macro |
| `model/` | the reference model and the Murphi model |
| `tb/` | the top-level testbench and the reset and scan shift benches |
| `doc/` | specification, interface, design review and the integration datasheet |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow settings and Tcl for each level, and shared procedures |
| `scripts/` | cell list, cell and floorplan checks, simulations, flat timing, clock tree and power scripts, layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs for the project's own checks |
