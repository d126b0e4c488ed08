Brayer-POA revision 2: integration notes
========================================

Revision 2 of the block (release 1.3) is release 1.0.1 with the input hold:
the INPUT register at 0x00c, STATUS.HELD and ID 0x504f4102. It was made as an
ECO on release 1.0.1's signed-off database, so the block keeps its name
(brayer_poa), its die, pins, power grid, clock tree and every cell of release
1.0.1 in place. Its text views are in views_rev2/; ``make ECO=rev2 handoff``
builds the whole set into build/rev2/handoff/. Everything the integration
notes of release 1.0.1 say holds for it unless this page says otherwise:
resets, the clocking of clk_csr, how the port budgets count, the test
protocol, the keep-out and the estimates behind the SRAM views. Figures come
from the sign-off run 019 and the project's checks on its database.

Taking a copy out of service
----------------------------

The processor holds a copy's input between windows and waits until the copy
has drained:

1. Write INPUT = 1. From the clk cycle in which csr_bvalid of that write
   rises, the copy takes no header that would begin a window; a window that
   its input has begun is still taken whole.
2. Read STATUS until bit 2 (HELD) is 1. Every window the copy has begun has
   then sent the last beat of its consensus packet, and nothing is owed on
   either stream.
3. Reset the copy (rst_n alone keeps HOLD, so the input stays held after the
   reset) or test it.
4. Write INPUT = 0. The copy takes a waiting header in the clk cycle in which
   csr_bvalid of that write rises.

rst_csr_n clears HOLD, so a copy whose register port is reset resumes taking
subreads. The cycle of each event, and the cases where a HOLD write meets a
header, are in the interface description (Input hold).

What differs from release 1.0.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1
     - Release 1.3 (revision 2)
   * - ID
     - 0x504f4101
     - 0x504f4102
   * - register map
     - 0x00c unmapped (SLVERR)
     - 0x00c INPUT (bit 0 HOLD), STATUS bit 2 HELD
   * - netlist
     - 84,954 placed cells
     - the same cells in the same places, less 29 removed, with 99 added
   * - scan chains
     - 16 chains, ten of 1,042 flops and six of 1,041
     - the three new flops in chains 10, 14 and 15, which now have 1,042,
       so thirteen chains of 1,042 and three of 1,041
   * - Liberty, LEF
     - views/
     - views_rev2/: the same pins, arcs of this layout
   * - sr_tready output setup at SS (budget 0.5 ns)
     - +44.8 ps, from the core reset synchronizer
     - +306.1 ps, from HOLD
   * - clk_csr insertion at SS, skew
     - 322.6 ps, 7.9 ps
     - 335.7 ps, 14.9 ps (HOLD at the far end of the clk_csr tree)
   * - setup / hold, func SS / FF
     - +12.3 / +6.6 ps
     - +12.2 / +5.9 ps
   * - power on the workload, TT; static IR drop
     - 42.0 mW (estimate); 1.03%
     - 42.0 mW (estimate); 1.03%
   * - TT leakage, final mix
     - 1,047.0 uW, estimate (cells 15.8 uW)
     - 1,047.0 uW, estimate (cells 15.8 uW)
   * - Vt mix
     - RVT 96.4%, LVT 3.6%, SLVT 0 of 84,954 cells
     - RVT 96.4%, LVT 3.6%, SLVT 0 of 85,028 cells

Pins, the die, the supply straps, the layers and the keep-out are release
1.0.1's; pins.txt and the LEF in views_rev2/ equal release 1.0.1's but for the
LEF's first line, which names the database it was written from.

Test
----

The test protocol is release 1.0.1's. The ATPG patterns must come from the
revision 2 netlist, since three chains are one flop longer and the new
flops sit between existing ones: HOLD after ``u_csr.r_data_q[1]`` in chain
15, and the count's two bits after ``u_update.chain_word[59]`` in chain 14
and after ``u_update.chain_word[47]`` in chain 10. The new scan connections
are timed in shift mode (hold +5.9 ps at FF, the block's worst).

Known faults
------------

Revision 2 has the two faults that the interface description lists under
Resets, Faults of releases 1.0.1 to 1.5, and the integration rule given there
for rst_n alone and rst_csr_n alone applies to it. Release 1.6 carries the
mends in revision 4, the 32-lane design that ``make ECO=rev4`` builds (see its
integration notes), and in the derivative brayer_poa_l40.
