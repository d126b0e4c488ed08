Run 031: derivative L40 with the reset and BUSY mends
====================================================

Two faults of revision 3's function, which every design of releases 1.0.1 to
1.5 and the frozen derivative shared, are mended in the derivative only
(design review DL-7 and DL-8; the interface description, Resets). This run
lays the mended RTL out on the frozen outline and signs it off with
--record. It ended in SIGNOFF PASS brayer_poa_l40 with 29 checks passed, and
the project's own checks and both equivalence proofs passed on the same
database; the hand-off constraint check passed only after the hand-off
parasitics step was corrected (below).

The faults
----------

1. rst_n alone could split an AXI4-Lite handshake. The clk domain's reset
   reached clk_csr through a synchronizer with an asynchronous clear, so the
   csr readies fell between clk_csr edges, within about 100 ps of rst_n. A
   master that had sampled arready high counted a read as taken that the
   port never took, and waited forever. In the same way SCORING, INPUT.HOLD
   and the command levels took rst_csr_n's asynchronous fall as a data
   term, so at its first clk_csr edge they could load a mix of old and
   reset bits that the clk domain reads, and the counters that the port
   reads could do the same under rst_n.
2. STATUS.BUSY read 0 while a window's first packet was coming in: the
   window control sees a subread only once its packet is in a read buffer.

Each fault was first shown by a test that fails before the mend: the bench
steps of l40/reset_tb.patch (make LANES=40 reset-fault runs them on the
sources without the mends) and the reset reach check (make LANES=40
reset-reach-fault runs it on the RTL without l40/reset.patch).

The mends
---------

``l40/reset.patch``: ``poa_reset_sync`` takes ASYNC_ASSERT; at 0 its two
stages are plain flip-flops, so the output asserts and releases only at
clock edges. Three such timed resets in ``u_clocking`` sample their
domain's synchronizer output: core_reset_csr_n (clk_csr, from core_reset_n;
it was the asynchronous one), which closes the readies at the second
clk_csr edge of rst_n; csr_reset_timed_n (clk_csr, from csr_reset_n), for
SCORING, INPUT.HOLD and the command levels, which take it at the third
clk_csr edge of rst_csr_n; and core_reset_timed_n (clk, from core_reset_n),
for the counters, at the third clk edge of rst_n. The timed resets release
two edges after their domain, so a SCORING, INPUT or CONTROL write that the
port takes in between wins over the reset, and an RTL assertion (counter
release) fails any counted event while the counters are still in reset.
``l40/busy.patch``: STATUS bit 1 reads the window control's busy term or a
non-zero count of windows begun and not sent.

A first form sampled the reset ports themselves (commit 40a51f2). Its first
stages were endpoints that the timer counted as unconstrained (an
asynchronous port meeting a data pin), and the placement stage stopped on
them, so the timed resets were moved onto the synchronizers' outputs
(daf67f3), where the ports meet only their own synchronizers as before.

The synchronizer flops stay out of the scan chains (SCAN_EXCLUDE of
flow/l40/config.mk). They are DFFHQNx1, whose own kit layout makes one
V1.S.4 marker an instance; the second V1 round's check took V1_CHECK before
the spare cells' settings add DFFHQNx1 to the kit cells, and failed on those
six markers, so V1_CHECK names DFFHQNx1 for the derivative from the start
(be4a20c).

What was built
--------------

Layout inputs of commit be4a20c (the RTL of daf67f3, the bench of f980e4f),
made with::

    make LANES=40 eco-layout THREADS=8
    make LANES=40 views THREADS=8
    make LANES=40 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

The final database is build/l40/flow/clock_vt.{def,v,odb}, the sign-off
folder build/l40/signoff/brayer_poa_l40.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - synthesized cells (synthesis log)
     - 90,705
     - 90,917
   * - placed cells with spares
     - 104,712 (145 clusters, 2,361 spares)
     - 105,087 (144 clusters, 2,342 spares)
   * - V1 ECO, first and second round
     - none needed
     - 1 marker, then none
   * - clock insertion ECO (B0's clock_vt)
     - no cell swapped
     - no cell swapped
   * - Vt mix, final (cells with the clock tree)
     - RVT 96.2%, LVT 3.4%, SLVT 0.4%
     - RVT 96.1%, LVT 3.5%, SLVT 0.4% (424 SLVT cells)
   * - standard-cell TT leakage, final (leakage record)
     - 45.24 uW
     - 44.16 uW
   * - final utilization (check-utilization)
     - 54.91%
     - 54.74%

Sign-off
--------

``make LANES=40 signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF PASS brayer_poa_l40: 29 passed; not applicable: frozen, antenna,
      levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The size check holds the die to the locked goal (at most 65,674 um2), which
the lock added with the frozen outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
     - Limit
   * - setup slack, func SS (TT, FF)
     - +17.8 ps (+245.9, +351.1)
     - +7.3 ps (+235.9, +358.1)
     - >= 0
   * - hold slack, worst
     - +9.8 ps (func and shift FF)
     - +10.9 ps (shift FF; func FF +11.2)
     - >= 0
   * - clk insertion at SS and skew (check-clocks, sign-off parasitics)
     - 318.0 ps, 43.1 ps
     - 320.4 ps; skew 54.7 ps with the macros' clock pins, 39.8 ps over
       the registers alone
     - <= 350 ps, <= 80 ps
   * - clk_csr insertion and skew at SS
     - 303.7 ps, 1.2 ps
     - 295.3 ps, 1.4 ps
     - <= 420 ps, <= 80 ps
   * - static IR drop
     - 0.89%
     - 0.92%
     - <= 3%
   * - power on the workload (macros)
     - 49.5 mW (43.0 mW)
     - 49.3 mW (43.0 mW)
     - recorded
   * - die area
     - 65,673 um2
     - 65,673 um2
     - <= 65,674 um2 (locked goal)
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - none
   * - workload
     - 68.68 rows per 1,000 cycles
     - 68.68 rows per 1,000 cycles
     - >= 50
   * - coverage, lines and branches
     - 99.3%, 98.3%
     - 99.3%, 98.3%
     - >= 90%
   * - mutants, all and control, own bench (with extra benches)
     - 86.7%, 95.0% (93.3%, 95.0%)
     - 86.7%, 95.0% (93.3%, 95.0%)
     - >= 85%, >= 70%

The worst setup paths at SS are three input paths from sr_tdata[1] to the
subread input's buffer_length register (+7.3, +12.4 and +14.9 ps, 17 cells
of which 7 buffers), timed against the port's reference arrival; in-block
paths start at +16.7 ps (build/l40/reports/worst_paths.rst). The worst
path carries four hold buffers, 150 ps of its 621 ps from the port (three
after the input buffer, one before the register): the port's minimum input
delay is 0 from the reference arrival, so at FF the hold repair pads the
sr_tdata cone, and at SS the padding costs setup. The port budgets did not
change; run 030's database is not on this machine, so its buffers on that
cone were not compared.

Own checks on the same database: X-check (from all X and 8 random starts),
scan shift on 16 chains, reset capture, the clock check, Vt and utilization
pass. The reset capture checks 627 registers with a reset value (662 in run
030): core_reset_timed_n brings in the 160 counter flops, and the 36 flops
of SCORING, INPUT.HOLD and the command levels are no longer checked, since
in a capture their write wins over the timed reset wherever the scan-loaded
port state holds a write to fire. Both proofs of ``make LANES=40 equiv``
end equivalent: the RTL against the first synthesis run in 19 s, and that
run against the final netlist in 15 s. The worst-path excerpt reproduces
the sign-off's figures.

The hand-off constraint check failed at first: the hand-off SPEF differed
from the sign-off's in 35 lines, all node numbers of one net (net9320). The
extractor numbers a net's nodes by the order of its wire in the database,
which differed between the DEF as read (the hand-off step) and the database
read back (the sign-off), and by the cut resistances, where 8.20E-03 kohm
times 1000 is not the double of 8.2 ohm. Commit 861d1f2 runs the
derivative's hand-off extraction in two sessions as the sign-off does, with
the cuts set from their decimal figures; its SPEF then equals the
sign-off's line for line. The hand-off views were made again with
``make LANES=40 handoff`` and the check run again on the same database
(``make LANES=40 check-handoff-sdc``, with -o on the final database's
files): it then found only the 470 spare flops whose clock pins tie cells
hold, which the spare hand-off check accepts exactly. Adding a hand-off setting to flow/l40/config.mk had made make start
the layout again from the floorplan in the own-check loop; it was stopped at
the clock stage, before it reached the signed-off stages, and the setting
moved into the Makefile. Stages 1 to 8 of build/l40 were rewritten by that
start, so that build folder no longer rebuilds by content alone; the
signed-off database and its sign-off folder are untouched.

Released designs beside it
--------------------------

The run changed scripts that the released designs share, each only where
the derivative's settings ask: the V1 check names DFFHQNx1 as a kit cell
for the derivative, the hand-off extraction runs in two sessions only with
HANDOFF_PARASITICS_REREAD, and the reset capture check takes the timed reset
nets only at LANES=40. After the run, in the working build, release 1.0.1
(``make eco handoff``, 6 threads), B0 (``make STEPPING=b0 eco-layout
handoff``, 8 threads) and revision 2, the spare-cell base and revision 3
(``make ECO=rev3 eco-layout``, then ``make ECO=NAME handoff`` for each, 8
threads) were built again: each gives all 17 hand-off files equal to the
sums in its release notes (1.0.1, 1.3, 1.4, 1.4.1 and 1.5), 85 of 85.

Function
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - make LANES=40 reset-reach
     - PASS: rst_n reaches 200 registers and 2 outputs (sr_tready,
       cn_tvalid), rst_csr_n 14 registers and 5 outputs, none outside its
       rule
   * - make LANES=40 reset-reach-fault
     - the check fails without l40/reset.patch: rst_n reaches the counters,
       the port's registers and csr_arready, csr_awready and csr_wready;
       rst_csr_n reaches SCORING, INPUT.HOLD and the three command levels
   * - make LANES=40 reset-fault
     - without the mends the readies' edge monitor, the handshake step and
       the BUSY step each fail with their own message, and on a copy whose
       readies stay open through rst_n the readies rule does
   * - make LANES=40 bench-32
     - 18 runs, each BENCH PASS with no failed assertion
   * - signoff bench, coverage, mutants (this run)
     - 15 of 15 bench items; figures above

BUSY, measured by the registers run with STATUS read at every clk_csr
edge: a read taken at the header's edge H reads 0 and every read from H+1
reads 1; after the cn_tlast edge T of the last owed window, reads at T+1 and
T+2 read 1 and reads from T+3 read 0, so BUSY is 1 from the clk cycle that
begins at H to the one that ends at T+2. The readies take transfers at the
first and second clk_csr edges of rst_n and are low from the second.

Continuous integration
----------------------

``bash .ci/run`` in a fresh clone of commit 790203d with an empty HOME
passed in 18.5 minutes (1,113 s), beside this run's own checks; its
derivative part ran bench-32, spacing-fault, reset-fault, reset-reach,
reset-reach-fault and the bench, coverage and mutants. After the hand-off
extraction change and the last document changes, a fresh clone of 302a3a7
passed in 19.4 minutes (1,164 s).

Open
----

- The released designs (releases 1.0.1 to 1.5) keep both faults; their
  release notes and integration notes say so.
- Not covered by a test: an INPUT write whose W is the first clk_csr edge
  of rst_csr_n, which sets HOLD for two clk_csr cycles before the reset
  clears it.
- In a scan capture with rst_csr_n low, SCORING, INPUT.HOLD and the command
  levels load their reset values only where no write is pending in the
  scan-loaded port state.
- The setup margin fell from +17.8 to +7.3 ps, on input paths of sr_tdata
  that carry four hold buffers.
