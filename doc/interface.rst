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
     - sample clock, 115.2 MHz (8.68 ns) or, in the 144 MHz grade, 144 MHz
       (6.944 ns)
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
     - clk_smp, offset binary or two's complement by ``CONTROL`` bit 3
       (two's complement only up to release 2.0), 4.3 ns output delay
     - east
   * - ``clk_cfg``
     - in
     - 1
     - register port clock, 25 MHz (40 ns) at both grades, asynchronous to
       clk_smp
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

Addresses are 8 bits and data is 16 bits. Unused bits read 0, and a write
ignores the bits of the word that lie outside the register's fields. A write to
a read-only or unused address is acknowledged and has no effect, and a read of
an unused address returns 0. Registers 0x00 and 0x01 are answered in the clk_cfg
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
       overwriting them; from release 2.1, bit 3 ``DAC_TWOS``: 0,
       ``dac_data`` in offset binary; 1, ``dac_data`` in two's complement
       (DAC output format). Every write loads all four bits (write mask
       0x000F, and 0x0007 up to release 2.0).
   * - 0x03
     - ``COMMAND``
     - W
     - 
     - bit 0 ``CLEAR_BANKS``: the next pass overwrites the banks; bit 1
       ``CLEAR_COUNTS``: counters and sticky flags return to 0; reads 0
   * - 0x04
     - ``DELAY_SET``
     - RW
     - 0x000
     - [11:0] delay target D in 1/16 sample; reads the target now in force;
       a write of bits [11:0] above 0xFEF sets 0xFEF
   * - 0x05
     - ``DELAY_MIN``
     - RW
     - 0x000
     - [11:0] lower limit of the loop's target; a write of bits [11:0]
       above 0xFEF sets 0xFEF
   * - 0x06
     - ``DELAY_MAX``
     - RW
     - 0xFEF
     - [11:0] upper limit of the loop's target, at most 0xFEF; a write of
       bits [11:0] above 0xFEF sets 0xFEF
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
     - smallest summed magnitude for an update, in the units of the harmonic
       store's magnitude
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
   * - 0x0D
     - ``STEP_LIMIT``
     - RW
     - 0xFEF
     - [11:0] largest magnitude of the step of one update, in 1/16 sample.
       A write takes bits [11:0] and ignores bits [15:12], as for
       ``DELAY_SET``, ``DELAY_MIN`` and ``DELAY_MAX``, and a value above
       0xFEF sets 0xFEF. A write of 0x1000 therefore sets 0, and one of
       0xF005 sets 5.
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
     - frame ends since reset or ``CLEAR_COUNTS``, wrapping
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
     - updates skipped because the steps had not finished by U, or because
       an armed frame's capture was never requested
   * - 0x18
     - ``MARKER_ERRORS``
     - R
     - 0
     - turn markers that disagreed with the sample-in-turn counter
   * - 0x19
     - ``FLAGS``
     - R
     - 0x0002
     - bit 0: a window saturated (sticky); bit 1: slew done; bit 2: capture
       in progress; bit 3: MAC pass in progress; bit 4: DFT in progress;
       bit 5: the step of an applied update was limited (sticky)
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

The Harmonic analyzer chapter (Steering) gives the step rule that
``STEP_LIMIT`` sets. ``FLAGS`` bit 5 is set by an applied update whose step
was limited, and ``CLEAR_COUNTS`` clears it with the saturation flag.

``DELAY_NOW`` moves toward ``DELAY_SET`` by one sixteenth of a sample at every
``clk_smp`` edge, so a slew over the whole range, from 0 to 0xFEF or back,
takes 4,079 edges either way (Real-time path, Slew).

Register port
-------------

The port is a four-phase handshake on ``clk_cfg``. You drive ``cfg_addr``,
``cfg_we`` and, for a write, ``cfg_wdata``, and raise ``cfg_req`` with them or
later. The block raises ``cfg_ack`` when the write has taken effect or when
``cfg_rdata`` holds the read data. You then drop ``cfg_req``, and the block
drops ``cfg_ack`` in the next ``clk_cfg`` cycle. Keep the address, direction
and write data stable while ``cfg_req`` is high, and raise ``cfg_req`` again
only after ``cfg_ack`` has fallen. ``cfg_rdata`` keeps the data of the last read
until the next read or ``rst_cfg_n``, which clears it to 0, and a write
leaves it unchanged.

``ID`` and ``STATUS`` are answered on ``clk_cfg``, with ``cfg_ack`` rising on
the first clock edge that samples ``cfg_req`` high. Every other
address crosses to the register file on ``clk_q``. The port side places the
transfer in holding registers and raises a request level, which reaches
``clk_q`` through a two-flop synchronizer. The ``clk_q`` side carries out the
access, keeps any read data in a holding register and raises an acknowledge
level, which returns through a second synchronizer. The port side raises
``cfg_ack`` and drops the request, and the ``clk_q`` side drops the
acknowledge when it sees the request fall. A memory-window read takes longer
when it waits, as described below. A new transfer starts only after the
acknowledge level has fallen on the port side, so each side waits for the
other's level to return before the next transfer.

A ``COMMAND`` write produces a single ``clk_q`` cycle pulse for each bit set.
``CLEAR_BANKS`` takes effect at the next capture, and ``CLEAR_COUNTS`` at once.

Port timing
~~~~~~~~~~~

A transfer to a ``clk_q`` register takes a number of ``clk_cfg`` cycles that
depends on the phase of the two clocks and on the grade. Count from C0, the
``clk_cfg`` edge on which the port side takes the request. That is the first
edge that samples ``cfg_req`` high while the port side is idle, has seen the
acknowledge level low and sees the processing domains out of reset. The port
side raises the request level on C0. The register file carries out the access
and answers on the access edge, which for a register is the fourth ``clk_q``
edge after C0. A memory-window read answers later when it waits. The
acknowledge level rises one ``clk_q`` cycle after the access edge. The port side's synchronizer takes
it on the first ``clk_cfg`` edge after that, at a phase between 0 (excluded)
and T_cfg, and ``cfg_ack`` rises two ``clk_cfg`` edges later. In the
formulas, psi is the time from C0 to the first ``clk_q`` edge after it,
between 0 (excluded) and T_q, and the periods are those of the Clocks and
resets chapter (Clock grades).

.. list-table::
   :header-rows: 1

   * - Figure
     - Formula
     - 115.2 MHz
     - 144 MHz
   * - access edge of a register after C0
     - more than 3 T_q, at most 4 T_q
     - 104.16 to 138.88 ns
     - 83.33 to 111.10 ns
   * - ``cfg_ack`` of a register access, ``clk_cfg`` edges after C0
     - 3 + floor((psi + 4 T_q) / T_cfg)
     - 6 or 7
     - 5 or 6
   * - access edge before ``cfg_ack`` rises, every transfer to a ``clk_q``
       register
     - more than T_q + 2 T_cfg, at most T_q + 3 T_cfg
     - 114.72 to 154.72 ns, 13.22 to 17.82 ``clk_smp`` periods
     - 107.78 to 147.78 ns, 15.52 to 21.28 ``clk_smp`` periods
   * - first ``clk_cfg`` edge that can take the next transfer to a ``clk_q``
       register, counted from the edge that raised ``cfg_ack``
     - 3 + floor((psi' + 2 T_q) / T_cfg), with psi' from that edge to the
       next ``clk_q`` edge
     - 4 or 5
     - 4 or 5

In ``clk_smp`` periods the window of the access edge before ``cfg_ack`` is
4 + 2 T_cfg / T_smp to 4 + 3 T_cfg / T_smp. Its upper end is reached where a
``clk_cfg`` edge falls together with the rise of the acknowledge level, which
the port side then takes one edge later. The figures count between clock
edges, as an RTL simulation shows them. In silicon the clock insertion delay
and the path from the ``clk_cfg`` edge to the ``cfg_ack`` pin come on top,
and a first synchronizer stage that resolves late takes the level on the next
edge, so each phase stays within its period plus the stage's settling time.

Because the access edge falls on a known ``clk_q`` edge after C0, you land a
write in a chosen ``clk_q`` cycle, such as the loop's update cycle, by placing
C0. Note that a frame is not a whole number of ``clk_cfg`` periods at 144 MHz
(Clocks and resets, Clock grades).

Memory window
-------------

You select a memory with ``MEM_SELECT``, set the first address with
``MEM_ADDR``, and read ``MEM_DATA`` once for each 16-bit piece. Each read of
``MEM_DATA`` returns the piece at ``MEM_ADDR`` and then increments
``MEM_ADDR``, which wraps from 1023 to 0. Selects 0 to 5 are read from the
correlator by a request and acknowledge on ``clk_q`` (``mem_req``,
``mem_ack``), and select 6 from the harmonic store, whose word layout the
Harmonic analyzer chapter gives. Select 7 reads 0 and increments ``MEM_ADDR`` as well.
The acknowledge of a ``MEM_DATA`` read waits until the piece is available.

.. list-table::
   :header-rows: 1

   * - Select
     - Memory
     - Read waits while
   * - 0, 1
     - pickup and kicker snapshot
     - a capture or a MAC pass is in progress
   * - 2 to 5
     - accumulator bank 0 to 3
     - a MAC pass or the DFT is in progress
   * - 6
     - harmonic store
     - the analyzer writes the store in the same cycle (at most two cycles)
   * - 7
     - none
     - never

DAC output format
-----------------

From release 2.1, ``CONTROL`` bit 3 (``DAC_TWOS``) selects the code on
``dac_data``. At 0, its reset value, ``dac_data`` is offset binary, the two's
complement word with bit 15 inverted, so the zero code is 0x8000. At 1 it is
two's complement, as in release 2.0. Releases up to 2.0 have no bit 3. They
read it as 0, ignore it in a write and always drive two's complement.

Every ``CONTROL`` write loads bit 3 with the other bits. A write of 0x0002 or
0x0003 keeps offset binary, a write of 0x0008 selects two's complement and
clears bits 0 to 2, and a write of 0x000A selects two's complement and sets
``FRAME_EN``. ``CONTROL`` still reads 0x0000 after reset.

The bit is a ``clk_q`` register. A ``clk_smp`` register takes a copy of it on
every ``clk_smp`` edge, and the format is applied to bit 15 after the
``clk_smp`` output register from that copy (Real-time path, Output format).
Count the ``clk_q`` edge that writes ``CONTROL`` as cycle 0; it is also a
``clk_smp`` edge. The copy changes on the next ``clk_smp`` edge, cycle 1, so
the first ``dac_data`` word in the new format is the one that the pins carry
from cycle 1 on, and every earlier word is in the old format. At the ports
the write is seen only through ``cfg_ack``. Because ``clk_cfg`` is
asynchronous, the writing ``clk_q`` edge, which is the write's access edge,
falls within a window before ``cfg_ack`` rises that depends on the phase of
``clk_cfg`` and on the grade (Register port, Port timing), so no exact count
from ``cfg_ack`` exists. Check the change against that window.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``DELAY_SET`` write and the loop's update in the same ``clk_q`` cycle
     - The written value takes effect, and the loop's update of that frame is
       discarded and not counted.
   * - ``DELAY_SET`` write in an earlier cycle than the update
     - The update at frame cycle U starts from the written target.
   * - ``CLEAR_COUNTS`` and a counter increment in the same cycle
     - The counter reads 0.
   * - ``CLEAR_COUNTS`` and an applied update that sets ``FLAGS`` bit 5 in
       the same cycle
     - The bit reads 0, as a counter does.
   * - ``CLEAR_COUNTS`` in the cycle in which ``ERROR`` is set (frame cycle
       U)
     - ``ERROR`` takes the new error, because ``CLEAR_COUNTS`` does not clear
       it.
   * - snapshot read and a capture or MAC pass
     - The read waits until both have ended, then returns the new snapshot.
   * - snapshot read that waits while the analyzer requests the next capture
     - The order is free. The read returns the samples of whichever capture
       precedes it.
   * - bank read and the MAC pass or the DFT
     - The read waits while the pass or the DFT runs, and returns the sums of
       the last pass.
   * - harmonic store read and the analyzer's writes
     - The analyzer writes first and the read waits. A read between the two
       writes of one harmonic returns the new cross-spectrum word with the
       previous frame's phase word.
   * - settings write during the steps of a frame
     - ``HARM_RANGE``, ``TARGET_LAG``, ``WINDOW_SHIFT``, ``LOOP_GAIN``,
       ``STEP_LIMIT`` and ``MAG_THRESHOLD`` apply from the next capture, also
       when the write falls in the cycle of the update. ``DELAY_MIN``,
       ``DELAY_MAX`` and ``STEER_EN`` are read at frame cycle U. A write of
       ``DELAY_MIN``, ``DELAY_MAX`` or ``CONTROL`` whose access edge starts
       frame cycle U is what that update uses, and a write one cycle later
       is not.
   * - settings write in the ``clk_q`` cycle of the capture request
       (``HARM_RANGE``, ``TARGET_LAG``, ``WINDOW_SHIFT``, ``LOOP_GAIN``,
       ``STEP_LIMIT`` or ``MAG_THRESHOLD``)
     - The write lands in the register. The capture latches the settings on
       the same ``clk_q`` edge and takes the value from before the write, so
       the frame runs with the old value and the written value applies from
       the next capture.
   * - waiting ``MEM_DATA`` read and ``rst_cfg_n``
     - The read is withdrawn and no acknowledge follows. ``MEM_ADDR`` is
       unchanged, unless the correlator answered in the same ``clk_q`` cycle
       as the withdrawal, in which case it has advanced by one. Read
       ``MEM_ADDR`` after the reset if you need to know.
   * - ``CONTROL`` write that changes bit 3 while samples flow (from
       release 2.1)
     - The first word in the new format is the one that DAC output format
       gives, and every earlier word keeps the old format. Only bit 15
       changes, so the output steps by half of full scale at that word.
   * - register write and ``rst_cfg_n``
     - The write takes effect if the ``clk_q`` side saw the request before it
       fell, and otherwise it is lost. Read the register back after the reset.
   * - any transfer and ``rst_smp_n``
     - The order is free. The port side takes the acknowledge on the first
       ``clk_cfg`` edge after the acknowledge level rises (Port timing),
       between T_q and T_q + T_cfg after the access edge. If ``rst_smp_n``
       falls after that edge, ``cfg_ack`` follows two ``clk_cfg`` edges after
       it, as without the reset, a read returns the value from before the
       reset, and a written value is then cleared by the reset. Otherwise
       the access is carried out after the reset ends, on the reset
       registers, and acknowledged then. If the reset falls after the access
       edge but before that ``clk_cfg`` edge, the reset clears the
       acknowledge level before the port side sees it, and the access runs
       twice, so a ``COMMAND`` write acts twice and a ``MEM_DATA`` read
       advances ``MEM_ADDR`` from its reset value.

Resets
------

The two reset pins are independent, and the Clocks and resets chapter derives
their minimum lengths at both grades: 20 ``clk_smp`` cycles for ``rst_smp_n``
and 12 ``clk_cfg`` cycles for ``rst_cfg_n``.

While ``rst_cfg_n`` is low, ``cfg_ack`` is low and the port accepts nothing.
The port side is released two ``clk_cfg`` cycles after ``rst_cfg_n`` rises and
then accepts a transfer in its first cycle. ``ID`` and ``STATUS`` are answered
at once, and any other transfer starts as soon as the port side has seen the
acknowledge level low through its synchronizer, two ``clk_cfg`` cycles later.
Processing continues through a ``rst_cfg_n`` reset with its settings, and
every register on ``clk_q`` keeps its value. ``STATUS`` bit 0 therefore
reads 0 after a reset of ``rst_cfg_n`` alone, from the port's first cycle on.

While ``rst_smp_n`` is low and until the processing domains have left reset,
``STATUS`` bit 0 reads 1. A transfer to any address other than ``ID`` and
``STATUS`` waits without acknowledge during that time and completes after it,
except one whose acknowledge the port side took before ``rst_smp_n`` fell.
Its ``cfg_ack`` still rises up to two ``clk_cfg`` cycles into the reset
(Requests that meet).
After the reset every register holds its reset value, the frame counter
restarts at frame cycle 0, and the first capture is armed at the start of the
second frame if you set ``FRAME_EN`` during the first.

``rst_smp_n`` also returns ``STEP_LIMIT`` to 0xFEF, which limits no step. If
you use the limit, write ``STEP_LIMIT`` again with the other settings before
you set ``STEER_EN``, or the updates after the reset move the target without
a limit.

From release 2.1, ``rst_q_n`` resets ``CONTROL`` bit 3. A reset of ``rst_cfg_n``
alone leaves the bit unchanged, as it leaves every ``clk_q`` register.
``rst_smp_n`` drives ``rst_q_n`` through its synchronizer, so a reset of the
processing domains clears the bit, also after a write of 1, and ``dac_data``
reads 0x8000 (offset binary) in the reset and in the zero hold after it,
until a write sets the bit again.
