First synthesis
===============

The first synthesis of the full RTL ran at the slow corner with LAG_MACS = 8
and the functional constraints. Its netlist is the one that the first layout
placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 34,071
   * - buffers among them
     - 2,171
   * - cells without buffers
     - 31,900
   * - registers
     - 4,165
   * - area
     - 974,190 um2
   * - of which SRAMs
     - 485,929 um2
   * - of which standard cells
     - 488,261 um2

Without its buffers the netlist holds 31,900 cells, near the planned 31,000,
so LAG_MACS stays at 8.

Synthesis timed the netlist with ideal clocks and wires by fan-out alone, at
a worst slack of -1.09 ns and a total of -15.98 ns. The worst paths are the
DFT unit's products on clk_half, from ``u_correlator.u_dft.minus_sine`` to
``u_correlator.u_dft.product_im``, and the interpolator's adders on clk_smp,
into ``u_realtime.u_interp.partial_low`` and ``u_realtime.u_interp.pair``.
Its estimate of the layout, with wires, clock tree and port buffers, met the
8.68 ns clock with 0.008 ns to spare.
