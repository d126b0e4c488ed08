Brayer-POA specification
========================

Brayer-POA is one partial-order alignment (POA) consensus engine of the
sequencing stream processor. It takes the subreads of one template window,
aligns each subread against a graph of at most 256 nodes, folds the alignment
into the graph and, after the last subread, sends the heaviest-path consensus.
The processor carries 64 copies on its clock spine. The block is closed flat
on ASAP7 at 800 MHz and then brought to the product's Vt mix.

The reference model (``model/poa_model.py``) decides every result bit. This
page defines what the model computes and how the RTL is organised to compute
the same. Ports, packets and registers are in the interface specification
(``doc/interface.rst``).

Operation
---------

A window starts with its first subread. The first subread that is kept
builds the graph as a chain of nodes, one per base, with no alignment. Every
later subread is aligned against the whole graph. The topological sequencer
walks the nodes in order, and for each node the lane array computes a
32-column row of the banded DP matrix from the rows of the node's
predecessors. When the last node is done, the traceback walker follows the
stored moves back from the best end cell, and the graph update unit adds the
path as new nodes, new edges and weight increments. After the window's last
subread the consensus unit finds the heaviest path and sends it.

Bases are 2-bit codes (A 0, C 1, G 2, T 3). A subread of L bases has read
bases r[0] to r[L-1] and DP columns 0 to L, where column c means that c bases
have been consumed. Column c (c >= 1) consumes r[c-1].

Scoring
-------

Four 8-bit unsigned parameters come from the ``SCORING`` register: match
(default 2), mismatch (4), gap open (4) and gap extend (2). A gap of g bases
costs open + (g-1) * extend. Gap open must be at least gap extend, so a write
with a smaller open stores open = extend.

Scores H (best), E (deletion: a graph node with no read base) and F
(insertion: a read base with no node) are 16-bit signed. MIN is -32768 and
MAX is 32767. Every addition saturates, and MIN absorbs::

    add(a, d) = MIN                    if a == MIN
              = clamp(a + d, MIN, MAX) otherwise

so a cell that derives from an out-of-band or unreachable cell stays at MIN.
The substitution score of node base b against read base x is +match when
b == x and -mismatch otherwise.

Start and end weights
---------------------

Every node carries a start weight and an end weight (5 bits each, saturating
at 31). They count the subreads whose path started or ended at that node, and
act as weighted edges from a virtual start and to a virtual end that lie
outside the 256 nodes. The chain of the first subread gets start weight 1 on
its first node and end weight 1 on its last node.

A node is a *start node* when its start weight is non-zero or it has no
in-edge. A node is an *end node* when its end weight is non-zero. Alignment
offers the start row to every start node, and looks for the end cell only in
end nodes. Without the weights, a subread that carries one extra base at
either end would make every later subread pay a gap to reach the old start,
and the extra base would win the consensus.

Band offsets
------------

Each node keeps a position (1 to 256): the column at which the last fusion
placed it, in the scale of the window's first kept subread, whose length is
Lref. For a subread of L bases two 17-bit factors are computed once::

    f = floor(L * 256 / Lref)      graph scale to read scale
    g = floor(Lref * 256 / L)      read scale to graph scale

The band offset of node v in this subread is::

    off(v) = clamp(((pos(v) * f) >> 8) - 16, 0, max(0, L + 1 - 32))

Lane l of node v holds column off(v) + l. Columns above L are not part of the
matrix, and their H and E are MIN.

The band follows a straight line from the start of the graph to its end, so
it serves subreads that differ from the first kept one by a spread of
insertions and deletions. Two cases fall outside it. A subread that is much
longer or shorter at one end only drifts more than 16 columns from the line,
and its end cell can leave every end node's band. A very short subread that
is fused moves the positions of the nodes it matches far from the line, and
can push a later ordinary subread out of its band. Both end as ``BAND_MISS``
(the subread is aligned but not fused) or, in the first case, as a long path
that reaches the node limit. The band_miss and lengths cases of the bench
contain examples.

Row recurrence
--------------

The predecessors of node v are its in-edges in list order (index 0 is the
first in-edge, kept in the node word, then the edge-table words in chain
order), followed by the start row when v is a start node. There are at most
eight, so a predecessor index fits in 3 bits.

For predecessor u with offset off(u), lane l of v reads lane j = l + s of u
for E and lane j = l + s - 1 for the diagonal, with s = off(v) - off(u). A
lane j outside 0 to 31 reads H = E = MIN. The start row has, at column c,
H = 0 for c = 0, H = max(MIN, -open - (c-1) * extend) for c >= 1 (computed
exactly, then clamped once), and E = MIN. For each lane l of v at column
c = off(v) + l the candidates from predecessor u are::

    D(u) = MIN                                   if c == 0
         = add(Hu[c-1], score(base(v), r[c-1]))  otherwise
    Ecand(u) = max(add(Hu[c], -open), add(Eu[c], -extend))

Over the predecessors in index order, Dmax and Emax keep the largest
candidate, and a later predecessor replaces the kept one only when strictly
larger. dpred and epred are the indices of the kept ones. Then::

    Hpre = Dmax if Dmax >= Emax, else Emax
    F[l] = MIN                                         if no i < l has Hpre[i] > MIN
         = clamp(max over i < l with Hpre[i] > MIN of
                 (Hpre[i] + i * extend) - open - (l-1) * extend, MIN, MAX)
    H    = Hpre if Hpre >= F, else F
    E    = Emax

The move is diagonal when H == Dmax, Dmax >= Emax and Dmax >= F; deletion
when Emax > Dmax and Emax >= F; insertion when F > Hpre. Ties therefore go to
diagonal, then deletion, then insertion, then the lower predecessor index.
F is defined by this closed form, and the prefix maximum in the lane array
computes exactly that.

For a lane with c > L the stored H and E are MIN and the traceback byte is 0.

End cell
--------

Among the end nodes whose band holds column L, the end cell is the one with
the largest H at column L. A later node in topological order replaces the
kept one only when strictly larger. If no end node's band holds column L, or
the best H is MIN, the subread is aligned but not fused, and the window's
``BAND_MISS`` flag is set.

Traceback
---------

Each lane stores one traceback byte per node: the move in bits 1:0 (0
diagonal, 1 deletion, 2 insertion), dpred in bits 4:2 and epred in bits 7:5.
The walker starts in state H at the end cell (v, L) and emits one path step
per move. A step is a diagonal (node v against read base r[c-1]), a deletion
(node v, no base) or an insertion (read base r[c-1], no node).

- State H at (v, c). Diagonal: emit diagonal (v, c), then go to state H at
  (dpred, c-1). Deletion: go to state E at (v, c) with gap value H[v][c].
  Insertion: go to state F at (v, c) with gap value H[v][c].
- State E at (v, c) with gap value G: emit deletion (v, c). For
  u = epred(v, c): if add(Hu[c], -open) == G, go to state H at (u, c).
  Otherwise go to state E at (u, c) with gap value Eu[c].
- State F at (v, c) with gap value G: emit insertion (v, c). If
  add(Hv[c-1], -open) == G, go to state H at (v, c-1). Otherwise go to state
  F at (v, c-1) with gap value add(G, +extend).
- State H or E on the start row at column c: emit c insertions, for
  columns c down to 1, and the path ends.

The gap open is preferred over the extension on equal values, as in the DP.
Gap choices are not stored, because H and E stay in the score memory until the
subread is fused. Since MIN absorbs, every cell on the path from an end cell
above MIN is above MIN and lies inside its node's band, so the walker never
leaves a band. The RTL asserts it.

Fusion
------

The graph update unit applies the steps in the order the walker emits them,
from the end of the read back to its start, keeping ``succ``, the node that
the previous applied step produced (none at first).

- Diagonal with base(v) == r[c-1] (match): node x = v.
- Diagonal with a different base (mismatch), or insertion: a new node x with
  base r[c-1], inserted into the topological list immediately before
  ``succ``, or appended at the tail when there is no ``succ``.
- Deletion: nothing changes, and ``succ`` stays.

For a match or a new node, the position of x becomes
clamp((c * g) >> 8, 1, 256), the edge x -> succ gets weight +1 (added as the
last in-edge of ``succ`` with weight 1 if it does not exist, weight
saturating at 255), and x becomes ``succ``. The first node so produced gets
end weight +1. When the steps run out, ``succ`` gets start weight +1.
An increment that finds an edge weight at 255 is lost and sets
``WEIGHT_SAT``. Start and end weights stop at 31 without a flag.

A new node inserted before its successor keeps the list topological: its only
in-edge so far comes from a node upstream of the successor, which is already
before it. No sort is needed.

Limits. Before a step changes anything, its needs are checked: a new node
(at most 256), a new in-edge on ``succ`` (at most eight predecessors, counting
the start row when ``succ`` is a start node) and a new edge word (at most
256; a word is taken when the in-degree goes from 1 to 2, 3 to 4, 5 to 6 or 7
to 8). If a need cannot be met, fusion stops before that step, the
corresponding flag is set, and ``succ`` gets start weight +1 as if the path
had started there. When several needs fail in one step, each sets its flag.
A start weight is only added to a node whose start weight
is already non-zero or whose predecessor count is below eight; otherwise the
``INDEG_LIMIT`` flag is set, but this alone does not count as a fusion
stopped at a limit. The graph is a valid DAG after every step. A subread whose
fusion stopped still counts as kept.

Heaviest path
-------------

After the window's last subread, the consensus unit walks the topological
list. For each node v::

    score(v) = max over in-edges (u, w) of score(u) + w, and start weight(v)
               when it is non-zero

taken in predecessor index order with the start candidate last, a later
candidate replacing only when strictly larger; the winner is v's back
pointer. A node with neither scores 0 and starts a path. Among end nodes, the
one with the largest score(v) + end weight(v) ends the consensus, the first in
topological order on ties. The consensus is the bases along the back pointers
from the start to that node, at most 256 bases. A window in which no subread
was kept sends a consensus of length 0. A path has at most 255 edges of weight
255 and one start weight, so every score(v) + end weight(v) fits in 16
unsigned bits.

Graph structure and limits
--------------------------

The node table keeps the topological order as a doubly linked list, with head
and tail in registers. A node's first in-edge sits in its own node word.
Further in-edges live in edge-table words of two edges each, chained from the
node's edge pointer and allocated in order. Node ids and edge words are both
numbered from 0 in the order they are created, and both start again at 0 in
each window. The head's previous node and the tail's next node are written as
0, and so is every field not in use: the first in-edge of a node with no
in-edge, the edge pointer of a node with fewer than two, the second edge of a
half-full word and the next word of a chain's last word.

.. list-table:: Node word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - base
   * - 9:2
     - position - 1
   * - 17:10
     - next node in topological order
   * - 25:18
     - previous node in topological order
   * - 29:26
     - in-degree (0 to 8)
   * - 37:30
     - predecessor of in-edge 0
   * - 45:38
     - weight of in-edge 0
   * - 53:46
     - first edge word
   * - 58:54
     - start weight
   * - 63:59
     - end weight

.. list-table:: Edge word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - predecessor of the first edge
   * - 15:8
     - its weight
   * - 23:16
     - predecessor of the second edge
   * - 31:24
     - its weight
   * - 39:32
     - next edge word of the same node
   * - 63:40
     - zero

The node word has no coverage count. The start and end weights take its
place, since the consensus reads only edge, start and end weights.

.. list-table:: Limits
   :header-rows: 1

   * - Limit
     - Value
     - When it is reached
   * - nodes per window
     - 256
     - fusion of that subread stops at that step (``NODE_LIMIT``)
   * - edge words
     - 256, 512 edges beyond each node's first
     - as above (``EDGE_LIMIT``)
   * - predecessors per node
     - 8, the start row included
     - as above (``INDEG_LIMIT``)
   * - subread length
     - 1 to 256 bases
     - a longer or empty subread is consumed and its bases dropped; its
       last-of-window flag still closes the window (``LENGTH_DROP``)
   * - edge weight
     - 255
     - saturates (``WEIGHT_SAT``); start and end weights saturate at 31

Microarchitecture
-----------------

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - u_subread_in
     - poa_subread_in
     - AXI4-Stream slave, two 256-base read buffers with their length, tag,
       flags and scoring parameters
   * - u_window
     - poa_window
     - window and subread phases, scale factors, end cell, status flags and
       event pulses
   * - u_sequencer
     - poa_sequencer
     - walks the topological list, fetches node and edge words, computes band
       offsets, issues predecessor reads and the row write slot
   * - u_lanes
     - poa_lane_array
     - realignment, penalties, compare-select, prefix maximum, final H and
       moves, row and traceback writes
   * - u_walker
     - poa_walker
     - traceback from the end cell, one path step per move
   * - u_update
     - poa_update
     - chain build, fusion, graph registers (head, tail, counts, Lref)
   * - u_consensus
     - poa_consensus
     - heaviest path and the consensus packet
   * - u_csr
     - poa_csr
     - AXI4-Lite slave on clk_csr, scoring register, commands
   * - u_counters
     - poa_counters
     - event counters in the clk domain
   * - u_clocking
     - poa_clocking
     - clk_csr gate and phase check, reset synchronizers

Memories sit behind wrappers: ``poa_score_mem`` (four fakeram7_256x256 as one
1,024-bit row), ``poa_trace_mem`` (two fakeram_256x128 as one 256-bit word),
``poa_node_mem`` and ``poa_edge_mem`` (fakeram_256x64 each). All are
single-port, with the address in one cycle and read data in the next. Clock
gates (``poa_clock_gate``) and synchronizers (``poa_reset_sync``) also have
wrappers.

Score row layout: lane l sits in macro l/8, H in bits 32*(l%8)+15 to
32*(l%8) and E in the 16 bits above. Traceback layout: lane l sits in macro
l/16, byte l%16.

Memory ownership by phase:

.. list-table::
   :header-rows: 1

   * - Phase
     - score rows
     - traceback
     - node and edge tables
   * - build
     - idle
     - idle
     - u_update writes
   * - align
     - u_sequencer reads, u_lanes writes in its slot
     - u_lanes writes
     - u_sequencer reads
   * - trace
     - u_walker reads
     - u_walker reads
     - u_update first, u_walker when u_update does not ask
   * - consensus
     - u_consensus
     - u_consensus
     - u_consensus reads

DP pipeline
~~~~~~~~~~~

A predecessor read issued in cycle 0 moves through fixed stages. Stage k's
register is loaded at the end of cycle k. Nothing inside the lane array
stalls. The sequencer simply does not issue, and a cycle without a valid tag
leaves the running maxima alone.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - issue
     - row address to the score macros, tag to the lane array
   * - 1
     - read
     - 1,024-bit row registered at the lane array
   * - 2
     - realign
     - one shift by s-1 into 33 lanes, which serves the diagonal (lane l) and
       the deletion source (lane l+1); out-of-band lanes to MIN; start row
   * - 3
     - penalties
     - substitution scores, gap open and extend, candidate registers
   * - 4
     - select
     - compare-select into the per-lane running maxima with the predecessor
       index
   * - 5
     - close
     - after the last predecessor: E final and Hpre
   * - 6 to 7
     - insert
     - prefix maximum for F: pairwise compares inside each group of eight
       lanes, then across the group maxima
   * - 8
     - final
     - H, moves, column mask, row register
   * - 9
     - write
     - row write to the score macros, traceback write, end-cell value

The tag issued with each read carries valid, first, last, the predecessor
index, a start-row flag, the shift s, the node, its offset, its base, its
end-node flag and the 32 read bases of its band. A node with k predecessors
takes k read slots and one write slot. The write for a node whose last read
is issued in cycle T happens in cycle T+9, and the sequencer leaves that
cycle free. A successor may issue its read from cycle T+10.

The prefix maximum is not a chain of five compare-select levels, since that
is about 45 gate levels and does not fit two cycles. Each lane instead picks
its maximum from all pairwise comparisons, inside its group of eight lanes in
cycle 6 and across the group maxima in cycle 7. The final stage decides an
insertion by comparing that maximum with Hpre + open + (l-1) * extend, with
the lane constants kept in registers.

The compare-select in cycle 4 is the one-cycle loop that lets predecessors
stream back to back. Its inputs come from registers in the same lane.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion cap
     - Skew
   * - clk
     - port clk
     - 1.25 ns
     - 350 ps
     - 80 ps
   * - clk_csr
     - clk gated by the registered clk_csr_en
     - 2.5 ns
     - 420 ps
     - 80 ps

clk_csr is created on the output of the clock gate in ``u_clocking`` as a
divide-by-2 generated clock of clk. The gate's test enable is test_mode, so in
test mode the clk_csr registers run on clk with no clock mux. Both clocks are
synchronous, so every path between them is timed and none has a synchronizer.
Each reset synchronizer has a test bypass. In test mode its output follows
the reset port, so the tester drives rst_n and rst_csr_n as ordinary test
inputs: a capture cycle with a reset port low loads every register of that
domain with its reset value, and the chains shift the result out. The bypass
is built from two arms on kept nets, test_mode AND port and NOT test_mode AND
second stage, joined by an OR. With test_mode low the port's arm is a
constant, so in the field the raw reset reaches only the synchronizers'
asynchronous pins. The synchronizer flops themselves are in no chain.
The phase at the boundary is the AXI4-Lite master's, as the interface
specification defines it for clk_csr_en.

The clock enters at the southwest corner. The insertion cap of 350 ps has to
cover about 250 um of trunk to the northeast units, so the trunk runs on M6
and M7 with double spacing and LVT buffers. The M6 and M7 width table has no
double width (it steps from 0.032 to 0.16 um), and the 0.16 um width adds more
capacitance than resistance it saves on these lengths, so the trunk keeps the
minimum width. Clock
cells stay out of the Vt recovery and count in the Vt mix. The macros' clock
pins join the register tree after it is built, at a point that clocks them
slightly ahead of the lane registers, which eases their 50 ps input hold
without buffers on every write-data bit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Held
   * - func
     - constraints/func.sdc
     - clk 1.25 ns, clk_csr 2.5 ns
     - scan_en 0, test_mode 0
   * - shift
     - constraints/shift.sdc
     - clk 10 ns only
     - test_mode 1; scan_en free, so capture paths are timed too

In func mode the scan ports are idle and scan_out is held at 0 by scan_en. In
shift mode every port has 40% of the 10 ns period outside the block.

Port budgets count from the mean clock arrival at the registers. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs carry 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - clk_csr_en
     - clk
     - 0.5 ns
     -
   * - sr_*
     - clk
     - 0.5 ns
     - 0.5 ns
   * - cn_*
     - clk
     - 0.56 ns
     - 0.56 ns
   * - csr_*
     - clk_csr
     - 1.1 ns
     - 1.1 ns

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, sized for 52% starting
utilization, taken as (standard-cell area + macro area) / core area from the
scan-inserted netlist before placement. The macros come to 15,385 um2 (four
score macros of 33.25 x 84 um, two traceback macros of 16.72 x 84 um and two
tables of 16.72 x 42 um). With the planned 7,500 um2 of cells the core is
(7,500 + 15,385) / 0.52 = 44,000 um2, or about 257 x 171 um. The flow computes
the outline from the netlist it was given up to RTL freeze. Since then the
outline is fixed: 694 rows by 5,205 sites, a core of 281.07 x 187.38 um and a
die of 287.55 x 191.70 um (55,123 um2), derived at 52% from the frozen
netlist (12,034.6 um2 of cells). The floorplan stage reports the utilization
that a later netlist gives and fails above 55%; it never grows the die.

::

     north +-----------------------------------------------------------------+
           | CSR | read buffers | sequencer | node  edge | graph   | consensus|
     west  |     |              |           | table table| update  |          | east
     sr_*, +------------------------------------------------------+  cn_*    |
     csr_* |       lane array, lanes 0..31 from west to east      | walker   |
           +---+------+--+------+------+--+------+------+--+------+          |
           |   | SM0  |ch| SM1  | SM2  |ch| SM3  | TB0  |ch| TB1  |          |
     clk ->+---+------+--+------+------+--+------+------+--+------+----------+
           south

The score macros (SM) and traceback macros (TB) stand upright in one band
along the south edge, in facing pairs. The fakeram pins sit on one long edge
on M4, with read data in the lower half, so the left macro of a pair is turned
R180 and the right one mirrored MX. Both pin edges then face a shared channel,
and read data comes out at the top, next to the lane array. Lane l sits over
the macro that stores it. The band starts about 20 um from the west edge to
leave the southwest corner to the clock root and the clk_csr gate.

Each channel takes the hold buffers of two macros' inputs. A score macro has
266 inputs (256 write data, 8 address, write and chip enable). At five
BUFx2_ASAP7_75t_R (0.073 um2) per input, a pair needs about 194 um2, which at
60% density over the 84 um channel height is 3.9 um of width. The channels
are 10 um wide, which also leaves tracks for the macros' 256 read-data and
256 write-data pins on M4 and M5.

The node and edge tables sit in the north band beside the sequencer and the
graph update, near the middle, so only the consensus output stage lies at the
east edge. Subread and AXI4-Lite pins are on the west edge above the macro
band, consensus pins on the east edge, the clock pin at the southwest corner,
and the scan pins and test_mode on the north edge.

Signals route on M1 to M7. M8 (horizontal) and M9 (vertical) carry the power
straps, joined to the M1 rails and to the macros' M4 supply pins by via
stacks. The static IR drop is at most 3% per rail, with 3.0 mW for each score
macro and 1.0 mW for each smaller macro at full rate.

Size and throughput
-------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (plan)
   * - lane array, 32 lanes, with shifter and prefix network
     - 36,000
   * - sequencer and window control
     - 4,000
   * - traceback walker and graph update
     - 6,000
   * - consensus
     - 3,000
   * - subread input and read buffers
     - 4,000
   * - CSR, counters, clocking, resets
     - 2,000

LANES is the sizing parameter, 24 to 40 in steps of 8, with LANES/8 score
macros and ceil(LANES/16) traceback macros. It is set from the first
synthesis to the value whose placed cell count comes nearest 50,000.

DP cell throughput, LANES cells a row, scales with lanes, but cycles per row
do not: a node on a chain waits about 10 cycles for its predecessor's row
whatever the width. The sustained workload is four windows of eight subreads
of a 160-base template with 4% substitutions, 2% insertions and 2% deletions.
Its bench run reports rows_per_kcycle, the node rows aligned per thousand
cycles from the first subread beat accepted to the last consensus beat sent.
The goal is at least 50. A 170-node graph costs about 1,700 cycles of DP,
about 850 of traceback and fusion at 5 cycles a step, and a share of the
window's consensus, which gives an estimated 60 rows per thousand cycles.

Speed grades
------------

The engine comes in two speed grades of the same RTL, architecture and cycle
counts. Each is synthesized, laid out and signed off as its own design: the
800 MHz grade as brayer_poa (and its compact derivative brayer_poa_compact),
the 900 MHz grade as brayer_poa_900, on the outline fixed at the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Target
     - 800 MHz grade
     - 900 MHz grade
   * - clk period (core clock)
     - 1.25 ns (800 MHz)
     - 1.111 ns (900 MHz)
   * - clk_csr period (AXI4-Lite clock, clk divided by 2)
     - 2.5 ns (400 MHz)
     - 2.222 ns (450 MHz)
   * - Setup corner
     - SS, 0.63 V, 100 C, 5% OCV
     - the same
   * - Hold corners
     - SS and FF
     - the same
   * - Insertion delay, clk / clk_csr
     - at most 350 / 420 ps
     - the same
   * - Skew, each clock
     - at most 80 ps
     - the same
   * - Port budgets
     - subread 0.50 ns, consensus 0.56 ns, AXI4-Lite 1.1 ns
     - the same, in ns
   * - Clock uncertainty, setup / hold
     - 40 / 8 ps
     - the same
   * - Vt mix at sign-off
     - SLVT at most 25% of cells, RVT at least 35%
     - the same
   * - TT leakage
     - recorded for the closed design and the final mix
     - the same
   * - Macro power at full rate, for the IR drop
     - 3.0 mW a score macro, 1.0 mW a smaller macro
     - 3.375 mW and 1.125 mW (the 800 MHz figures times 900/800)
   * - Static IR drop
     - at most 3% per rail
     - the same
   * - Die area
     - 55,124 um2 at most (the frozen outline)
     - the same outline
   * - Shift mode
     - 10 ns
     - 10 ns

Every other target of this specification holds for both grades: the scan
chains, the modes and their constraints (constraints/func.sdc and
constraints/func_900.sdc differ only in the clock periods and the reset
release bounds that follow them), the pins' edges and layers, and the
throughput in cycles. The 900 MHz grade places the bits of each bus in index
order along its edge, as the compact derivative does, with clk at the
southwest corner.

The throughput in cycles does not change with the grade, so the rate scales
with the clock. The goal of at least 50 rows per 1,000 cycles is 40 million
rows per second a copy at 800 MHz and 45 million at 900 MHz. The sustained
workload's 68.68 rows per 1,000 cycles (bench test=workload) is 54.9 million
rows per second a copy at 800 MHz and 61.8 million at 900 MHz, or 3.52 and
3.96 billion rows per second for the processor's 64 copies.

Revision 2: input hold
----------------------

Revision 2 adds the input hold of the interface description (``INPUT.HOLD``
and ``STATUS.HELD``) and raises the ID's revision to 2. It is made as an ECO of
release 1.0.1, and the 800 MHz grade on the frozen outline is the only design
that gets it. Releases 1.1 and 1.2 stay at revision 1.

The change touches three units and adds three registers.

- The CSR unit holds HOLD in one clk_csr register, reset by rst_csr_n. The
  write decode gains INPUT, and the read decode gains INPUT, STATUS bit 2 and
  the new ID.
- The subread input counts the windows that it has begun and that have not
  yet been sent, in a two-bit clk register reset by rst_n. The count rises
  when a header is taken at a window boundary and falls when the consensus
  stream takes a beat with cn_tlast. At most three windows are open at once:
  the one being aligned or sent, and one in each read buffer. Every packet,
  dropped ones too, takes a read buffer at its last beat and keeps it until
  the window control releases it, and the window control takes a new
  window's first subread only after the previous window's packet is sent. A
  header taken in the same cycle as a last consensus beat leaves the count as
  it is.
- sr_tready gains one term: it is low when HOLD is 1 and the input is at a
  boundary, which is the input's own state (its last header closed the
  window and no packet is in progress). Both are registers, so the output
  keeps one level of logic after its registers.

HELD is HOLD and a zero count, read through the STATUS multiplexer. No
register of revision 1 changes meaning, and with HOLD at 0 every port behaves
as in revision 1 cycle for cycle, but for the ID and address 0x00c. The
revision 1 testbench therefore needs two changes: the ID it expects, and the
unmapped address that its register test probes, which moves from 0x00c to
0x018. Its write of 0x01010101 to 0x00c would otherwise set HOLD.

Revision 3: output stall flag
-----------------------------

Revision 3 adds the output stall flag of the interface description
(``STATUS.STALLED`` and ``CONTROL.CLEAR_STALLED``) and raises the ID's
revision to 3. The processor reads the flag during bring-up to see whether
the consensus collector ever held a copy's output back. Revision 3 is built
as a metal-only ECO on the spare cells that release 1.4 adds to revision 2's
final database, so its logic is kept to a few gates and four registers.

The CSR unit gains four registers, and the top level's wiring brings it the
consensus stream's cn_tvalid and cn_tready as they stand at the ports
(cn_tvalid is the consensus output's valid gated by the clk domain's reset).
No other unit changes.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Next value
   * - clear_stalled_level
     - clk_csr
     - rst_csr_n, synchronous
     - a CONTROL write taking effect with csr_wstrb[0] and bit 2 set
   * - clear_stalled_seen
     - clk
     - none
     - clear_stalled_level
   * - cmd_clear_stalled
     - clk
     - rst_n, synchronous
     - clear_stalled_level and not clear_stalled_seen
   * - stalled
     - clk
     - rst_n, synchronous
     - 1 when cn_tvalid is 1 and cn_tready is 0, else 0 when
       cmd_clear_stalled is 1, else unchanged

As in every register of the CSR unit, a reset is a term of the data input,
taken from the output of its domain's reset synchronizer. rst_csr_n therefore
clears the level at the first clk_csr edge at which it is asserted, and rst_n
clears the pulse and stalled at the first clk edge. A level raised at W has
given its pulse at W+1 before rst_csr_n can clear it at W+2. The synchronous
form also suits the spare scan flops that the ECO uses, which have no reset
pin.

The clear takes the same path as CONTROL bits 0 and 1: a clk_csr level, a
clk register that samples it and a clk pulse register, so a level that lasts
two clk cycles gives one pulse. Two CONTROL writes take effect at least four
clk edges apart, so the level is low for a clk_csr cycle between them and
each write gives its own pulse. The set term comes first, so a stall in the
cycle of the pulse is kept. STATUS bit 3 reads stalled over the timed path
between the two synchronous clocks, and the ID's bit 0 rises. No register of
revision 2 changes meaning. In functional mode, and while the stream has not
stalled since rst_n or the last clear, every port behaves as in revision 2
cycle for cycle, but for the ID. In shift mode scan_out differs, since the
four new registers join the scan chains. Stalls are ordinary backpressure, so
software that compares STATUS as a whole sees bit 3 (see the interface
description, Registers). A CONTROL write with bit 2 set answers OKAY in both
revisions.

Revision 4: reset timing and BUSY
---------------------------------

Revision 4 mends two faults of revision 3 (the interface description, Resets,
Faults of releases 1.0.1 to 1.5) and raises the ID's revision to 4. It adds
no register and no port. ``eco/rev4/reset.patch`` gives every register that
is read across the two resets a reset that changes only at its clock's
edges, and ``eco/rev4/busy.patch`` makes STATUS.BUSY cover a window from its
first header. ``make ECO=rev4`` applies them after revision 3's patches, with
the ID in ``eco/rev4/rtl.patch``, and builds revision 4 by stepping B0's
synthesis and flow as a new full-layer database on B0's die and pins, into
build/rev4, with its hand-off views in views_rev4/, its design description in
design_rev4.json and its sign-off configuration in
signoff/brayer_poa_rev4.toml.

Registers that a partner outside their own reset reads take their reset
from a timed synchronizer in ``u_clocking``: a ``poa_reset_sync`` with
ASYNC_ASSERT 0, two plain flip-flops that sample their domain's synchronizer
output, so the reset asserts and releases only at edges of their clock.

.. list-table::
   :header-rows: 1

   * - Timed reset
     - Clock, input
     - Registers
     - Read by
   * - core_reset_csr_n
     - clk_csr, core_reset_n
     - the term that closes csr_awready, csr_wready and csr_arready
     - the AXI4-Lite master
   * - csr_reset_timed_n
     - clk_csr, csr_reset_n
     - SCORING, INPUT.HOLD, the three command levels
     - the clk domain
   * - core_reset_timed_n
     - clk, core_reset_n
     - the five event counters
     - the AXI4-Lite port

Each of these resets asserts two edges after its domain's and releases two
edges after it.
On release, a SCORING, INPUT or CONTROL write that the port takes before
csr_reset_timed_n releases wins over it, and the RTL asserts that no counted
event comes while the counters are still in reset after rst_n (counter
release). The raw resets still reach only the first synchronizers'
asynchronous pins, and every synchronizer flop stays out of the scan chains.
Registers read only inside their own reset keep the first synchronizer's
output, which is harmless there. The project's reset reach check (``make
ECO=rev4 reset-reach``) reads the RTL with test_mode at 0 and follows each
reset port through the logic and through asynchronous clears: rst_n may not
reach an AXI4-Lite output, a clk_csr register or a counter, and rst_csr_n
only the AXI4-Lite port's own registers and outputs.

STATUS bit 1 reads BUSY as the window control's busy term or a non-zero
count of windows begun and not yet sent, which the subread input keeps for
HELD, so BUSY is 1 from the header that begins a window until that window's
consensus packet is sent.

Derivative L40: 40 lanes
------------------------

The derivative brayer_poa_l40 of release 1.6 computes 40 lanes a row instead
of 32, for 25% more DP cells a cycle on the same ports, modes, clocks and
targets as release 1.0.1. Its function is stepping B0's, that is revision
3's, with revision 4's mends, and its RTL is B0's with two patches of its
own and the two mends of revision 4. ``l40/spacing.patch`` adds the
assertion on row availability. ``l40/rtl.patch`` sets LANES to 40 in
``poa_pkg``, adds the lane count to the ID, and sizes by LANES three things
that were written for 32 lanes: the walker's lane index, the walker's band
offset clamp and the base window that carries a node's read bases from the
subread input through the sequencer to the lane array. Revision 4's
``eco/rev4/reset.patch`` and ``eco/rev4/busy.patch`` follow (see Revision 4
above); the ID keeps revision 3 in bits 7:0. Every size below
follows from LANES in the RTL, and the model takes the lane count as an
option (``--lanes 40``). The top module stays brayer_poa with the same ports
and port prefixes, in the modes func and shift with clk at 1.25 ns and
clk_csr at 2.5 ns. ``make LANES=40`` builds it into build/l40, with its
hand-off views in views_l40/, its design description in design_l40.json and
its sign-off configuration in signoff/brayer_poa_l40.toml.

.. list-table::
   :header-rows: 1

   * - Item
     - brayer_poa
     - brayer_poa_l40
   * - LANES, HALF_BAND
     - 32, 16
     - 40, 20
   * - Score row
     - 1,024 bits in four fakeram7_256x256
     - 1,280 bits in five fakeram7_256x256
   * - Traceback word
     - 256 bits in two fakeram_256x128
     - 384 bits in three fakeram_256x128, of which 320 are used
   * - Macros
     - eight
     - ten (the node and edge tables are unchanged)
   * - Realignment
     - shift index 0 to 63 (six mux levels), 33 output lanes
     - shift index 0 to 79 (seven mux levels), 41 output lanes
   * - Prefix maximum
     - four groups of eight lanes (five levels as a chain)
     - five groups of eight lanes (six levels as a chain)
   * - Read bases in the tag
     - 32
     - 40
   * - Band offset clamp
     - 0 to max(0, L+1-32)
     - 0 to max(0, L+1-40)
   * - ID
     - 0x504f4103
     - 0x504f5103

The row and traceback layouts keep their rules: lane l sits in score macro
l/8 and in traceback macro l/16, byte l%16. With 40 lanes the words split
as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lanes
     - Bits of the row or traceback word
   * - SM0 to SM4
     - 8m to 8m+7 in score macro m
     - row bits 256m+255 to 256m (SM4: 1279 to 1024)
   * - TB0
     - 0 to 15
     - traceback bits 127 to 0
   * - TB1
     - 16 to 31
     - traceback bits 255 to 128
   * - TB2
     - 32 to 39 in its low half
     - traceback bits 319 to 256; bits 383 to 320 are always written as 0

The walker reads only the bytes of lanes 0 to 39, and the consensus unit
uses only the low bits of the traceback word, as at 32 lanes. The insertion
keys of the prefix maximum stay 17 bits wide, which holds Hpre + i * extend
up to lane 39 at an extend of 255.

With HALF_BAND at 20 the band offset of node v is::

    off(v) = clamp(((pos(v) * f) >> 8) - 20, 0, max(0, L + 1 - 40))

For example, in a window whose first kept subread has 160 bases, a subread
of L = 150 bases has f = 240. A node at position 40 gets offset 17 and
covers columns 17 to 56, against 21 to 52 at 32 lanes. A sink at position
160 scales to 150 and is clamped to 111, so its lane 39 holds column 150,
the end cell (at 32 lanes it is clamped to 119, and lane 31 holds it). A
subread of 36 bases in the same window clamps every offset to 0, so each
band covers the whole subread, where at 32 lanes the bands cover 32 of its
37 columns.

Results therefore differ from the 32-lane block wherever the wider band
reaches a cell that the narrower one could not. The model writes the
derivative's expected outputs from the same inputs as the 32-lane cases.

The rest of the function holds unchanged at 40 lanes. A node
with k predecessors takes k+1 cycles, a start node takes the start row as a
predecessor, and the pipeline keeps its ten stages, so a node's row is
usable by a successor at most 10 cycles after the read of its last
predecessor row. Logic may move between the existing stages (for example the
last shift level into the penalty stage), but no stage is added. The RTL
asserts the 10-cycle spacing. The tie order, the saturation rules, the
traceback, the fusion, the limits and the node and edge words do not change.

The ID gives the lane count in bits 15:12 as LANES/8, so the derivative
reads 0x504f5103 and every 32-lane design 0x504f41xx. Software takes the
lane count as 8 times ID[15:12]. No other register or address changes (see
the interface description, Registers).

Throughput in rows does not scale with lanes, since a node on a chain still
waits about 10 cycles for its predecessor's row. DP cells per row do. The
goal stays at 50 rows per 1,000 cycles on the sustained workload, which at
40 lanes is 2,000 DP cells per 1,000 cycles against 1,600 at 32. The
workload's bench run reports rows_per_kcycle, and the cell rate is 40 times
that figure.

Floorplan of L40
~~~~~~~~~~~~~~~~

The outline is a 1.5:1 rectangle at 52% utilization of the derivative's own
scan-inserted netlist, by the rule of the Floorplan section, and it is fixed
at the derivative's RTL freeze. The macros come to 19,583 um2 (five score
macros, three traceback macros and two tables), and the frozen netlist's
scan-inserted cells to 13,182.4 um2, so the core is 759 rows by 5,692 sites
(307.37 x 204.93 um) and the die 313.85 x 209.25 um.

::

     north +-------------------------------------------------------------------------------+
           | CSR | read buffers | sequencer | node  edge | graph update | consensus        |
           |     |              |           | table table|              |                  |
     west  +-------------------------------------------------------------------+  cn_*     | east
     sr_*, |        lane array, lanes 0..39 from west to east                  | walker,   |
     csr_* +--+------+--+------+------+--+------+------+--+-----+-----+--+-----+ consensus |
           |  | SM0  |ch| SM1  | SM2  |ch| SM3  | SM4  |ch| TB0 | TB1 |ch| TB2 | output    |
     clk ->+--+------+--+------+------+--+------+------+--+-----+-----+--+-----+-----------+
           south

The south band holds the five score macros and the three traceback macros in
four facing pairs from the west: SM0 with SM1, SM2 with SM3, SM4 with TB0
and TB1 with TB2. Each pair shares one channel, four channels in all, and
the left macro of each pair is turned R180 and the right one mirrored MX, as
in the 32-lane block. A channel between two score macros is 10 um wide. A
traceback macro has about half a score macro's pins (138 inputs and 128
read-data outputs), so a channel that it faces needs 7 to 8 um. The band
starts 20 um from the core's west edge, and its 216.4 um of macros, the
four channels and that margin end it about 271 um from the west edge. The
rest of the core's width is the east column beside the band, which holds
the traceback walker and the consensus output stage. The floorplan check
prints that column's width.

Lane l sits over the score macro that stores it, so the 1,280 read wires run
up, not along the band. The node and edge tables face each other at the
north edge. The pins keep their edges: subread and AXI4-Lite pins on the
west edge, consensus pins on the east edge, the clock pin at the southwest
corner and the scan pins on the north edge.

Clock of L40
~~~~~~~~~~~~

The caps do not change: clk insertion at most 350 ps, clk_csr at most 420
ps and skew at most 80 ps for each clock, at SS by the project's clock
check. The far corner lies about 10% farther from the southwest clock pin
than in the 32-lane die, and B0's tree met 350 ps only after its clock
cells on the latest branch were swapped to SLVT (run 026). So the clock is
planned before the RTL freeze. A trial clock tree is built on the trial
placement, and its insertion is budgeted by segment: pin to trunk, trunk,
clock gate and leaf. Where a segment is over its budget, the tree takes
levers that B0 did not use: a copy of each lane-array clock gate for each
group of eight lanes beside its registers, SLVT clock cells from the first
tree where the budget needs them, and the clock root placed for the latest
branch. If 350 ps is still out of reach, the floorplan changes inside the
fixed outline and the fixed clock pin corner before a miss is listed.

The trial tree in B0's LVT buffers reached 376.6 ps, 275 ps of it in seven
trunk buffers, and no copy of the clock gates alone brought it under 350
ps (run 028). The derivative's tree therefore takes SLVT buffers from the
root down to the sink clusters, whose drivers stay LVT, which keeps the
SLVT cells to the trunk's few hundred and their leakage to a third of an
all-SLVT tree's. The stages bar SLVT cells from every other use.
