.. ----------------------------------------------------------------------------
.. interface.rst
.. EXU ports, registers and ordering rules
.. ----------------------------------------------------------------------------

==========================================
EXU Integer Execution Block: Interface
==========================================

.. sectnum::
   :suffix: .


Conventions
===========

The rising edges of ``clk`` are numbered. Cycle n lies between edge n and edge
n+1, and a signal "in cycle n" is sampled at edge n+1. An issue is accepted at
edge n when ``issue_valid`` and ``issue_ready`` are both high in cycle n-1. All
inputs are sampled on the rising edge of their clock, and all outputs change
after it.

A vector that carries one field per cluster, port or peer packs element j at
bits [j*W +: W], where W is the field width. For example, cluster c's index is
``issue_index[c*5 +: 5]`` and peer slot j's spine tag is ``spine_tag[j*7 +: 7]``.
In cluster c, peer slot j (0 to 4) is cluster (c+1+j) mod 6. The same slot
numbering holds for ``spine_*``, ``peer_result_*`` and ``peer_pending_*``.

A tag t is live when 1 <= t <= ENTRIES-1. ENTRIES is planned at 48.

Port budgets are the latest external input or output delays in ``func`` mode,
in ps, counted from the mean clock arrival at the registers. At the top every
minimum (hold) delay is 0, and in ``scan_shift`` every top port has 5000 ps.


Top Ports
=========

Clocks, resets and scan
-----------------------

The clock, reset and scan ports are listed below.

============= ===== ===== ===== ============== ================================
Port          Dir   Width Edge  Budget         Description
============= ===== ===== ===== ============== ================================
``clk``       in    1     north \-             core clock, 1.25 ns
``axi_clk``   in    1     west  \-             register clock, 2.5 ns, rising
                                               edges aligned with every other
                                               ``clk`` edge
``rst_n``     in    1     north input 625      core reset, synchronous, active
                                               low
``axi_rst_n`` in    1     west  input 1250 on  AXI reset, synchronous, active
                                ``axi_clk``    low
``scan_en``   in    1     south input 5000 in  scan shift enable, held at 0
                                ``scan_shift`` in ``func``
``scan_in``   in    27    south input 625      chain inputs: cluster c at
                                               [c*4 +: 4], ``clk`` chains 24
                                               and 25, ``axi_clk`` chain 26
``scan_out``  out   27    south output 625     chain outputs, same order, tied
                                               0 in the RTL
============= ===== ===== ===== ============== ================================

Scheduler interface
-------------------

The scheduler ports are on the north edge. Cluster c uses bit c of each valid,
ready and hold vector, and the field slices given below.

==================== ===== ===== ============ =================================
Port                 Dir   Width Budget       Description
==================== ===== ===== ============ =================================
``issue_valid``      in    6     input 500    issue request per cluster
``issue_index``      in    30    input 500    payload entry, [c*5 +: 5]
``issue_ready``      out   6     output 560   the cluster accepts an issue at
                                              the end of this cycle
``issue_hold``       out   6     output 560   the interlock holds the
                                              cluster's R operation this cycle
``dispatch_valid``   in    6     input 500    payload write per cluster
``dispatch_index``   in    30    input 500    payload entry, [c*5 +: 5]
``dispatch_payload`` in    276   input 500    payload word, [c*46 +: 46]
``wakeup_valid``     out   6     output 560   the R operation with a live
                                              dest enters E at the end of this
                                              cycle
``wakeup_tag``       out   42    output 560   its dest, [c*7 +: 7]
==================== ===== ===== ============ =================================

The payload word is laid out as given in the specification, section
Operations and Payload: dest in [6:0], src2 in [13:7], src1 in [20:14], the
immediate in [40:21], ``use_imm`` in [41] and the opcode in [45:42].

Results
-------

The result ports are on the north edge and are driven straight from the six
spine registers. ``result_valid[c]`` is high for exactly one cycle per operation
that cluster c executes, four cycles after its issue was accepted, or five for
an operation that is late (section `Scheduler Contract`_). A result whose dest
is not live still appears here.

================ ===== ===== ============ =====================================
Port             Dir   Width Budget       Description
================ ===== ===== ============ =====================================
``result_valid`` out   6     output 560   result of cluster c
``result_tag``   out   42    output 560   its dest, [c*7 +: 7]
``result_data``  out   384   output 560   its value, [c*64 +: 64]
================ ===== ===== ============ =====================================

Load return
-----------

The load return ports are on the south edge. A load presented in cycle L is on
the load buses in cycle L+1 and is written to every copy at edge L+2.

================= ===== ===== ============ ====================================
Port              Dir   Width Budget       Description
================= ===== ===== ============ ====================================
``load_valid``    in    2     input 625    load return per port k
``load_tag``      in    14    input 625    dest, [k*7 +: 7]
``load_data``     in    128   input 625    raw 64-bit word, [k*64 +: 64]
``load_offset``   in    6     input 625    byte offset in the word, [k*3 +: 3]
``load_size``     in    4     input 625    [k*2 +: 2]: 0 byte, 1 half, 2 word,
                                           3 double
``load_signed``   in    2     input 625    sign-extend, else zero-extend
================= ===== ===== ============ ====================================

The value written is ``load_data`` shifted right by eight times the offset,
then sign- or zero-extended from the given size. Its parity is even. An offset
that is not a multiple of the size is outside the contract. The result is then
the same shifted and extended value, with zeros shifted in from the top and no
wrap, so a sign bit that falls among those zeros extends with zeros. A load
with a non-live tag is written nowhere.

AXI4-Lite
---------

The AXI4-Lite slave ports are on the west edge and are timed on ``axi_clk``.
Every input has an input budget of 1250 ps and every output an output budget of
1250 ps.

=================== ===== ===== ==================================
Port                Dir   Width Description
=================== ===== ===== ==================================
``s_axi_awvalid``   in    1     write address valid
``s_axi_awready``   out   1     write address ready
``s_axi_awaddr``    in    8     byte address
``s_axi_awprot``    in    3     ignored
``s_axi_wvalid``    in    1     write data valid
``s_axi_wready``    out   1     write data ready
``s_axi_wdata``     in    32    write data
``s_axi_wstrb``     in    4     byte strobes
``s_axi_bvalid``    out   1     write response valid
``s_axi_bready``    in    1     write response ready
``s_axi_bresp``     out   2     OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in    1     read address valid
``s_axi_arready``   out   1     read address ready
``s_axi_araddr``    in    8     byte address
``s_axi_arprot``    in    3     ignored
``s_axi_rvalid``    out   1     read data valid
``s_axi_rready``    in    1     read data ready
``s_axi_rdata``     out   32    read data
``s_axi_rresp``     out   2     OKAY (0) or SLVERR (2)
=================== ===== ===== ==================================


Cluster Ports
=============

The cluster ``exu_cluster`` is a hardened partition placed six times. All its
signal pins are on the long edge that faces the spine. The budgets below are
its own constraints in ``func`` mode. They are set port by port as given in the
specification, section Cluster port budgets, which also gives the earliest
input delays. A second term in a budget is a setup allowance, which the
constraints add to the budget.

Clock, reset and control
------------------------

The clock, reset, scan and register-block ports are listed below.

======================== ===== ===== ============ ===============================
Port                     Dir   Width Budget       Description
======================== ===== ===== ============ ===============================
``clk``                  in    1     \-           core clock
``rst_n``                in    1     input 700    core reset, already registered
                                                  by the top
``scan_en``              in    1     input 7500   drives the SE pin of every
                                     in scan      scan flop and clock gate, held
                                     shift        at 0 in ``func``
``scan_in``              in    4     input 625    chain inputs (unused in RTL)
``scan_out``             out   4     output 625   chain outputs (tied 0 in RTL)
``cluster_enable``       in    1     input 520    from the register block
``debug_valid``          in    1     input 520    one-cycle request for a debug
                                                  read of ``debug_tag``
``debug_tag``            in    7     input 520    held stable until
                                                  ``debug_done``
``debug_done``           out   1     output 800   one-cycle pulse,
                                                  ``debug_data`` is valid
``debug_data``           out   64    output 800   value of ``debug_tag`` in this
                                                  copy, zero for a non-live tag
``debug_parity_error``   out   1     output 800   the stored word read had bad
                                                  parity, with ``debug_done``
``parity_inject``        in    1     input 520    one-cycle request: invert the
                                                  parity of the next result
``parity_error_valid``   out   2     output 800   per read port: a parity error
                                                  in E this cycle
``parity_error_tag``     out   14    output 800   the tag read on each port,
                                                  [p*7 +: 7]
======================== ===== ===== ============ ===============================

Issue side
----------

The issue-side ports are at the north end of the pin edge.

==================== ===== ===== ============ ==================================
Port                 Dir   Width Budget       Description
==================== ===== ===== ============ ==================================
``issue_valid``      in    1     input 860    issue request
``issue_index``      in    5     input 790    payload entry to issue
``issue_ready``      out   1     output 850   enabled, out of reset, not
                                              holding, no debug bubble
``issue_hold``       out   1     output 965   the interlock holds the R
                                              operation this cycle
``dispatch_valid``   in    1     input 850    payload write
``dispatch_index``   in    5     input 880    payload entry to write
``dispatch_payload`` in    46    input 925    payload word
``wakeup_valid``     out   1     output 920   the R operation with a live dest
                                              enters E at the end of this cycle
``wakeup_tag``       out   7     output 970   its dest
==================== ===== ===== ============ ==================================

Own result and interlock
------------------------

The cluster's own W bus and its pending tags go to the spine and the peers.

==================== ===== ===== ============ ==================================
Port                 Dir   Width Budget       Description
==================== ===== ===== ============ ==================================
``result_valid``     out   1     output 1000  W bus valid
``result_tag``       out   7     output 1000  W bus tag
``result_data``      out   64    output 1000  W bus data
``result_parity``    out   1     output 1000  even parity of ``result_data``,
                                              inverted once after an injection
``pending_r_valid``  out   1     output 920   R operation valid with live dest
``pending_r_tag``    out   7     output 920   its dest
``pending_p_valid``  out   1     output 920   P operation valid with live dest
``pending_p_tag``    out   7     output 920   its dest
==================== ===== ===== ============ ==================================

Peer and load inputs
--------------------

The broadcast inputs from the peers and the load path are listed below. Each
vector has one slot per peer (five) or per load port (two).

======================== ===== ===== ============== ============================
Port                     Dir   Width Budget         Description
======================== ===== ===== ============== ============================
``spine_valid``          in    5     input 450      peers' S buses, from the
                                                    spine registers
``spine_tag``            in    35    input 450 + 10
``spine_data``           in    320   input 280
``spine_parity``         in    5     input 280
``peer_result_valid``    in    5     input 720      peers' W valid, unregistered
``peer_result_tag``      in    35    input 720      peers' W tag, unregistered
``peer_pending_r_valid`` in    5     input 700      peers' ``pending_r_valid``
``peer_pending_r_tag``   in    35    input 700      peers' ``pending_r_tag``
``peer_pending_p_valid`` in    5     input 700      peers' ``pending_p_valid``
``peer_pending_p_tag``   in    35    input 700      peers' ``pending_p_tag``
``load_valid``           in    2     input 480      load buses, from the top's
                                                    load registers
``load_tag``             in    14    input 480
``load_data``            in    128   input 300
``load_parity``          in    2     input 480
``load_next_valid``      in    2     input 955      the top's ``load_valid``
                                                    port, unregistered
``load_next_tag``        in    14    input 955 + 10 the top's ``load_tag`` port,
                                                    unregistered
======================== ===== ===== ============== ============================


Registers
=========

Access rules
------------

The register block is an AXI4-Lite slave with an 8-bit byte address and 32-bit
data, on ``axi_clk``. Address bits [7:2] select a 32-bit word, and bits [1:0]
are ignored. The block takes one transfer at a time and holds each response
until ``bready`` or ``rready``.

- A write needs its address and its data, taken in either order. It goes to the
  core side once both are held.
- A read is offered (``arready``) only in the cycle after an idle cycle that
  saw ``arvalid`` with neither ``awvalid`` nor ``wvalid`` and no half of a write
  held. ``awready`` and ``wready`` are low while the read is offered. A write
  presented in the same cycle as a read therefore goes first, and writes
  presented back to back delay a read.
- A register changes only on a write with ``wstrb`` equal to 4'hF. A write to a
  mapped word with any other strobe changes nothing and is answered OKAY. The
  same holds for the clearing writes below.
- A write to a read-only register is ignored and answered OKAY.
- A word that is not in the map is unmapped. A read of it returns 0 with
  SLVERR, and a write to it is ignored and answered SLVERR.
- ``awprot`` and ``arprot`` are ignored.
- The AXI ready outputs are low while either reset is seen (section
  `Resets at the Ports`_).

A write takes effect at the end of the ``clk`` cycle in which the core side
performs it, before its response is returned. A read that is taken after a
write response therefore sees the written value. A read returns the value that
the register holds at the start of the ``clk`` cycle in which it is performed,
so an update by the hardware in that cycle (a count, an error, a completed
debug read) is seen by the next read.

Register map
------------

The registers are listed below. Cluster c (0 to 5) has its own parity log and
hold counter.

============ ================= ========== ============= ==========================
Offset       Name              Access     Reset         Fields
============ ================= ========== ============= ==========================
0x00         ID                RO         0x4558_0030   [31:16] 0x4558,
                                                        [7:0] ENTRIES
0x04         CLUSTER_ENABLE    RW         0x0000_003F   [5:0] enable per cluster
0x08         PARITY_INJECT     W arm,     0             [5:0] one bit per cluster
                               R armed
0x0C         PARITY_STATUS     R, W1C     0             [5:0] sticky parity error
                                                        per cluster
0x10 + 4c    PARITY_LOG_c      R, write   0             [31] valid, [30] overflow,
                               clears                   [8] port, [6:0] tag
0x30 + 4c    HOLD_COUNT_c      R, write   0             [31:0] cycles with
                               clears                   ``issue_hold[c]`` high
0x50         DEBUG_CTRL        RW         0             see below
0x54         DEBUG_DATA_LO     RO         0             [31:0] of the last debug
                                                        read
0x58         DEBUG_DATA_HI     RO         0             [63:32] of the last debug
                                                        read
============ ================= ========== ============= ==========================

Every bit not named in a field reads 0 and ignores writes. The ID reset value
is 0x4558_0000 plus ENTRIES (0x4558_0030 at ENTRIES = 48). The words at 0x28,
0x2C, 0x48 and 0x4C and every word from 0x5C on are unmapped. Every register
returns to its reset value when the core reset is seen, and none is changed by
``axi_rst_n``.

Fields
------

CLUSTER_ENABLE bit c enables issue to cluster c. A disabled cluster keeps
``issue_ready`` low and still takes every write, so its copy stays current.

PARITY_INJECT bit c, written as 1, sends one ``parity_inject`` pulse to cluster
c and sets read-back bit c. A 0 has no effect. The cluster's next result with
a live dest then leaves with inverted parity. For a write performed in
``clk`` cycle x, the first result that can take the injection is the one in E
in cycle x+2. The read-back bit clears at the end of the cycle in which that
result is in cluster c's spine register, its ``result_valid`` cycle, since a
result with a live tag and wrong parity there can only be the injected one. If a second injection is written while the
first injected result is between the cluster and the spine register, the bit
can therefore read 0 although the second injection is still pending.

PARITY_STATUS bit c is set by a parity error on either read port of cluster c
and stays set until a write of 1 to that bit clears it. A debug read that finds
a parity error reports it only in DEBUG_CTRL bit 29, never in PARITY_STATUS or
the log.

PARITY_LOG_c keeps the first parity error in cluster c since it was last
cleared. Bit 31 is set with the error's read port in bit 8 and its tag in
[6:0]. Read port 0 reads src1 and port 1 reads src2. A later error while bit 31 is set only sets the overflow bit 30. A write
to the register clears it.

HOLD_COUNT_c counts the ``clk`` cycles in which ``issue_hold[c]`` is high. It
stops at 0xFFFF_FFFF. A write to the register clears it.

DEBUG_CTRL starts and reports a debug read of one copy. Its fields are listed
below.

===== ========== =========================================================
Bits  Name       Write / read
===== ========== =========================================================
31    busy       read: a debug read is in progress
30    done       read: a debug read has completed since the last start
29    error      read: the completed read found bad parity in the stored
                 word
14:8  tag        write: tag to read. Read: tag of the last start.
2:0   cluster    write: cluster whose copy is read. Read: cluster of the
                 last start.
===== ========== =========================================================

A write starts a read unless one is busy or the cluster field is 6 or 7, and in
those cases it changes nothing. A start sets busy, clears done and error, and
sends one ``debug_valid`` cycle to the named cluster with the tag held on
``debug_tag``. When that cluster's ``debug_done`` arrives, busy clears, done
sets, error takes ``debug_parity_error`` and DEBUG_DATA_LO and DEBUG_DATA_HI
take the word. Without a hold, done is set at the sixth ``clk`` edge after the
cycle in which the write is performed, and one edge later if the cluster holds
in any cycle from the request until the slot reaches R. A non-live tag reads zero with no error.


Scheduler Contract
==================

The scheduler must keep the rules below. The testbench's scheduler asserts
every one of them in every run except ``contract_break`` and the ``hold_*``
runs that break them. In the rules, acc(X) is the edge at which the issue of
operation X is accepted and cl(X) is its cluster. Y reads a live tag t whose
value was produced by X. A used source is a source that the opcode and
``use_imm`` use.

Every rule counts from acceptance edges and from the scheduler's own issue
record. The scheduler's outputs for cycle k (``issue_*`` and ``dispatch_*``)
must depend only on its own state and on block outputs sampled at edges up to
k, so every block output that it uses is registered first. The port budgets
leave no time to use ``issue_ready``, ``issue_hold``, ``wakeup_*`` or
``result_*`` in the cycle in which they are driven. An issue offered while
``issue_ready`` is low is simply not accepted, and the scheduler learns this
at the next edge. ``issue_hold`` and ``wakeup_*`` confirm what the scheduler
has predicted, and they serve a scheduler that breaks the contract. No rule
depends on them. An operation that is held without prediction, which only a
broken C5 or C6 gives, leaves R and writes one cycle later for each such hold,
as ``issue_hold`` shows, and C9 and C10 then count from those cycles.

An operation X is speculative when it is accepted under C6. X is late when it
is speculative, or when cl(X) accepted a speculative operation at edge
acc(X)-1, which is held in cycle acc(X) and keeps X in P for one cycle. An
operation that is not late leaves R in cycle acc(X)+1, and a late one in cycle
acc(X)+2.

C1
   ``issue_index[c]`` is known (0 or 1 in every bit) in every cycle in which
   ``issue_valid[c]`` is high, and ``dispatch_index[c]`` and
   ``dispatch_payload[c]`` in every cycle in which ``dispatch_valid[c]`` is
   high.

C2
   Every issue of entry i in cluster c accepted at edge n follows a dispatch
   write of (c, i) at an edge at or before n-1 that was not dropped by a reset.

C3
   No dispatch write of (c, i) takes place at an edge at which an issue of
   (c, i) is accepted. A rewrite therefore comes no earlier than the edge after
   the issue.

C4
   If cl(Y) = cl(X), then acc(Y) >= acc(X) + 1.

C5
   If cl(Y) differs from cl(X) and C6 does not apply, then
   acc(Y) >= acc(X) + 2, or acc(Y) >= acc(X) + 3 if X is late.

C6
   If cl(Y) differs from cl(X), acc(Y) = acc(X) + 1 is allowed only when X is
   not late, that is, X is not speculative and cl(X) accepted no speculative
   operation at edge acc(X) - 1. Y is then speculative.

C7
   If t was produced by a load presented on ``load_valid[k]`` with ``load_tag``
   equal to t in cycle L, then acc(Y) >= L - 1, so that Y reaches R no earlier
   than cycle L.

C8
   Every dest, every used source and every ``load_tag`` presented with
   ``load_valid`` is below ENTRIES.

C9
   A live tag t is given a new producer Z only when Z's first write of t comes
   in a later cycle than the last write of its previous producer X. An
   operation accepted at edge n writes its own copy from its W bus in cycle
   n+3 and the five other copies from its spine bus in cycle n+4, one cycle
   later if it is late. A load presented in cycle L writes every copy from its
   load bus in cycle L+1. For two operations that are not late this means
   acc(Z) >= acc(X) + 2.

C10
   Every operation Y that reads the value of t before Z has left R before Z
   can be selected. If Z is an operation accepted at edge z, Y leaves R before
   cycle z+2 (Z's E cycle) when cl(Y) = cl(Z), and before cycle z+1 in any
   other cluster. If Z is a load presented in cycle L, Y leaves R before cycle
   L.

There is no cancel input. A squashed operation or load still writes, so its
tag must not be reused before that write. The bound for another cluster in
C10 is one cycle tighter than the bypass alone needs, because the interlock
compares tags only. A reader of the old value accepted at edge z, which
enters R in cycle z+1, is compared with Z's dest while both are in P, and is
held.

Under C1 to C10 every hold is predicted from the issue record. Cluster c holds
in cycle k exactly when the operation that it accepted at edge k-1 is
speculative and c did not hold in cycle k-1, so no operation is held twice.
``result_valid`` for an operation X is high in cycle acc(X) + 4, or
acc(X) + 5 if X is late, and a chain that alternates clusters runs at one
operation per two cycles under C5. The outcome of breaking a rule is given
below. The ``contract_break`` run breaks C5, C6 and C8 to C10 on purpose, and
the ``hold_*`` runs break C5, C9 and C10 in the ways that the rows C5/C6, C9
and C10 describe.

======== ====================================================================
Rule     Outcome when broken
======== ====================================================================
C1       unknown index or payload, outside the contract
C2, C3   the payload macro returns an unknown word, so the operation executed
         is unknown
C4       Y reads the value from before X's result
C5, C6   Y is held until X's result can reach it, so data stays correct
         while C9 and C10 hold in the cycles that the block really shows. The
         hold is not predicted and the latency grows by one cycle per extra
         hold.
C7       Y reads the value from before the load, because loads have no
         interlock
C8       the tag is treated like tag 0: never written, never matched, reads
         zero with zero parity
C9       in a cycle in which two write buses carry t into one copy, that
         entry takes the bitwise OR of both data words and of both parity
         bits, and write-through and bypass pass the OR. A new producer of t
         right behind the old one in a cluster's P and R stages can keep a
         reader held as if it were the old one, for at most 63 consecutive
         cycles.
C10      Y may take Z's value. A Y in another cluster accepted at edge z
         reaches R in cycle z+1, is held twice by Z's dest and takes Z's
         value from its spine bus. A Z accepted after Y never holds Y
         (specification, section Registered interlock). Two operations
         accepted at the same edge in different clusters that each read the
         old value of the other's dest hold each other for 63 cycles, the
         interlock's hold limit, and then both take the old values.
======== ====================================================================

The OR of C9 stays in the copy that took both writes until t is written
again. For example, with X accepted at edge n in cluster 0 and Z at n+1 in
cluster 3, copy 3 takes X's spine bus and Z's W bus in cycle n+4 and keeps
their OR, while every other copy ends with Z's value.


Same-Cycle Meets and Ordering
=============================

The table below gives the outcome wherever two requests meet on one address or
resource in one cycle, or states that the order is free. For the meets with a
log clear and a PARITY_STATUS write, a parity error belongs to its operation's
E cycle, acc(X)+2, or acc(X)+3 if X is late.

+------------------------------------+----------------------------------------------------+
| Meet                               | Outcome                                            |
+====================================+====================================================+
| Dispatch and issue of one entry at | Outside the contract (C2, C3). The project's macro |
| the same edge                      | model returns an unknown word.                     |
+------------------------------------+----------------------------------------------------+
| Dispatch of one entry and issue of | Order free. The read and the write do not          |
| another entry at the same edge     | interact.                                          |
+------------------------------------+----------------------------------------------------+
| Two write buses with one live tag  | Outside the contract (C9). The entry,              |
| in one cycle, including a load and | write-through and bypass take the bitwise OR of    |
| a result                           | both data words, and the entry the OR of both      |
|                                    | parity bits.                                       |
+------------------------------------+----------------------------------------------------+
| Debug read of a tag that a bus     | The debug read returns the new value by            |
| writes in the cycle of the debug   | write-through, with ``debug_parity_error`` low.    |
| slot's R stage                     |                                                    |
+------------------------------------+----------------------------------------------------+
| Debug read request and an issue    | The debug read takes the issue slot of the first   |
| request                            | cycle without a hold. No accepted operation is     |
|                                    | delayed.                                           |
+------------------------------------+----------------------------------------------------+
| AXI write and read presented in    | The write is taken and performed first. The read   |
| the same cycle, to one register or | is taken after it, so a read of the same register  |
| to two                             | returns the written value.                         |
+------------------------------------+----------------------------------------------------+
| Hold-counter increment and a clear | The clear wins. The count restarts at 0 and that   |
| of that counter in one cycle       | cycle is not counted.                              |
+------------------------------------+----------------------------------------------------+
| Parity error and a clear of that   | The log takes the new error (valid set). Overflow  |
| cluster's log in one cycle         | is set only if both ports report in that cycle.    |
+------------------------------------+----------------------------------------------------+
| Parity errors on both read ports   | Port 0 is logged. Overflow is set, because the     |
| of one cluster in one cycle        | port 1 error is lost. If the log already holds an  |
|                                    | error, it stays and overflow is set.               |
+------------------------------------+----------------------------------------------------+
| Parity errors in two clusters in   | Order free. Each goes to its own log and status    |
| one cycle                          | bit.                                               |
+------------------------------------+----------------------------------------------------+
| Parity error and a write of 1 to   | The bit stays set.                                 |
| that cluster's PARITY_STATUS bit   |                                                    |
| in one cycle                       |                                                    |
+------------------------------------+----------------------------------------------------+
| PARITY_INJECT write and the        | The write wins, and the read-back bit is set.      |
| departure of an injected result of |                                                    |
| that cluster from the spine        |                                                    |
| register in one cycle              |                                                    |
+------------------------------------+----------------------------------------------------+
| ``parity_inject`` reaching a       | The flag is armed again, so the next result with a |
| cluster in the cycle its armed     | live dest also leaves with inverted parity.        |
| flag is used                       |                                                    |
+------------------------------------+----------------------------------------------------+
| DEBUG_CTRL write while busy,       | The write is ignored.                              |
| including the cycle in which the   |                                                    |
| read completes                     |                                                    |
+------------------------------------+----------------------------------------------------+
| CLUSTER_ENABLE write and an issue  | Order free. ``issue_ready`` follows the new value  |
| request                            | from cycle x+2, where x is the ``clk`` cycle in    |
|                                    | which the write is performed.                      |
+------------------------------------+----------------------------------------------------+


Resets at the Ports
===================

The cycles at which each reset takes and releases effect are given in the
specification, section Clocks, Resets and Modes. Edge e is the first edge at
which ``rst_n`` is sampled low and r the first at which it is sampled high
again. Edge a is the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled
low and b the first at which it is sampled high again.

Core reset
----------

The ports stop and resume taking requests around a core reset as follows.

+--------------------------------+----------------------------+----------------------------+
| Port                           | Not accepted or dropped    | Accepted again             |
+================================+============================+============================+
| ``issue_valid``                | cycles e+2 to r+1          | cycle r+2, first accept at |
| (``issue_ready`` low)          |                            | edge r+3                   |
+--------------------------------+----------------------------+----------------------------+
| ``dispatch_valid``             | cycles e+2 to r+1          | cycle r+2                  |
+--------------------------------+----------------------------+----------------------------+
| ``load_valid``                 | cycles e to r              | cycle r+1, written at edge |
|                                |                            | r+3                        |
+--------------------------------+----------------------------+----------------------------+
| AXI ready outputs              | from the first ``axi_clk`` | from the first ``axi_clk`` |
|                                | edge at or after e+2       | edge at or after r+2       |
+--------------------------------+----------------------------+----------------------------+

A write or read that waits through the core reset is offered its ready from
the first ``axi_clk`` edge at or after r+2.

``wakeup_valid`` and ``issue_hold`` may still show operations in flight in
cycles e+1 and e+2, and ``result_valid`` in cycle e+1. From cycle e+3 (for
``result_valid`` from cycle e+2) until the first operation after the reset,
they are low. A debug read of any tag after the reset returns zero with no
parity error. The shortest ``rst_n`` pulse is five ``clk`` cycles.

A load presented in cycle e is still taken into the load register at edge e+1
and written to every copy at edge e+2, but the register-file reset zeroes it
from edge e+3, so every load of cycles e to r is lost. ``result_tag`` and
``result_data`` hold the last word that the spine register took, through the
reset too, because the data registers behind a valid have no reset. They are
not defined while ``result_valid`` is low, and neither is ``wakeup_tag`` while
``wakeup_valid`` is low.

AXI reset
---------

The AXI ready outputs are low from edge a and may rise at edge b, if the core
reset is not seen. A write presented in the first ``axi_clk`` cycle after edge
b is taken at edge b+1. A read presented then is taken one edge later, because
a read is offered only after an idle cycle that saw it. The clusters, the
register values and the ``clk`` ports are not affected.

Transfers in flight
-------------------

A transfer or debug read in flight when one reset asserts receives the
response below.

+----------------------------------+----------------------------------------------------+
| Situation                        | Outcome                                            |
+==================================+====================================================+
| ``rst_n``, AXI transfer taken    | Answered SLVERR (read data 0) at the first         |
| and waiting for the core side    | ``axi_clk`` edge that sees the core reset, so the  |
|                                  | master never hangs. A write that the core side had |
|                                  | already performed is undone by the reset.          |
+----------------------------------+----------------------------------------------------+
| ``rst_n``, transfer completed    | Answered SLVERR (read data 0) without reaching the |
| while the core reset is seen     | core. This includes an answer of the core side     |
|                                  | that reaches the AXI side at the same edge as the  |
|                                  | core reset: the reset wins.                        |
+----------------------------------+----------------------------------------------------+
| ``rst_n``, write with only its   | Kept. The other half is taken after the reset, and |
| address or only its data taken   | the write completes normally.                      |
+----------------------------------+----------------------------------------------------+
| ``rst_n``, response already      | Kept until the master takes it.                    |
| presented                        |                                                    |
+----------------------------------+----------------------------------------------------+
| ``axi_rst_n``, any transfer      | Dropped with no response, because the master is in |
|                                  | reset too. It has been performed if its request    |
|                                  | reached the core side before edge a, and is never  |
|                                  | performed otherwise.                               |
+----------------------------------+----------------------------------------------------+
| ``rst_n``, debug read            | Abandoned. DEBUG_CTRL, DEBUG_DATA_LO and           |
|                                  | DEBUG_DATA_HI return to their reset values.        |
+----------------------------------+----------------------------------------------------+
| ``axi_rst_n``, debug read        | Completes in the core domain. Its result can be    |
|                                  | read after the AXI reset.                          |
+----------------------------------+----------------------------------------------------+


Integration Notes
=================

Every port budget counts from the mean clock arrival at the block's own
registers, as the block's constraints time them. The budgets therefore hold
only if the scheduler, the load-store unit and the reorder buffer clock the
registers that face the block at the block's insertion delay, measured from
the ``clk`` port. A register clocked earlier loses the difference from its
input budget at the block's outputs, and one clocked later loses it at the
block's inputs.

The insertion delay is the mean ``clk`` arrival at the block's registers,
counted from the ``clk`` port. Its value at each corner, from the released
layout, is given in the integration datasheet, section Clocks.


Testbench Runs and Figures
==========================

The top-level testbench runs once per test, selected by ``+test=NAME``. The
clock period is set by ``+period_ns`` (1.25), and ``axi_clk`` runs at twice the
period with rising edges aligned. Every run ends with the line ``BENCH PASS``
when it passes. The runs are listed below.

========================== ===========================================================
Run                        Checks
========================== ===========================================================
``workload``               sustained issue on all six clusters with both load ports
                           busy, every result against the reference model
``idle``                   clusters idle and AXI quiet, for the idle power activity
``chains``                 dependent chains at the earliest legal issue, local and
                           across at least three clusters
``contract_break``         the cases of the ``hold_*`` runs below first, then
                           contract rules C5, C6 and C8 broken on purpose (data only),
                           a tag reused one edge early (C9, the OR read back from
                           the copy that took both writes) and a reader of the old
                           value at the new producer's edge (C10, held twice, the new
                           value), every payload entry of every cluster issued with a
                           same-edge reader in another cluster, and entries kept
                           through core resets of 5, 15 and 40 cycles, written by the
                           last dispatch before the reset or up to twelve edges before
                           it with writes to other entries in between; and a second
                           ``exu_cluster`` beside the design, driven at its own ports,
                           whose register file must take a spine or load write only
                           when it was announced the cycle before, since its entry
                           clock gate is closed otherwise, and whose ``pending_*``
                           outputs must export exactly the live dests of its P and R
                           operations, with dests of 0, live and at or above ENTRIES
``reset_core``             ``rst_n`` alone in mid-traffic, with AXI transfers and a
                           debug read in flight, and an access in the first cycle after
                           release
``reset_axi``              ``axi_rst_n`` alone, in the same way
``registers``              every register, its reset value, access and same-cycle
                           meets, parity injection and logging
``redispatch``             every payload entry rewritten with a different payload
``single_ops``             single operations with idle gaps, one result each
``power_up``               a debug read of every tag of every copy after reset, zero
                           with no parity error
``fresh_tags``             back-to-back dependents on fresh tags after reset, with an
                           empty parity log
``dead_tags``              x0 sources and dests, LUI and immediate operations whose
                           unused fields hold live tags, with no hold
``hold_cross``             two operations accepted at one edge in two clusters, each
                           reading the old value of the other's dest (C10 broken),
                           for three cluster pairs: both held 63 cycles, the hold
                           limit, then both results with the old values, and debug
                           reads that complete afterwards
``hold_chain``             a producer and readers of its dest in two other clusters at
                           its own edge (C5 broken), and new producers of the
                           readers' other sources in those two clusters one edge
                           later (C10 broken): each reader held twice, the producer's
                           value and the old or the new value of the other source,
                           every result and debug reads afterwards
``hold_chain_speculative`` as ``hold_chain`` with the readers speculative on the
                           producer (C6) and the new producers one edge before C10
                           allows: each reader held once
``hold_same_tag``          two clusters each with a new producer of a tag right behind
                           the old one (C9 broken), each new producer reading the
                           other cluster's tag: both held until the hold limit of 63
                           cycles, every result and debug reads afterwards
========================== ===========================================================

The bench takes twelve runs at most, so ``design.json`` lists the twelve runs
from ``workload`` to ``dead_tags``, and the four ``hold_*`` runs take part in
sign-off as the first part of ``contract_break``. Each of them still runs alone
by its name. The ``hold_unused_source`` run, which keeps the contract and is
also the first part of ``dead_tags``, issues in every cluster in turn an LUI
whose src1, or an LUI or immediate operation whose src2, names the dest of a
peer operation in its P or R stage, and expects no hold. Two more take part in
``contract_break``, before and after the four: ``hold_cross_from_reset``
repeats ``hold_cross`` in three cluster pairs at one edge before any result or
load write after the power-on reset, so that the hold limit is counted from the
count that the reset leaves, and ``hold_late_producer`` keeps a reader in every
cluster waiting in P behind a held operation while a new producer of its src1
or src2 (C10 broken) is accepted in every peer in turn, and expects no hold of
the reader and its old value.

The figures are printed as lines of the form ``FIGURE name value``. The
signoff command reads them as ``bench_`` followed by the name. The figures with
a goal are listed below.

=============================== ========== ========================
Figure                          Run        Goal
=============================== ========== ========================
``ops_per_cycle``               workload   at least 6.0
``load_writes_per_cycle``       workload   at least 2.0
``local_chain_cycles_per_op``   chains     at most 1.0
``remote_chain_cycles_per_op``  chains     at most 2.0
``issue_to_result_cycles``      chains     at most 5, the longest
=============================== ========== ========================

``ops_per_cycle`` and ``load_writes_per_cycle`` are measured over the
workload's steady-state window of 1200 cycles. The workload and idle runs also
print the bounds of their measurement windows in ns (``workload_start_ns``,
``workload_end_ns``, ``idle_start_ns`` and ``idle_end_ns``), which the power
analysis uses. These have no goal.
