Interface
=========

The aligner is one block, ``pkda``. It receives the pickup and kicker monitor
streams from the ADC capture block, drives the kicker DAC, and is set up and
read through a request/acknowledge register port. This document gives what is
seen at the ports and registers, fully enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock and timing
     - Edge
   * - ``clk_smp``
     - in
     - 1
     - sample clock, 115.2 MHz (8.68 ns)
     - west
   * - ``rst_smp_n``
     - in
     - 1
     - asynchronous, active low
     - west
   * - ``adc_pu_data``
     - in
     - 14
     - clk_smp, two's complement, 3.5 ns input delay
     - west
   * - ``adc_km_data``
     - in
     - 14
     - clk_smp, two's complement, 3.5 ns input delay
     - west
   * - ``adc_turn``
     - in
     - 1
     - clk_smp, high for one sample in every 256, 3.5 ns input delay
     - west
   * - ``dac_data``
     - out
     - 16
     - clk_smp, two's complement, 4.3 ns output delay
     - east
   * - ``clk_cfg``
     - in
     - 1
     - register port clock, 25 MHz (40 ns), asynchronous to clk_smp
     - north
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous, active low
     - north
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg, 20 ns
     - north
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg, 20 ns
     - north
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg, 20 ns
     - north
   * - ``cfg_wdata``
     - in
     - 16
     - clk_cfg, 20 ns
     - north
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg, 20 ns
     - north
   * - ``cfg_rdata``
     - out
     - 16
     - clk_cfg, 20 ns
     - north
   * - ``test_mode``
     - in
     - 1
     - static, 0 in functional mode
     - south
   * - ``scan_en``
     - in
     - 1
     - shift clock, 0 in functional mode
     - south
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - south
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - south

Register map
------------

Addresses are 8 bits and data is 16 bits. Unused bits read 0. A write to a
read-only or unused address is acknowledged and has no effect, and a read of an
unused address returns 0. Registers 0x00 and 0x01 are answered in the clk_cfg
domain. All others live in the clk_q domain and are reached through the
crossing described below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x504B
     - block identifier
   * - 0x01
     - ``STATUS``
     - R
     - 
     - bit 0: the processing domains are in reset
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``STEER_EN``: the loop updates the delay target; bit 1
       ``FRAME_EN``: analysis frames take snapshots; bit 2 ``INTEGRATE``:
       with steering frozen, each pass adds to the banks instead of
       overwriting them
   * - 0x03
     - ``COMMAND``
     - W
     - 
     - bit 0 ``CLEAR_BANKS``: the next pass overwrites the banks; bit 1
       ``CLEAR_COUNTS``: counters and sticky flags return to 0
   * - 0x04
     - ``DELAY_SET``
     - RW
     - 0x000
     - [11:0] delay target D in 1/16 sample; reads the target now in force
   * - 0x05
     - ``DELAY_MIN``
     - RW
     - 0x000
     - [11:0] lower limit of the loop's target
   * - 0x06
     - ``DELAY_MAX``
     - RW
     - 0xFEF
     - [11:0] upper limit of the loop's target, at most 0xFEF
   * - 0x07
     - ``TARGET_LAG``
     - RW
     - 0x000
     - [11:0] target lag T in 1/16 sample: [11:4] whole samples, [3:0]
       fraction
   * - 0x08
     - ``LOOP_GAIN``
     - RW
     - 0x0001
     - [3:0] right shift applied to the error
   * - 0x09
     - ``HARM_RANGE``
     - RW
     - 0x7F01
     - [6:0] first harmonic, [14:8] last harmonic
   * - 0x0A
     - ``MAG_THRESHOLD``
     - RW
     - 0x0000
     - smallest summed magnitude for an update
   * - 0x0B
     - ``SETTLE``
     - RW
     - 0x0100
     - clk_q cycles between the end of a slew and the next capture
   * - 0x0C
     - ``WINDOW_SHIFT``
     - RW
     - 0x0000
     - [5:0] lowest bit of the 32-bit window taken from each 64-bit sum
   * - 0x10
     - ``DELAY_NOW``
     - R
     - 0x000
     - [11:0] delay applied by the delay line now
   * - 0x12
     - ``ERROR``
     - R
     - 0x0000
     - last fitted error e - T in 1/16 sample, two's complement
   * - 0x13
     - ``FRAME_COUNT``
     - R
     - 0
     - frames completed, wrapping
   * - 0x14
     - ``UPDATE_COUNT``
     - R
     - 0
     - updates applied, wrapping
   * - 0x15
     - ``SKIP_MAG``
     - R
     - 0
     - updates skipped for low magnitude
   * - 0x16
     - ``SKIP_DENOM``
     - R
     - 0
     - updates skipped for a zero denominator
   * - 0x17
     - ``SKIP_LATE``
     - R
     - 0
     - updates skipped because the steps had not finished by U
   * - 0x18
     - ``MARKER_ERRORS``
     - R
     - 0
     - turn markers that disagreed with the sample-in-turn counter
   * - 0x19
     - ``FLAGS``
     - R
     - 0
     - bit 0: a window saturated (sticky); bit 1: slew done; bit 2: capture
       in progress; bit 3: MAC pass in progress; bit 4: DFT in progress
   * - 0x1A
     - ``SNAPSHOT_CYCLES``
     - R
     - 0
     - half-rate cycles from the first to the last MAC step of the last pass
   * - 0x1B
     - ``CONFIG``
     - R
     - 
     - [4:0] LAG_MACS
   * - 0x1C
     - ``UPDATE_STAMP_LO``
     - R
     - 0
     - clk_q cycle count at the last applied update, bits [15:0]; reading it
       holds bits [31:16] for 0x1D
   * - 0x1D
     - ``UPDATE_STAMP_HI``
     - R
     - 0
     - bits [31:16] held by the last read of 0x1C
   * - 0x20
     - ``MEM_SELECT``
     - RW
     - 0
     - [2:0] 0 pickup snapshot, 1 kicker snapshot, 2 to 5 accumulator bank 0
       to 3, 6 harmonic store
   * - 0x21
     - ``MEM_ADDR``
     - RW
     - 0
     - [9:0] address of a 16-bit piece: for a snapshot the sample (0 to
       511), for a bank word [7:2] and quarter [1:0] (0 least significant),
       for the harmonic store word [8:1] and half [0]
   * - 0x22
     - ``MEM_DATA``
     - R
     - 
     - the piece at MEM_ADDR; each read then increments MEM_ADDR
