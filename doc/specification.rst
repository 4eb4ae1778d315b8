Pickup-to-kicker delay aligner
==============================

The aligner delays the pickup signal of one cooling plane so that the kicker
fires in step with the beam, and it measures and corrects that delay itself.
The chip carries two copies of the block, ``pkda``, one for each plane. It is
built in IHP SG13G2 and closes timing at the slow corner (1.08 V, 125 C) in
two speed grades, 115.2 MHz and 144 MHz, from one netlist and one layout.
Releases 4.0 and 4.1 are signed off at both.

Two 14-bit streams arrive on ``clk_smp`` from the ADC capture block: the pickup
and the kicker monitor, one sample each per cycle, with a turn marker that is
high for one sample in every 256. The pickup stream passes through a coarse
delay memory and an 8-tap, 16-phase polyphase interpolator to the 16-bit
kicker DAC output. Once per analysis frame the block takes a snapshot of both
streams, correlates them over 256 lags, takes the cross-spectrum phase at up to
127 revolution harmonics, fits the phase slope against harmonic and moves the
programmed delay toward the target that you set through the register port.

This document is the top of the specification. The chapters below give each
part in full, and you verify the block from them and from the Interface
chapter.

.. list-table::
   :header-rows: 1

   * - Chapter
     - Contents
   * - Interface
     - ports, register map, register port protocol, requests that meet, resets
   * - Real-time path
     - input unit, delay line, interpolator, coarse steps, latency
   * - Correlator
     - snapshot buffers, lag multiply-accumulators, accumulator banks, DFT
   * - Harmonic analyzer
     - frame, phase, fit, division, steering and its step limit, skipped
       updates
   * - Clocks and resets
     - clock grades, divider, test bypass, generated clocks, insertion delay,
       reset lengths
   * - Floorplan
     - outline, keep-out, macros, pins, power grid, scan chains
   * - Integration
     - hand-off views and what the chip top must provide
   * - Design review
     - faults found in the plan, their fixes and the tests that cover them
   * - Verification
     - testbench runs and figures, the project's own checks, surviving
       mutants, what is not verified
   * - Functional ECO of release 1.2
     - record of release 1.2, which added the step limit to the routed
       layout of release 1.1 as an ECO

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - clocks and resets
     - ``pkda_clocks``
     - clk_smp
     - divider, test bypass muxes, reset synchronizers
   * - real-time path
     - ``pkda_realtime``
     - clk_smp
     - ADC input registers and turn counter (``pkda_input``), delay memory
       and slew (``pkda_delay_line``), interpolator (``pkda_interp``)
   * - correlator
     - ``pkda_correlator``
     - clk_smp and clk_half
     - snapshot buffers (``pkda_snapshot``), ``LAG_MACS`` multiply-accumulators
       (``pkda_lag_mac``), four 64x64 banks (``pkda_banks``), DFT engine
       (``pkda_dft``)
   * - analyzer
     - ``pkda_analyzer``
     - clk_q
     - frame sequencer, CORDIC, fit sums, serial divider, steering, harmonic
       store
   * - register file
     - ``pkda_regs``
     - clk_q
     - settings, results and the memory window
   * - port bridge
     - ``pkda_bridge``
     - clk_cfg
     - request/acknowledge port and its crossing to clk_q

Every SRAM, clock mux, clock gate and synchronizer is instantiated through a
wrapper module of its own (``pkda_ram_*``, ``pkda_clock_mux``,
``pkda_clock_buf``, ``pkda_clock_gate``, ``pkda_sync``, ``pkda_reset_sync``).
From release 1.1 the correlator, the snapshot capture and the analyzer are
clocked through clock gates, as the Clocks and resets chapter describes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Port A
     - Port B
   * - delay memory
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write, clk_smp
     - read, clk_smp
   * - pickup snapshot
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - write, clk_smp
     - read, clk_half
   * - kicker snapshot
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - write, clk_smp
     - read, clk_half
   * - accumulator banks 0 to 3
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - read and write, clk_half
     -
   * - harmonic store
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - read and write, clk_q
     -

The macros have no conflict handling, so the design never reads and writes one
address of a macro in the same cycle. Their test inputs are tied inactive, and
A_DLY and B_DLY are tied high, as the datasheets require.

The requirements name a two-port 256x16 for the delay memory. Release 3.0
departs from it on purpose and takes a two-port 256x32 whose words hold pairs
of samples, so that a falling coarse step of the delay is exact and every
output follows the formula of the Real-time path chapter. Releases up to 2.1
keep the 256x16, and in them one output of each falling coarse step comes
from an estimate of a skipped sample (Real-time path, Releases up to 2.1).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - 115.2 MHz grade, period and setup uncertainty (ns)
     - 144 MHz grade, period and setup uncertainty (ns)
   * - clk_smp
     - pin ``clk_smp``
     - 8.68, 0.261
     - 6.944, 0.209
   * - clk_half
     - divider, clk_smp / 2
     - 17.36, 0.521
     - 13.888, 0.417
   * - clk_q
     - divider, clk_smp / 4
     - 34.72, 1.042
     - 27.776, 0.834
   * - clk_cfg
     - pin ``clk_cfg``, asynchronous
     - 40.0, 1.2
     - 40.0, 1.2

The setup uncertainty is 3% of each period, rounded up to the picosecond,
and the hold uncertainty is 50 ps on every clock. The function is the same at
both grades in every clk_smp, clk_half and clk_q cycle, and only the ratio of
these clocks to clk_cfg moves. The Clocks and resets chapter (Clock grades)
lists what moves with the grade. clk_smp, clk_half and clk_q are
synchronous and are timed against each other, with no clock group or false
path among them. Only clk_cfg is asynchronous, and it meets clk_q only in the
port bridge. After every reset clk_half and clk_q rise on the same clk_smp edge.

In the functional mode ``func``, ``test_mode`` and ``scan_en`` are 0. In the
scan shift mode ``shift``, both are 1, the clk_half, clk_q and clk_cfg trees are
switched to the clk_smp pin, reset synchronizers are bypassed, and the eight
scan chains shift at 20 MHz on ``clk_smp``.

Sizing
------

The lag-MAC count ``LAG_MACS`` is the block's sizing parameter. The
requirements accept 4 to 16, and the value whose cell count comes nearest the
estimate of 31,000 cells is taken. The first synthesis at the slow corner with
``LAG_MACS`` = 8 gave 34,071 cells, of which 2,171 are buffers, so 31,900 cells
without buffers. The MAC array at 8 holds about 5,600 cells and scales with
``LAG_MACS``, so 4 gives about 29,100 cells and 16 about 37,500. ``LAG_MACS``
therefore stays at 8, and one snapshot's MAC pass takes 65,536 / 8 = 8,192
half-rate cycles.

RTL freeze and outline
----------------------

The RTL is frozen from this point on, with ``LAG_MACS`` = 8, and the outline
is fixed with it. The netlist of the frozen RTL holds 487,800 um2 of standard
cells and 485,929 um2 of SRAMs. Scan adds up to 60,456 um2 (4,165 flops at 3.84 um
more width each), and the first layout showed placement adding 7% for ties,
repair, port buffers, the scan-enable tree and the lockup latches, so 586,633
um2 of cells are expected at placement. At 52% of the core less macros and
keep-out, with margins of 7.68 um at the sides and 7.56 um at top and bottom,
that solves to a die 1.6 times as wide as high and 1042.07 um high, which
snaps to 272 rows.

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - die width
     - 1669.44 um
   * - die height
     - 1043.28 um
   * - die area
     - 1,741,693 um2
   * - keep-out
     - 334.08 x 260.82 um at the south-west corner
   * - utilization at placement, measured in the release 1.0 run
     - 51.8%
   * - utilization at placement, measured in the release 1.1 run
     - 51.5%

This outline serves releases 1.0 to 2.1. The 256x32 delay memory of release
3.0 adds 38,700 um2 of macro area, which would put this outline at 53.4%
utilization without the spare cells and 54.3% with them. Release 3.0
therefore takes a new outline by the same rule from its own netlist (488,440
um2 of cells and 524,675 um2 of macros), frozen with its RTL. The Floorplan
chapter derives it.

.. list-table::
   :header-rows: 1

   * - Outline of release 3.0
     - Value
   * - die width
     - 1693.44 um
   * - die height
     - 1058.40 um, 276 rows
   * - die area
     - 1,792,337 um2
   * - keep-out
     - 338.88 x 264.60 um at the south-west corner
   * - utilization at placement, build of commit 5e2e8b5
     - 51.75% without the spare cells, 52.68% with them

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the run record that makes it says which.

Releases
--------

Each release stays buildable from its own commit. Release 4.1 mends two
faults of release 4.0 that software sees in the registers (Integration,
Release 4.1), and it is laid out again with release 4.0's flow, outline and
pins. Release 4.0 keeps the RTL, outline and pins of release 3.1 and is
built again from the RTL for the 144 MHz grade, so that one netlist and one
layout are signed off at both grades. Release 3.0 is a derivative of release
2.1 built from the RTL, which carries release 2.1's DAC code, and it changes
only the delay memory and the delay line. Release 2.1 changed the DAC code
as a metal-only ECO on the routed layout of release 2.0 and is built from
its commit 6f99f1d. Releases up to 2.0 drive ``dac_data`` in two's
complement and have no ``CONTROL`` bit 3 (Interface, DAC output format).
Release 2.0 is built from the RTL, and its function is exactly that of release
1.2. Release 1.2 made its change as a patch and an ECO on the routed layout of
release 1.1, and the Functional ECO of release 1.2 chapter keeps the record of
it. Releases 1.0 and 1.1 have no step limit. They read 0 at address 0x0D and
in ``FLAGS`` bit 5, take the whole shifted error as the step, and keep the
previous frame's ``ERROR`` when ``CLEAR_COUNTS`` comes in the cycle of an
update.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Layout
   * - 1.0
     - first release
     - built from the RTL
   * - 1.1
     - clock gates on the correlator, the snapshot capture and the analyzer
     - built again from the RTL on the same outline
   * - 1.2
     - ``STEP_LIMIT`` (0x0D) and ``FLAGS`` bit 5, a limit on the step of each
       update, and ``ERROR`` loaded at an update that meets ``CLEAR_COUNTS``
     - ECO on the routed layout of release 1.1, same outline, pins,
       placement, clock trees and scan chains
   * - 2.0
     - function unchanged from release 1.2. The step limit is part of the
       RTL and its registers are on the scan chains, spare cells are placed
       for metal-only ECOs, and the abstract covers the block and leaves the
       keep-out free.
     - built again from the RTL on the same outline, pins and keep-out
   * - 2.1
     - ``CONTROL`` bit 3 (``DAC_TWOS``). ``dac_data`` is offset binary from
       reset and two's complement with the bit set.
     - metal-only ECO on the routed layout of release 2.0 from its spare
       cells, Metal1 to Metal4 and Via1 to Via3 changed, same cells, pins and
       abstract
   * - 3.0
     - a two-port 256x32 delay memory of sample pairs. Falling coarse steps
       are exact, the delay slews one sixteenth an edge both ways, and
       coefficient sets 16 and 17 are gone.
     - built from the RTL on a new outline, with release 2.1's DAC code in
       the RTL
   * - 3.1
     - function unchanged from release 3.0. The memories' accesses are
       counted at each port's own clock, and the clock trees' leaf clusters,
       a load gate on the interpolator's coefficients and one-port reads only
       when enabled bring the counted power under the goal.
     - built again from the RTL on the same outline, pins and keep-out
   * - 4.0
     - function unchanged from release 3.1, signed off at 144 MHz as well as
       at 115.2 MHz
     - built again from release 3.1's RTL for 6.944 ns on the same outline,
       pins and keep-out
   * - 4.1
     - ``STATUS`` bit 0 reads 0 from the port's first cycle after a reset of
       ``rst_cfg_n`` alone. A ``DELAY_SET`` write of the value in force, or
       an applied update with a zero step, starts no settling time.
     - built again from the RTL with release 4.0's flow, outline, pins and
       keep-out

Latency
-------

At zero programmed delay the DAC pins change 13 clk_smp cycles after the
capture edge of the ADC input register, against the limit of 16 cycles that
the beam transit less cabling leaves (139 ns). The count holds at both
grades, and the time follows the period.

.. list-table::
   :header-rows: 1

   * - Latency
     - Formula
     - 115.2 MHz
     - 144 MHz
   * - at zero programmed delay
     - 13 T_smp
     - 112.84 ns
     - 90.27 ns
   * - limit
     - 16 T_smp, and at most 139 ns
     - 138.88 ns
     - 111.10 ns

The Real-time path chapter gives the stage of each cycle.

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - level and top module
     - ``pkda``
   * - configuration
     - ``pkda``
   * - modes
     - ``func`` (115.2 MHz), ``func_144`` (144 MHz), ``shift``
   * - clocks
     - ``clk_smp``, ``clk_half``, ``clk_q``, ``clk_cfg`` (in shift only
       ``clk_smp``)
   * - port prefixes
     - ``adc_``, ``dac_``, ``cfg_``, ``scan_``
   * - bench figures
     - ``adc_to_dac_cycles`` at D = 0, ``snapshot_cycles`` (half-rate cycles
       of one MAC pass), ``lag_macs``, ``update_cycles`` (quarter-rate cycles
       between two delay updates)
