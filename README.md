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

The picture shows the routed top of release 1.6 (route 20), whose layout
release 1.7 repeats, with the RTL before the interlock change of commit
31cd63c, drawn by `make picture`: the six clusters (green) in two columns, with the east column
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

The design at this commit is not signed off. Commit 31cd63c changed the
cluster's interlock: an operation is held only by peer operations that were
already in a peer's P or R stage in its own first P cycle, and a hold ends
after 63 consecutive cycles, so no schedule holds a cluster for ever
(specification, registered interlock; interface, outcome table). The same
commit times `scan_en` in `scan_shift` at both levels, from 5,000 ps at the
top's port against a budget of 7,500 ps at the cluster pins, and the
hand-off step now writes the top's timing model with derated setup and hold
values and checks it against sign-off port by port. Both levels therefore
need a new layout. Its first two starts stopped on faults of the flow's
inputs, and the third, cluster run 18 from commit 78cece4, had not finished
when this commit was made ([record](runs/exu_cluster_run_18.rst)). No
sign-off run, hierarchy check or hand-off of the new design exists yet.

What has been run on this commit's RTL: every bench run passes at the top
level, with the throughput and latency figures unchanged (6.0, 2.0, 1.0,
2.0 and 5), including the cases in which two clusters held each other for
ever before the change (`hold_*`, run first in `contract_break`), which fail
on the RTL before it. The Murphi model finds no stale operand when
dependents are accepted at any edge, and a longest hold of five cycles
there. Mutants and coverage are in the table below.

The last signed-off design is release 1.7, commit fe8c142, with the RTL and
constraints before commit 31cd63c. It was built by `make release` in a
fresh clone whose `build/` started empty (record in
[runs/release_1_7.rst](runs/release_1_7.rst)), and every step passed in
that one run. Its figures, which the bullets and the layout rows of the
table below give, are those of the previous design:

- `exu_cluster`: setup +1.3 ps at SS and hold +2.9 ps at FF against the
  per-port budgets, router, DRC and LVS clean.
- `exu`: setup +23.3 ps at SS and hold +4.3 ps at FF, router, DRC and LVS
  clean.
- The top's flow closes against the cluster port budgets. It times the
  slow corner on a budget view of the cluster, in which every input sits at
  its budget and every output that does not feed a peer cluster is driven
  at its budget, while sign-off keeps the slow view (specification, cluster
  views). The nearest groups of the boundary check are `load_next_tag` at
  939.2 ps against 955, `dispatch_payload` 903.4 against 925 and
  `issue_index` 763.5 against 790
  ([budget record](runs/exu_partition_budgets.rst)).
- Flat timing through the linked hierarchy passes in both modes at SS and
  FF, with +21.7 ps of setup at SS and +4.3 ps of hold at FF.
- The clock tree check, idle power, the reset and scan shift simulations,
  the cell list, the cluster's floorplan check and the hand-off views with
  their read-back all pass.
- The ECO stage (`make eco`) is signed off at both levels on copies of the
  released layouts, outside the release: on cluster run 17 it gives +2.7 ps
  of setup at SS and +10.5 ps of hold at FF, and on route 20 +23.3 ps and
  +15.6 ps, with flat hold at FF raised from +4.3 to +12.2 ps
  ([ECO record](runs/eco_routed_database.rst)). These ECOs ran at commits
  7f9146c (cluster) and 3e2b7ca (top) on release 1.7's layouts. Their
  scripts stay in the tree, outside the build and CI, and the new layout
  has not needed them yet.
- RTL freeze is declared at commit df512c3. Three RTL changes followed it,
  each with its reason in the specification: 58f7e8e (the parity check from
  the operand register), a4ea0f2 (the spine registers in three copies, one
  per cluster row) and 31cd63c (the interlock's older-producer flags and
  hold limit).

The targets against the measured figures are listed below. The bench,
mutant and coverage rows are from this commit's RTL. Every other figure
comes from release 1.7 at commit fe8c142, the previous design: its sign-off
runs (cluster run 17 and route 20), its hierarchy checks and its hand-off
step. In release 1.7 `scan_en` was held constant in both modes, so its
`scan_shift` figures do not cover the `scan_en` paths.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 6.0 | 6.0 | bench `workload`, sign-off runs |
| Load writes per cycle, workload | at least 2.0 | 2.0 | bench `workload` |
| Local chain, cycles per operation | at most 1.0 | 1.0 | bench `chains` |
| Remote chain, cycles per operation | at most 2.0 | 2.0 | bench `chains` |
| Issue to result, cycles | at most 5 | 5 | bench `chains` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | exu 30 of 30 / 20 of 20, exu_cluster 29 of 30 / 20 of 20 | `signoff run --only lock,design,bench,mutants,coverage` on the bench of commit 0981fc0 |
| Line / branch coverage | 90% / 90% | 100% / 100% at both levels (exu 418 lines, 141 branches, one arm excluded; exu_cluster 194 and 56) | the same runs |
| Cells per cluster | about 39,600 corrected plan, ceiling 56,000 | 40,562 (synthesis), 46,074 (placed), 36,097 of them neither buffers nor ties | cluster run 17 |
| Cells at the top, clusters aside | about 11,900 planned, ceiling 22,000 | 7,650 (synthesis), 22,269 (placed), 7,315 of them neither buffers nor ties | route 20 |
| Setup WNS, exu_cluster, func, SS / TT / FF | 0 | +1.3 / +65.9 / +99.9 ps | cluster run 17 |
| Hold WNS, exu_cluster, FF | 0 | +2.9 ps | cluster run 17 |
| Setup WNS / TNS, exu, func, SS | 0 | +23.3 ps / 0 | route 20 |
| Setup WNS, exu, func, TT / FF | 0 | +150.8 / +214.8 ps | route 20 |
| Hold WNS, exu, FF | 0 | +4.3 ps | route 20 |
| Setup WNS, scan_shift, SS | 0 | exu_cluster +4,047.7 ps, exu +4,284.4 ps | sign-off runs |
| Router violations / DRC / LVS, exu_cluster | clean | 0 / passed / passed | cluster run 17 |
| Router violations / DRC / LVS, exu | clean | 0 / passed / passed | route 20 |
| Clock latency / port skew, exu_cluster alone, SS | 250 ps / 40 ps planned | 292.2 ps mean / 15.0 ps | cluster run 17 |
| Port register skew, exu, SS | 62.5 ps | 35.1 ps | route 20 |
| Clock-pin slew, exu_cluster / exu, TT | 60 ps | 50.9 ps / 26.5 ps | sign-off runs |
| Clock insertion / skew through the hierarchy, SS | 595 ps / 100 ps | 470.8 to 528.9 ps / 58.1 ps over 24,019 registers | `make clock-tree` |
| Flat timing across the hierarchy, func, SS / FF | 0 | setup +21.7 ps, hold +17.9 ps / setup +199.7 ps, hold +4.3 ps | `make flat-timing` |
| Flat timing across the hierarchy, scan_shift, SS / FF | 0 | setup +4,293.2 / +4,533.1 ps, hold +35.2 / +8.2 ps | `make flat-timing` |
| Cluster port budgets through the hierarchy | every group within its budget | 31 of 31 groups at SS and at FF | `make boundary-budgets` |
| SLVT share per level | at most 32% | cluster 4.4%, top 17.9%, no cell outside the list | `make check-cells` on the final netlists |
| Idle power / workload power | at most 15% | 12.4% (8.60 against 69.44 mW, standard cells) | `make idle-power` |
| Utilization, partition | 46% | 50.4% placed | `make floorplan-check`, cluster run 17 |
| Channels between stacked clusters | at most 12 um | 9.936 and 10.128 um in each column | the top's floorplan stage (FLW-0912) |
| Static IR drop, cluster / top | 1.0% / 1.5% | 0.78% / 0.96% | sign-off runs |
| Die outline, cluster / top | at most 12,432 / 110,000 um2 | 78.84 x 157.68 um (12,431 um2) / 220.05 x 495.45 um (109,024 um2) | sign-off runs |
| Workload power, exu at SS | none | 104.8 mW, each cluster counted at 14.7 mW | sign-off runs |

ENTRIES stays at 48, the bottom of the allowed range, and about 39,600 cells
is the corrected planned size of the cluster (see the synthesis record).
The bench runs, mutants and coverage are run by `signoff` in CI on every
landing. `runs/signoff.csv` holds the figures that the sign-off runs of
release 1.7 recorded, equal to release 1.6's.

## What is open

`signoff/pending` holds no row, because no sign-off run of this commit's
design exists. The items below are open in the project's own terms:

- The new layout of both levels, its sign-off runs, the hierarchy checks
  (flat timing, boundary check with the `scan_en` group in `scan_shift`,
  clock tree, idle power), the scan and reset simulations on its netlists
  and the hand-off with the port-by-port model check have not been run.
  Cluster run 18 reached global route at -10.4 ps of setup and +11.1 ps
  of hold, and was in detailed routing when this commit was made.
- On a trial on the cluster's global-route database, the corrected model
  read within 1.8 ps of the sign-off timing on setup at every input and
  within 2.7 ps on input hold, but up to 225.9 ps high on hold at the
  outputs, because `write_timing_model` keeps only the latest path of each
  output arc. The top's port check is therefore expected to fail on output
  hold until the hand-off carries an early model of each corner. Its
  10 ps tolerance is below the top's setup margin but above its hold
  margin at FF (+4.3 ps in release 1.7).
- The cluster's mutant draw on the bench of commit 0981fc0 left one
  survivor: the payload store's dest copy taking tag 0 as live, which raises
  only that cluster's own `pending_p_valid` for a dest of 0, ignored by every
  peer. The bench now compares the `pending_*` outputs of the cluster that it
  drives alone with the live dests of its P and R operations, and catches
  that mutant in a patched copy of the RTL, but the sign-off draw has not
  been run again on it.
- The boundary check counts `scan_in` and `scan_out` in neither mode: their
  cluster budget in `scan_shift` is the same half period as the top's own
  port budget, so the levels do not divide the period on them.
- In release 1.7, setup at SS passes with little margin in the cluster
  (+1.3 ps). The top has +23.3 ps, and the boundary check's nearest group is `load_next_tag`,
  15.8 ps inside its budget.
- The budget view reads 18 to 24 ps lower than the boundary check at the
  cluster inputs (release 1.6's databases), so the top's repair works to
  about 20 ps more than the budgets ask. The view's setup check captures
  at the early clock arrival at the cluster's clock pin, 30.6 to 32.3 ps
  before the late arrival from which the budgets are counted, and the
  view's reference latency is 6.9 ps late, because `abstract.tcl` picks
  its reference register before the SPEF is read. The view is not
  corrected yet ([budget record](runs/exu_partition_budgets.rst)).
- The pending-tag budgets are not consistent with the wire between the
  clusters: a pending output may be driven as late as 450 ps and its peer
  input must be reached by 700 ps, which leaves 250 ps, where route 19 of
  release 1.5 took about 430 ps. Both checks pass only because the clusters
  drive those outputs about 200 ps early. The budget view therefore keeps
  the real delay on the result and pending outputs.
- The top's slew repair at global route still costs about 36 s of
  incremental global routing per buffer (33 buffers, 1,198 s in releases
  1.6 and 1.7).
- The ECO stage that adds cells to a routed database (`make eco`, three
  sessions on a copy of a level's routed database, `ECO_BLOCK=exu_cluster`
  or `exu`) is not part of `make signoff`. It is signed off at both levels
  on copies of the released layouts (see Status), with buffers alone: a
  form that also resized repeaters on the top lost 18 ps of setup, because
  the resized repeaters' nets were routed again on lower layers at twice
  their resistance ([record](runs/eco_routed_database.rst)). The cluster's
  ECO took about 2.3 h on four threads and the top's about 35 min, before
  their sign-off runs, and neither is in the release build yet. Setup and hold are repaired before
  detailed routing and by Vt swaps chosen on extracted wiring after it.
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
the top and runs `signoff --early` on each level. It passed in 1,474 s on
commit 0981fc0 with an empty `HOME`, while the cluster's flow and two
sign-off function runs shared the machine, above the 20 minutes it aims at. Other targets:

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
