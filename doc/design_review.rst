.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan review and their coverage
.. ----------------------------------------------------------------------------

==========================================
EXU Integer Execution Block: Design Review
==========================================

.. sectnum::
   :suffix: .


Findings
========

The plan of the block, now the specification, was reviewed against the
requirements before design work began. The review worked concrete cases
through the plan from three sides: ordinary operation, limits and mode
changes, and the budgets. The table below keeps one row per finding with its
failing case, its severity, the fix now in the specification or the reason for
none, and the run or test that covers it. A second review of the plan, made
after the first full pass of the design, added findings R13 to R16. The
change that copied the spine registers by row and set the cluster port budgets
from the routed top was reviewed in the same way and added R17 to R22.

Bench runs are named by their ``+test`` argument. Flow runs are named by level
and stage. Cycles are counted as in the specification: an issue accepted at
edge n is in P in cycle n, R in n+1, E in n+2, W in n+3 and S in n+4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With a dependent allowed in any cluster one edge after its producer, a
       chain A, B, C, D issued at n to n+3 in clusters 0 to 3 holds B once, C
       twice and D three times, so D's result takes seven cycles.
     - high
     - A cross-cluster dependent may issue speculatively only when the
       producer's cluster shows no ``issue_hold`` and the producer was not
       itself speculative. Otherwise it waits for the wakeup. No operation is
       held twice. A debug read takes an issue bubble instead of a hold.
     - ``make model`` (no second hold under the contract), ``chains`` with
       ``issue_to_result_cycles`` at most 5, ``contract_break`` (data only)
   * - R2
     - The installed macro model ORs a write into the old word, so re-dispatching
       entry 3 from ADD dest 5 to XOR dest 9 stores dest 13, and a dispatch and
       issue of one entry at one edge executes the old operation again.
     - high
     - The project's own macro model overwrites and returns an unknown word for
       a read at the writing edge. The contract forbids issue before the edge
       after dispatch and rewrite before the edge after issue.
     - ``redispatch``, the contract assertions of every run, the bench on
       the synthesized netlists with the project's macro model
   * - R3
     - A spine register gated by its own valid keeps valid set after one result
       with tag 20, so five copies are rewritten and ``result_valid[0]`` repeats
       every cycle. A later reuse of tag 20 then meets a second bus with the
       same tag.
     - high
     - Every valid bit of a pipeline, spine, result or load register is clocked
       in every cycle. Only tag, data and parity are gated by the incoming
       valid.
     - ``single_ops``, and the one-result-per-operation check of every run
   * - R4
     - After power-up with quiet inputs no entry gate opens during reset, so
       entries keep random data and parity, and a cluster whose valids start at
       0 keeps a random hold register and may never raise ``issue_ready``.
     - high
     - The registered core reset is ORed into every clock gate's enable. During
       reset every entry is written with zero and even parity, so all copies
       leave reset identical.
     - ``power_up``, the four-state reset simulation
   * - R5
     - After reset B reads tag 5 while its select takes A's result from the
       local W bus. The operand register holds the never-written entry 5, and
       an unconditional check in E reports a false parity error half the time.
     - medium
     - Parity is checked only on operands taken from the file itself, for a
       valid operation with a used live source, and R4 zeroes the file.
     - ``fresh_tags`` (empty parity log), the injection checks of
       ``registers``
   * - R6
     - A toggle whose ends are cleared by one reset alone repeats the last AXI
       write after ``rst_n``, or after ``axi_rst_n`` performs a write of reset
       data to address 0, which drops every cluster enable.
     - high
     - Both ends of every toggle are cleared by either reset, the AXI ready
       outputs are low while either reset is asserted, and the specification
       gives the response to a transfer in flight.
     - ``reset_core``, ``reset_axi``
   * - R7
     - At ENTRIES = 48 an ADD with dest 50 is bypassed as its value but later
       read as 0, and a P-stage operation writing x0 makes a consumer of x0 in
       another cluster hold and count for nothing.
     - medium
     - Only live tags of used operands take part in writes, write-through,
       select, interlock, ``pending_*``, wakeup and parity. Other tags read as
       zero on every path, and tags at or above ENTRIES are outside the
       contract.
     - ``dead_tags`` (no hold), ``contract_break`` (out-of-range tags read
       zero)
   * - R8
     - AUIPC needs the program counter, which the 46-bit payload does not
       carry.
     - low
     - None in the design, because the payload fields are fixed by the 32 x 46
       macro. The operation set excludes AUIPC, JAL and JALR and says so.
     - the specification's operation table, the reference model's check of
       every result
   * - R9
     - From 625 ps input delay, align, sign pick and extension, parity over the
       aligned word, buffers and setup in series take about 990 ps at RVT, so
       the load path cannot close in one cycle.
     - high
     - Parity is the XOR of the kept bytes' parities and the sign bit comes
       from the raw word, both beside the rotate (about 415 ps at RVT). The load
       registers sit lower on the spine, and the unregistered load tag path is
       LVT with strong repeaters.
     - first placement of ``exu`` (load paths at the slow corner), then flat
       timing across the hierarchy
   * - R10
     - The size table sums to 35,400 cells per cluster at ENTRIES = 64 and
       223,400 for the block against 180,000, while the outline was sized for
       64 and repeaters were left out.
     - high
     - ENTRIES is planned at 48 with an outline near 70 um x 140 um. If 48 still
       exceeds 28,000 cells, that count becomes the corrected planned size,
       without padding or a cut in function.
     - first synthesis of ``exu_cluster``, with the cell count per unit and the
       ENTRIES choice recorded in the run record
   * - R11
     - The entry gate's clock arrives about 300 ps early, so ``issue_valid`` at
       500 ps plus about 455 um of wire to the south row misses the ICG setup by
       57 ps to 107 ps at RVT, and an issue or dispatch write is lost.
     - medium
     - The payload macro's clocks and the issue-side capture take a branch
       ahead of the entry gate, whose enable uses registered terms only.
     - clock-gating checks at the slow corner in the first clock tree of
       ``exu_cluster``, ``idle`` (entry gates closed)
   * - R12
     - SS leakage was taken as 7 times TT, but RVT is about 14 times, and the
       E loop misses by about 25 ps and the interlock by about 65 ps at RVT.
     - low
     - Figures corrected. RVT for register-file storage and write trees, LVT
       for data path, control and clock tree, SLVT on the E loop, remote bypass
       and load tag path.
     - idle-to-sustained power script at SS on the ``idle`` and ``workload``
       activity, the SLVT share script at each level
   * - R13
     - The contract let a dependent in another cluster issue in the cycle in
       which its producer's wakeup is seen, and a speculative one only when
       the producer's cluster shows no ``issue_hold`` in that cycle. Both
       outputs may leave the block as late as 690 ps into the cycle (560 ps
       output budget), but that cycle's ``issue_valid`` must reach the block
       by 500 ps, so no scheduler can keep the rule.
     - high
     - Every rule counts from acceptance edges and the scheduler's own issue
       record, and the scheduler registers every block output it uses. A
       remote dependent waits two edges, or three behind a late producer, and
       may issue one edge after a producer that is not late. Every hold is
       then predicted. The interlock hardware is unchanged.
     - every run (registered scheduler, rule assertions, each ``issue_hold``
       and wakeup against its prediction), ``chains`` and ``workload``
       figures, ``make model`` (``spec_only`` stops on an unpredicted hold)
   * - R14
     - The port budgets count from the mean clock arrival at the block's
       registers. A scheduler, load-store unit or reorder buffer register
       clocked at the ``clk`` port instead sees the block's outputs later by
       the block's insertion delay, which no budget leaves room for.
     - medium
     - An integration rule in the interface document: the registers that
       face the block are clocked at the block's insertion delay, given per
       corner from the routed block.
     - the routed block's clock tree report (insertion delay at SS and FF),
       not yet measured
   * - R15
     - The top's IR-drop run loaded each hardened cluster with its payload
       macro's 2 mW alone and left out its standard-cell current, so the
       grid at the cluster pins looked better than it is.
     - medium
     - Sign-off loads each hardened cluster at the top with the power of its
       own sign-off run, standard cells plus macro.
     - the top's IR run, to be confirmed in the top's power report
   * - R16
     - An operation accepted at edge n in cluster 0 writes the other copies
       from its spine bus in cycle n+4. A new producer of the same tag
       accepted at n+1 in cluster 3 writes copy 3 from its W bus in that
       cycle, and copy 3 keeps the OR of both words. A reader of the old value
       in another cluster that enters R in the new producer's P cycle is held
       on the new dest and takes the new value.
     - high
     - Destination reuse rules C9 and C10, with the OR stated as the outcome
       when they are broken. A squashed operation or load still writes, so
       its tag waits for that write.
     - every run (no copy takes two buses with one live tag, C9 and C10
       asserted at every new producer, allocator at the rule's limit),
       ``contract_break`` (OR read back from the copy that took both writes,
       early reader held twice)
   * - R17
     - The issue group's outputs may leave the cluster pin at 490 ps. The
       routed top takes 262 ps from the south-east cluster to the north
       ports, so they reach a port at 752 ps against 650 ps (1250 less the
       560 ps output budget and 40 ps of uncertainty).
     - high
     - The output budget becomes 840 ps (pin by 410). At route 7 the cluster
       drove these pins by 347 ps and the top took them up to 413 ps.
     - ``make boundary-budgets`` (cluster outputs against the top's latest
       time), the cluster's sign-off port budgets
   * - R18
     - Four input groups have negative total slack at route 7 (issue -75,
       dispatch -42, load data -60, load tags across the die -45 ps), so any
       split of the cycle between the levels misses on one side.
     - high
     - Recovered by the slew limit at the cluster inputs, the earliest-arrival
       budgets that cut the cluster's input padding, the cluster closed
       against the tighter latest budgets, and the spine copies for the
       spine groups. Groups still missing stay open in the sign-off's pending
       list with their figure.
     - ``make boundary-budgets`` and ``make flat-timing`` on the routed
       levels
   * - R19
     - A row copy sits 30 um from its pins, so at FF the earliest spine
       arrival is about -12 ps against the cluster's clock with 40 ps of skew
       allowed between top and cluster registers. An earliest budget of 0
       needs hold cells at the top on the net that also feeds the bypass into
       the ALU.
     - medium
     - The spine groups' earliest budget is -45 ps, so the cluster pads the
       short write-through path on its own side, and the top's hold repair
       against the fast view owns every other earliest budget.
     - ``make boundary-budgets`` at FF, the top's hold check on the fast view,
       ``make flat-timing`` at FF
   * - R20
     - A view characterized at one input slew is safe on one side only: the
       slow view's hold values at 80 ps are optimistic for a faster input,
       and a cluster closed with a ``BUFx2`` driver shows less setup slack in
       a view taken at 80 ps.
     - medium
     - Hold is signed off at FF on the fast view, taken at a step edge. The
       slow view's hold at SS is left at 80 ps, where the top's hold margins
       are large. The cluster's clock pin takes 30 ps in every view.
     - the top's hold check at SS and FF, ``make flat-timing`` at both
       corners
   * - R21
     - The three copies of a spine register have the same inputs, and
       synthesis merges such registers, which would undo the copies without
       a failing test.
     - medium
     - The copies sit in three instances of the spine module, which the
       top's hierarchical synthesis keeps apart. The top's placement stage
       stops unless each of the 18 banks has its 73 flops.
     - the top's placement stage (FLW-0914, 1,314 spine flops), the top's
       cell count
   * - R22
     - The wire table gives 95 ps for a row copy where its own terms add to
       108 ps, the peer-result allowance is 400 ps rather than 250, the scan
       row reads as a miss without saying that ``scan_en`` is held in
       ``func``, and the cell plan lacks the 876 flops and 12 clock gates.
     - low
     - Corrected in the specification.
     - review of the specification
