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

The picture shows the routed top of route 22 on cluster run 20, drawn by
`make picture`: the six clusters (green) in two columns, with the east column
mirrored, and the spine between them holding the register block (cyan), the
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

Both levels of this design give SIGNOFF PASS: the sign-off runs of cluster
run 20 and top route 22. Two of the project's own checks fail (below), so
the design is not yet signed off in full. The flow inputs of both layouts
are those of this commit. The cluster was synthesized and placed by cluster run 19 on twelve
threads (commit 6ee677f) and built from the clock tree on by run 20 on
eight threads (commit 5a74037), and the top by route 22 on seven threads
(commit 4ea4b47), in a build folder of their own
([record](runs/exu_cluster_run_19.rst)). A clean `make signoff` places the
cluster at one thread count and so gives another layout, which has not been
built. No release run was made. The design differs from release 1.7 in
three ways:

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
  values, an early model for hold, and checks both against sign-off port by
  port at SS, TT and FF within 3 ps.

Project checks on these layouts: flat timing through the linked hierarchy
passes in both modes at SS and FF, with +42.7 ps of setup at SS and +3.4 ps
of hold at FF in `func`. The clock tree check (447.8 to 534.9 ps, 87.1 ps of
skew), the reset and scan shift simulations, the cell lists and the
cluster's floorplan check pass. The boundary check counts `scan_en` in
`scan_shift` and finds it within its budget (5,736.6 ps at SS against
7,500 ps, earliest 203.9 ps at FF against 0), and its bad input with
`scan_en` at half the shift period fails as it must (on run 19's
databases). Two project checks fail and are pending rows:

- The boundary check at SS: the top takes the clusters' `pending_r_valid`
  outputs at 370.8 ps against their 450 ps budget. The pending budgets
  leave the top's wire 250 ps, too little, and the paths meet setup through
  the hierarchy.
- The hand-off model check, at every corner. Every setup value of the
  top's model is within 3 ps of sign-off or below it, and every output is
  within 3 ps, but at SS 238 inputs read hold 3.2 to 6.1 ps high, and at TT
  and FF 7 AXI4-Lite inputs up to 5.2 ps high. The integration datasheet
  lists the values that must not be used (section Read-back).

The idle power check had not finished on these layouts when this commit
was made, so its row below gives release 1.7's figure.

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
run 20 and route 22, their sign-off runs, the hierarchy checks and the
hand-off step, unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 6.0 | 6.0 | bench `workload`, sign-off runs |
| Load writes per cycle, workload | at least 2.0 | 2.0 | bench `workload` |
| Local chain, cycles per operation | at most 1.0 | 1.0 | bench `chains` |
| Remote chain, cycles per operation | at most 2.0 | 2.0 | bench `chains` |
| Issue to result, cycles | at most 5 | 5 | bench `chains` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 at both levels | sign-off runs of cluster run 20 and route 22 |
| Line / branch coverage | 90% / 90% | 100% / 100% at both levels | the same runs |
| Cells per cluster | about 39,600 corrected plan, ceiling 56,000 | 40,968 (synthesis), 46,548 (placed) | cluster run 20 |
| Cells at the top, clusters aside | about 11,900 planned, ceiling 22,000 | 7,650 (synthesis), 22,028 (placed) | route 22 |
| Setup WNS, exu_cluster, func, SS / TT / FF | 0 | +1.5 / +71.9 / +104.2 ps | cluster run 20 |
| Hold WNS, exu_cluster, FF, func / scan_shift | 0 | +7.0 / +7.0 ps | cluster run 20 |
| Setup WNS / TNS, exu, func, SS | 0 | +31.2 ps / 0 | route 22 |
| Setup WNS, exu, func, TT / FF | 0 | +166.5 / +233.3 ps | route 22 |
| Hold WNS, exu, FF, func / scan_shift | 0 | +3.4 / +3.4 ps | route 22 |
| Setup WNS, scan_shift, SS | 0 | exu_cluster +1,924.7 ps, exu +3,670.9 ps, `scan_en` timed | sign-off runs |
| Router violations / DRC / LVS, exu_cluster | clean | 0 / passed / passed | cluster run 20 |
| Router violations / DRC / LVS, exu | clean | 0 / passed / passed | route 22 |
| Clock latency / port skew, exu_cluster alone, SS | 250 ps / 40 ps planned | 285.7 ps mean / 27.2 ps | cluster run 20 |
| Port register skew, exu, SS | 62.5 ps | 43.7 ps | route 22 |
| Clock-pin slew, exu_cluster / exu, TT | 60 ps | 56.0 ps / 28.1 ps | sign-off runs |
| Clock insertion / skew through the hierarchy, SS | 595 ps / 100 ps | 447.8 to 534.9 ps / 87.1 ps over 24,301 registers | `make clock-tree` |
| Flat timing across the hierarchy, func, SS / FF | 0 | setup +42.7 ps, hold +16.9 ps / setup +217.9 ps, hold +3.4 ps | `make flat-timing` |
| Flat timing across the hierarchy, scan_shift, SS / FF | 0 | setup +3,685.4 / +4,095.2 ps, hold +16.9 / +3.4 ps | `make flat-timing` |
| Cluster port budgets through the hierarchy | every group within its budget | 29 of 29 `func` groups at FF, 28 of 29 at SS (`pending_r_valid` taken at 370.8 ps against 450), `scan_en` in `scan_shift` within its budget | `make boundary-budgets` |
| SLVT share per level | at most 32% | cluster 4.6%, top 17.9%, no cell outside the list | `make check-cells` on the final netlists |
| Idle power / workload power | at most 15% | not measured on this layout; release 1.7: 12.4% (8.60 against 69.44 mW, standard cells) | `make idle-power` |
| Utilization, partition | 46% | 46.3% of the core by the netlist, 50.9% routed | floorplan stage and `make floorplan-check`, cluster run 20 |
| Channels between stacked clusters | at most 12 um | 9.936 and 10.128 um in each column | the top's floorplan stage (FLW-0912) |
| Static IR drop, cluster / top | 1.0% / 1.5% | 0.78% / 0.97% | sign-off runs |
| Die outline, cluster / top | at most 12,432 / 110,000 um2 | 78.84 x 157.68 um (12,431 um2) / 220.05 x 495.45 um (109,024 um2) | sign-off runs |
| Workload power, exu at SS | none | 105.7 mW, each cluster counted at 14.9 mW | sign-off runs |
| Hand-off model against sign-off, port by port | within 3 ps, below the margin | fails: every setup value within 3 ps or low, hold up to 6.1 ps high on 238 inputs at SS and 7 at TT and FF | `make handoff-built` |

ENTRIES stays at 48, the bottom of the allowed range, and about 39,600 cells
is the corrected planned size of the cluster (see the synthesis record).
The bench runs, mutants and coverage are run by `signoff` in CI on every
landing. `runs/signoff.csv` holds the figures that the sign-off runs of
cluster run 20 and route 22 recorded.

## What is open

`signoff/pending` holds no row of the sign-off command. The items below
are open in the project's own terms:

- `partition_budgets`: the boundary check at SS, `pending_r_valid` (see
  Status).
- `handoff_model`: the hand-off model check at every corner (see Status).
  The rest of the SS hold offset comes from the model's single input
  capacitance at the clock pin, about 2 ps, and the AXI4-Lite differences
  are not traced yet.
- The layout was built in two parts (placement on twelve threads, the clock
  tree onward on eight, and the top on seven), so a clean `make signoff` at
  a single thread count builds a layout that has not been measured.
- Margins are thin: the cluster has +1.5 ps of setup at SS and the top
  +3.4 ps of hold at FF.
- The budget view reads 18 to 24 ps lower than the boundary check at the
  cluster inputs (measured on release 1.6's databases), so the top's repair
  works to about 20 ps more than the budgets ask. The view's setup check
  captures at the early clock arrival at the cluster's clock pin, and its
  reference latency is 6.9 ps late, because `abstract.tcl` picks its
  reference register before the SPEF is read. The view is not corrected yet
  ([budget record](runs/exu_partition_budgets.rst)).
- The pending-tag budgets are not consistent with the wire between the
  clusters: a pending output may be driven as late as 450 ps and its peer
  input must be reached by 700 ps, which leaves 250 ps, where the top's
  wiring takes more. The checks pass where they do only because the
  clusters drive those outputs early.
- The boundary check counts `scan_in` and `scan_out` in neither mode: their
  cluster budget in `scan_shift` is the same half period as the top's own
  port budget, so the levels do not divide the period on them.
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
- The integration datasheet gives route 22's figures for the run list,
  clocks, port timing, flat timing, the boundary check and the hand-off.
  Its section on bumps and IR drop still gives release 1.7's figures (route
  22's sign-off run measured 0.97% at the top and 0.78% in the cluster).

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
the top and runs `signoff --early` on each level. It passed in 954 s on
commit 96cc54b with an empty `HOME`, while two layout flows shared the
machine. Other targets:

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
