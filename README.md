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

The picture shows the routed top of release 1.5 (route 19), drawn by `make
picture`: the six clusters (green) in two columns, with the east column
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

Both levels are signed off, and the hierarchy is not yet closed on its
cluster port budgets. Release 1.5, commit 6914e85, was built by `make
release` in a fresh clone whose `build/` started empty, and every step
passed in one run of 12,166 s: SIGNOFF PASS at `exu_cluster` and at `exu`,
in the runs that recorded `runs/signoff.csv` and in the release runs, and
every project script (record in [runs/release_1_5.rst](runs/release_1_5.rst)).
The cluster layout is cluster run 17 and the top layout route 19. After the
run, the boundary check's SS half was found to have timed hold instead of
setup since commit 38d5e9c. Run again with the fix on the same databases,
it fails at SS on 8 of 31 groups, so row `partition_budgets` stays in
`signoff/pending` and the design is not signed off as a whole.

- `exu_cluster`: setup +1.3 ps at SS and hold +2.9 ps at FF against the
  per-port budgets, router, DRC and LVS clean.
- `exu`: setup +6.7 ps at SS and hold +7.9 ps at FF, router, DRC and LVS
  clean.
- Flat timing through the linked hierarchy passes in both modes at SS and
  FF, with +10.0 ps of setup at SS and +7.9 ps of hold at FF.
- The boundary check passes at FF on all 31 groups. At SS the top delivers
  five input groups later than their budgets (`dispatch_index` at 915.2 ps
  against 880, `dispatch_payload` 956.4 against 925, `issue_index` 805.9
  against 790, `load_data` 304.5 against 300, `load_next_tag` 955.8 against
  955) and takes three cluster outputs earlier than theirs (`issue_ready`
  at 366.2 ps against 400, `wakeup_valid` 318.6 against 330, `issue_hold`
  284.3 against 285). Every one of these paths still meets setup through
  the hierarchy, by 10.0 ps or more. They miss their budgets because the
  top is closed against what the cluster's views take, not against the
  budgets.
- The clock tree check, idle power, the reset and scan shift simulations,
  the cell list, the cluster's floorplan check and the hand-off views with
  their read-back all pass.
- RTL freeze is declared at commit df512c3. Two RTL changes followed it,
  each with its record: 58f7e8e (the parity check from the operand register)
  and a4ea0f2 (the spine registers in three copies, one per cluster row).

The targets against the measured figures are listed below. Every figure
comes from release 1.5 at commit 6914e85: its sign-off runs (cluster run 17
and route 19), its hierarchy checks and its hand-off step.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Operations per cycle, workload | at least 6.0 | 6.0 | bench `workload`, sign-off runs |
| Load writes per cycle, workload | at least 2.0 | 2.0 | bench `workload` |
| Local chain, cycles per operation | at most 1.0 | 1.0 | bench `chains` |
| Remote chain, cycles per operation | at most 2.0 | 2.0 | bench `chains` |
| Issue to result, cycles | at most 5 | 5 | bench `chains` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 at both levels | sign-off and release runs |
| Line / branch coverage | 90% / 90% | 100% / 100% at both levels, one arm excluded in exu | sign-off runs |
| Cells per cluster | about 39,600 corrected plan, ceiling 56,000 | 40,562 (synthesis), 46,074 (placed), 36,097 of them neither buffers nor ties | cluster run 17 |
| Cells at the top, clusters aside | about 11,900 planned, ceiling 22,000 | 7,650 (synthesis), 22,033 (placed), 7,315 of them neither buffers nor ties | route 19 |
| Setup WNS, exu_cluster, func, SS / TT / FF | 0 | +1.3 / +65.9 / +99.9 ps | cluster run 17 |
| Hold WNS, exu_cluster, FF | 0 | +2.9 ps | cluster run 17 |
| Setup WNS / TNS, exu, func, SS | 0 | +6.7 ps / 0 | route 19 |
| Setup WNS, exu, func, TT / FF | 0 | +125.2 / +146.0 ps | route 19 |
| Hold WNS, exu, FF | 0 | +7.9 ps | route 19 |
| Setup WNS, scan_shift, SS | 0 | exu_cluster +4,047.7 ps, exu +4,256.7 ps | sign-off runs |
| Router violations / DRC / LVS, exu_cluster | clean | 0 / passed / passed | cluster run 17 |
| Router violations / DRC / LVS, exu | clean | 0 / passed / passed | route 19 |
| Clock latency / port skew, exu_cluster alone, SS | 250 ps / 40 ps planned | 292.2 ps mean / 15.0 ps | cluster run 17 |
| Port register skew, exu, SS | 62.5 ps | 40.9 ps | route 19 |
| Clock-pin slew, exu_cluster / exu, TT | 60 ps | 50.9 ps / 24.9 ps | sign-off runs |
| Clock insertion / skew through the hierarchy, SS | 595 ps / 100 ps | 452.0 to 526.6 ps / 74.6 ps over 24,019 registers | `make clock-tree` |
| Flat timing across the hierarchy, func, SS / FF | 0 | setup +10.0 ps, hold +20.3 ps / setup +169.9 ps, hold +7.9 ps | `make flat-timing` |
| Flat timing across the hierarchy, scan_shift, SS / FF | 0 | setup +4,260.9 / +4,498.4 ps, hold +33.8 / +7.2 ps | `make flat-timing` |
| Cluster port budgets through the hierarchy | every group within its budget | FF: 31 of 31 groups; SS: 23 of 31, with the script as fixed after the run | `make boundary-budgets` |
| SLVT share per level | at most 32% | cluster 4.4%, top 16.7%, no cell outside the list | `make check-cells` on the final netlists |
| Idle power / workload power | at most 15% | 12.2% (8.46 against 69.13 mW, standard cells) | `make idle-power` |
| Utilization, partition | 46% | 50.4% placed | `make floorplan-check`, cluster run 17 |
| Channels between stacked clusters | at most 12 um | 9.936 and 10.128 um in each column | the top's floorplan stage (FLW-0912) |
| Static IR drop, cluster / top | 1.0% / 1.5% | 0.78% / 0.96% | sign-off runs |
| Die outline, cluster / top | at most 12,432 / 110,000 um2 | 78.84 x 157.68 um (12,431 um2) / 220.05 x 495.45 um (109,024 um2) | sign-off runs |
| Workload power, exu at SS | none | 104.5 mW, each cluster counted at 14.7 mW | sign-off runs |

ENTRIES stays at 48, the bottom of the allowed range, and about 39,600 cells
is the corrected planned size of the cluster (see the synthesis record).
The bench runs, mutants and coverage are run by `signoff` in CI on every
landing. `runs/signoff.csv` holds the figures that the sign-off runs of
release 1.5 recorded.

## What is open

Every miss is listed in `signoff/pending` with its figure and cause. In
short:

- The cluster port budgets at SS (above, and the
  [budget record](runs/exu_partition_budgets.rst)).
- Setup at SS passes with little margin at both levels: +1.3 ps in the
  cluster and +6.7 ps at the top.
- The top's slew repair at global route still costs about 30 s of
  incremental global routing per buffer (32 buffers, 982 s in release 1.5).
- The ECO stage that adds cells to a routed database (`make eco`, three
  sessions on a copy of a level's routed database, `ECO_BLOCK=exu_cluster`
  or `exu`) ends clean at both levels: on release 1.1's cluster with 20
  buffers (router markers 1,719, 491, 444, 4, 0; 77 min, 16.5 GB) and on
  release 1.1's top with 16 hold buffers and one size (201, 10, 5, 0; 22
  min, 17.9 GB). It is not part of the flow. Its timing session disagreed
  with sign-off for two causes, both now fixed: the constraints were read
  ahead of the parasitics, and the clock tree's escaped net names, which
  sign-off renames, hid 1,000 nets of the sign-off SPEF. On release 1.3's
  routed cluster, with the sign-off SPEFs, the session now reads +0.3 ps of
  setup and +1.2 ps of hold against sign-off's +0.24 and +1.13 ps
  ([record](runs/eco_routed_database.rst)). On release 1.5's cluster the
  stage added 16 hold and 4 setup buffers, routed clean and was streamed by
  `make eco-final`. Its sign-off run raises hold at FF from +2.9 to +10.5 ps
  but fails setup at SS by 11.7 ps on one endpoint, behind a hold buffer on
  `issue_index`, so no ECO database is signed off yet. Setup and hold are
  repaired before detailed routing and by Vt swaps chosen on extracted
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
the top and runs `signoff --early` on each level. It took 556 s on commit
e1e65da with an empty `HOME`. Other targets:

| Command | Does |
|---|---|
| `make final BLOCK=exu_cluster` | the cluster from synthesis to GDS |
| `make views` | the cluster's LEF and Liberty views, one session per corner |
| `make -f flow/exu/top.mk CLUSTER_VIEWS=build/flow/views top-final` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout, `signoff run` on each and the project's scripts, each step's log, verdict and wall time in `build/steps` (hours, outside CI) |
| `make release` | `make signoff`, whose sign-off runs record their figures in `runs/signoff.csv`, then `signoff run --release` on each level's same databases and the hand-off views; its commit, wall time and verdicts go to `build/release/release.txt` |
| `make reset-check`, `make scan-check` | four-state reset simulation and scan shift through every chain |
| `make flat-timing`, `make clock-tree`, `make idle-power` | flat timing, clock insertion and skew through the hierarchy, idle power ratio |
| `make boundary-budgets` | every cluster port group's arrival through the linked hierarchy against its budget, at SS and FF |
| `make eco` | the buffer ECO on a copy of a level's routed database (`ECO_BLOCK=exu_cluster` or `exu`), three sessions; not part of the flow, see the ECO record |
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
