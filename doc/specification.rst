.. ----------------------------------------------------------------------------
.. specification.rst
.. EXU specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==============================================
EXU Integer Execution Block: Specification
==============================================

.. sectnum::
   :suffix: .


Overview
========

The EXU is the integer execution block of the server core. It contains six
identical execution clusters and a top level that connects them. Each cluster
holds a full copy of the integer physical register file, a 32-entry payload
store and one single-cycle ALU pipe for the RV64I register and immediate
computational operations. The top level holds the result spine, the load path
and an AXI4-Lite register block.

Every result writes its own cluster's copy at once. After one register in the
top-level spine it writes the five other copies one cycle later. The two load
returns from the load-store unit are aligned and extended at the top and
broadcast in the same way, so every copy takes eight writes per cycle. This is
the clustered scheme of the Alpha 21264, in which each integer cluster holds its
own copy of the register file and a result reaches the other copy one cycle
after its own (Alpha 21264, section Ebox). The EXU applies it to six clusters.

The top level is the module ``exu``. The cluster is one hardened partition,
``exu_cluster``, placed six times. The main figures are listed below.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Core clock ``clk``              800 MHz (1.25 ns)
Register clock ``axi_clk``      400 MHz (2.5 ns), synchronous to ``clk``
Sustained rate                  6 operations and 2 load writes per cycle
Local dependent chain           1 operation per cycle
Cross-cluster dependent chain   1 operation per 2 cycles
Issue to ``result_*``           4 cycles, 5 with one interlock hold
Register file entries           ENTRIES = 48 (planned), 7-bit tags
Payload store                   32 x 46 bits per cluster, one macro
Cells                           about 27,800 per cluster, 11,900 at the top
                                (planned)
Library and corner              ASAP7, SS 0.63 V 100 C for setup and power
=============================== ==========================================


Pipeline
========

Stages
------

An operation moves through six stages. The stage letters are used in the RTL,
the testbench and this document.

===== ======== ==============================================================
Stage Name     Work
===== ======== ==============================================================
I     issue    The scheduler's entry index reaches the payload macro read
               address. The macro captures it at the end of I.
P     payload  The macro drives the payload. A skid register keeps it when
               the stage stalls.
R     read     Two register reads, write-through from the eight write buses,
               interlock and bypass select.
E     execute  Nine-source bypass mux, ALU, result select, parity check and
               result register.
W     write    The result register writes the local copy and drives the local
               bypass and the cluster's ``result_*`` outputs.
S     spine    The spine register writes the five other copies, drives their
               bypass and drives the block's ``result_*`` port.
===== ======== ==============================================================

Cycle numbering
---------------

The rising edges of ``clk`` are numbered. Cycle n lies between edge n and edge
n+1, and a signal "in cycle n" is sampled at edge n+1. An issue is accepted at
edge n when ``issue_valid`` and ``issue_ready`` are both high in cycle n-1. The
operation then occupies the stages in the cycles shown below, unless the
interlock holds it in R.

+------------+-----------+-----+--------------+-----+--------------+--------------+
| Cycle      | n-1       | n   | n+1          | n+2 | n+3          | n+4          |
+============+===========+=====+==============+=====+==============+==============+
| Stage      | I         | P   | R            | E   | W            | S            |
+------------+-----------+-----+--------------+-----+--------------+--------------+
| Seen at    | issue     |     | ``wakeup_*`` |     | cluster      | block        |
| the ports  | handshake |     |              |     | ``result_*`` | ``result_*`` |
+------------+-----------+-----+--------------+-----+--------------+--------------+
| Copies     |           |     |              |     | own copy at  | five other   |
| written    |           |     |              |     | edge n+4     | copies at    |
|            |           |     |              |     |              | edge n+5     |
+------------+-----------+-----+--------------+-----+--------------+--------------+

A hold in R delays every later stage of that operation by one cycle. While R
holds, P holds too and ``issue_ready`` is low, so the operation behind it keeps
its place.

Latencies
---------

The latencies follow from the cycle table. They are counted from the edge at
which the issue is accepted.

================================================ ==========================
Path                                             Latency
================================================ ==========================
Issue to own copy written                        4 edges (edge n+4)
Issue to block ``result_*`` valid                4 cycles (cycle n+4)
Issue to block ``result_*`` with one hold        5 cycles
Dependent in the same cluster, earliest accept   edge n+1
Dependent in another cluster, earliest execution E in cycle n+4
================================================ ==========================

A dependent operation in the same cluster is accepted one edge after its
producer and takes the producer's result from the local W bus in its own E
stage. A dependent in another cluster executes two cycles after its producer,
because the result reaches the other copies at S, exactly one cycle after the
local copy. A chain that alternates clusters therefore runs at one operation per
two cycles.


Register File and Write Buses
=============================

Write buses
-----------

A write bus is 73 bits wide: a valid bit, a 7-bit tag, 64 data bits and a
parity bit. Parity is even over the data (the parity bit is the XOR of the 64
data bits), so data and parity together hold an even number of ones. Each copy
takes eight buses in every cycle.

=============== ====== =========================================== =========
Bus             Count  Source                                      Stage
=============== ====== =========================================== =========
Own W bus       1      the cluster's result register               W
Spine buses     5      the spine registers of the five peers       S
Load buses      2      the load registers at the top               one cycle
                                                                   after the
                                                                   load port
=============== ====== =========================================== =========

The buses are combined in a priority-free AND-OR form. A peer's slot j (0 to 4)
in every peer vector of cluster c is cluster (c+1+j) mod 6.

Register file
-------------

The register file has ENTRIES physical registers. Entry 0 is the zero register
and has no storage. ENTRIES is a package parameter that may lie between 48 and
80. It is planned at 48 and is confirmed or corrected by the first synthesis of
``exu_cluster`` (section `Sizes and Margins`_). Tags are 7 bits at every port
whatever ENTRIES is.

A tag t is live when 1 <= t <= ENTRIES-1. A tag takes part in writes,
write-through, the bypass select, the interlock, ``pending_*``, wakeup and the
parity check only if it is live and its operand is used. The second source is
unused when ``use_imm`` is set, and LUI uses neither source. Every other tag
reads as zero with zero parity on every path and is never written or matched.
Tags at or above ENTRIES are outside the scheduler contract but are handled
exactly like tag 0.

Each stored entry holds 64 data bits and a parity bit. An entry is written at
the end of any cycle in which one of the eight buses is valid with its tag. Each
entry has its own clock gate, enabled when any bus carries its tag. The data
input is the AND-OR of the eight buses, built from AO22 and OR4 cells because
the five- and six-input compound gates are not on the cell list.

While the core reset is asserted, every entry gate is open and no bus is valid,
so every entry is written with zero data and zero parity. The six copies
therefore leave reset identical, and a read of a tag that was never written
returns zero with good parity.

Two valid buses that carry the same live tag in one cycle are outside the
contract. No logic prevents it. The entry then takes the bitwise OR of both
data words and both parity bits.

Read, write-through and bypass
------------------------------

Two read ports in R are one-hot AND-OR trees driven by a decoded tag. In the
same cycle, write-through compares each source tag with the eight buses of the
current cycle and takes a matching bus in place of the file. Without it, an
entry written at the end of R would be read one cycle too early. The operand
registers capture the result at the end of R.

The bypass select for E is computed in R and registered, so the E loop carries
data only: result register, bypass mux, ALU, result select, result register. In
R each used live source tag is compared with the tag that each bus will carry in
the next cycle.

=================================== ============================== ==========
Compared in R with                  Bus selected in E               Source
=================================== ============================== ==========
Dest of the local E operation       own W bus                      cluster
``peer_result_tag`` slot j          spine bus j                    peer W
``load_next_tag`` port k            load bus k                     top port
=================================== ============================== ==========

The E mux ORs the selected buses with one-hot select. With no select it passes
the operand register.

Parity
------

Parity is generated on the W result in the cluster and on the kept load bytes
at the top. It is checked in E on each operand that was taken from the register
file itself, for a valid operation with a used live source. Operands from
write-through or bypass are not checked, because they have good parity by
construction and the entry behind them may not yet be written. A failing check
raises ``parity_error_valid`` for its read port with the tag, for one cycle
in E. The result is still computed and written normally with fresh parity.

A parity injection request arms a one-shot flag in the cluster. The next
result with a live dest leaves the cluster with inverted parity, and the flag
clears at the same edge. A request that arrives in that cycle arms the flag
again for the following result. The bad word is stored in all six copies and is
found by the next operation or debug read that takes it from the file.


Interlock and Issue Control
===========================

Registered interlock
--------------------

The interlock holds R when a source is still being produced in another cluster.
The hold is a register. At the end of cycle k-1 each cluster computes hold(k)
from the sources of the operation that will be in R in cycle k (the R operation
if hold(k-1) is set, else the P operation). They are compared with the
destination tags of every peer's R and P operation in cycle k-1, which each
cluster exports as ``pending_r_*`` and ``pending_p_*``, the latter from the
payload store's destination copy (section `Payload store`_). These two sets are
exactly the peers' operations that will sit in P, R or E in cycle k, whatever
their own holds do, so the check is exact.

A match counts only against a peer operation that was already in that peer's
P or R stage in the held operation's own first cycle in P, so against one
accepted at the same edge or earlier. For each source and each peer the
cluster keeps two flags that follow such an operation through the peer's
pipeline, one for the peer's R stage and one for its P stage. In the
operation's first cycle in P both are open. In every later cycle the R flag
is set when the peer's ``pending_r_tag`` matches the source and either flag
was set in the cycle before, and the P flag when ``pending_p_tag`` matches and
the P flag was set before, because an operation on a peer's P stage can only
be on its P or R stage one cycle later, and one on its R stage only on its R
stage. The flags follow the operation from P into R. A peer operation
accepted later can only be a new producer of a tag whose old value the
operation reads, which breaks rule C10 in the cycles that the block shows,
and it never holds the operation.

Under the scheduler rules, with C9 and C10 counted from the cycles that the
block really shows, every match is with the source's real producer, and the
tags identify that producer exactly, so every hold ends once the source's
producers have left R, and a chain of holds ends at its oldest operation.
Under the rules as the scheduler counts them, from acceptance edges, no
operation ever matches a peer operation accepted after it, so the flags
change no hold. Two operations accepted at the same edge in different
clusters that each read the old value of the other's dest (C10 broken), or a
new producer of a tag right behind the old one in a peer's P and R stages (C9
broken), can wait on each other. The interlock therefore clears the hold after
63 consecutive held cycles. A schedule that keeps C9 and C10 in the cycles
that the block shows does not reach that limit: each hold waits for an
operation accepted no later than the held one that is still in a peer's P or
R stage, at most eleven such operations are in flight when an operation is
accepted, and each adds at most three cycles.

When an operation in R is not held in cycle k, each of its remote producers is
in W or later in cycle k. A producer in W has its tag on ``peer_result_tag``,
and the bypass select takes its spine bus in cycle k+1. A producer in S is
taken by write-through, and a later one is read from the file.

Issue outputs
-------------

Every issue-side output leaves the cluster one gate after a flop, so it meets
the scheduler's budget.

================= ==========================================================
Output            Meaning in cycle k
================= ==========================================================
``issue_ready``   An issue is accepted at the end of cycle k. It is high
                  when the cluster is enabled, out of reset, not holding and
                  not making room for a debug read.
``issue_hold``    The interlock holds the R operation in cycle k.
``wakeup_valid``  The R operation has a live dest and enters E at the end of
                  cycle k. Its result is on the local bypass two cycles later
                  and on the remote bypass three cycles later.
``wakeup_tag``    The dest of that operation.
================= ==========================================================

A cluster whose ``cluster_enable`` is low accepts no issue. It still takes
every write, so its copy stays current.

Debug read slot
---------------

A debug read makes the cluster refuse one issue instead of holding one. The
request (``debug_valid`` in cycle k) takes the issue slot of the first cycle
from k+1 on in which the cluster does not hold, and ``issue_ready`` is low in
that cycle. The empty slot passes P in the next cycle and reaches R one cycle
later, where it reads the debug tag through read port 0, from the file and with
write-through of that cycle. The word leaves on ``debug_data`` with
``debug_done`` in the following cycle, which is cycle k+4 when no hold
intervenes. ``debug_parity_error`` checks the stored word, so it is never set
for a word taken by write-through. No accepted operation is delayed, and the
debug slot takes no part in the interlock or the bypass. A non-live debug tag
reads zero with good parity. A second request while one is pending is
ignored.


Scheduler Contract
==================

The scheduler contract is part of this specification. The testbench's
scheduler asserts every rule, and the interface document states each as a
numbered, testable rule (C1 to C10). The rules are as follows.

- The scheduler decides each cycle's ``issue_*`` and ``dispatch_*`` from its
  own state and from block outputs registered at earlier edges. Every rule
  counts from acceptance edges and from the scheduler's own issue record, and
  none needs ``issue_ready``, ``issue_hold``, ``wakeup_*`` or ``result_*`` in
  the cycle in which they are driven.
- An issue is accepted when ``issue_valid`` and ``issue_ready`` are both high.
- A payload entry is issued no earlier than the edge after its dispatch write,
  and rewritten no earlier than the edge after its issue was accepted. The
  payload macro returns an unknown word for a read of a word written at the
  same edge.
- A dependent in the same cluster may be accepted at the edge after its
  producer was accepted.
- A dependent in another cluster may be accepted two edges after its
  producer, or three if the producer is late. It then never holds.
- A dependent in another cluster may instead be accepted speculatively at the
  edge after its producer, but only if the producer is not late. It is then
  late itself, delayed by exactly one cycle, held by the interlock or stalled
  in P behind a held operation.
- An operation is late when it was accepted speculatively, or when its cluster
  accepted a speculative operation at the edge before, which holds and keeps
  it in P. The scheduler therefore knows every hold in advance. Cluster c
  holds in cycle k exactly when the operation that it accepted at edge k-1 is
  speculative and c did not hold in cycle k-1.
- An operation that reads a load result may reach R no earlier than the cycle
  in which the load is on ``load_*``. Loads carry no interlock, because the
  block cannot know when the load-store unit returns them.
- Every dest, used source and load tag is below ENTRIES.
- A tag is given a new producer only when the new producer's first write comes
  after the last write of the old one, and every operation that reads the old
  value has left R before the new producer can be selected. No two write
  buses then carry the same live tag in one cycle, and no compare sees the new
  producer early.

Under these rules no operation is held twice and none is delayed by more than
one cycle, so every result reaches ``result_*`` at most five cycles after its
issue. ``issue_hold`` and ``wakeup_*`` confirm the scheduler's prediction. A
scheduler that breaks the cross-cluster rules still gets correct data from the
interlock, with a longer latency, when it counts the tag reuse rules from the
cycles that the block really shows, in which each unpredicted hold delays the
held operation's exit from R and its writes by one cycle. Breaking the
payload, load or tag reuse rules gives wrong or unknown data. No schedule
holds a cluster for ever.


Operations and Payload
======================

Payload format
--------------

The payload is 46 bits wide, the word width of the payload macro. Its fields
are listed below.

============= ========= =======================================================
Field         Bits      Use
============= ========= =======================================================
dest          [6:0]     destination tag
src2          [13:7]    second source tag, unused with ``use_imm`` or LUI
src1          [20:14]   first source tag, unused with LUI
immediate     [40:21]   20 bits. I-type value in [11:0], sign-extended from
                        bit 11, with [19:12] ignored. LUI value in [19:0].
use_imm       [41]      the second operand is the sign-extended immediate
opcode        [45:42]   operation, see below
============= ========= =======================================================

Operation set
-------------

The operation set is the register and immediate computational operations of
RV64I with their RV64I semantics. An immediate form is the register form with
``use_imm`` set (ADDI is ADD with ``use_imm``, and so on for SLTI, SLTIU, XORI,
ORI, ANDI, SLLI, SRLI, SRAI, ADDIW, SLLIW, SRLIW and SRAIW). SUB and SUBW with
``use_imm`` subtract the immediate. The opcodes are listed below.

====== ====== =========================================================
Code   Name   Result
====== ====== =========================================================
0      ADD    a + b
1      SUB    a - b
2      SLL    a shifted left by b[5:0]
3      SLT    1 if a < b as signed numbers, else 0
4      SLTU   1 if a < b as unsigned numbers, else 0
5      XOR    a XOR b
6      SRL    a shifted right logically by b[5:0]
7      SRA    a shifted right arithmetically by b[5:0]
8      OR     a OR b
9      AND    a AND b
10     ADDW   sign-extended 32-bit a + b
11     SUBW   sign-extended 32-bit a - b
12     SLLW   sign-extended 32-bit a shifted left by b[4:0]
13     SRLW   sign-extended 32-bit a shifted right logically by b[4:0]
14     SRAW   sign-extended 32-bit a shifted right arithmetically by b[4:0]
15     LUI    sign-extended {immediate[19:0], 12'b0}
====== ====== =========================================================

Here a is the first source and b the second source or the immediate. The W
operations compute on the low 32 bits and sign-extend the 32-bit result.

AUIPC, JAL and JALR need the program counter, which the payload does not
carry, so they are not executed in this block. The payload's fields are fixed
by the 32 x 46 macro.

A result whose dest is not live is computed and leaves on ``result_*`` with its
tag. It writes no copy and raises no wakeup, and it still counts as the
operation's one result.

Payload store
-------------

The payload store is one ``fakeregfile_32x46`` 1R1W macro behind the wrapper
``exu_payload_store``. Dispatch writes it straight from the ports with a full
write mask, and a dispatch write while the core is in reset is dropped. The
read address is ``issue_index``, read only when an issue is accepted. When P
stalls, a skid register keeps the payload and the macro is not read again.

The wrapper also keeps a destination copy in flops: the dest tag and its live
bit for each of the 32 entries. A dispatch write loads the word of its entry,
through a clock gate of that entry. The word selected by ``issue_index`` is
registered at every edge unless P holds, and this P-stage register drives
``pending_p_valid`` and ``pending_p_tag``. Taken from the macro's read data,
the dest would miss the peers' interlock budget. Like the macro, the copy keeps
its words through a core reset. An entry written before the reset may be
issued after it, and a reader of its dest accepted in another cluster at the
same edge must still be held, so the gates of the copy take no reset term.

The installed behavioural model of this macro ORs each write into the old word
and does not parse, so the project supplies its own model
(``macros/fakeregfile_32x46.v``). It overwrites the word, and returns an unknown
word for a read at the edge that writes the same word or while the read enable
is low.


Top Level
=========

Result spine and tag distribution
---------------------------------

The spine holds six 73-bit result registers, and each is kept in three
copies, one for each cluster row. Every copy of register c is written from
cluster c's ``result_*`` in the same cycle, so the copies always hold the same
value. The copy of a row drives the spine inputs of the clusters in that row,
other than cluster c itself. The north row's copy also drives the block's
``result_valid[c]``, ``result_tag`` and ``result_data`` ports and the register
block. The 18 banks hold 1,314 flops with one clock gate each.

The copies are placed level with the spine pins of their own row, 30 um
from the pin edge, so the broadcast crosses the spine and never runs along a
cluster. The result leg from cluster c to the farthest copy runs two row
pitches, which fits in the about 750 ps that the result output budget leaves
it (section `Cluster port budgets`_).

Every valid bit of a pipeline, spine, result or load register is clocked in
every cycle. Only the tag, data and parity behind it are gated by the incoming
valid, so a gated register never repeats a stale result.

Three groups of tags cross the top without a register: each cluster's W valid
and tag to the other five (``peer_result_*``), each cluster's ``pending_*`` to
the other five, and the load port's valid and tag to all six
(``load_next_*``). They feed the registered bypass select and interlock.

Load path
---------

Each of the two load returns is aligned by its byte offset, sign- or
zero-extended by its size, given parity, registered once and broadcast to all
six clusters. The value written, including that of a misaligned load, is
defined with the load ports in the interface document.

The parity is the XOR of the parities of the kept bytes. Fill bytes are all
zeros or all ones and never change it. The sign bit is picked from the raw word
beside the rotate, so rotate, sign and parity work side by side and the input
path fits in one cycle. A load with a non-live tag is registered with its valid
but written nowhere. While the core reset is asserted, the load register's valid
is held low and load writes are dropped.

Register block
--------------

The register block is an AXI4-Lite slave with an 8-bit byte address and 32-bit
data. Its storage that controls or observes the core sits in the ``clk`` domain
and is reset by ``rst_n``. The ``axi_clk`` domain keeps only the protocol state.
A request crosses to the ``clk`` domain as a toggle with address, data and
strobe check held stable. The core side performs the access in the first
``clk`` cycle in which the toggles differ and both resets are inactive, and
returns the read data and response with a second toggle.

The block holds the identification word, the cluster enables, parity
injection, parity status and one parity log per cluster, one hold counter per
cluster and the debug read of any copy. The register map, the access rules and
the outcome of every same-cycle meet are given in the interface document.


Clocks, Resets and Modes
========================

Clocks
------

``clk`` is the core clock at 1.25 ns, one quarter of the DDR5-6400 interface
clock. ``axi_clk`` is 2.5 ns, supplied on its own port from the same source,
with rising edges aligned to every other ``clk`` edge. Both are created on their
ports with the same waveform origin, so paths between them are timed as
synchronous single-cycle paths. No clock is asynchronous. Pulses from the AXI
domain to the core cross as toggles so that they act once.

There are two modes. In ``func`` both clocks run at their rates, and case
analysis holds ``scan_en`` at 0 at both levels. In ``scan_shift`` both clocks
run at 10 ns and no case analysis holds ``scan_en``, so it is timed from its
port to the SE pin of every scan flop and clock gate, at the top and in each
cluster.

Core reset
----------

Both resets are synchronous and active low. ``rst_n`` resets the core domain.
At the top it passes two registers, stage 1 and stage 2. Stage 2 drives the
top's core logic (spine, load registers and the core side of the register
block) and the clusters' ``rst_n``. Each cluster registers it once more on
entry, so the distribution depth is three to the cluster logic and two to the
top's core logic. In each level the reset is ORed into the enable of every
clock gate in front of a register with a reset value, so gated and ungated
registers take it at the same edge. Data registers behind a valid have no
reset, and their gates open only with the valid. The payload store's
destination copy is the one gated register outside both groups. Its gates have
no reset term and open only for a dispatch write to their own entry, so the
copy keeps its words through the reset as the macro does.

Let e be the first edge at which ``rst_n`` is sampled low and r the first edge
at which it is sampled high again. The core reset then takes and releases
effect as follows.

+----------------+----------------------------------------------------------------+
| Edge or cycle  | Effect                                                         |
+================+================================================================+
| edge e         | Stage 1 falls.                                                 |
+----------------+----------------------------------------------------------------+
| edge e+1       | Stage 2 falls. The top's core logic sees the reset in cycle    |
|                | e+1, so loads presented from cycle e+1 on are dropped and the  |
|                | register block's core side performs no request.                |
+----------------+----------------------------------------------------------------+
| edge e+2       | The top's core registers take their reset values: spine and    |
|                | load valids clear and the register block's core side returns   |
|                | to its reset values. Block ``result_valid`` is low from cycle  |
|                | e+2. Each cluster's own reset register falls.                  |
+----------------+----------------------------------------------------------------+
| cycle e+2      | The clusters see the reset. ``issue_ready`` is low in every    |
|                | cluster, dispatch writes are dropped and no bus writes a       |
|                | register-file entry. ``wakeup_valid`` and ``issue_hold`` may   |
|                | still show operations in flight in cycles e+1 and e+2, which   |
|                | the reset then discards.                                       |
+----------------+----------------------------------------------------------------+
| edge e+3       | Every valid, control and status register of the clusters takes |
|                | its reset value. Pipeline valids and hold registers clear and  |
|                | every register-file entry is written with zero, again at every |
|                | later edge of the reset. Data registers behind a valid are not |
|                | reset and are not read.                                        |
+----------------+----------------------------------------------------------------+
| e+2 or e+3     | The AXI side sees the core reset at the first ``axi_clk`` edge |
|                | at or after edge e+2.                                          |
+----------------+----------------------------------------------------------------+
| edge r+1       | Stage 2 rises. Cycle r+1 is the top's first cycle out of       |
|                | reset, and loads presented from cycle r+1 on are taken.        |
+----------------+----------------------------------------------------------------+
| edge r+2       | Each cluster's reset register rises. Cycle r+2 is the          |
|                | clusters' first cycle out of reset: ``issue_ready`` may be     |
|                | high and dispatch writes are taken again.                      |
+----------------+----------------------------------------------------------------+
| edge r+3       | Earliest accepted issue.                                       |
+----------------+----------------------------------------------------------------+
| r+2 or r+3     | A write or read that waits through the reset is offered its    |
|                | ready from the first ``axi_clk`` edge at or after edge r+2.    |
+----------------+----------------------------------------------------------------+

Loads presented in cycles e to r and dispatch writes presented in cycles e+2
to r+1 are lost. Neither the payload macro nor the destination copy is cleared
by reset, so an entry written before the reset keeps its word and its dest, and
may be issued from edge r+3 on.

The shortest ``rst_n`` pulse is the distribution depth plus two cycles, that
is five ``clk`` cycles (``rst_n`` sampled low at five edges in a row). The RTL
itself needs two, so that stage 2 is low at one ``axi_clk`` edge at least and
the AXI side clears its end of every toggle. A shorter pulse is outside this
specification.

AXI reset
---------

``axi_rst_n`` resets the AXI protocol state alone. It is used synchronously on
``axi_clk``, and a copy registered once holds the AXI ready outputs low and
informs the core side. Let a be the first ``axi_clk`` edge at which
``axi_rst_n`` is sampled low and b the first at which it is sampled high again.

- At edge a the protocol state returns to idle, its end of every toggle clears
  and the ready outputs go low. The core side performs no request from edge a
  on, and it clears its own end of the toggle at the next ``clk`` edge.
- At edge b the ready outputs may rise again, if the core is out of reset. A
  write presented in the first ``axi_clk`` cycle after the reset can be taken
  at the next edge, and a read one edge later.

The core registers, the pipelines and the register file are not affected, so
the block keeps executing. The shortest ``axi_rst_n`` pulse is one ``axi_clk``
cycle.

Each domain samples the other's reset synchronously, and both ends of every
toggle between the domains are cleared by either reset. One reset alone
therefore never repeats or invents a transfer.

Transfers in flight
-------------------

An AXI transfer in flight when ``rst_n`` asserts is answered with SLVERR and
read data 0 once the AXI side sees the core reset, so the master never hangs.
A write of which only the address or only the data has been taken is kept and
completes after the reset. A transfer in flight when ``axi_rst_n`` asserts is
dropped without a response, since the master is in reset too, and the core
side performs it only if the request had already reached it. A debug read is
abandoned by ``rst_n`` and completes across ``axi_rst_n``. The interface
document lists each case with its outcome.

Scan
----

Scan is full. Each cluster has four chains, and the top has two chains on
``clk`` and one on ``axi_clk``, so the block has 27 chains. Chains never cross
clock domains. Cluster c uses ``scan_in`` and ``scan_out`` bits [c*4 +: 4], the
top's ``clk`` chains are bits 24 and 25 and the ``axi_clk`` chain is bit 26.
The RTL ties ``scan_out`` to zero, and the flow stitches the chains. Every clock
gate is an ICG cell whose SE pin is driven by ``scan_en``, as is the SE pin of
every scan flop, so every gate is open during shift. ``scan_en`` is timed to
all of these pins in ``scan_shift``, with an input delay of 5,000 ps at the
top's port and a budget of 7,500 ps at the cluster pins (section `Cluster port
budgets`_).

After scan shift both resets are applied, and every payload entry is
dispatched again before it is issued, because shift changes the destination
copy but not the payload macro.


Clock Gating and Power
======================

Clock gating
------------

Clock gating has three levels. A gate at each cluster's clock entry is open
when the cluster has any work in this or the next cycle. Its enable uses
registered terms only: any operation in P, R, E or W, any incoming bus valid
(registered), a pending debug read and the reset. The payload macro's clocks and
the issue-side capture take a branch ahead of the entry gate, because
``issue_valid`` and ``dispatch_valid`` arrive too late to open a gate that early
in the tree. Each register-file entry has its own gate, and each pipeline
register its own. The destination copy in the payload store has a gate for
each entry, opened by a dispatch write to that entry alone and not by the
reset (section `Core reset`_). At the top, every spine and load register bank
is gated by its incoming valid.

Power target and threshold voltages
-----------------------------------

With the clusters idle and AXI quiet, the standard-cell power, clock tree
included, must be at most 15% of the sustained workload's at SS 0.63 V 100 C.
At that corner RVT leakage is about 14 times its TT value, LVT leakage about 7
times RVT and SLVT about 40 times RVT. Each part of the design therefore uses
the slowest threshold that meets timing.

=============================================== ======= ==================
Logic                                           Vt      Reason
=============================================== ======= ==================
Register-file storage and write trees           RVT     most cells, slack
Data path and control                           LVT     E loop and
                                                        interlock miss at
                                                        RVT
E loop, remote bypass, unregistered load tags   SLVT    fastest paths only
Clock tree and clock gates, both levels         SLVT    insertion through
                                                        the hierarchy
=============================================== ======= ==================

The clock tree was first built in LVT, and the top's trunk with the
cluster's tree then reached about 627 ps at the cluster registers, against
595 ps of insertion through the hierarchy. In SLVT the same placement gave
512 ps at the top's global route. The tree is a few hundred cells, so its
share of the SLVT cap is small.

The E loop misses by about 25 ps at RVT and the interlock by about 65 ps. SLVT
must stay under 32% of the instances in each level, and it is expected far
below the cap. The estimate is about 2 mW idle against 35 to 40 mW sustained (5% to 6%).

Cell list
---------

The cell list is built at build time from the installed Liberty files. It
keeps every cell except logic cells whose drive strength is not a whole number
(names with ``xp`` or a ``p`` between digits, such as ``NAND2xp5`` or
``NAND2x1p5``) and gates with five or more inputs. Tap, fill and decap cells
stay on the list. Synthesis, every repair step, clock tree synthesis and hold
repair use listed cells only. Hold repair therefore uses ``BUFx2`` and larger,
since the HB delay cells are fractional.


Floorplan
=========

The top places three clusters in a column on each side of a north-south spine.
The west column is placed R0 and the east column mirrored (MY), so every
cluster's pin edge faces the spine. The spine holds all top logic. The planned
sizes follow.

=========================== ===================== ============================
Item                        Planned size          Derivation
=========================== ===================== ============================
Cluster outline             70 um x 140 um (2:1)  9,800 um2 at 46% utilization
                                                  of about 4,500 um2 of cells
Spine                       60 um wide            top logic and top routing
Channels between clusters   12 um                 requirement, at most 12 um
Die                         200 um x 444 um       2 x 70 + 60 wide, 3 x 140 +
                                                  2 x 12 tall
=========================== ===================== ============================

These sizes are planned at ENTRIES = 48 and are to be corrected by the first
synthesis. The outline joins the locked limits at RTL freeze.

Cluster
-------

All signal pins of the cluster are on the long edge that faces the spine, on
M4 and M6. The issue, dispatch, ready, hold and wakeup pins are at the north
end of that edge. The tag and control pins are in its middle third, and the
write-bus data bits are spread along the whole edge.

Inside the cluster the data path is laid out by bit. Bits run along the pin
edge and entries run across the cluster, so each write-bus bit enters next to
the entries it writes. The bypass mux, ALU and result register form a column
next to the pin edge. The payload macro (6.08 um x 16.8 um) sits by the pin edge
at mid-height. Partitions route on M1 to M6.

Top
---

The scheduler and reorder-buffer pins are on the north edge, the load and scan
pins on the south edge and the AXI pins on the west edge, in the channel
between the north and middle west clusters. The ``clk`` port is at the north
end of the spine. The result spine registers sit in three copies, each level
with the spine pins of one cluster row (section `Result spine and tag
distribution`_). The load registers sit
lower on the spine, about 150 um from the south edge, where the load input path
and the broadcast to the north row balance. The load tags cross the die
unregistered to the north row's select registers, so that path is built in
LVT or SLVT with strong repeaters. Each input's port buffer sits in the row
at its pin, so that the driver outside the block sees only the pin's stub;
left to placement, the load tag buffers sat 74 um from their pins and the
outside driver's stage took 62.5 ps at SS. The last flop of each of the
top's scan chains drives its ``scan_out`` pin through a buffer of its own,
since the flop's output also feeds logic.

Top signals use M1 to M7 in the spine and only M7 over the clusters. M8 and
M9 carry power. The edge pin counts below fit the edges with room to spare.

============ ======== =============================== ==================
Edge         Pins     Groups                          Length
============ ======== =============================== ==================
North        842      issue, dispatch, wakeup,        200 um
                      result, ``clk``, ``rst_n``
South        211      load, scan                      200 um
West         106      AXI4-Lite, ``axi_clk``,         12 um channel
                      ``axi_rst_n``
============ ======== =============================== ==================

Each cluster has 722 input and 185 output pins on its 140 um pin edge, one pin
per 0.15 um over two layers. The 511 broadcast inputs (five spine and two load
buses) are most of them.


Clock Tree and Power Grid
=========================

Clock tree
----------

The core clock tree is designed across the hierarchy for at most 595 ps of
insertion and 100 ps of skew. The budget is split between the levels as
follows.

+----------------------------------------+----------+------------------------------------------+
| Part                                   | Budget   | Notes                                    |
+========================================+==========+==========================================+
| Top trunk insertion                    | 300 ps   | ``clk`` port to each cluster clock pin   |
|                                        |          | and top register                         |
+----------------------------------------+----------+------------------------------------------+
| Cluster tree insertion                 | 250 ps   | cluster clock pin to its registers       |
+----------------------------------------+----------+------------------------------------------+
| Insertion margin                       | 45 ps    | 595 - 300 - 250                          |
+----------------------------------------+----------+------------------------------------------+
| Skew inside a cluster                  | 40 ps    |                                          |
+----------------------------------------+----------+------------------------------------------+
| Skew between the six cluster pins      | 20 ps    |                                          |
+----------------------------------------+----------+------------------------------------------+
| Skew between top and cluster registers | 40 ps    | mean top register arrival to mean        |
|                                        |          | cluster arrival                          |
+----------------------------------------+----------+------------------------------------------+

Two registers in one cluster differ by at most 40 ps, in two clusters by at
most 20 + 40 = 60 ps, and a top register and a cluster register by at most
40 ps plus the cluster's own spread. Every case stays within 100 ps. The
``clk`` port is at the north end of the spine and each cluster's clock pin at
the middle of its pin edge. The ``axi_clk`` tree is balanced against ``clk``
at the register block, since the crossings are timed single-cycle.

The top's ``clk`` registers are aimed 20 ps before the cluster registers, on
the mean of SS and FF, inside the 40 ps allowed between them. The long paths
run from the top into the clusters (spine and load buses, and the ports
behind them), while the clusters' results reach the spine registers with
about a cycle to spare and are the tightest hold paths of the hierarchy, so
an earlier top clock helps both. Balanced to 0 on the estimated wires, the
routed top of route 8 ended with its registers 31 ps after the clusters'
at SS (519 against 488 ps, mean). The tree builder clusters the top's
register sinks within 30 um, since its default leaves put up to 80 um
between a leaf buffer and its sinks. A leaf buffer that still has a register
beyond 30 um is moved to the middle of its registers, and where they form two
groups more than 30 um apart, the smaller group gets a copy of the leaf fed
from the same parent.

Power grid and IR drop
----------------------

The 2.5% static IR-drop limit is shared between the levels, since their drops
add. Each share is taken at SS with 2 mW for each payload macro.

============ ======== =========== ==========================================
Level        Share    At 0.63 V   Grid
============ ======== =========== ==========================================
exu_cluster  1.0%     6.3 mV      M1 and M2 rails, M5 and M6 straps, the M6
                                  straps are the partition's power pins
exu          1.5%     9.45 mV     M7 straps on the cluster pins, M8 and M9
                                  to the bumps
============ ======== =========== ==========================================

The bumps are given to signoff as power sources at their real places.


Sizes and Margins
=================

Cell counts
-----------

The cluster estimate is built from the cost of one stored entry, about 477
cells (65 flops, 325 write cells and 87 read cells), over a fixed part of about
5,350 cells. Repeaters for the write-select nets, the bus-bit nets and the read
selects add about 1,200 to 2,300 cells that the table leaves out.

=========================== ============ ============ ====================
Item                        ENTRIES = 48 ENTRIES = 64 Basis
=========================== ============ ============ ====================
Stored entries              47           63           ENTRIES - 1
Register-file flops         3,055        4,095        65 per entry
Entry-dependent cells       22,420       30,050       477 per entry
Fixed part                  5,350        5,350        ALU, control,
                                                      payload, bypass
Cluster, before repeaters   27,800       35,400
Block (6 clusters + top)    178,700      224,300      top 11,900
=========================== ============ ============ ====================

The top's 11,900 include the 876 flops and 12 clock gates of the second and
third copies of the spine registers.

The requirement's 28,000 cells per cluster therefore lands at ENTRIES = 48,
the bottom of the allowed range, and ENTRIES = 48 is the planned value. If the
first synthesis shows 48 still above 28,000, that count becomes the corrected
planned size. Neither padding nor a cut in function is used to reach the
estimate. At 46% utilization a cluster of about 4,500 um2 of cells needs about
9,800 um2, which gives the 70 um x 140 um outline.

Wire delay
----------

The top wiring allowances below rest on the delay of a repeated wire on each
top-level layer. It was estimated with OpenSTA at SS 0.63 V 100 C from the
platform's layer resistance and capacitance per um, with a chain of ``BUFx12``
repeaters every 150 um. The figures exclude the 5% net and cell derates.

======= ========== ========== =========== =========== ======================
Layer   R (ohm/um) C (fF/um)  RVT (ps/um) LVT (ps/um) Use
======= ========== ========== =========== =========== ======================
M4      20.3       0.189      0.80        0.66        cluster pins,
                                                      horizontal
M5      19.3       0.172      0.73        0.60        spine, vertical
M6      11.9       0.176      0.61        0.50        cluster pins,
                                                      horizontal
M7      12.5       0.147      0.56        0.46        spine and over the
                                                      clusters, vertical
======= ========== ========== =========== =========== ======================

SLVT repeaters give 0.40 ps/um on M7 and 0.43 ps/um on M6. Shorter repeater
spacing is slower (for example 0.50 ps/um on M7 at 100 um with LVT ``BUFx12``).
The estimates below use LVT on M7 for vertical runs and M6 for the 30 um from
the spine centre to a cluster pin edge, plus 25 ps for the first driver and
branch.

The router puts a net on these layers only when it counts the net as
critical, that is when its slack is negative as the first global route starts
(resistance-aware layer assignment). Placement repairs setup with a 100 ps
margin, so every port path starts that route with positive slack, and the
issue index was routed on M3 (36 ohm/um), where a 130 um stage took 121 ps at
SS. The first global route therefore times the late net delays with a derate
of 1.5 in place of 1.05, and the constraints' derate applies again for the
repair and every report after it.

Cluster port budgets
--------------------

Each cluster port budget gives the latest and the earliest time at which the
top delivers an input, and the time by which the cluster must drive an output.
Input delays count from the mean clock arrival at the cluster's registers, and
an output delay is 1250 ps less the time by which the cluster must drive its
pin. In ``scan_shift`` every port has 5000 ps, except ``scan_en`` at the
cluster pins, which has 7500 ps.

The first budgets followed from the top port budgets plus a wire allowance
for each group (200 ps to the issue group, 250 ps between peers, 200 ps from
the spine registers, 250 ps from the load registers). The first routed top
missed them on six groups, so the budgets were measured on the routed top
through the linked clusters and set between the top's arrival and what the
cluster takes (``make boundary-budgets``, top route 7 on cluster run 10).
Two structural changes came with them. The spine registers were copied by
row, which takes about 180 ps off the spine buses, and every cluster input
was given an 80 ps slew limit (section `Cluster views`_), since the top had
left up to 520 ps of slew at cluster pins, unseen by timing on the views.

Budgets by group still left six groups at each corner with no single number
that both levels met in release 1.1, because a group's latest-arriving pin
is seldom its tightest one inside the cluster: the load parity bit arrives
at 424.7 ps and the cluster has 467 ps in hand on it, while the load data
bits arrive by 275.9 ps and the cluster takes them by 321.9 ps. The budgets
are therefore given per port. Each was measured on release 1.1 (top route 16
on cluster run 13) by ``make boundary-budgets`` with every port on a line of
its own, and placed between the top's arrival and what the cluster takes,
leaving the top at least 13 ps at SS where the window allows it. Only
``dispatch_payload`` had no such window (arrival 916.7 ps, taken 896.3 ps).
Its budget was first 935 ps latest and 55 ps earliest. The cluster closed
against that misses setup by 14.3 ps at SS on payload bits into the
macro's write data (release 1.2 build), where the 30 ps earliest arrival
left for it, against the macro's 50 ps hold and 10 ps of hold uncertainty,
needed two hold buffers of 117 ps at SS in the same path. The top had
delivered the bus with 18.3 ps to spare at SS and 21.5 ps at FF, so 10 ps
of each margin goes to the cluster: 925 ps latest and 65 ps earliest.
Release 1.1's top meets both with 8.3 ps at SS and 11.5 ps at FF.

The cluster alone times some ports more leniently than the linked
hierarchy. At FF the earliest time that the linked clusters take an input
was up to 39 ps later than the cluster alone takes it for the same budget,
and at SS two ports took up to 7.3 ps less. Where that is so, the budget
carries an allowance of the measured difference rounded up, so that the
cluster's own sign-off covers the hierarchy's figure: the cluster's
constraints write such a delay as ``[expr {BUDGET + ALLOWANCE}]`` for the
latest arrival and ``[expr {BUDGET - ALLOWANCE}]`` for the earliest, and the
boundary check compares the top's arrival with the budget, the first term.
Release 1.1 did not show where the difference comes from; a likely part is
the top's clock path below the point that the launch and the cluster's
register share, which the cluster alone cannot see.

The earliest ``issue_index`` budget was first 35 ps with a 15 ps allowance,
set from release 1.1's figures. In the release 1.4 build the cluster met it
with hold buffers ahead of the payload macro's read address, and there the hierarchy takes the port 27.6 ps later than the
cluster alone (44.7 ps at FF against 20 ps less the cluster's 2.9 ps of hold
slack), so the allowance is 30 ps. The top delivered the port at 70.6 ps,
and the budget is set at 50 ps between the two. The cluster's own earliest
delay stays at 20 ps.

+----------------------------------+--------+---------------+----------------+--------------------------------+
| Cluster port                     | Kind   | Latest (ps)   | Earliest (ps)  | Release 1.1, SS: arrival /     |
|                                  |        | + allowance   | - allowance    | taken; FF: arrival / taken     |
+==================================+========+===============+================+================================+
| ``issue_valid``                  | input  | 860           | 50 - 40        | 830.4 / 900.2; 86.9 / 26.7     |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``issue_index``                  | input  | 790           | 50 - 30        | 763.2 / 787.1; 59.9 / 8.1      |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``dispatch_valid``               | input  | 850           | 75 - 45        | 810.9 / 926.9; 110.8 / 52.0    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``dispatch_index``               | input  | 880           | 70 - 40        | 852.7 / 882.6; 101.3 / 48.7    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``dispatch_payload``             | input  | 925           | 65 - 25        | 916.7 / 896.3; 76.5 / 33.4     |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``issue_ready``                  | output | pin by 400    |                | driven 326.5 / top takes 439.9 |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``issue_hold``                   | output | pin by 285    |                | 219.4 / 317.6                  |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``wakeup_valid``                 | output | pin by 330    |                | 258.6 / 346.4                  |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``wakeup_tag``                   | output | pin by 280    |                | 215.2 / 305.7                  |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``result_*``                     | output | pin by 250    |                | at most 217.9 / at least 377.6 |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``pending_*``                    | output | pin by 330    |                | route 22: at most 259.0 / at   |
|                                  |        |               |                | least 370.8                    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``peer_pending_*``               | input  | 700           | 60             | at most 662.7 / at least       |
|                                  |        |               |                | 934.7; at least 90.8 / at most |
|                                  |        |               |                | -41.6                          |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``peer_result_valid``            | input  | 720           | 60             | 668.7 / 932.5; 94.6 / 3.2      |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``peer_result_tag``              | input  | 720           | 60 - 5         | 645.9 / 878.4; 71.5 / -4.1     |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``spine_valid``                  | input  | 450           | 0 - 35         | 207.2 / 533.9; 37.0 / -48.2    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``spine_tag``                    | input  | 450 + 10      | -18 - 45       | 196.3 / 464.4; -13.2 / -23.9   |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``spine_data``, ``spine_parity`` | input  | 280           | -22 - 30       | 191.0 / 337.5; -15.0 / -32.3   |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``load_valid``                   | input  | 480           | 40 - 35        | 439.0 / 546.2; 88.3 / -40.2    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``load_tag``                     | input  | 480           | 20             | 400.3 / 515.2; 44.7 / -61.0    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``load_data``                    | input  | 300           | 15 - 20        | 275.9 / 321.9; 32.6 / -13.2    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``load_parity``                  | input  | 480           | 15 - 30        | 424.7 / 891.9; 71.5 / -26.0    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``load_next_valid``              | input  | 955           | 45 - 25        | 929.0 / 1016.4; 72.4 / 22.8    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``load_next_tag``                | input  | 955 + 10      | 40 - 30        | 941.4 / 954.1; 62.2 / 23.3     |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``rst_n``                        | input  | 700           | 60 - 25        | 648.8 / 1092.8; 87.0 / 36.0    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``cluster_enable``               | input  | 520           | 55 - 25        | 328.9 / 1100.1; 80.5 / 35.5    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``debug_valid``                  | input  | 520           | 20 - 20        | 354.4 / 1006.5; 45.0 / -3.2    |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``debug_tag``                    | input  | 520           | 40 - 20        | 426.9 / 981.4; 71.7 / 15.3     |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``parity_inject``                | input  | 520           | 35             | 357.2 / 1049.3; 71.7 / -23.6   |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``debug_*``, ``parity_error_*``  | output | pin by 450    |                | at most 408.8 / at least 566.7 |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``scan_en``                      | input  | 7500 in       | 0 in           | timed in ``scan_shift`` only,  |
|                                  |        | ``scan_shift``| ``scan_shift`` | held at 0 in ``func``          |
+----------------------------------+--------+---------------+----------------+--------------------------------+
| ``scan_in``, ``scan_out``        | both   | 625           | 0              | no function in ``func``        |
+----------------------------------+--------+---------------+----------------+--------------------------------+

An output's budget is the time by which the cluster drives its pin; its
output delay is 1250 ps less that. On top route 22 on cluster run 20 at SS,
the clusters drive the pending outputs by 259.0 ps and the top takes them at
370.8 ps at the earliest (``pending_r_valid``). Their budget of 330 ps lies
between the two and leaves the top 370 ps of wire to the peers' 700 ps input
budget. A spine copy sits beside its pins, so the cluster takes the spine
buses ahead of its clock and pads the short write-through into its operand
registers itself, rather than the top padding the net that also feeds the
bypass into the ALU. The load data and spine data reach the ALU through the
bypass in E, the cluster's longest path, so the cluster takes no more than
about 320 ps on them, and the top's load registers are held at about 150 um
from the south edge by the load input path below. Both levels' ``func``
constraints hold ``scan_en`` at 0, so the scan ports carry no function
there, and the boundary check does not count them in ``func``.

In ``scan_shift`` the top's ``scan_en`` port has an input delay of 5,000 ps,
half the shift period, and the top's wiring to the cluster pins may take up
to 2,500 ps more. The cluster therefore has the last quarter of the period,
from its 7,500 ps budget to every SE pin of its scan flops and clock gates,
and its earliest budget is 0 ps. The boundary check counts ``scan_en`` in
``scan_shift``, with its latest arrival at the cluster pins at SS and its
earliest at FF. ``scan_in`` and ``scan_out`` have 5000 ps at the cluster pins
in ``scan_shift``, the same half period that the top's ports take, so the two
levels do not split the period on them and the boundary check does not count
them. Flat timing in ``scan_shift`` times their paths whole. The cluster's
timing views are written without its ``func`` case analysis on ``scan_en``,
so that they carry the pin's setup and hold values into the top's
``scan_shift`` timing.

The top's flow closes against the ``func`` budgets through the cluster's
budget view (section `Cluster views`_), and the boundary check measures
every group through the linked hierarchy on every build.

The wire estimates are listed below for the worst cluster instance, against
the allowance that the budgets above leave the top. The distances use the
planned die and the pin placement of section `Floorplan`_. The spine row
gives the estimate for one row copy.

+----------------------+----------------------------------+-------------+-----------------+-----------------+
| Path                 | Worst instance and distance      | Estimate    | Allowed         | Margin          |
+======================+==================================+=============+=================+=================+
| north port to issue  | south row, 325 um M7 + 30 um M6  | 190 ps      | 290 ps each way | +100 ps         |
| pins, and back       |                                  |             |                 |                 |
+----------------------+----------------------------------+-------------+-----------------+-----------------+
| north port to issue  | middle row, 173 um M7 + 30 um M6 | 120 ps      | 290 ps each way | +170 ps         |
| pins, and back       |                                  |             |                 |                 |
+----------------------+----------------------------------+-------------+-----------------+-----------------+
| peer ``result`` and  | north-west to south-east, 305 um | 195 ps      | 470 ps result,  | +275 ps result, |
| ``pending`` tags     | M7 + 60 um M6                    |             | 370 ps pending  | +175 ps pending |
+----------------------+----------------------------------+-------------+-----------------+-----------------+
| spine register to    | row copy to its own row's pins,  | 108 ps with | 280 ps on data  | +172 ps         |
| ``spine_*``          | 30 um M6 and up to 40 um M7      | clock-to-Q  | and parity      |                 |
+----------------------+----------------------------------+-------------+-----------------+-----------------+
| load register to     | 150 um from the south edge to    | 225 ps with | 300 ps on data  | +75 ps          |
| load buses           | the far end of a north cluster,  | clock-to-Q  |                 |                 |
|                      | 295 um M7 + 30 um M6             |             |                 |                 |
+----------------------+----------------------------------+-------------+-----------------+-----------------+
| south port to        | to the middle of a north         | 213 ps (188 | 330 ps          | +117 ps         |
| ``load_next_*``      | cluster, 375 um M7 + 30 um M6    | ps in SLVT) |                 |                 |
+----------------------+----------------------------------+-------------+-----------------+-----------------+
| top registers to     | register block by the west       | 195 ps with | 520 ps, 700 ps  | +325 ps         |
| control inputs       | channel to a south cluster, 229  | clock-to-Q  | on ``rst_n``    |                 |
|                      | um M7 + 30 um M6                 |             |                 |                 |
+----------------------+----------------------------------+-------------+-----------------+-----------------+

The routed top took more than these estimates on every long path: 262 ps from
the north ports to the south-east cluster, 347 ps from the south ports to a
north cluster and 440 ps from the mid-height spine registers to the far
clusters (route 7 and its global route). Repeaters on the routed wires came
every 50 to 100 um on M4 to M6 rather than every 150 um on M7.

The load input path has its own margin. The port arrives at 625 ps, the 150 um
to the load register take about 95 ps and the align, sign and parity logic
about 415 ps at RVT, so data reaches the register at about 1135 ps against
1185 ps (1250 less 40 ps of uncertainty and about 25 ps of setup).

Cluster views
-------------

The top is placed, routed and signed off on views of the routed cluster: its
abstract LEF and one Liberty view for each corner, each written in a session
with only that corner's libraries and the cluster's SPEF. A view's setup and
hold values at an input are single numbers, taken at the input slew of the
session. The slow and typical views take 80 ps, so their setup values hold for
any slew up to that, and the fast view takes a step edge, so its hold values
hold for any slew. Every data input of every view carries a max_transition of
80 ps, which the top's repair and its sign-off enforce. The clusters' own
closure keeps the driving cell of the sign-off contract (``BUFx2``).

The top's flow times the slow corner on a fifth view, the budget view, and
its sign-off on the slow view. In the budget view every input's setup value
is set so that the top must deliver the pin by its port budget, less any
allowance, and every output's clock-to-output is delayed so that the top
sees the pin driven at its budget. No value is more lenient than the slow
view's. The result and pending outputs keep their own delay, because their
paths end at the peer inputs, which the view already budgets. The scan
ports keep theirs, because they carry no function in ``func``. Timed on
release 1.5's routed top, the budget view showed each of the eight groups
that missed their budgets at SS as negative slack at the cluster pins
(``dispatch_index`` -43.2 ps, ``issue_index`` -26.1 ps, ``issue_ready``
-33.4 ps), and at the outputs it agreed with the boundary check within
0.4 ps. At the inputs the view reads 18 to 24 ps lower than the boundary
check on release 1.6. The top captures on the view at the early arrival at
the cluster's clock pin, 30.6 to 32.3 ps before the late arrival from which
the budgets are counted, while the view's reference latency is 6.9 ps late,
because the view's session picks the reference register before the
parasitics are read. The top's repair therefore works to about 20 ps more
than the budgets ask at the cluster inputs.

The abstract covers M1 to M6 over the whole cluster, pins included. A via from
M7 down to a pin can only land at that pin, so the top keeps M7 out of a
0.24 um strip over each pin edge. Without it the router ran long M7 routes
over the west column's pins and left M6 shorts where they turned.


Verification
============

Testbench
---------

The self-checking top-level testbench (``tb/exu_tb.sv``) is written from this
specification, not from the RTL, and checks every result against the
SystemVerilog reference model in ``model/``. Its scheduler registers every
block output that it uses and decides from those registers and its own issue
record. It asserts every contract rule, and that each ``issue_hold`` and
wakeup is the one it predicted. Its tag allocator gives a tag a new producer
as early as rules C9 and C10 allow. The runs, the figures they print and their goals are listed in
the interface document.

Murphi models
-------------

The interlock, the bypass select and the scheduler contract are model-checked
in Murphi with ``make model``, which runs outside CI. The model
(``model/murphi/exu_pipeline.m``) steps the pipeline cycle by cycle: the
scheduler's issue choices, the P, R, E, W and S stages of every cluster, the
hold registers with the interlock's flags and hold count, the load registers
and one bit per tag and copy that says whether the copy holds the latest
value. It contains only the stalls and bypasses of this specification.

The interlock follows section `Registered interlock`_. Each operation in P or
R carries two flags for each peer and each tag that it reads, one for the
peer's R stage and one for its P stage, stored already matched against the
peers' P and R operations of the current cycle. In the operation's first
cycle in P, the R flag is set when the peer's R operation makes the tag, and
the P flag when its P operation does. In every later cycle the R flag is set
when the peer's R operation makes the tag and either flag was set in the
cycle before, and the P flag when the peer's P operation makes the tag and
the P flag was set before. The hold is set when the operation that will be
in R in the next cycle has a flag set, and it clears after ``HOLD_LIMIT``
consecutive held cycles. The RTL's limit is 63. The model's limit is a
constant of each run. In a run that must pass it is above the longest hold
that the run reaches. The limit of ``early_reuse`` and ``younger_producer``,
6, is above the longest hold of ``break_order``, and both runs show the limit
ending a wait.

It uses the smallest configuration at which requests collide: three clusters,
so that a chain can cross clusters twice, three live tags, so that a tag can be
reallocated while others are in flight, and one load port. At most four
operations are in issue, P, R and E together. Clusters and tags are
scalarsets, so symmetric states are merged. Unless a switch below breaks it,
the scheduler keeps the contract. Its choices within one cycle are separate
rules, one per cluster and one for the load port, taken in any order before
the clock. Its guards read only its own issue record (acceptance edges and
which issues were speculative), never ``issue_hold`` or a wakeup, and the
model holds only accepted issues, so no issue rule fires while the cluster
holds.

The model checks the following.

- Every source in E is the latest value of its tag, whether it comes from the
  operand register (file or write-through) or from the selected bus.
- The bypass select is one-hot, and no two buses write one entry in a cycle.
- No tag gets a new producer before every copy holds its last value.
- A hold only occurs with an operation in R, and no issue is accepted during
  it.
- A non-speculative operation is never held, a speculative one is delayed by
  exactly one cycle, no operation is held twice and every result leaves S at
  most five cycles after its issue.
- Every hold is the one that the scheduler predicts from its issue record,
  and every operation is delayed exactly when the scheduler counts it late.
- The flags give the same hold in every cycle as a compare of the tags alone,
  the rule before the flags, so they change no hold.
- No hold lasts ``HOLD_LIMIT`` consecutive cycles, so the limit never ends a
  hold.
- Under ``REUSE_IN_R``, every hold matches a peer operation that was accepted
  no later than the held one and is still in the peer's P or R stage.
- From every state the model can reach a state in which no cluster holds.

Cover statements show that each operand source is reached: operand register
from the file and by write-through, own W bus, spine bus and load bus, and a
speculative operation held once. Three switches reproduce the faults that the
contract excludes. ``OLD_CONTRACT`` allows a dependent in any cluster one edge
after its producer (finding R1 of the design review), ``LOAD_LEAD`` set to 3
lets a consumer reach R one cycle before its load (rule C7), and ``SPEC_ONLY``
delays a normal remote dependent only behind a speculative producer, not
behind one that waits in P behind a held operation (rule C5).

Three more switches break rules C5, C6 and C10 in the ways that the outcome
table of the interface describes. ``BREAK_ORDER`` is run with
``OLD_CONTRACT`` and without the timing and prediction checks. It also
accepts a dependent in another cluster at its producer's own edge, so the
scheduler accepts a dependent in any cluster at any edge from its
producer's on, whatever rules C5 and C6 say. C4 cannot be broken in the
model, because a cluster accepts one issue per edge and an operation
accepted before a producer reads the tag's previous value. The tag allocator
keeps its rule below, which keeps C9 and C10 in the cycles that the block
shows. ``EARLY_REUSE``, run with ``BREAK_ORDER``, lets the allocator also
give a tag a new producer while a reader of the old value is being accepted
or is in P, which breaks C10. Such a reader may take the old or the new
value, so the run checks no operand. It drops the check against the compare
of tags alone and the bound on holds as well, and keeps the other checks of
``BREAK_ORDER``. Its covers show a hold that the flags change and a hold
that the limit ends. ``REUSE_IN_R``, run with ``EARLY_REUSE``, also lets the
allocator give a tag a new producer in the cluster whose R operation makes
the tag. That operation leaves R at the same edge, so C9 is kept, and
readers of the old value in R do not delay the new producer. The run breaks
C10 as a reader does that is accepted at its producer's edge in another
cluster and held there while a new producer of the tag follows the old one
in its cluster. Each operation counts the peer operations that were accepted
no later than itself and are still in the peer's P or R stage, and the run
asserts that every hold matches one of them, as row C10 of the interface
requires. With one flag per peer and tag, kept while any peer P or R
operation makes the tag, the run stops on "held by a younger operation" in
that case.

The model writer had to decide the following, and the RTL and this
specification agree with each decision.

- A tag gets a new producer only when its last producer has left S and no
  operation that reads it is in P, R or E. This is stricter than rules C9 and
  C10 of the interface, which the model therefore does not check, and
  ``early_reuse`` and ``younger_producer`` break C10 on purpose. The
  testbench asserts them.
- The scheduler learns of a load two cycles before it is on ``load_*`` and may
  issue a consumer from then on, so the consumer reaches R no earlier than the
  load's cycle.
- The operand and select registers load at the end of the last R cycle of an
  operation. Loading them in held cycles too gives the same E values.

The model leaves out data values, parity and parity injection, reset, the
payload store and its same-edge rules, debug reads and disabled clusters (both
only lower ``issue_ready``, and a refused issue changes nothing), the second load port (the same logic on another bus), the register
block and the AXI side. Tag 0, tags at or above ENTRIES and unused operands
are one value that takes part in no write, compare or wakeup, and an operation
with neither a live source nor a live dest is not issued. An operation reads a
set of one or two tags, because the two read ports are the same logic and which
port reads which tag does not matter. A producer and its reader accepted at
the same edge are modelled only under ``BREAK_ORDER``, and more than five
operations in flight and clusters four to six are not modelled. Hold counts
under a schedule that breaks the contract grow with the length of the chain,
so the bounds seen in the old-contract and ``break_order`` runs hold for three
clusters and their sizes only. The ``break_order`` runs use the default size
only. At that size ``early_reuse`` took 278 s and at the pair size 219 s of
the 300 s limit, so it runs with two tags, five operations and one source, and
leaves out three live tags and operations that read two tags.
``younger_producer`` runs at the same size.

``make model`` runs eleven configurations of the one model, each with a time
limit of 300 s and two threads. A run that must fail passes only when it stops
on its named assertion. The figures below are from one run of ``make model``
on this machine, which ran other jobs at the same time, and the ranges of
the failing runs cover the runs before it. The state count of a failing run
depends on the order in which the two threads reach the error.

=================== ================================= ============================== =========== ========
Run                 Size                              Outcome                        States      Time (s)
=================== ================================= ============================== =========== ========
chain               3 tags, 4 operations, 1 source    no error                       1,452,601   113
pair                2 tags, 5 operations, 2 sources   no error                       1,512,655   92
chain_any_order     chain size, old contract, data    no error, at most 3 holds      1,691,113   130
                    and hold bound only
pair_any_order      pair size, as above               no error, at most 2 holds      1,700,204   105
old_contract        pair size, contract of R1         stops on "operation held       about 0.2 M 9 to 11
                                                      twice"
early_load          pair size, load known 3 cycles    stops on "stale operand"       1 k to 13 k 1
                    ahead
spec_only           pair size, normal reader delayed  stops on "hold not predicted"  0.2 M to    8 to 30
                    only behind a speculative                                        0.6 M
                    producer
break_order         chain size, as chain_any_order    no error, at most 5 holds      1,874,258   143
                    with dependents also at the
                    producer's edge, limit 6
break_order_limit   as break_order, limit 5           stops on "hold reached the     1.2 M to    66 to 101
                                                      limit"                         1.6 M
early_reuse         2 tags, 5 operations, 1 source,   no error, limit ends a hold    608,415     30
                    as break_order with new
                    producers beside old readers in
                    issue and P, limit 6
younger_producer    as early_reuse, also with new     no error, no hold by a later   2,145,848   117
                    producers behind the old one in   operation
                    its R stage and beside old
                    readers in R, limit 6
=================== ================================= ============================== =========== ========

Three results bear on the rest of this document. A normal reader in another
cluster must wait for every late producer, not only a speculative one. In the
failing case that ``spec_only`` finds, a producer waits in P behind a held
speculative operation, and its reader in another cluster, accepted two edges
after it, is held without prediction. Followed by hand one step further, a
speculative reader of the next operation in the held reader's cluster would be
held twice. Under the contract the interlock's compare against the peers' P
operations is never needed, because only a schedule that breaks the contract
puts a producer in P behind a held consumer. The ``contract_break`` run
therefore carries that case. A speculative issue costs exactly one cycle, but
when the operation waits behind a held operation of its own cluster that cycle
is spent in P, with no ``issue_hold`` of its own, so ``HOLD_COUNT`` counts held
cycles rather than operations.

The last four runs bear on the interlock's flags and hold limit. In every run
but ``early_reuse`` and ``younger_producer`` the flags change no hold, also
with dependents accepted at any edge. Under ``BREAK_ORDER`` every source in E is still the latest value
of its tag, which is the outcome that row C5, C6 gives, and the longest hold
lasts five cycles, far below the RTL's 63. In the traces on which
``break_order_limit`` stopped in two runs of ``make model``, the hold that
reached five cycles was that of the last of four operations, each reading
the one before, accepted over two edges in the three clusters with
dependents at their producers' edges. In ``early_reuse`` the limit ends a
hold. With that cover made an assertion, the run stopped on two operations
accepted at one edge in two clusters, each reading the tag that the other
makes, both held for the six cycles of the limit, as row C10 describes.
In ``younger_producer`` a compare of tags alone would hold a reader behind a
later producer of its tag, and the flags never do.


Status
======

The first synthesis of ``exu_cluster`` gave 39,597 cells at ENTRIES = 48,
above the 28,000 of the estimate, so ENTRIES stays at 48, the bottom of its
range, and about 39,600 cells is the corrected planned size of the cluster.
With the destination copy of the payload store the cluster synthesizes to
5,164 um2. At 46% utilization its outline is 78.84 um x 157.68 um, larger than
the 70 um x 140 um planned above. The wire estimates above are still planned
figures. The payload macro has a typical-only Liberty view, so it is derated
by 10% and every figure that rests on it is an estimate. Its pins need 50 ps
of hold.

The RTL is frozen at commit df512c3, which made the destination copy keep its
words through a core reset. The two changes after the trial netlist each came from
a run or a failing test: ``pending_p_*`` from flops (the clock tree trial
missed the peers' interlock budget by 40 ps), and no reset term on the
destination copy (an entry kept through a core reset was not interlocked).
One change followed the freeze, at commit 58f7e8e: parity is checked in E
from the operand register and the registered parity bit, because the 65-input
XOR behind the file read missed setup at SS by 102.5 ps in the cluster's
first sign-off run. The spine registers were then kept in three copies, one
per cluster row (commit a4ea0f2). The interlock's older-producer flags and
hold limit followed, because two clusters whose operations each read the old
value of the other's dest could hold each other for ever, and then one flag
per peer stage, because a flag kept by tag alone let a younger producer of
the tag hold the reader. With them the cluster's scan netlist holds
5,521.2 um2 of cells and macro, 46.3% of the core of the outline fixed at
the freeze (78.84 um x 157.68 um), which the
cluster keeps. A later RTL change needs such a reason.
